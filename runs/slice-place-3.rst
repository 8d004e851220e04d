=====================================
slice-place-3: setup repair at place
=====================================

With the RTL of ee1b19b (three receive lines, 24,412 cells and 9,410
registers after synthesis) the placed slice missed setup at SS by 65.6 ps
(TNS -2,758 ps), beyond the -45 ps aim. All worst paths run from a tag
macro's read data to ``u_lookup.l3_data``::

   239.8  239.8 v u_tag0.u_macro/rd_out[59] (fakeram_256x64)
    ...         (tag compare and hit, 8 cells)
    60.0  541.9 v rebuffer4482/Y (BUFx3_ASAP7_75t_SL)      43 loads
   128.7  670.6 v _34708_/Y (AO32x2_ASAP7_75t_SL)
    89.7  838.5 v load_slew6517/Y (BUFx2_ASAP7_75t_R)      17.9 fF
    76.3  914.8 v _36721_/Y (AO221x1_ASAP7_75t_SL)
            -65.6   slack (VIOLATED)

Cause
=====

This is the planned critical path: SRAM clock to output (240 ps with its
10% derate), tag compare, the hit-way select fanned out over the line, and
the way mux. Placement left it with the buffers that slew repair had put
in, a ``BUFx3`` on 43 select loads and a ``BUFx2`` on the long wire to
``l3_data``; the stage had no setup repair.

Fix
===

The placement stage now runs setup repair (ideal clocks) after slew repair
and legalizes again. The netlist still proves equivalent to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Before (slice-place-3)
     - After (slice-place-4)
   * - WNS
     - -65.6 ps
     - +49.3 ps
   * - TNS
     - -2,758 ps
     - 0
   * - worst hold at FF (repaired after the tree)
     - -10.9 ps
     - -10.9 ps
   * - SLVT share
     - not measured
     - 9.6%

The same flow then routed with +21.2 ps of setup slack at SS and +5.3 ps of
hold at FF, no router violations and 37,168 cells (slice-route-2). Its
worst setup path is the reset: ``rst_n`` (545 ps spine budget) to
``dout_credit``. The cell count of slice-place-3 was not kept.

.. image:: slice-route-2.png
