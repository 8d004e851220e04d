====================================
slice-route-1: the tag macro joint
====================================

The first routing of the slice (flow of d46f605 without its floorplan
change) ended with one violation that eleven rounds did not remove::

   violation type: Metal Spacing
       srcs: net:_09411_ inst:u_tag0.u_macro
       bbox = (175.7600, 85.2000) - (175.7840, 85.2480) on Layer M4
   [WARNING DRT-9910] 1 violations are left after 11 rounds; this layout does not close.

Cause
=====

The two ``fakeram_256x64`` tag macros were stacked edge to edge in the
centre column. Each has signal pins within 50 nm of both ends (``rd_out[0]``
at 48 nm, ``clk`` at 41.69 um), so the wire into the upper macro's lowest
pin came within M4 spacing of the lower macro's obstruction at the joint.

Fix
===

The upper tag macro now stands 0.48 um (ten M4 tracks) above the lower
one. The tag column is then 84.48 um tall, 0.48 um more than the data
macros, inside the 1 um halo. The routing stage also needed fill cells of
all three thresholds (DPL-0050 without LVT and SLVT fill).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - router violations
     - 1
     - 0
   * - WNS at SS, extracted
     - not timed
     - -0.8 ps (TNS -2.0 ps)
   * - worst hold at FF
     - not timed
     - +7.2 ps
   * - global route overflow (0.25 adjustment)
     - 227 tracks
     - 227 tracks

.. image:: slice-route-1.png

Not checked here: DRC and LVS by the kit's decks, antennas (ASAP7 has no
rules), IR drop and the GDS. The timing rests on the layout tool's extraction, not
sign-off's.
