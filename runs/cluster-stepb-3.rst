================================================================
cluster-stepb-3: return priority through a NOR into A's inverter
================================================================

Stepping B's return priority applied by ``flow/l2_cluster/stepping_b.tcl``
to the final cluster of stepping A built by the flow of 6d8537c, with the
slice of stepping B of run cluster-stepb-2. The trials behind the fix ran
on the stepping A cluster of run cluster-stepb-2. Every layout run used 4
threads. All figures are the layout tool's own, each on its own
extraction. Sign-off was not run.

Cause
-----

In run cluster-stepb-2 the change missed setup at SS by 67.1 ps. Its
worst path, from the copy of slice 7's counter::

    spare_206_flop/QN  (SDFHx1)   129.5 ps
    spare_207_aoi/Y    (AOI22x1)   53.7 ps
    spare_207_nand/Y   (NAND2x1)   81.3 ps
    spare_207_inv/Y    (INVx1)     98.4 ps
    remap49074/Y       (OR2x2)     53.0 ps  ... 6 more levels to tag_ahead[1]

Three things cost the time.

* The AOI22 served only as an inverter, one level more than needed.
* The NAND2 stood 17 to 48 um from the arbiter and drove the whole
  ``return_turn`` net back to it, and the readers of the turn register's QN
  needed an inverter of that net, which went out and back again.
* The copies stood near the arbiters, 80 to 100 um from the counters'
  D drivers. Each added about 15 fF to a D net that had 40.8 ps of slack in
  A, hence -40.6 ps into the copies and -23.8 ps at the counters.

Taking the counter's QN straight to the arbiter, without a copy, was
tried and is worse: a SDFHx1 driving 80 to 95 um to the arbiters took up to
245 ps with a slew of 392 ps, and the change missed by 155.8 ps.

Fix
---

* The NOR of the turn and the copy's QN drives the input of A's own
  inverter, which stays the driver of ``return_turn`` beside its readers.
  The readers of the turn register's QN take the NOR's output. A spare
  inverter gives the turn. An AOI22 and a NAND2 of the same group may
  serve as the NOR and the inverter, so that a group serves two slices.
* The copy stands between the counter and the arbiter. Every gate within
  40 um of the arbiter's inverter is tried with every free flop within
  60 um of the counter's D driver, on placement estimates made with the
  extraction rules, and the eight slices take the choice whose worst slack
  (gate, inverter, copy D, counter D) is best.

The estimates with extraction rules came within -9.1 to +18.0 ps of the
routed slack on 16 tries, where the plain wire estimate missed by up to
48 ps on wires over 45 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-stepb-2
     - no copy
     - this fix, cluster-stepb-2's A
     - this fix, A of 6d8537c
   * - Worst setup at SS through the taken spares
     - -67.1 ps
     - -155.8 ps
     - -6.6 ps
     - -26.8 ps
   * - Failing endpoints behind the change at SS
     - 37
     - over 20
     - 3
     - 5
   * - Worst setup at SS of the whole layout
     - -67.1 ps
     - -155.8 ps
     - -20.2 ps
     - -26.8 ps
   * - Hold at SS and FF
     - +13.2 ps, +13.8 ps
     - +13.2 ps, +13.8 ps
     - +13.1 ps, +13.8 ps
     - -17.1 ps, -4.2 ps
   * - Spares taken
     - 19 gates, 8 flops
     - 16 gates
     - 16 gates, 8 flops
     - 16 gates, 8 flops

The third column is the trial whose choice of spares the script now
makes by itself. On A of 6d8537c the script took its spares from 10 groups
and the router left no violation on the 64 changed nets. Seven slices
meet. All 5 failing endpoints start at slice 4's copy
(``spare_87_flop``), which stands 50.3 um from the counter::

    spare_87_flop/QN  (SDFHx1)   12.2 fF  164.3 ps
    spare_146_aoi/Y   (AOI22x1)            98.6 ps
    _35740_/Y         (INVx1, A's)         46.7 ps  ... to g_source[1].tag_ahead[3], -26.8 ps

The copy's QN also drives the next scan input of its chain, which the
estimate of the choice put at -15.0 ps. An earlier run of this session
that had moved the copies' QN off their chains (and was dropped for it,
since 8 scan inputs were left open) met on all 8 slices, worst +14.4 ps,
so the chain's load is the cause. The next step is to weigh the
chain's wire in the choice or to prefer copies whose next scan input is
near the gate.

Hold at SS and FF and the rest of the worst setup figure are stepping A's
own (mesh port outputs at -21.3 ps and hold at -17.1 ps and -4.2 ps in A's
report of 6d8537c), which sign-off's extraction of A reads as met.

Not run
-------

* Sign-off's slack, electrical and frozen checks were not run, because
  the flow's report does not meet setup.
* The final stage of stepping B ran by its layout command with make's
  environment, not through make, so its input sums were not written.
  The equivalence checks, the GDS, the views and ``make spare-map`` were
  not run, and the spare map still shows run cluster-stepb-2.
* The no-copy figures and the trial on run cluster-stepb-2's cluster come
  from study runs outside the flow.
