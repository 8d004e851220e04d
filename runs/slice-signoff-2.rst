===============================================
slice-signoff-2: static IR drop under the bands
===============================================

The second whole run read the slice rebuilt at b5a36ca, with a buffer at
every port and the unread inputs listed. Structure, electrical, rtl,
power and mutants now passed (24 checks), with setup +44.0 ps at SS and
hold +6.5 ps at FF. It ended in SIGNOFF FAIL on four checks::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.2653 % (at most 1), 15.9 mV at clkbuf_leaf_71_clk (123.39, 2.43)
           fail drop/VSS: 2.2239 % (at most 1), 15.6 mV at clkbuf_leaf_71_clk (123.39, 2.7)
   FAIL  bench        fail run/test=receiver: BENCH FAIL: 33 errors, after: ERROR cycle 48486:
           core 1: LOAD id 0 of line 2051 has been open for 4000 cycles
   FAIL  gatesim      0 of 24 items passed
           fails from seed1, ones: %Error: cl_mesh_port.sv:455: Assertion failed in
           l2_cluster_tb.dut.u_mesh_port.a_fill_room
   ERROR record       runs/signoff.csv has no row for l2_slice

Cause
=====

The slice is fed only at its M6 straps, and the top's bands leave the
lowest 33 um and the highest 18 um of the die without M6. A cell at the
south edge draws its current up M5 to the first strap at y = 33 um. The
solver's current file shows 0.26 mA in the M5 strap at x = 124.7 um just
below that strap, and at 3.9 ohm/um for a 0.12 um strap that run alone
accounts for most of the 15.9 mV. The macro power in this run is 90.1 mW,
the SRAM views' own 3.1 mW an instance plus the requirements' 2.0 and
1.2 mW, so the drop is an estimate on the safe side.

The receiver run is new in the bench, and the gate-level failure is an
assertion of the top's mesh port at time 0, before reset acts. Neither
is the layout's. Both stand in ``signoff/pending``.

Fix
===

The M5 straps are now 0.312 um wide every 2.7 um, in place of 0.12 um
every 5.4 um. They cover 23% of M5, and the slice still routes
with no violations. The grid solver run on the rebuilt slice with this
run's instance powers gives 0.68% worst drop, where the same solver on
the old grid gave 1.86% (sign-off's 2.27%).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-2
     - After the wider M5 straps (flow)
   * - static drop on VDD
     - 2.27% (sign-off)
     - 0.68% (grid solver, old grid 1.86%)
   * - setup slack at SS
     - +44.0 ps (sign-off)
     - +29.3 ps (flow, extracted)
   * - hold slack at FF
     - +6.5 ps (sign-off)
     - +6.3 ps (flow, extracted)
   * - router violations
     - 0
     - 0
   * - design area
     - not kept
     - 30,221 um2

The drop after the fix rests on the same estimate of SRAM power and on
the solver alone until the next whole run confirms it.

.. image:: l2_slice.png
