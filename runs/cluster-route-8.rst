cluster-route-8
===============

``l2_cluster`` built by the flow of 1ed56bd, which differs from
cluster-route-7 only in the ECO's parasitics: the ECO now times the
routed stage on sign-off's own SPEF files of ``route.def`` (SS and FF),
written by ``signoff run -D stage=route --only parasitics``, in place of
the layout tool's extraction. Everything up to routing is the layout of
cluster-route-7. Run with 4 threads beside the whole sign-off of
cluster-route-7; the parasitics run took 31 minutes of that.

.. image:: cluster-route-8.png

Cause
-----

The layout tool's extraction reads about 15% more wire capacitance than
sign-off's with the same rules, at the same resistance. The clock's
wire-heavy branches, the east branch with its eleven BUFx4 repeaters
above all, therefore arrive later in the flow than in sign-off, and the
flow took ends on them as met that sign-off failed by up to 23.5 ps. On
sign-off's parasitics the ECO sees the same figures as sign-off at its
start, and repairs them there.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-7 (ef1c677)
     - cluster-route-8 (1ed56bd)
   * - ECO start, setup at SS
     - -7.4 ps (own extraction)
     - -24.4 ps, -1.826 ns in all (sign-off's SPEF)
   * - ECO, hold buffers taken off
     - 788
     - 334
   * - ECO, cells added or resized
     - 1,013
     - 463
   * - Setup at SS, sign-off
     - -23.5 ps on 14 endpoints
     - +5.6 ps
   * - Hold at FF, sign-off
     - +16.5 ps
     - +13.7 ps
   * - Slew, capacitance, fanout, sign-off
     - met
     - met
   * - Setup at SS, flow final (own extraction)
     - -1.0 ps
     - -9.5 ps, -1.280 ns in all

Sign-off's figures come from ``signoff run --only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 1264 s
    FAIL  slack        39 of 40 items passed, 1266 s
            fail pending/*: nothing fails under the pending row l2_cluster:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.005592 hold_slack_ns=0.013748

The worst setup ends are ``slice_ready[1]`` into the mesh port (+5.6 ps)
and the core write data into the slices (+6.7 ps). The flow's own final
report now shows setup misses that sign-off does not, because it extracts
the ECO's result with its own rules again. Sign-off's figures are the
ones that count.

Not run on this layout: sign-off's DRC, LVS, routing, clocks, IR and the
timing audit (they run in cluster-signoff-5 on cluster-route-7, whose
placement, tree and routing differ from this layout only in the ECO's
1,235 rerouted nets).

Flat timing
-----------

``make l2_cluster-flat`` with the top's netlist and parasitics from the
``--only slack,electrical`` run above and the slice's from
slice-signoff-8 (the flow of fb1ec17 onward reads both levels from their
sign-off runs by default)::

    PASS func SS: setup +0.3 ps, hold +11.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +185.7 ps, hold +5.7 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +426.7 ps, hold +11.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +832.8 ps, hold +5.7 ps, 0 and 0 endpoints failing, clocks propagated

The worst flat setup ends are the slices' core port registers behind
``core_wdata`` and ``core_req`` (+0.3 ps), where each level alone reads
+6.7 ps and more. The same run lists 369 of the 3,495 registers on port
paths more than 45.5 ps (5% of the period) from the top's mean clock
arrival, the worst a spare flop 125.5 ps early; sign-off's clocks check
holds these registers to that bound.
