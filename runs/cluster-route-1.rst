=================================================
cluster-route-1: first route, through a bad tree
=================================================

The placement of cluster-place-2 taken through the clock tree and routing
stages of ca4b2c1, to try the stages rather than to close timing. Two
changes from the committed flow: the tree stage stopped before its own
constraint check, which fails on the 20 unread ``mesh_in_hdr`` bits (their
input delays take a reference pin once the tree exists, and check_setup then
lists them as unconstrained endpoints), and the routing stage skipped the
same check.

.. image:: cluster-route-1.png

Clock tree
==========

The trunk (eight BUFx12f from the pin to the centre block) and the trees
below it give::

   Latency 411.6 - 898.9 ps, skew 487.3 ps, largest slew at a register 123.8 ps

at the main tree, and the gated branches add about 250 ps behind their
clock gates. The builder balances the slices' 280 to 300 ps of insertion
delay against the top's registers, and the spare flops along the strips and
the whole spine stretch its tree to the die's ends. Hold repair at this
stage added 14,096 buffers in two passes.

Routing
=======

Global routing leaves 673 gcell edges over the adjusted capacity by 686
tracks, all with free tracks. Detailed routing ends in under 3 minutes with
one marker:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS inst:u_slice6
     bbox = (923.6400, 24.7800) - (923.7600, 24.8050) on Layer M5

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-place-2
     - this run
   * - WNS at SS
     - -164.4 ps (ideal clocks)
     - -435.3 ps (extracted)
   * - TNS at SS
     - -11.9 ns
     - -1,047.7 ns
   * - worst hold at FF
     - +0.7 ps (ideal clocks)
     - -394.3 ps
   * - top cells (no fill, taps or decap)
     - 53,913
     - 89,926
   * - top cell area with taps
     - 9,065 um²
     - 12,555 um²

The worst ends are core ports into slices 3 and 7, whose budgets count from
the mean arrival at the top's registers, about 1 ns after the slices' own
registers are clocked.

Next
====

The tree has to come first: a faster trunk, branches to the east end and to
each slice pair balanced by hand against the slices' insertion delay, and
the spare flops off the balanced tree. The unread header bits need a
decision in the RTL or in the constraints before the tree stage can pass its
check. The M5 marker beside u_slice6 has not been looked into.

Not checked
===========

Sign-off, the GDS merge, antennas and IR drop were not run.
