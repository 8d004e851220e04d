=========================================================
cluster-signoff-2: the cluster to GDS with hold met
=========================================================

The cluster built by the flow of 978f703: the routed-timing repair at
the flow's hook, the port buffers of the scan pins, the placement
regions removed from the hand-off and the GDS merged with full LEF
paths, on the slice of slice-signoff-4. The whole sign-off run was
made with ``--record``.

.. image:: cluster-signoff-2.png

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS
     - Total at SS
     - Worst hold at SS, FF
   * - placement (ideal clocks)
     - +50.0 ps
     - 0
     - +24.5, +8.8 ps
   * - clock tree
     - -167.3 ps
     - -162.3 ns
     - -29.9, -94.6 ps
   * - routing, after the routed-timing repair
     - -298.7 ps
     - -354.6 ns
     - +5.9, +5.8 ps
   * - final (filled, extracted)
     - -298.6 ps
     - -354.6 ns
     - +6.7, +5.9 ps

The repair after routing ran three rounds and closed hold::

   [INFO RCX-0911] Round 3 kept: setup slack -298.667, total -353185.588, hold slack 5.696, pins at or over limits 8.

Detailed routing again left the one spacing marker on M5 between a VSS
strap and the edge of ``u_slice6`` at (1074.79, 133.07).

Sign-off
========

.. code-block:: text

   PASS  size, structure, design, bench, crossings, coverage, equiv,
         placement, rtl, grid, macros, gatesim, parasitics, corners,
         power, mutants
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst load_slew111030/A 0.324 ns (at most 0.32),
                      clkbuf_leaf_0_u_xbar_g_destination_5__u_data_gate_u_icg_clone1_gclk/A 0.321 ns
   FAIL  slack        fail setup/func/SS: -0.25675 ns, mesh_in_data[56] to u_mesh_port.in_data[56]$_DFF_P_/D;
                      2435 of 25132 endpoints miss, by 277.4 ns in all
                      fail setup/func/TT: -0.025219 ns; 181 of 25132 endpoints miss
   FAIL  ir           fail drop/VDD: 10.536 % (at most 2), 73.8 mV at u_slice5 (555.984, 91.445)
                      fail drop/VSS: 11.401 % (at most 2), 79.8 mV at u_slice1 (555.984, 333.255)
   ERROR sdc, exceptions, clocks, constrained
                      error run: openroad had not finished after 60 minutes (patience = 3 ...)
   PASS  lvs          7 of 7 items passed, 6095 s

DRC, and the levels and record checks that follow it, were still running
when this record was written, so the run's verdict line is not here. The
run was made with ``--record``, so ``runs/signoff.csv`` gets the
cluster's rows only when it ends.

Every hold item passes at every corner in both modes; the crossings,
placement, structure and port-buffer items that failed in
cluster-signoff-1 pass. The static drop is the new miss: the IR check's
own report gives 812 mW in all, an average drop of 30.6 mV and a worst of
73.8 mV on VDD, at ``u_slice5`` (555.98, 91.45). Each rail is fed at one
point on the M9 strap under each bump site, and the sites of one rail
stand 200 um apart along a row. The likely cause is the current that
each point gathers through the thin M9 straps around it; source points
across each bump's pad and a denser bump pitch are the fix to try. It
has not been tried. The timing audit
of the top ran on beside the flat timing and a CI run and did not finish
within its time-out; the configuration's patience is now 8.

Flat timing
===========

``make l2_cluster-flat`` timed the top's final netlist and SPEF with the
eight slice netlists and the SPEF of run slice-signoff-4, one corner a
session::

   FAIL func SS: setup -273.4 ps, hold +3.3 ps, 3728 and 0 endpoints failing, clocks propagated
   PASS func FF: setup +87.6 ps, hold +5.5 ps, 0 and 0 endpoints failing, clocks propagated
   PASS shift SS: setup +293.5 ps, hold +3.3 ps, 0 and 0 endpoints failing, clocks propagated
   PASS shift FF: setup +794.4 ps, hold +5.5 ps, 0 and 0 endpoints failing, clocks propagated

The worst setup ends are the mesh inputs (-273.4 ps at
``u_mesh_port.in_data[59]``). Flat, the slices' registers are clocked
well ahead of the top's::

   clock clk at SS       sinks      min     mean      max   spread   from top
     top               10872    866.2   1038.4   1204.1    337.9       +0.0
     u_slice0           9568    844.9    875.1    895.7     50.8     -163.3
   clock clk at FF
     top               10872    485.9    551.7    690.4    204.5       +0.0
     u_slice0           9568    487.2    506.7    520.7     33.5      -44.9

The flow's own tree report, which adds the slice views' insertion delay
to the slice pins, put the slices 55 ps ahead at SS and 44 ps behind at
FF. Flat timing reads the slices' own trees and both levels' extracted
wires, and puts them 163 ps and 45 ps ahead. The tree's taps are chosen
from the views, so this difference is one more cause of the misses; the
next tree should be balanced against the flat figure.

Project checks
==============

* Scan shift through all 37 chains of the final netlist (87,494 scan
  flops, longest chain 2,717): PASS.
* Four-state run after reset on the RTL and on the synthesized netlists:
  no unknown control output in 600 cycles, ready at cycle 260: PASS.
* SLVT 12.8% of 95,738 cells: PASS. Channels at most 10.368 um: PASS.
* Spares: 1.83% of the cell area, but 35,053 cells lie over 20 um from a
  complete group, all in and around the centre block: FAIL, pending.
