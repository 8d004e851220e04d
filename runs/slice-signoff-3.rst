=========================================================
slice-signoff-3: the rebuilt slice passes every check
=========================================================

The whole sign-off run of the slice rebuilt from a clean build folder at
0411a0e, with the spare groups sized from their own cells (155 groups)
and the bench's resets starting high. It ran with ``--record`` and wrote
the slice's rows of ``runs/signoff.csv``. Every check passed but one,
which failed only because its pending row had become stale::

   PASS  ir           2 of 2 items passed, 3030 s
   FAIL  gatesim      24 of 25 items passed, 3237 s
           fail pending/*: nothing fails under the pending row l2_slice:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 3814 s
   PASS  mutants      2 of 2 items passed, 3963 s
   SIGNOFF FAIL l2_slice (not signed off): 26 passed; failed: gatesim;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

All 24 gate-level runs now pass from every start state, so the row was
removed. The verdict of this run stays FAIL, and the cluster's check of
levels reads it until the slice is signed off again.

.. image:: slice-signoff-3.png

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-2
     - slice-signoff-3
   * - setup slack at SS
     - +44.0 ps
     - +34.5 ps
   * - hold slack at FF
     - +6.5 ps
     - +5.5 ps
   * - static drop, VDD (limit 1%)
     - 2.27%
     - 0.72%
   * - static drop, VSS
     - 2.22%
     - 0.71%
   * - port register skew at SS (limit 45.45 ps)
     - not kept
     - 28.2 ps
   * - clock slew at TT (limit 60 ps)
     - not kept
     - 37.0 ps
   * - line coverage
     - not run
     - 98.1%
   * - branch coverage
     - not run
     - 97.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - power on the workload run, TT
     - not kept
     - 98.7 mW (90.1 mW of it in the SRAMs)
   * - cells after synthesis (sign-off's count)
     - not kept
     - 25,153
   * - DRC violations
     - 0
     - 0

The project's own checks on the same layout: spares 2.23% of cell area
with every cell within 11.4 um of a complete group (``check-spares``),
SLVT 10.7% of cells (``check-slvt``), 33.5% of the M6 tracks free for the
top in the abstract (``check-m6-share``), and 51.9% starting utilization
at the floorplan.

The drop now meets the slice's share of 1% with the wider M5 straps of
8a4c397. The drop figure rests on the requirements' estimates of SRAM
power (2.0 and 1.2 mW) on top of the SRAM views' own.
