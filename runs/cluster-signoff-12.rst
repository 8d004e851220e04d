================================================================
cluster-signoff-12: the cluster of the RTL of cdd2fc8, whole run
================================================================

The whole sign-off of ``l2_cluster`` on the retimed layout of the RTL of
cdd2fc8, which make built from synthesis to GDS with the flow of 0995e86
on the slice of slice-signoff-13 (8 threads, about 20 minutes with the
two sign-off parasitics runs). Judged with ``-j 10 --record`` from 00:25
on 2026-12-26 in a checkout of b4193fc (bench of cdd2fc8), beside
stepping B's layouts, the hand-off and CI. Its first start stopped with
15 checks in error, since the slice's typical view on sign-off's
parasitics had not been built (fixed in 374c77d).

.. image:: cluster-signoff-12.png

Layout
------

The top's flow is unchanged, and make built this layout twice from the
same inputs with the same result: setup +45.4 ps after placement,
-123.0 ps after routing in the layout tool, and +0.5 ps setup, +5.0 and
+5.2 ps hold after the retiming ECO on sign-off's parasitics. A slice
whose only difference was one buffered wire (the slew repair of 1d23db4)
gave another abstract, and the top built on it ended the retiming ECO at
-14.6 ps setup on the mesh port's outputs and -3.1 ps hold on its inputs.
The mesh port's registers then sat 25 ps after the mean clock, where the
ECO's tap choice had reckoned 5 to 9 ps, and choosing the tap again on
the ECO's own parasitics by the worst slack of the port registers' paths
kept the same tap (-7.3 ps on either side), so that slice was replaced
by the one whose repair keeps every wire (0995e86).

Result
------

::

    PASS  slack        39 of 39 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 950 s
            note: survivor 103 (control): rtl/cl_order.sv:805: u_order.g_entry[8].fill_now stuck at 1 ...
            note: survivor 109 (control): rtl/l2_lookup.sv:1081: u_slice7.u_lookup.l2_install inverted ...
    PASS  ir           2 of 2 items passed, 2566 s
    PASS  clocks       16 of 16 items passed, 6362 s
    FAIL  routing      5 of 7 items passed, 6537 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net92449 and net92453 at 493.551 419.913 um
            fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: inst:u_slice0 and net1983 at 252.444 419.526 um, ...
    PASS  lvs          7 of 7 items passed, 7007 s
    PASS  drc          3 of 3 items passed, 7287 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    SIGNOFF FAIL l2_cluster (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-11 (RTL of ccbe413)
     - cluster-signoff-12 (RTL of cdd2fc8)
   * - Setup at SS, hold at FF
     - +9.2 ps, +3.5 ps
     - +3.7 ps, +0.9 ps
   * - Synthesised cells, wire length
     - 32,442, 2.37 mm
     - 32,461, 2.39 mm
   * - Power at TT, static IR drop
     - 810.5 mW, 1.56%
     - 808.7 mW, 1.56%
   * - Clock slew at TT, mesh port registers from the mean at FF
     - 25.2 ps, 13.0 ps
     - 27.6 ps, 14.8 ps

Routing
-------

The eight M4 markers sit at the same place in every slice: its
``core_rdata[23]`` pin, an M5 shape on the core-side edge at x = 247.26
um in the slice. The slice's own route to that pin keeps M4 under it up
to 72 nm from the edge (its abstract shows the obstruction up to y =
151.128 um of 151.2), and the top's wire of the pin's net comes within
the M4 spacing of it from outside. The ninth marker is a corner spacing
on M2 between two of the top's nets. The router reported no violation at
either level, and the slice's earlier layout had no M4 so near that
pin. Both stand in ``signoff/pending``; neither has been mended.

The mutant check of this run judged the bench of cdd2fc8. The tests that
catch mutants 103 and 109 came after it (8ac4df2); CI's mutant check on
that bench catches 30 of 30 and 20 of 20.
