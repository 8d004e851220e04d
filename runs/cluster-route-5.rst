==========================================================
cluster-route-5: rebuilt grid, pin-end fix and timing ECO
==========================================================

The cluster built from its synthesized netlist to GDS by the flow of
1eee32e (with the route stage's pin-end fix of 855d4c9), on the slice of
slice-signoff-4. It has the rebuilt power grid and bump map, and three
versions of the new timing ECO between routing and fill, each on the
same routed database:

* ECO A, the stage as committed at 453ad9c, with 2 ps of hold margin on
  its own extraction;
* ECO B, at 0ffd2ef, with 15 ps of hold margin;
* ECO C, at a787f8e, which also runs design repair ahead of setup repair.

Sign-off ran its timing and electrical checks on each, and its IR, grid,
macros and placement checks on ECO A. The grid and the bump map are the
same in all three.

.. image:: cluster-route-5.png

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - cluster-route-4 (d6b3295)
     - this run
   * - placement, worst setup at SS (ideal clocks)
     - +4.0 ps
     - +31.3 ps
   * - tree, worst setup at SS
     - -182.5 ps
     - -144.7 ps
   * - routed, before the routed repair
     - -152.5 ps, hold -15.3 ps, 154 pins at limits
     - -136.6 ps, hold -23.7 ps, 417 pins at limits
   * - routed, after the routed repair
     - -33.8 ps, total -14.3 ns, hold +10.9 ps
     - -29.4 ps, total -9.2 ns, hold +10.3 ps, 193 pins at limits
   * - final with ECO A
     - 
     - -12.9 ps, total -15.7 ps, hold +1.0 ps
   * - final with ECO B
     - 
     - -20.0 ps, total -1.6 ns, hold +10.2 ps
   * - final with ECO C
     - 
     - -18.1 ps, total -1.3 ns, hold +8.7 ps, 70 pins over the slew limit
   * - router markers
     - 0
     - 0 after routing and after each ECO

The flow's figures are on its own extraction. ECO A took 836 buffers
off and added or resized 178 cells, ECO B took 633 off and added or
resized 447, and ECO C took the same 633 off and added or resized 607,
128 of them new slew buffers.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-route-4
     - ECO A
     - ECO B
     - ECO C
   * - setup at SS
     - -28.8 ps, 480 endpoints
     - -17.7 ps, 11 endpoints
     - -18.4 ps, 29 endpoints
     - -17.4 ps, 28 endpoints
   * - hold at FF
     - -1.0 ps, 12 endpoints
     - -12.0 ps, 181 endpoints
     - -3.5 ps, 82 endpoints
     - -2.7 ps, 44 endpoints
   * - slew at SS
     - met
     - 158 pins over, worst 428.8 ps
     - 158 pins over, worst 428.7 ps
     - 153 pins over, worst 466.9 ps
   * - static IR drop, VDD and VSS
     - 4.67%, 4.45%
     - 1.46%, 1.55%
     - not run
     - not run
   * - grid, macros, placement
     - PASS
     - PASS
     - not run
     - not run

.. code-block:: text

   ECO A  fail setup/func/SS: -0.017747 ns, u_slice7/cfg_rdata[13] to
          u_reg_port.slice_rdata[237]$_DFF_P_/D; 11 of 25189 endpoints miss, by 0.09225 ns
          fail hold/func/FF: -0.011995 ns, mesh_in_data[32] to
          u_mesh_port.in_data[32]$_DFF_P_/D; 181 of 25220 endpoints miss, by 1.41 ns
          fail slew/func/SS: 158 pins over; worst load_slew142636/A 0.4288 ns (at most 0.32)
   ECO B  fail setup/func/SS: -0.018372 ns, u_xbar.g_destination[4].data[67]$_DFF_P_/QN to
          u_slice4/xbar_din[67]; 29 of 25189 endpoints miss, by 0.1498 ns
          fail hold/func/FF: -0.00348 ns, mesh_in_data[43] to
          u_mesh_port.in_data[43]$_DFF_P_/D; 82 of 25220 endpoints miss, by 0.09336 ns
   ECO C  fail setup/func/SS: -0.017432 ns, u_xbar.g_destination[4].data[67]$_DFF_P_/QN to
          u_slice4/xbar_din[67]; 28 of 25189 endpoints miss, by 0.1492 ns
          fail hold/func/FF: -0.002717 ns, mesh_in_data[43] to
          u_mesh_port.in_data[43]$_DFF_P_/D; 44 of 25220 endpoints miss, by 0.04158 ns
          fail slew/func/SS: 153 pins over; worst u_xbar.g_source[5].g_beat[1].word[32]$_DFF_P_/SE
          0.4669 ns (at most 0.32)

The ECO trims the hold buffers that stale hold repairs left on setup
paths. On its own extraction it reads hold at FF on the mesh inputs
about 13 ps better than sign-off does, so with 2 ps of margin (ECO A)
it took off buffers that sign-off needed. ECO B keeps 15 ps and gives
most of the hold back for 7 ps of setup.

The slew misses are not the ECO's. The routed repair of this run
stopped with 193 pins over the limit in the flow's own report (2 on
cluster-route-4): repeaters of 2x drive that the repair placed in the
spine drive 150 um or more of wire each (``load_slew142809`` at x 664 um
feeds ``load_slew142636`` at x 824 um). ECO C runs design repair on the
routed database and leaves 70 of them in the flow's report, but sign-off
still counts 153, now led by the scan enable pins of crossbar registers.
The flow's routed repair and sign-off read these long spine nets very
differently, and the cause has not been found. ECO C is the stage as
committed; setup and hold are a little better with it than with ECO B.

IR drop
=======

.. code-block:: text

   PASS  ir    drop/VDD: 1.4594 % (at most 2), 10.2 mV at u_slice5 (555.984, 91.445)
               drop/VSS: 1.5483 % (at most 2), 10.8 mV at u_slice6 (926.64, 91.724)
               note: static, with ideal supplies: VDD at the 1224 points of power.sources;
               VSS at the 1218 points of power.sources

The run drew 813 mW, with each slice at its own 98.7 mW. The drop
analysis of the floorplan with the slices' power alone had estimated
1.35% and 1.41%, so the top's cells and the routed grid add about a
tenth of a point. The check's only failing item was the pending row of
the old figures, which is now gone. Grid (7 of 7), macros (7 of 7) and
placement (4 of 4) passed in the same runs.

Project checks
==============

On the final layout with ECO C (and with ECO A, in brackets):

* Scan shift through all 37 chains (87,551 flops, longest 2,732): PASS
  (PASS).
* SLVT 20.9% of 87,194 cells (20.7% of 86,863): PASS. Channels at most
  10.368 um: PASS.
* Spares 2.36% of the cell area (2.37%), no cell beyond 20 um, farthest
  18.9 um: PASS.

Not checked
===========

Sign-off's routing, LVS, DRC and clocks checks did not run on this
layout, nor did flat timing or the timing audit. A first partial run of
the layout checks, and flat timing, were stopped when the machine ran
short of memory beside the whole run cluster-signoff-4. The pin-end fix
of the route stage was checked by sign-off's routing check only on the
layout of d6b3295 (0 markers where there were 16), and its 60 nm of
added M5 inside the slice outline has not been through LVS or DRC.
