==============================
Lurio-L2 integration notes
==============================

``l2_cluster`` is one Lurio-L2 cluster: eight private 64 KB L2 slices
with their crossbar, ordering point, mesh port and register port, hardened
as one block in ASAP7 for 1.1 GHz. The processor places eight of them.
Each cluster abuts its eight cores on its north and south edges and talks
to the mesh stop over its east edge. The slices are a hardened block of
their own (``l2_slice``), placed eight times inside the cluster, so chip
integration sees the cluster alone.

Two steppings are handed over. Stepping B differs from stepping A only in
metal and vias, so both have the same outline, pins, cells, clock tree
and base layers, and the same views apart from their timing figures.
Port meanings, encodings and protocol rules are in *Lurio-L2 interfaces*,
and the derivations of the sizes below in *Lurio-L2 specification*.

The figures below are those of the final layouts of the RTL of cdd2fc8
that make builds at 49069f5, with the cluster's retiming ECO, and of the
views that ``make handoff`` built from them at aa3275f, unless a figure
names another run or layout. In these layouts every supply via's M3 pad
is 40 nm tall, the slice's abstract carries its exact M4 near the pins
that the top joins by a via inside them, and the cluster's pin mends are
checked against the slice's metal. The slice of 49069f5 is signed off
(SIGNOFF PASS, run slice-signoff-15), and so is the cluster (SIGNOFF
PASS, run cluster-signoff-15). Stepping B's figures name their runs (section
Stepping B). A figure that rests on the SRAMs' abstract models is an
estimate (see Estimates).

Outline and pins
================

The outline is a rectangle of 1,482.624 x 424.98 um in both steppings.
The slices (360.288 x 151.2 um each) stand in two rows of four with
channels of 10.368 um, around a spine 111.78 um high between y = 156.6
and 268.38 um. The spine holds the crossbar, the ordering point, the
mesh port at its east end and the register port at its west end.

Slices 0 to 3 form the north row and slices 4 to 7 the south row, each
numbered from west to east, and the south row is mirrored about x. Each
cluster core pin stands on the edge straight outside the slice pin that
it feeds, on the same M5 track. Bit b of a slice signal that is w bits
wide is bit w x n + b of the packed ``core_*`` bus for slice n. Every
cluster pin has a buffer in the top next to it, so the partner sees one
cell's input or output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - north
     - M5
     - ``core_*`` of slices 0 to 3
     - 1,552
   * - south
     - M5
     - ``core_*`` of slices 4 to 7, ``clk``
     - 1,553
   * - east
     - M4
     - ``mesh_*``
     - 407
   * - west
     - M4
     - ``rp_*``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 155

That is 3,667 signal pins, 388 to each slice's core port. ``clk`` stands
on the south edge at x = 741.324 um. The east and west pins lie between
y = 158.748 and 266.268 um, within the spine, with ``reg_clk`` at
y = 244.956 um and ``rst_n`` and ``reg_rst_n`` at 231.9 and 235.164 um
on the west edge. The exact shapes are those of the LEF.

Supplies and bumps
==================

The cluster has one supply pair, ``VDD`` and ``VSS``, at 0.63 V for the
SS corner, 0.70 V for TT and 0.77 V for FF. The grid is a mesh on M8 and
M9, fed from the chip at bump sites on M9 on a regular 40 um square grid.
VDD and VSS alternate in a checkerboard, so each net has a site every
80 um along a row or column and a neighbour 57 um away on the diagonal.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 40 um in x and y
   * - columns
     - x = (W - 1,440) / 2 + 40k um, k = 0 to 36
   * - rows
     - y = (H - 400) / 2 + 40m um, m = 0 to 10
   * - net
     - VDD where k + m is even, VSS where it is odd
   * - sites
     - 407, of which 204 VDD and 203 VSS
   * - pad
     - 16 um across, centred on the site

