======================================================
cluster-place-2: placement with the staged mesh port
======================================================

The cluster flow and top RTL of aa237e4, in which the mesh
port registers its outbound header and tag at the centre of the spine and
resets its pin registers from a flop of their own (synthesis: 31,612 cells,
10,640 registers). The slices are timed by the views that the slice flow
wrote from its final routed layout (360.288 x 151.2 um). Floorplan, grid,
scan swap (10,632 flops), placement, repair, 261 spare groups and chains of
2,702 to 2,703 flops (chain 36: 82) ran as in cluster-place-1.

.. image:: cluster-place-2.png

Results
=======

Setup at SS with ideal clocks misses by 164.4 ps (TNS -11.9 ns, 41
endpoints). Hold at FF passes by 0.7 ps before hold repair. The trial
router::

   The design will route. The tightest area, (655.5, 265.6) (657.8, 267.9) um,
   asks for 94% of what detailed routing fills with ease; 0% of the die asks
   for over 100%

The failing ends:

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Worst
     - Cause
   * - logic inside the ordering point, crossbar and mesh port counters
     - 33
     - -94.6 ps
     - 605 to 745 ps of logic in one cycle, under 206 ps of wire
   * - slice outputs into logic before the top's register
     - 6
     - -164.4 ps
     - the register read-back OR of all eight ``cfg_rdata`` buses, and
       ``spill_ahead`` of the crossbar source buffers, take logic after a
       wire of up to 660 um from the far slices
   * - mesh port
     - 2
     - -28.1 ps
     - outbound tag and header credits at the east end

Flat timing over both levels, with the slice's final netlist and
parasitics, reads -170.3 ps (TNS -12.0 ns) on the same read-back path, 5.9
ps worse than through the slice's timing view.

The mesh output registers, which missed by up to 410 ps in
cluster-place-1, are out of the list: the outbound beat now crosses the
spine alone in its cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-place-1
     - this run
   * - WNS at SS
     - -410.0 ps
     - -164.4 ps
   * - TNS at SS
     - -63.7 ns
     - -11.9 ns
   * - failing ends
     - 73
     - 41
   * - worst hold at FF
     - +7.6 ps
     - +0.7 ps
   * - tightest routing area
     - 100%
     - 94%
   * - top cells (no taps)
     - 56,720
     - 53,913
   * - top cell area with taps
     - 9,253 um²
     - 9,065 um²
   * - SLVT share
     - 24.0%
     - 15.1%

The top's cells are 10,730 registers and clock gates, 21,112 gates, 15,324
repeaters and repair buffers, 3,615 port buffers and 3,132 spare cells.

Next
====

The read-back bus needs its per-slice register next to each slice again, or
a stage after the OR, and ``spill_ahead`` a register between the slice pin
and its logic, since every crossbar signal is meant to be registered on both
sides. The remaining 33 are depth in the ordering point and the crossbar.

Not checked
===========

The clock tree, hold repair, routing and sign-off. The slice views are the
slice flow's routed ones, not its signed-off ones.
