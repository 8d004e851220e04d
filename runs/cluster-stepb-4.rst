=================================================================
cluster-stepb-4: the copy's scan hop moved behind its group's XOR2
=================================================================

Stepping B's return priority applied by ``flow/l2_cluster/stepping_b.tcl``
of 7b8d51a to stepping A's final cluster, both built by make from a clean
build folder on the flow of d062adc, with stepping B's slice made from
that slice. Every layout run used 4 threads. The layout figures are the
layout tool's own, each on its own extraction. Sign-off ran its slack and
electrical checks on the changed cluster.

Cause
-----

The flow of d062adc gave the figures of run cluster-stepb-3 again: setup
at SS misses by 26.8 ps on 5 endpoints behind slice 4's copy
(``spare_87_flop``). Its worst path::

    spare_87_flop/QN  (SDFHx1)   12.2 fF  slew 193.2 ps  164.3 ps
    spare_146_aoi/Y   (AOI22x1)  3.8 fF   slew  89.8 ps   94.8 ps
    _35740_/Y         (INVx1, A's)                       44.9 ps  ... 14 more levels to g_source[1].tag_ahead[3], -26.8 ps

The copy's QN net holds 9.7 fF of wire and 2.4 fF of pins: the AOI22's
joined B inputs 28.2 um away and its chain's hold buffer ``hold90371``
22.9 um away on the other side. The placement estimate of the choice did
count that buffer. It put the net at 11.0 fF and the path at -14.3 ps,
and the missing 1.2 fF cost about 8 ps at the SDFHx1 and 5 ps more at the
AOI22 through the slower slew. The estimate came within 6% of the routed
load on the other seven copies, so the miss is the weak driver's
sensitivity (about 10 ps per fF) more than a flaw in the estimate.

The choice was already the best that the estimates allowed for its worst
slice. An offline search of all 686 tries found no set of spares whose
worst estimate is above -15.0 ps. Slices 0, 4, 5 and 7 have only 7, 8, 4
and 6 options above it, and they compete for the flops ``spare_145``,
``spare_204`` and ``spare_87`` and for the NOR2 pair of group 146. A better
picker therefore cannot mend slice 4, and a lighter QN load can.

The record of run cluster-stepb-3 counted only paths through the spares'
outputs. Two more endpoints of the change missed in the same layout, at
the copies' D pins or the counters they load: ``spare_205_flop/D`` at
-0.5 ps and ``u_xbar.fill_count[15]/D`` at -0.1 ps.

Fix
---

* The copy's scan hop now runs through the XOR2 of the copy's own group,
  which stands one row below the flop. Its other input stays on its tie
  cell, so the chain keeps its order and polarity. The copy's QN drives
  only the NOR or AOI22 and the XOR2's input beside it.
* A copy is tried only if its group's XOR2 is free, and the trials
  restore the chain's pins as well.
* The change takes 8 more spare gates, 24 gates and 8 flops in all, within
  the 30 gates that a change may take.
* The scan shift check traces a chain through an XOR2 or XNOR2 whose other
  input is on a tie cell. It stopped at the first XOR2 before, on 3 chains,
  although the simulation shifted every chain at its stitched length.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-stepb-3 (rebuilt on d062adc)
     - this fix
   * - Worst setup at SS through the taken spares
     - -26.8 ps
     - +5.0 ps
   * - Endpoints of the change that miss setup at SS
     - 7 (worst -26.8 ps)
     - 2 (``spare_205_flop/D`` -7.9 ps, ``fill_count[15]/D`` -0.6 ps)
   * - Load on ``spare_87_flop/QN``
     - 12.2 fF
     - 10.0 fF
   * - Worst setup at SS of the whole layout
     - -26.8 ps
     - -21.3 ps (A's own)
   * - Total setup at SS
     - -3,625.5 ps
     - -3,577.0 ps
   * - Hold at SS and FF
     - -17.1 ps, -4.2 ps
     - -17.1 ps, -4.2 ps
   * - Spares taken, groups
     - 16 gates, 8 flops, 10 groups
     - 24 gates, 8 flops, 9 groups
   * - Nets routed again, router violations
     - 64, 0
     - 80, 0
   * - Sign-off setup, hold (``--only slack,electrical``)
     - not run
     - +3.1 ps at SS, +5.2 ps at FF

The script took the same flops as before and the same gates for seven
slices. Slice 2 took the AOI22 pair of group 206 for the NOR2 pair of
group 207. On the new tries the same offline search finds the script's
choice best, worst slice first and then the next.
The router left no violation. Slice 4 now meets by 5.0 ps at the AOI22,
and every path through the spares meets. Two endpoints on the D side of
the copies still miss in the layout tool. Slice 2's copy stands 51 um from
its counter's D driver, and the router gave that net 8.4 fF of wire against
6.8 fF in the run before, so it fell from -0.5 to -7.9 ps. The counter of
slice 7 had 12.5 ps of slack in A, and its copy's D pin uses all of it. Both
are a matter of where the free flops stand, which this fix does not
change.

In sign-off's extraction of B every slack item passes at every corner in
both modes, and the electrical check passes::

    PASS  electrical   13 of 13 items passed, 558 s
    FAIL  slack        39 of 40 items passed, 559 s
            fail pending/*: nothing fails under the pending row l2_cluster_b:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.003057 hold_slack_ns=0.005184

The worst setup path of B runs from ``core_wdata[652]`` to
``u_slice5/core_wdata[12]`` at +3.1 ps. In cluster-signoff-6 the same
slice pins were A's worst, at +3.9 ps, and the 0.8 ps lies in the view of
stepping B's slice. Hold is +5.2 ps at FF against A's +5.4 ps. None of the
change's endpoints is among sign-off's worst paths. The pending row of the
check is removed.

The scan shift check passes all 37 chains of stepping B's cluster (87,591
flops, longest 2,732) with stepping B's slice netlist. It still passes on
A's final cluster and on stepping B's slice.

Not run
-------

* The rest of sign-off on B, among them the frozen check. The spare map
  found no cell that B added, removed, moved or resized.
* The equivalence proof of stepping B's cluster and stepping B's views.
* ``make checks`` has no target for stepping B. The scan shift check ran
  by ``scripts/run_scan_shift.py`` on B's final netlists, with the chain
  lengths of A's placement log.
* A clean ``make THREADS=4 l2_cluster_b-gds`` stops at the slice's
  synthesis, because the cluster's synthesis adds the slice's view to
  ``SLOW_LIBS`` as a target variable and make passes it on to the slice.
  The build ran as ``make l2_slice-views`` and then
  ``make l2_cluster_b-gds``.
