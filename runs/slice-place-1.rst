========================================
slice-place-1: scan enable in the flow
========================================

The first placement of the slice on its full RTL (floorplan 360.3 x
149.0 um, 8,835 registers swapped to scan flops, four chains) missed
setup by 212 ps at SS. Every one of the worst paths started at
``scan_en``::

   545.0  545.0 ^ input external delay
     7.4  552.4 ^ scan_en (in)
    65.0  617.4 ^ load_slew7800/Y (BUFx10_ASAP7_75t_R)
   130.8  748.3 ^ load_slew7806/Y (BUFx2_ASAP7_75t_R)
   115.4  863.7 ^ load_slew7810/Y (BUFx3_ASAP7_75t_R)
   116.8  980.4 ^ load_slew7811/Y (BUFx3_ASAP7_75t_R)
    32.4 1012.8 ^ spare_52_flop/SE (SDFHx1_ASAP7_75t_R)
            -212.1   slack (VIOLATED)

Cause
=====

The layout flow reads the functional constraints with ``scan_en`` left
free, so that hold repair also covers the shift paths. That made
``scan_en`` an ordinary 909 ps input with the 545 ps spine budget, driving
8,900 scan enables through a buffer tree. In silicon ``scan_en`` changes
only between shift and capture, and the shift clock is 10 ns.

Fix
===

In the flow's reading of the functional constraints, ``scan_en`` gets ten
cycles for setup (multicycle 10, hold at the launching edge). Sign-off
still holds it at 0 in the functional mode and times it at 10 ns in the
shift mode, so no sign-off constraint changed.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Before
     - After
   * - WNS
     - -212.1 ps
     - -42.4 ps
   * - TNS
     - -107,406 ps
     - -242 ps
   * - worst hold (FF)
     - -9.8 ps
     - -9.0 ps

The run used the constraints of 5b73fd6 and the flow scripts that landed
in c1f8114. Not checked here: routing, the clock tree (clocks are ideal at this
stage) and hold after repair. The cell count of this run was not kept.
