==============================
Lurio-L2 integration notes
==============================

``l2_cluster`` is one Lurio-L2 cluster: eight private 64 KB L2 slices
with their crossbar, ordering point, mesh port and register port, hardened
as one block in ASAP7 for 1.1 GHz. The processor places eight of them.
Each cluster abuts its eight cores on its north and south edges and talks
to the mesh stop over its east edge. The outline is 1,482.624 x
424.98 um, with the slices in two rows of four around a central spine
(*Lurio-L2 specification*, section Floorplan). It is the floorplan of run
cluster-place-1, made on the abstract of the routed slice, and it moves
only if the slice outline does.

These notes give what chip integration needs. Port meanings, encodings
and protocol rules are in the interface note *Lurio-L2 interfaces*.

Pins
====

Slices 0 to 3 form the north row and slices 4 to 7 the south row, each
numbered from west to east. Each cluster core pin stands on the edge
straight outside the slice pin that it feeds, on the same M5 track. Bit b
of a slice signal that is w bits wide is bit w x n + b of the packed
``core_*`` bus for slice n. ``clk`` stands on the south edge at the die's
middle (x = 741.3 um), below the channel between slices 5 and 6, on M5.
The mesh pins stand on the east edge and the other pins on the west edge,
both on M4 and at least 2 um inside the spine's edges (y = 156.6 to
268.38 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``core_*`` of slices 0 to 3
     - 1,552
   * - south
     - ``core_*`` of slices 4 to 7, ``clk``
     - 1,553
   * - east
     - ``mesh_*``
     - 407
   * - west
     - ``rp_*``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 155

Each slice's core port has 388 pins. Every cluster pin has a buffer in
the top next to it, so the partner sees one cell's input or output. The
exact positions are those of the cluster's LEF.

Clocks and resets
=================

``clk`` enters on the south edge at the die's middle. A buffer at the pin
drives it up the middle channel to the spine's centre, where the slice
tree and the trees of the top's registers start. ``reg_clk`` enters on
the west edge and feeds only the register port at the west end. The clock insertion delay from each clock
pin to the port registers is carried in the Liberty views, and the
cores' and the mesh stop's clocks must be balanced against it. It has
not been measured on a balanced tree yet. The one trial tree so far
spread from 411.6 to 898.9 ps and has to be rebuilt (run
cluster-route-1).

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each is
synchronized inside the cluster, so either can be asserted at any time
and for any length, and either can be asserted alone.

Reset sequence
--------------

#. Run ``clk`` and ``reg_clk``, with ``test_mode`` and ``scan_en`` at 0.
#. Assert ``rst_n`` and ``reg_rst_n``, in either order.
#. Release them. The core domain leaves reset three ``clk`` cycles after
   the release of ``rst_n`` (two synchronizer flops and the slices'
   registered copy).
#. Each slice sweeps its tags for 256 cycles. ``core_ready`` of each
   slice then rises, followed by ``mesh_ready`` once all eight are ready.
#. The cluster then grants its credits one a cycle: four request credits
   to each core, and four header and eight data credits to the mesh.

``core_ready`` therefore rises about 260 ``clk`` cycles after the release
of ``rst_n``. The reset run of the testbench checks the sequence, but it
does not print the count from the release yet. While the core domain is in reset, every register access ends
with ``rp_error``. Software can poll the top's ``STATUS`` register until
it reads all eight slices and the mesh port ready.

When a ready output falls
-------------------------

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
  core-domain reset. After a reset of ``reg_rst_n`` alone it must lower
  ``rp_req`` before the next access, because the cluster ignores a
  request until it has seen ``rp_req`` low.

Port timing
===========

The external delays are the requirements' figures. The share inside the
cluster is what remains of the period after the external delay and the
27 ps setup uncertainty, and it holds the cluster's port buffer, the wire
and the first or last register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External input and output delay
     - Inside the cluster
   * - ``core_*``
     - ``clk``, 0.909 ns
     - 360 ps
     - 522 ps, of which 45 ps is the top buffer and strip wire
   * - ``mesh_*``
     - ``clk``, 0.909 ns
     - 500 ps
     - 382 ps
   * - ``rp_*``
     - ``reg_clk``, 10 ns
     - 4.5 ns
     - 5.47 ns

