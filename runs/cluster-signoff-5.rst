cluster-signoff-5
=================

The whole sign-off of ``l2_cluster`` on the layout of run cluster-route-7
(flow of ef1c677), with the slice's report of slice-signoff-8 beside it,
run with ``-j 12`` from 03:40 to 07:40 (14,400 s). Layout runs, partial
sign-off runs and CI ran beside it; with a 24 GB swap file the machine
never ran out of memory.

Verdict
-------

::

    PASS  lock, size, structure, design, bench, crossings, equiv, coverage, rtl,
          placement, gatesim, parasitics, electrical, corners, power, grid,
          macros, mutants, ir, exceptions, constrained, sdc, lvs, drc, levels, goals
    OPEN  slack        fail setup/func/SS: -0.02345 ns, u_xbar.mesh_data[82]$_DFF_P_/QN to
                       u_mesh_port.mesh_out_data[82]$_DFF_P_/D; 14 of 25190 endpoints miss
    OPEN  routing      fail rules/Lef58EolKeepOut/M5: 48 ... inst:u_slice0 and net10123 at 279.408 268.464 um ...
    OPEN  clocks       fail port_skew/func/SS/clk: 0.077192 ns (at most 0.04545),
                       u_mesh_port.in_data[80]$_DFF_P_/CLK at 0.9034, mean 0.9805; 367 of 367 port registers over
                       fail port_skew/func/TT/clk: 0.048336 ns (at most 0.04545); 345 of 367 port registers over
    FAIL  record       cell_area_um2, excepted_endpoints, power_mw, wire_length_um
    PASS  drc          note: the deck ran on 1282 of the die's 6407 windows
    SIGNOFF FAIL l2_cluster (not signed off): 26 passed; failed: record; open: routing, slack, clocks

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-signoff-4 (layout of d6b3295)
     - cluster-signoff-5 (layout of ef1c677)
   * - DRC
     - M5.AUX.3 86,237, M6.W.2 1,266, M4.W.3 780, M4.S.2 112
     - none judged
   * - Clock slew at TT
     - 100.4 ps, 563 pins over 60 ps
     - 28.6 ps
   * - Port skew
     - met
     - 77.2 ps at SS against 45.5 ps
   * - Routing check
     - 16 end-of-line keep-outs
     - 48 end-of-line keep-outs
   * - Setup at SS, hold at FF
     - -28.8 ps, -1.0 ps
     - -23.5 ps, +16.5 ps
   * - Static IR drop
     - not valid (slices at 0 W)
     - 1.55%, 10.9 mV
   * - Power, workload at TT
     - not valid
     - 807.7 mW (each slice 98.7 mW)
   * - Wire length, vias
     - 2,553,050 um
     - 2,361,821 um, 1,007,515

Each class
----------

*DRC.* The deck found no marker of a judged rule in its 1,282 windows.
The top grid's seven-row stacks cured M6.W.2, and the per-design via
cell names of 96752c1 cured M5.AUX.3. The M4 markers inside the slices' outlines of
cluster-signoff-4 are gone as well, with the slice that was rebuilt
between the two runs (slice-signoff-6 onward).

*Routing.* The 48 markers are the M5 end-of-line keep-outs at three pins
of each slice (``scan_in[3]``, ``scan_out[2]``, ``core_wdata[124]``), the
same 48 that run cluster-routing-1 found with the router's own checker.
The final stage mends them from 1d86788 on, so the head's layout has that
mend; sign-off's routing check has not run on a mended layout.

*Slack.* Sign-off's extraction puts the east branch's clock 15 ps earlier
than the layout tool's, which the ECO of cluster-route-7 did not know.
The layouts of cluster-route-8 and cluster-route-9 are timed on sign-off's
parasitics and meet this check.

*Clocks.* Clock slew at TT is met. The mesh port's registers lie
77.2 ps before the mean at SS and 48.3 ps at TT. They hang on the east
branch, which the tree stage places at +8 ps from its reference on
placement estimates; routed, the branch is far quicker. The tree stage
has to time that branch on routed or layer-true wire, which has not been
done.

*Record.* ``runs/signoff.csv`` held the figures of cluster-signoff-4, whose
power was the top's alone. It now holds this run's.

Mutants: 86.7% of all and 80.0% of the control mutants were caught.