W and H are the die's width and height, so for the outline above the
first site is at (21.312, 12.49) um and the last at (1,461.312, 412.49) um.
The M9 straps are 2 um wide, in VDD and VSS pairs 1 um apart, six pairs to
each 40 um of width, with one pair centred on each site column, so a pad
covers three straps of its own net. The LEF has every M9 strap as a pin
shape of its net (222 of VDD and 221 of VSS in A's LEF), and also the M8
straps and the M1 and M2 rails. ``scripts/bump_sources.py`` writes the
feed points that sign-off's static IR analysis uses from the die size.

The static drop is limited to 2.0% from the bumps to the slice pins, and
each slice may add 1.0% inside (*Lurio-L2 specification*, section Power
grid and IR drop). Sign-off's static analysis gives 0.72% inside the
slice (run slice-signoff-15), and 1.47% on VDD and 1.55% on VSS at the
cluster with the slices' current (run cluster-signoff-15).

The top's use of the slices' M6
===============================

The slice routes on M1 to M6 and leaves its M6 free in two horizontal
bands across its whole width, which its LEF shows without obstruction.
The top routes on M1 to M7, and uses the bands and M7 over the slices;
it places no cell over a slice or in a channel. The figures are those of
the slice's abstract in the hand-off, as ``make check-m6-share`` measures
it, and stepping B's abstract gives the same.

.. list-table::
   :header-rows: 1

   * - Band, in the slice's own coordinates
     - y (um)
     - Height (um)
   * - spine side
     - 0 to 32.769
     - 32.769
   * - core side
     - 133.28 to 151.2
     - 17.92
   * - both, as M6 tracks
     - 792 of 2,363 tracks (33.52%, the requirement being a third)
     -

In the cluster that make built at 374c77d the top had 167,222 um of M6
on 3,878 nets over the slices' spine-side bands, from 10,939 um over
slice 3 to 32,260 um over slice 6, and 17.6 um on 175 nets over the
core-side bands. Another 17.7 um on 26 nets lay over the slices outside
the bands. These lengths have not been measured on the layout of
49069f5. On that layout sign-off's routing check, which judges those
pieces against the slices' own wires, reports no marker on any layer
(run cluster-signoff-15). The top's use of M7 over the slices was not measured.

The project's check of gaps at short edges and corners of M1 to M3
(``make check-gaps``) finds no marker in the GDS of either level at
49069f5.

The LEF carries the cluster's own wires on M1 to M9 as obstructions,
shape by shape, and not as one blockage over the outline. No chip route
over the cluster has been checked against them, so chip routing should go
around the outline.

Clocks
======

``clk`` enters on the south edge at the die's middle, below the channel
between slices 5 and 6. A buffer at the pin drives it up the channel to
the spine's centre, where the slice tree and the trees of the top's
registers start. ``reg_clk`` enters on the west edge and feeds only the
register port at the west end. The two clocks are asynchronous.

The latencies below are those of the rising clock edge on the final
layouts with their extracted parasitics and the 5% derates of the
constraints (early for the shortest, late for the longest), from the
hand-off's clock reports. At the cluster the shortest reaches a slice's
clock pin and the longest a register of the top. Inside the slice,
``clk`` takes a further 273.5 to 370.7 ps at SS. The mean arrival is
that of the registers from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` at the cluster, shortest and longest
     - 615.4, 1,106.1
     - 436.2, 771.7
     - 333.8, 581.3
   * - ``clk`` mean arrival at the cluster's registers
     - 995.6
     - 695.5
     - 524.7
   * - ``clk`` inside the slice, shortest and longest
     - 273.5, 370.7
     - 193.7, 269.3
     - 148.3, 210.8
   * - ``clk`` mean arrival at the slice's registers
     - 328.5
     - 236.0
     - 183.6
   * - ``reg_clk`` mean arrival at the register port
     - 78.8
     - 54.9
     - 41.7

The slice figures are the same in both steppings, whose clock trees are
the same. Stepping B's cluster figures are in its own hand-off folder and
differ from A's by at most 0.2 ps.

The cores' and the mesh stop's clocks must be balanced against the mean
arrival at the cluster's registers, from which every port budget below
counts. The Liberty views carry the insertion delay in every arc.

Port budgets
============

The external delays are the requirements' figures. They count from the
mean clock arrival at the cluster's registers, and the share inside the
cluster is what remains of the period after the external delay and the
27 ps setup uncertainty. It holds the port buffer, the wire and the first
or last register. Hold is checked with a minimum external delay of 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External input and output delay
     - Inside the cluster
   * - ``core_*``
     - ``clk``, 909 ps
     - 360 ps
     - 522 ps, of which 45 ps is the port buffer and strip wire to the slice
   * - ``mesh_*``
     - ``clk``, 909 ps
     - 500 ps
     - 382 ps
   * - ``rp_*``
     - ``reg_clk``, 10 ns
     - 4.5 ns
     - 5.473 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chain 36: ``reg_clk``), 10 ns in shift mode
     - 4.0 ns in shift mode
     - hold only in functional mode. ``scan_en`` has three shift periods
       in shift mode (section Scan).
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - bounded to 1,350 ps inside the cluster
     - removal not checked

Every core and mesh port is registered inside the cluster, so no path runs
from an input pin to an output pin. Bits that the cluster neither reads
nor drives from a register have no timing arc: bits 35 to 53 and 60 of
``mesh_in_hdr`` and ``mesh_out_hdr``, which belong to no field, and bits
62, 41 and 3 to 0 of each slice's request in ``core_req``.

The README gives each level's sign-off verdict and slack, with the run
behind it.

Timing views
============

``make handoff`` builds one folder for each level and stepping under
``build/handoff`` (``a/l2_cluster``, ``b/l2_cluster``, and the same for
``l2_slice``), each with the views below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the layout, with the slices' own layouts merged into the cluster
   * - ``NAME.lef``
     - abstract: outline, signal pins, supply pins on every M9 strap,
       obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing models at SS 0.63 V 100 C (setup), TT 0.70 V 25 C (power)
       and FF 0.77 V 0 C (hold)
   * - ``NAME.v``
     - netlist, without fill, taps and decaps
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of the final layout
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of each mode
   * - ``NAME_clock_SS.txt`` and so on
     - clock latency to the registers and their mean arrival at each corner

Each Liberty model is written in a layout session of its own, in which
only that corner's cell libraries and the slices' views of the same
corner are loaded, so that the fast model keeps its own clock-to-output
times. The session reads the final SPEF and the functional SDC of the
final stage less two kinds of line:

* ``set_driving_cell``, which the model would otherwise count into every
  arc.
* the exceptions that end at a pin or a clock (the clock crossings, the
  reset synchronizers' test bypass and the setup of ``scan_out``), which a
  Liberty model can't hold. The layout tool leaves them out of the model
  in any case.

The LEF is written once, from the SS session. The core ports are timed
through the slices' own Liberty views, so a core pin's checks and arcs are
those of the slice view plus the port buffer, the wire and the top's clock
tree to the slice. The paths between the top and the slices stay inside
the cluster and are in no model.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are one extraction, linked under each corner's name. The SDC files are
written by the timer from the final layout, one mode a session, so that
each port delay names the register pin that it counts from and the files
read without the sign-off helper that the source constraints use. The
``shift`` SDC holds ``test_mode`` at 1, times ``scan_en`` over three shift
periods and runs both clocks
at 10 ns.

Every cluster model of both steppings has the 3,667 pins, 1,724 setup
checks, 1,757 hold checks and 1,816 clock-to-output arcs, each arc with
an early and a late table. The values below are the first entry of each
rise table, at the smallest slew and load. Setup values are negative
because every arc counts from the clock pin through the clock tree. The
two clock-to-output values are the early and the late table.

.. list-table::
   :header-rows: 1

   * - Value in A's models (ps)
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - 898.4
     - 650.8
     - 533.3
   * - ``core_req_valid[0]`` setup, hold
     - -584.3, 764.1
     - -424.2, 550.3
     - -330.1, 424.2
   * - ``mesh_in_data[0]`` setup, hold
     - -701.6, 865.1
     - -483.9, 596.2
     - -355.1, 443.7
   * - ``core_rdata[5]`` clock to output
     - 1,226.0, 1,268.0
     - 855.8, 884.1
     - 645.0, 665.3
   * - ``mesh_out_data[0]`` clock to output
     - 1,145.2, 1,171.6
     - 800.4, 818.2
     - 602.8, 615.8
   * - ``rp_rdata[0]`` clock to output from ``reg_clk``
     - 207.2, 222.3
     - 140.2, 149.6
     - 102.8, 109.3

The slice's models are written on sign-off's parasitics of each corner,
and the cluster's models load them, as the cluster's last ECO and its
sign-off do. The cluster's own wires in its models, and the hand-off
SPEF of both levels, come from the layout tool's extraction, whose wire
capacitance is about 15% above that of sign-off's extraction, so the
cluster's models are pessimistic for setup against sign-off's timing.
The minimum period of ``clk`` at SS reads 898.4 ps in A's model and
933.2 ps in stepping B's, 24.2 ps over the 909 ps clock. B's figure is
set by the path from ``spare_147_flop``, the change's copy of slice 3's
fill-credit bit, to ``u_xbar.g_source[7].tag_ahead[0]``, which the
layout tool's own timing of B's final cluster misses by the same 24.2
ps. A chip timer that checks minimum periods will therefore flag the
cluster's ``clk`` pin with B's SS model. Flat timing of both levels,
with their netlists and sign-off's parasitics, passes in both modes.
Stepping A meets setup at SS by 7.5 ps and hold at FF by 3.4 ps (run
cluster-flat-6, on the netlist and parasitics of cluster-signoff-15),
against +10.8 ps and +3.4 ps in sign-off's slack check through the
slices' views, and stepping B by 7.1 and 3.0 ps (run
cluster-stepb-flat-2).

The models are of functional mode, and the chip's constraints must carry
what they leave out:

* ``scan_en`` and ``test_mode`` held at 0. Neither has an arc.
* no setup check on the scan ports at the core clock. The scan inputs
  have hold checks only, and the scan outputs have their clock-to-output
  arcs.
* ``rst_n`` and ``reg_rst_n`` as asynchronous inputs, bounded to
  1,350 ps as in the cluster. Their setup arcs against both clocks
  include the paths through the test bypass to register data pins, which
  the cluster's own constraints exclude.

Reset and link bring-up
=======================

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each is
synchronized inside the cluster, so either can be asserted at any time,
for any length and alone.

#. Run ``clk`` and ``reg_clk``, with ``test_mode`` and ``scan_en`` at 0.
#. Assert ``rst_n`` and ``reg_rst_n``, in either order.
#. Release them. The core domain leaves reset three ``clk`` cycles after
   the release of ``rst_n`` (two synchronizer flops and the slices'
   registered copy). The register domain leaves reset two ``reg_clk``
   cycles after the release of ``reg_rst_n`` (two synchronizer flops) and
   samples ``rp_req`` from the third rising edge.
#. Each slice sweeps its tags for 256 cycles. ``core_ready`` of each
   slice then rises, followed by ``mesh_ready`` once all eight are ready.
#. The cluster then grants its credits one a cycle: four request credits
   to each core, and four header and eight data credits to the mesh.

``core_ready`` therefore rises about 260 ``clk`` cycles after the release
of ``rst_n``. The reset run of the testbench checks this order, but no run
prints the cycle count from the release. While the core domain is in
reset, every register access ends with ``rp_error``. Software can poll the
top's ``STATUS`` register until it reads all eight slices and the mesh
port ready.

A ready output falls when the cluster's core domain is reset, and the
logic behind the port then forgets everything in flight. The partners
must do the following:

* A core sends nothing and holds its request credits at zero while its
  ``core_ready`` is low. When ``core_ready`` falls, the core invalidates
  its whole L1 and abandons every open request, since those responses
  never come.
* The mesh sends nothing and holds its credits at zero while
  ``mesh_ready`` is low. It discards every fill and snoop that it owed
  the cluster from before ``mesh_ready`` fell, and never sends them after
  it rises again. Credit pulses that it sends while ready is low are
  ignored.
* After ready rises, both start from zero credits and use only the
  credits granted afresh.
* The register requester sees ``rp_error`` for every access during a
  core-domain reset. A request that is still high at every ``reg_clk``
  edge of a reset of ``reg_rst_n`` is ignored until ``rp_req`` has been
  low. The requester therefore lowers ``rp_req`` during the reset, or at
  the latest at the first rising edge of ``reg_clk`` after ``reg_rst_n``
  rises, and may raise its next access from that edge.

Scan
====

Scan test sets ``test_mode`` to 1, which bypasses the reset synchronizers
so that ``rst_n`` and ``reg_rst_n`` act directly, and shifts with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz).

``scan_en`` is timed over three shift periods in the shift constraints of
both levels. The tester changes it only while ``clk`` and ``reg_clk`` are
stopped, at most 4 ns into a shift period, and gives the next rising edge
of either clock no earlier than three shift periods (30 ns) after the
start of that period, both before the capture edge and before the first
shift edge after it. The scan shift simulation asserts this spacing.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[4n+3:4n]`` to ``scan_out[4n+3:4n]``, n = 0 to 7
     - ``clk``
     - slice n
   * - 32 to 35
     - ``clk``
     - the top's core-domain registers and spare flops
   * - 36
     - ``reg_clk``
     - the register port

Lockup latches sit where a chain passes from one clock tree to another.
The top's chains are stitched again by clock leaf after the tree is
built, so their lengths follow the layout. In the final netlists of the
layouts handed over, the slice chains hold 2,393 or 2,394 flops, chains 32
to 35 2,862 to 2,863 and chain 36 84, and a shift simulation of those
netlists passed every bit through all 4 chains of the slice and all 37
of the cluster (``make checks CHECK_STAGE=final`` on 49069f5, see the
README). Stepping B keeps A's chains, because the spare flops that it
uses were on them from stepping A on.

Stepping B
==========

Stepping B changes no pin, so the chip takes either stepping's views
without change to its own netlist or floorplan. Its two changes are
metal-only edits of stepping A's final layouts, made from spare cells.

The return priority at the top gives returning lines every beat of a
slice's output arbiter while that slice has fewer than two unreserved
fill credits. It changes no interface and no register.

The receive disable uses bit 1 of each slice's ``CTRL`` register, which
stepping A leaves unused.

.. list-table::
   :header-rows: 1

   * - Register (slice n, address 16n)
     - Bit
     - Name
     - Reset
     - Stepping A
     - Stepping B
   * - ``CTRL``
     - 0
     - ``spill_en``
     - 1
     - stored, reads back
     - stored, reads back
   * - ``CTRL``
     - 1
     - ``rx_disable``
     - 0
     - not stored, reads 0
     - stored, reads back. At 1 the slice receives no spill, in its
       follower and its receive-leader sets alike.

A spill ordered to the slice before the write still arrives, and every
spill ordered after the write's ``rp_ack`` sees the new value. A core
reset returns the bit to 0. Software can tell the steppings apart by
writing 1 to bit 1 of a slice's ``CTRL`` and reading it back, and must
write bit 0 with the value it wants kept, because a write sets both bits.

Both changes take cells of the spare groups placed with stepping A
(*Spare map*).

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Spare gates
     - Spare flops
     - Run
   * - receive disable
     - ``l2_slice``
     - 15
     - 2
     - slice-stepb-6
   * - return priority
     - ``l2_cluster``
     - 24
     - 8
     - the layout of 49069f5

The slice of stepping B is laid out on the final slice of stepping A of
49069f5, with its base layers. It is signed off (SIGNOFF PASS, run
slice-stepb-6) with setup at SS +1.0 ps and hold at FF +0.5 ps. Its
abstract is stepping A's with the change's new shapes added as
obstructions, except new metal that continues a pin on the pin's own
layer, which is drawn as part of that pin; its outline and pin positions
are A's. The cluster of stepping B is laid out on the retimed cluster of
stepping A of 49069f5, with the cells, fill, clock tree, pins and
outline of stepping A. It passes flat timing (section Timing views), and
the project's equivalence proof of it against the patched RTL is
EQUIVALENT (at 9a639bc). It is not signed off: its whole run
(cluster-stepb-14) fails on one M3 short, where the top's wire to
``scan_in[0]`` of slice 3 enters the slice on the track that stepping
B's slice now uses for its own wire of that net. The other checks of
that run pass, with setup at SS +10.5 ps and hold at FF +3.0 ps. The
README lists what is open.

Estimates
=========

The following rest on models that are not of silicon, and every figure
that depends on them is an estimate:

* The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) are the
  platform's abstract macros. Their LEF gives size, pins and obstructions
  but no drawn layout, so their inside is a black box in the GDS, in DRC
  and in LVS.
* Their Liberty views exist at the typical corner only and serve SS and
  FF with a 10% derate in place of 5%, so every path into or out of an
  SRAM, the slices' way mux among them, is an estimate at both corners.
* The SRAM views carry no power. Sign-off's power run counts each
  ``fakeram_256x128`` at 2.0 mW and each ``fakeram_256x64`` at 1.2 mW, the
  requirements' figures. On the slice of 49069f5 the power run gave
  98.54 mW on the current bench's workload run, 90.1 mW of it the SRAMs'
  figures (run slice-signoff-15). The cluster's power run, with each
  slice at its own run's figure, gave 804.9 mW (run cluster-signoff-15). The IR figures rest on the same macro estimates.