Hold is checked with a minimum external delay of 0 ps at the fast corner.
Every core and mesh port is registered inside the cluster, so no path
runs from an input pin to an output pin.

Scan
====

Scan test sets ``test_mode`` to 1, which bypasses the reset synchronizers
so that ``rst_n`` and ``reg_rst_n`` act directly, and shifts with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Length
   * - ``scan_in[4n+3:4n]`` to ``scan_out[4n+3:4n]``, n = 0 to 7
     - ``clk``
     - slice n
     - 2,392 each
   * - 32 to 35
     - ``clk``
     - the top's core-domain registers and spare flops
     - 2,731 to 2,732
   * - 36
     - ``reg_clk``
     - the register port
     - 82

Lockup latches sit where a chain passes from one clock tree to another.
The top's chains are stitched again by clock leaf after the tree is
built. In the final netlist of run cluster-route-4 they hold 2,731 to
2,732 flops (chain 36, 82), and a shift simulation passes every bit
through all 37 chains.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the cluster with the eight slices merged, for stepping A and for
       stepping B
   * - LEF
     - abstract of the cluster, signal pins on its edges, supply pins on
       every M9 strap of the grid, the pairs under the 324 bump sites of
       the 40 um map among them
   * - Liberty
     - timing model of the cluster for each corner: SS 0.63 V 100 C for
       setup, FF 0.77 V 0 C for hold, and TT 0.70 V 25 C for power
   * - netlist
     - Verilog netlist of the cluster and of ``l2_slice``
   * - SPEF
     - parasitics of each level, per corner
   * - SDC
     - one per mode, ``func`` and ``shift``

The Makefile builds the views. So far it has built the slice's GDS, LEF,
Liberty, netlist and SPEF from its routed layout, and the cluster's GDS,
netlist, SPEF and SDC (``make l2_cluster-gds``) and its LEF and Liberty
(``make l2_cluster-views``) from the final layout of run cluster-route-4.
The stepping B scripts and the spare map are handed over with the views.

Cluster LEF and Liberty
-----------------------

Each Liberty model is written in a layout session of its own, in which
only that corner's cell libraries and the slices' views of the same
corner are loaded, so that the fast model keeps its own clock-to-output
times. The session reads the routed SPEF and the cluster's functional
SDC from the final stage, less two kinds of line:

* ``set_driving_cell``, which the model would otherwise count into every
  arc.
