=============================================
cluster-place-1: first placement of the top
=============================================

The cluster flow as committed in 8191066, on the top RTL of 0eaa593:
synthesis with the slices as hardened macros (30,958 cells, 10,167
registers), floorplan, power grid, scan swap (10,159 flops), placement,
design and timing repair, 261 spare groups and the stitching of chains 32
to 36. The slices are timed by the views that the slice's own views script
writes from its routed database, with parasitics extracted from it, so
the slice outline is that layout's 360.288 x 151.2 um.

.. image:: cluster-place-1.png

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - spine
     - 4 x 509 crossbar and ``cfg_`` pins of a slice plus 407 mesh nets,
       over 36.5 M4 and M6 tracks per um at 60%
     - 111.78 um
   * - channels
     - slice pitch on the 0.432 um grid that puts slice pins on the top's
       M3 and M5 tracks
     - 10.368 um
   * - strips and row ends
     - 20 rows north and south, 5.184 um at each end without rows
     - 5.4 um
   * - die
     - 2 x 5.184 + 3 x 370.656 + 360.288 by 2 x 5.4 + 2 x 151.2 + 111.78
     - 1,482.624 x 424.98 um
   * - centre block
     - the top's cells at 35% over the spine's height
     - 146.8 um long

The registers sit in three regions: the mesh pin registers (two gates or
fewer from a mesh pin) at the east end, the reg_clk registers at the west
end and all others in the centre block. Gates follow the centre unless they
drive only pins or registers of one end. Port buffers, repeaters and spares
are free.

Results
=======

Setup at SS with ideal clocks and placement parasitics misses by 410 ps
(TNS -63.7 ns, 73 endpoints). Hold at FF passes by 7.6 ps before hold
repair. The routability trial says::

   The design will route. The tightest area, (799.1, 215.5) (801.4, 217.7) um,
   asks for 100% of what detailed routing fills with ease; 0% of the die asks
   for over 100%

The 73 failing ends fall into four groups:

* 49 inside the ordering point, the crossbar and the mesh port's credit
  counters, with 596 to 789 ps of logic and under 222 ps of wire, down to
  -159.9 ps;
* 5 mesh output registers at the east end, fed from the centre, down to
  -410.0 ps;
* 6 east-end registers reset by the core reset synchronizer at the centre,
  down to -79.9 ps;
* 13 crossbar data and pointer registers and two slice 3 request fields,
  down to -52.5 ps.

The worst of them:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic
     - Wire and repeaters
     - Slack
   * - ``u_xbar.g_source[5].read_at[0]``
     - ``u_mesh_port.mesh_out_data``
     - 435 ps
     - 781 ps over 801 um
     - -410.0 ps
   * - ``u_xbar.g_source[5].read_at[0]``
     - ``u_mesh_port.mesh_out_data_tag``
     - 615 ps
     - 590 ps over 792 um
     - -395.7 ps
   * - ``u_order.g_entry[7].valid``
     - ``u_mesh_port.mesh_out_hdr``
     - 299 ps
     - 679 ps over 763 um
     - -181.5 ps
   * - ``u_order.spill_valid[2]``
     - ``u_order.event_count``
     - 723 ps
     - 216 ps
     - -159.9 ps

Flat timing over both levels (``scripts/flat_timing.tcl``, the top's and
the slice's netlists with their parasitics) reads -409.7 ps and TNS
-63.2 ns at SS, against -410.0 ps through the slice's timing view.

Cause
=====

The mesh port chooses its outbound beat at the centre, from the crossbar's
source buffers and the ordering point, and registers it only at the east
end, 780 um away, so one cycle holds 300 to 600 ps of logic and the whole
wire. The ordering point's free and event counts run 20 levels of logic in
one cycle. Neither is a placement matter: the mesh port needs a register
stage at the centre on its outbound header, data and tag, and the ordering
point a shorter decision path. The east-end registers take their
synchronous reset straight from the synchronizer at the centre, and a
registered copy of it at the east end, as the slices have, would take that
wire out of the cycle.

Three flow changes came out of the trials on the way to this run. Gates now
stay in the centre unless they drive only one end, because fencing the
registers alone drew the crossbar and reset logic out along the spine and
back. Delay cells are barred until hold repair and the repairs' noise cures
are off, which had put a repeater every 20 um on the reset and slice input
wires. The chains snake through 10 um strips instead of running by x alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - chains by x
     - this run
   * - WNS at SS
     - -333.9 ps
     - -410.0 ps
   * - TNS at SS
     - -72.9 ns
     - -63.7 ns
   * - worst hold at FF
     - -9.2 ps
     - +7.6 ps
   * - tightest routing area
     - 114%
     - 100%
   * - top cell area with taps
     - 9,404 um²
     - 9,253 um²

The worst path is the same mesh output path in both runs, and its 76 ps
difference is placement spread, not the chains.

Cells
=====

The top holds 56,720 cells: 10,256 registers and clock gates, 22,441
gates, 17,256 repeaters and repair buffers, 3,635 port buffers and 261
spare groups of 12 cells with their ties. SLVT is 24.0% of the cells. The
spare gates and flops take 2.6% of the top's cell area (3.3% with their tie
cells), above the planned 2%, because the 28 um grid covers the whole spine,
where repeaters stand.

Not checked
===========

The clock tree, hold repair, routing and sign-off come after this stage.
The slice views are the slice flow's routed ones of the time, not its
signed-off ones. The routability figure is the trial router's, not a global
route of record.
