=====================================================================
slice-stepb-4: SIGNOFF PASS of the slice of stepping B
=====================================================================

The whole sign-off of ``l2_slice_b`` at 6fa7052's flow, on the layout of
cluster-stepb-9 (receive disable on stepping A's slice of the RTL of
ccbe413), judged with ``-j 3 --record`` from 22:39 on 2026-12-24 in
8,530 s beside the whole run of stepping A's cluster (12 jobs) and the
rebuild of stepping B's cluster. Make found the slice's change, GDS,
abstract and views current; only the synthesised netlist of the patched
RTL was made again for the run.

Result
------

::

    PASS  frozen       5 of 5 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  equiv        6 of 6 items passed, 1655 s
    PASS  slack        36 of 36 items passed, 2088 s
    PASS  routing      6 of 6 items passed, 2764 s
    PASS  exceptions, constrained, clocks, sdc, ir, bench, gatesim, power, coverage
    PASS  drc          3 of 3 items passed, 8251 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 8496 s
    SIGNOFF PASS l2_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-stepb-3 (layouts of 7f3b266)
     - This run
   * - Setup at SS, hold at FF
     - +3.5 ps, +1.5 ps
     - +6.1 ps, +2.3 ps (stepping A's port paths)
   * - Synthesised cells of the patched RTL, cell area
     - 24,743, 6,324.3 um2
     - 24,602, 6,269.1 um2
   * - Wire length
     - 558,959 um
     - 540,025 um
   * - Power at TT, static IR drop
     - 98.71 mW
     - 98.96 mW, 0.73% (VDD), 0.71% (VSS)
   * - Clock slew at TT, port registers against the mean clock
     -
     - 34.8 ps, 37.0 ps (SS)
   * - Mutants caught, all and control logic
     -
     - 29 of 30, 20 of 20

The figures were written to ``runs/signoff.csv`` by ``--record``. The
one surviving mutant is 13, the receive buffer's start of the install
search, as at stepping A.

The project's equivalence proof of the slice's changed netlist against
the patched RTL (``make l2_slice_b-equivalence``) is EQUIVALENT on this
layout, in 1.8 minutes.

Layout picture: ``runs/slice-stepb-4.png`` (M1 grey, M6 orange), the
same view as stepping A's, since the change adds no cell and its metal is
a few hundred short shapes.
