cluster-route-7
===============

``l2_cluster`` built by the flow of ef1c677 on the slice of
slice-signoff-8, with 6 threads. Three changes since cluster-route-6 act
on the layout, and one on its GDS alone.

.. image:: cluster-route-7.png

Causes and fixes
----------------

*M5 bends in the spine and strips.* The 52,670 M5.AUX.3 markers of
cluster-route-6 sat on the top's 120 nm M5 straps. Each stack from the
M2 rails to a strap has an M5 pad that the router names
``VIA45_1_2_58_58``. The slice's grid uses a via of the same name with a
126 nm pad over its 312 nm straps, and the GDS merge read both into one
cell, so every pad of the top stood 3 nm out of its strap on both sides.
The merge now gives each design's via cells the design's name (96752c1).
In the new GDS the strap at x = 793.086 um reads as one straight
rectangle from y = 156.847 to 268.133 um, where the old one had a
126 nm pad at every rail. The layout itself did not change.

*Repeaters 154 um apart.* Every slew miss of the flow and of sign-off
lay on a net that crosses the centre region (x = 664.2 to 818.2 um), with
its driver at one edge of the region and its load at the other. Repair
cells join no group, and legalizing kept them out of the region, so a
repeater that repair had put inside it landed at its edge. Such cells
now join the region they were put in before each legalization (1,549 at
placement). The ECO also estimates its new nets at the 44 ohm and
0.21 fF a micron that the routed spine nets read, in place of the
platform's 32 ohm and 0.17 fF.

*Core inputs of the slices.* Sign-off read ``core_req_valid`` into the
slices at -15.9 ps (layout of 96752c1). The slices' branch of the tree
swings about 43 ps against the gated registers between SS and FF, and
the tap nearest the gated registers put them 26 ps early at SS and 17 ps
late at FF. The tree now takes the next tap (+5.6 ps at SS, +32.2 ps at
FF), and the ECO repairs hold last, with the margin of its own
extraction, to mend the core inputs' hold at FF.

Clock tree
----------

::

    group      clock     sinks   SS mean   SS min   SS max   FF mean   FF min   FF max     SS-FF
    core       clk           8       5.5      4.7      6.2      32.2     31.7     32.8     -26.8
    mesh       clk         367       8.2      6.9     10.2       1.7     -0.0      3.9       6.5
    register   reg_clk      78       0.0     -0.4      0.5      -0.0     -0.6      0.4       0.0

Flow and sign-off timing
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - layout of 96752c1
     - layout of ef1c677
   * - Setup at SS, flow final
     - -22.6 ps, 8 core inputs
     - -1.0 ps, 5 core inputs
   * - Hold at FF, flow final
     - +10.7 ps
     - +15.4 ps
   * - Slew over 320 ps at SS, flow final
     - 3 pins, up to 400.9 ps
     - none
   * - Setup at SS, sign-off
     - -15.9 ps on 7 ``core_req_valid`` inputs
     - -23.5 ps on 14 endpoints
   * - Hold at FF, sign-off
     - -1.3 ps on 8 mesh inputs
     - +16.5 ps
   * - Slew, sign-off
     - 7 pins over, up to 346.0 ps
     - met

The sign-off figures come from ``signoff run --only slack,electrical``
on each layout. On ef1c677 the core inputs meet. The worst end is now
``u_xbar.mesh_data[82]`` to ``u_mesh_port.mesh_out_data[82]``, which the
flow reads at +6.0 ps, and 13 mesh inputs miss by at most 3.4 ps. The
capture register hangs on the east branch, eleven BUFx4 repeaters over
the spine's wire, and sign-off's extraction puts its clock 14.7 ps
earlier than the layout tool's does: the layout tool reads about 15%
more wire capacitance (mesh_out_hdr_credit: 2.11 fF against 1.81 fF,
same resistance). The next change therefore times the ECO on sign-off's
own parasitics of the routed stage.

The whole sign-off of this layout is run cluster-signoff-5.
