==========================================
slice-place-2: first placement of record
==========================================

The slice flow as committed in 49c6b4b, on the RTL of 9205002: synthesis
(22,823 cells, 8,840 registers, 3,530 um² of cells), floorplan 360.3 x
149.0 um at 51.9% from the synthesized area, 8,840 scan flops in four
chains of 2,228, 72 spare groups, timing-driven placement and
``repair_design``. The floorplan and scan check passed on every item.

.. image:: slice-place-2.png

Placement
=========

The cells gather in the middle of the south band and in the four pin
channels of quarters 1 and 2 and the tag column. The channels of quarters
0 and 3 hold little more than their spare groups, so the read data of the
outer macros travels up to 130 um to the way mux and the line register.
The north band holds the core port near the middle of the north edge.

A global route of this placement (not part of the stage) shows moderate
use and a few hot edges at the mouth of the channel between quarter 1 and
the tag column::

   Layer   Resource   Demand   Usage (%)
   M4        768618   199272     25.93%
   M6        556542   190631     34.25%
   Total    4420672   953575     21.57%
   321 gcell edges exceed the adjusted capacity by 325 tracks; all have free tracks.
   Tightest area (147.1, 43.3) (149.3, 45.6) um: 110% of what detailed routing can fill

Paths
=====

Setup at SS with ideal clocks and placement wires misses by 34.8 ps
(TNS -183 ps, 17 endpoints). The worst paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack
   * - ``u_lookup.l2_kind[2]``
     - ``u_core_port.credits_owed[2]``
     - 18
     - -34.8 ps
   * - ``u_lookup.l2_kind[1]``
     - ``u_miss.g_entry[3].entry_status[0]``
     - 17
     - -26.5 ps
   * - ``u_tag1.u_macro`` (read data)
     - ``u_lookup.l3_data[46]``
     - 13
     - -12.4 ps

The first two run from the L2 stage's request kind through the hit and
match decision into the core port's credit count (a full-adder pair at
its end) and the miss table; they are RTL depth, not wire. The third is
the planned critical path: SRAM clock to output (240 ps with the 10%
derate), tag compare, and the hit-way select fanned out to 45 loads by
one ``BUFx3`` (126 ps) before the two mux levels.

Fix
===

No layout change was needed for the -45 ps aim. The RTL changed in the
meantime (up to bbdbe2c), and on it the same flow placed with +6.9 ps of
setup slack (slice-place-3); the credit and miss-table paths no longer
lead. The select fan-out is left to timing repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1 (after fix)
     - this run
   * - WNS at SS
     - -42.4 ps
     - -34.8 ps
   * - TNS at SS
     - -242 ps
     - -183 ps
   * - worst hold at FF
     - -9.0 ps
     - -8.7 ps
   * - spare groups
     - 65 (1.5%)
     - 72 (1.7%)

Not checked: hold repair, the clock tree and routing, which come after
this stage. The overflow figure is from a trial global route at the
flow's 0.25 layer adjustment.