* the exceptions that end at a pin or a clock (the clock crossings, the
  reset synchronizers' test bypass and the setup of ``scan_out``). A
  Liberty model can't hold them, and the layout tool leaves them out of
  the model in any case. An SS model written with them loaded was
  identical.

The LEF is written once, from the SS session. It has the 3,667 signal
pins of the netlist, with the same names and directions, on the edges
given in the pin table above. VDD and VSS have every M9 strap of the
grid as pin shapes (148 of each, 10 um apart), and also the M8 straps
and the M1 and M2 rails. The M9 straps reach 9 nm past the north and
south edges, as they do in the layout.

Every model has the same 3,667 pins, 1,724 setup checks, 1,757 hold
checks and 1,816 clock-to-output arcs, each with an early and a late
table. The core ports are timed through the slices' own Liberty views.
Each core pin joins a slice pin through one top buffer, so its checks
and arcs are those of the slice view plus the buffer, the wire and the
top's clock tree to the slice. The bits that have no arc in the slice
view (``core_req`` bits 0 to 3, 41 and 62 of each slice) have none here
either. The mesh and register ports are timed to and from the top's own
registers. The paths between the top and the slices stay inside the
cluster and are in no model.

The values below are the first entry of each table, at the smallest
slews and load. Setup values are negative because every arc counts from
the clock pin, through the clock tree.

.. list-table::
   :header-rows: 1

   * - Value (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, shortest and longest
     - 731.8, 1,063.3
     - 545.2, 767.8
     - 426.6, 600.3
   * - ``clk`` minimum period
     - 924.8
     - 705.9
     - 599.1
   * - ``core_req_valid[0]`` setup, hold
     - -497.7, 666.3
     - -377.3, 497.8
     - -304.9, 396.7
   * - ``mesh_in_data[0]`` setup, hold
     - -615.5, 775.2
     - -441.5, 555.6
     - -337.9, 427.8
   * - ``core_rdata[5]`` clock to output, early and late
     - 1,098.5, 1,141.6
     - 788.3, 818.6
     - 609.8, 632.8
   * - ``mesh_out_data[0]`` clock to output, early and late
     - 1,057.4, 1,100.5
     - 757.0, 786.5
     - 584.3, 606.1
   * - ``rp_rdata[0]`` clock to output from ``reg_clk``, early and late
     - 226.0, 240.8
     - 153.1, 162.6
     - 112.9, 119.3

The minimum period of ``clk`` at SS is longer than the 909 ps clock. The
cluster's setup misses at SS are still open.

The models are of functional mode, and the chip's constraints must carry
what they leave out:

* ``scan_en`` and ``test_mode`` held at 0. Neither has an arc, nor have
  the 20 header bits of each mesh direction that belong to no field
  (bits 35 to 53 and 60).
* no setup check on the scan ports at the core clock. The scan inputs
  have hold checks only, and the scan outputs have their clock-to-output
  arcs.
* ``rst_n`` and ``reg_rst_n`` as asynchronous inputs, bounded to
  1,350 ps as in the cluster. Their setup arcs against both clocks
  include the paths through the test bypass to register data pins, which
  the cluster's own constraints exclude.

Power feed
==========

The cluster's grid is a mesh on M8 and M9. It is fed from the chip at
bump sites on M9, placed on a regular 40 um square grid. VDD and VSS
alternate in a checkerboard, so each net has a site every 80 um along a
row or column and a neighbour 57 um away on the diagonal.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 40 um in x and y
   * - columns
     - x = (W - 1,440) / 2 + 40k um, k = 0 to 36, so 21.312 to
       1,461.312 um
   * - rows
     - y = (H - 400) / 2 + 40m um, m = 0 to 10, so 12.49 to 412.49 um
   * - net
     - VDD where k + m is even, VSS where it is odd
   * - sites
     - 407, of which 204 VDD and 203 VSS
   * - pad
     - 16 um across, centred on the site

W and H are the die's width and height, so for the current outline the
first site is at (21.312, 12.49) um. The map is centred on the die and
reaches the slices' outer edges, which the earlier map of 36 by 9 sites
left up to 57 um from the nearest site.

We chose 40 um, a pitch that fine-pitch flip-chip bumps reach, because
a 50 um map left a higher drop on the worse rail (*Lurio-L2
specification*, section Power grid and IR drop).

The M9 straps are 2 um wide, in VDD and VSS pairs 1 um apart, with six
pairs to each 40 um of width. One pair is centred on each site column,
with the VDD strap 1.5 um west of the column and the VSS strap 1.5 um
east, so a 16 um pad covers three straps of each net. A site feeds each
strap of its own net under its pad at three points, 6 um apart, at
y - 6, y and y + 6 um. That gives sign-off's static IR analysis 1,224
source points on VDD and 1,218 on VSS. The script
``scripts/bump_sources.py`` writes them from the die size.

From the M8 and M9 mesh, vias run down to M7 straps that join the
slices' M6 supply pins, and to the top's own rails. The static drop is
limited to 2.0% from these sites to the slice pins, and each slice may
add another 1.0% inside.

Sign-off's power run gave 812 mW for the cluster, of which the eight
slices take 790 mW (98.7 mW each, from the slice's own run) and the
top's cells 22 mW (run cluster-signoff-2). That is about 7.2 mA per VDD
site at 0.70 V. The slices' figure rests on the requirements' estimates
for the SRAM macros, so it is an estimate.
