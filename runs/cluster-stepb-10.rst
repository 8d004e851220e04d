=====================================================================
cluster-stepb-10: the top's change may read the counter itself
=====================================================================

The cluster of stepping B rebuilt by ``make l2_cluster_b THREADS=3``
(the top's change, GDS and three views in 14.6 minutes), on the stepping
A and the slice of stepping B of cluster-stepb-9, which make found
current. Sign-off then ran ``--only slack -j 2`` on it, in 30 minutes
beside the whole run of stepping A's cluster and the slice of stepping
B.

Cause
-----

In cluster-stepb-9 the layout tool read the top's change 15.2 ps short
of setup at SS into ``spare_87_flop``, the copy of slice 6's counter bit
1, and 8.4 ps short into the counter itself (+62.6 ps in stepping A).
The copy took its D from the counter's D net, 34 um from the net's
driver, an AO32x1, whose slew rose to 126 ps. Every counter's inverted
output had about 500 ps to spare. A copy helps only where it stands
nearer the arbiter than the counter does; the choice now also tries the
gate on the counter's own inverted output, with no flop.

Result
------

::

    STEPPING B slice 0: spare_88_aoi, spare_88_nand and spare_86_flop, estimated -11.7 ps
    STEPPING B slice 1: spare_146_nor, spare_146_inv and the counter's own QN, estimated 6.4 ps
    STEPPING B slice 2: spare_147_nor, spare_147_inv and spare_145_flop, estimated -11.1 ps
    STEPPING B slice 3: spare_147_aoi, spare_147_nand and spare_146_flop, estimated 27.8 ps
    STEPPING B slice 4: spare_87_aoi, spare_87_nand and the counter's own QN, estimated -5.5 ps
    STEPPING B slice 5: spare_87_nor, spare_87_inv and spare_27_flop, estimated -8.3 ps
    STEPPING B slice 6: spare_88_nor, spare_88_inv and the counter's own QN, estimated -10.2 ps
    STEPPING B slice 7: spare_89_nor, spare_89_inv and spare_87_flop, estimated 10.3 ps
    STEPPING B 26 spares taken, 68 nets to route
    STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, 0 of stepping A's wires against them

Sign-off of the cluster of stepping B::

    PASS  slack        39 of 39 items passed, 1812 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    figures: period_ns=0.909 setup_slack_ns=0.001476 hold_slack_ns=0.005011

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-stepb-9
     - This run
   * - Spare gates and flops (``make spare-map``)
     - 24 and 8
     - 21 and 5, from 8 groups
   * - Layout tool, setup at SS, worst
     - -15.2 ps (copy of slice 6)
     - -16.2 ps (``spare_145_flop``, the copy of slice 2, to the
       source arbiter of slice 3)
   * - Layout tool, counter of slice 6, D at SS
     - -8.4 ps
     - +62.5 ps
   * - Sign-off, setup at SS, worst
     - not run
     - +1.5 ps, stepping A's ``u_slice0`` input ``xbar_evt[8]``
   * - Sign-off, worst path through a spare, setup at SS
     - not run
     - +4.9 ps, ``spare_145_flop`` to ``u_xbar.g_source[3].route_ahead[8]``
   * - Sign-off, hold at FF
     - not run
     - +5.0 ps, stepping A's ``mesh_in_data`` inputs

The layout tool reads the change's long wires about 21 ps more harshly
than sign-off (its wire capacitance is about 15% above sign-off's). Its
per-pin routed slack at the changed cells, against the estimates above:
slice 0 -8.3, 1 +27.2, 2 -16.2, 3 +34.7, 4 +7.3, 5 +11.0, 6 +2.3,
7 +4.6 ps.

A second ``--only frozen,lvs,routing -j 3`` run on the same layout,
from 01:22 beside stepping A's whole run, read the pending rows of
cluster-stepb-8's layout as they then stood::

    PASS  frozen       5 of 5 items passed, 655 s
    FAIL  lvs          7 of 8 items passed, 2578 s
            fail pending/*: nothing fails under the pending row l2_cluster_b:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 6972 s
            fail pending/*: nothing fails under the pending row l2_cluster_b:routing: remove the row
    figures: wire_length_um=2.3686e+06

So LVS and routing are clean on this layout, the ``cfg_wdata[1]`` shorts
and keep-outs of cluster-stepb-8 among them, and both rows are gone.

The project's equivalence proof of the changed cluster, now with both
resets held low for six ticks, ends INCONCLUSIVE when its 2,400 s
budget runs out, with 1,310 registers unpaired and 1,785 points not
compared in full (1,754 and 2,099 on the layout of cluster-stepb-4).

Not covered
-----------

* DRC and the rest of the whole run were not run on this layout before
  this record was written.
