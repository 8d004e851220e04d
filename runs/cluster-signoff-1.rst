=======================================================
cluster-signoff-1: first whole sign-off of the cluster
=======================================================

The cluster built at a3509c8 (clk at the south edge, cloned clock gates,
hold repair with plain buffers) from the slice of slice-signoff-3, taken
to GDS and through the whole sign-off run. The run was stopped after
2,574 s, once mutants had passed, because the GDS merge had already been
found to misplace the south row. DRC, IR drop, clocks, levels and the
record were not reached.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS
     - Total at SS
     - Worst hold at FF
   * - placement (ideal clocks)
     - +50.0 ps
     - 0
     - +8.8 ps
   * - clock tree
     - -168.8 ps
     - -159.4 ns
     - -26.7 ps
   * - routing (extracted)
     - -313.1 ps
     - -462.6 ns
     - -13.0 ps

The clock tree report of this layout::

   slow: slice insertion 313.0 ps, top registers 10872, mean 1134.9, 1077.3 to 1307.1 ps, skew 229.8 ps
     slices          8   1078.9   1080.4   1082.0       3.1      56.0
     gated        8668   1086.0   1136.4   1240.6     154.6     105.8
   fast: slice insertion 180.9 ps, top registers 10872, mean 634.6, 598.0 to 778.4 ps, skew 180.4 ps
     slices          8    676.0    677.4    678.8       2.8      44.1
     gated        8668    598.0    630.9    711.0     113.1      76.4

Detailed routing left one marker, a spacing fault on M5 between a VSS
strap of the spine and the edge of ``u_slice6`` at (1074.79, 133.07).

Sign-off
========

.. code-block:: text

   FAIL  structure    fail constant_output: 20 constant outputs not listed
   FAIL  crossings    fail unlisted/func: 873 crossings with no [[crossing]] entry
   ERROR placement    error legal: check_placement gave no verdict
   FAIL  lvs          fail gds/cells: 8 cells differ between the GDS and the database:
                      u_slice4 (l2_slice) is not at its place in the GDS ...
   FAIL  electrical   fail slew/func/SS: 25 pins over; worst u_reg_port.slice_rdata[66]$_DFF_P_/D 0.3644 ns
                      fail slew/func/FF: 35 pins over; worst u_mesh_port.g_fill[3].word[50]$_DFF_P_/SE 0.3484 ns
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[36], scan_out[36]
   FAIL  slack        fail setup/func/SS: -0.25384 ns, mesh_in_data[59] to u_mesh_port.in_data[59]$_DFF_P_/D;
                      2380 of 25132 endpoints miss, by 274.3 ns in all
                      fail hold/func/SS: -0.043967 ns; 171 of 25163 endpoints miss
                      fail hold/func/FF: -0.0372 ns; 8 of 25163 endpoints miss
   PASS  lock, size, design, bench, equiv, coverage, grid, rtl, macros, gatesim,
         parasitics, corners, power, mutants

Causes and fixes
================

* The 20 constant outputs are the outbound header bits that belong to no
  field. They are now listed with that reason, and the interface says
  they are driven 0.
* The crossings had no entries. They are now listed: the register port's
  handshake levels as synchronizers, the held address, data and
  read-back as qualified by them, and the reset pins (f072a34). The check
  passed on this layout with them (8 of 8 items, a run of its own).
* The placement checker of sign-off's OpenROAD stopped on the placement
  regions in the database. Without them it passes on this layout, so the
  final stage now removes them (9b8c0b5).
* The GDS merge read the slice's LEF by a path relative to the DEF's
  folder, missed it and made the slice a dummy of no size, so the four
  flipped slices of the south row landed a slice height below their
  places. The merge now takes full paths (a10d846).
* The scan pins of chain 36 lost their port buffers when the chains were
  restitched by clock leaf. Every scan pin of the top now gets a buffer
  after restitching (39b97b3).
* Setup misses at SS on 2,380 endpoints: the port paths, where the hold
  buffers that the FF corner needs cost setup at SS, and the paths
  between the centre block and the far slices. Both follow from the
  slices' clock offset at the two corners (see the specification,
  section Clocking). Not fixed.
* Hold misses at SS and FF: the routed-timing repair that the cluster
  flow now runs after detailed routing mends them in its trial on this
  layout (hold at FF from -43.8 to +3.8 ps).
* The slew misses on the scan enable (``SE``) at TT and FF and on
  ``u_reg_port.slice_rdata`` at SS were not looked into in this run.
