===========================================
slice-signoff-1: first whole sign-off run
===========================================

The first whole sign-off run of the slice read the final layout of the
flow at 81e9e15: the routed database of slice-route-2 with fill, streamed
to GDS with the kit's cell layouts and the SRAMs as black boxes. It ended
in SIGNOFF FAIL after 60 minutes on 6 jobs, with 20 checks passed::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 51 unread inputs not listed under [[allow]] ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           scan_out[0], scan_out[1], scan_out[2], xbar_dout_credit
   ERROR power        the workload test=workload fails on the final netlist:
           ERROR cycle 4283: core 4: LOAD id 3 of line 1027 has been open for 4000 cycles
   FAIL  gatesim      0 of 22 items passed
           %Error: cl_mesh_port.sv:366: Assertion failed in l2_cluster_tb.dut.u_mesh_port.a_fill_room
   FAIL  rtl          5 of 6 items passed
           fail registers: 106 of 9441 registers' next states differ from the RTL
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for l2_slice

Timing, clocks, routing, grid, DRC and LVS passed: setup +27.2 ps at SS,
hold +5.3 ps at FF, 0 router violations, 0 DRC markers beyond the stock
ones, and every pin of the GDS traced to its net.

Causes
======

* The slice's registers leave 51 inputs unread on purpose (the unstored
  CTRL bits, the chunk offset and reserved bits of ``core_req``, event bits
  that no event type uses, and miss-set bit 6, which the leader function
  does not read). The configuration had no ``[[allow]]`` for them.
* Repair buffers most ports on the way to routing, but a scan output that
  also feeds the next flop's logic, and an input with one load, can end
  with no buffer between port and logic.
* The RTL changed (2863107, unsigned round-robin indexes) while the run was
  going, so ``rtl`` compared a layout older than its RTL. The gate-level
  runs and the workload on the final netlist failed in the cluster's mesh
  port and in cores 4 to 6, while the working tree held uncommitted edits
  of the top's RTL. We take those as not the layout's until a run on a
  layout of the current RTL shows them again.
* The mutant score belongs to the bench: survivors in the spill queue,
  receive buffer, miss table and lookup pipeline.

Fix
===

* Each unread input is listed under ``[[allow]]`` with its reason from the
  interface.
* After slew repair at placement, every signal port but ``clk`` whose net
  reaches anything but a buffer gets a ``BUFx4`` of its own at the pin,
  kept from later repairs (846 ports).
* The layout was rebuilt from the current RTL for the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-1
     - After the port buffers
   * - setup slack at SS (flow, extracted)
     - +21.2 ps
     - +18.6 ps
   * - hold slack at FF (flow, extracted)
     - +5.3 ps
     - +6.8 ps
   * - ports without a buffer
     - 4
     - 0 by construction
   * - router violations
     - 0
     - 0

Not checked in this run: ``levels``, ``goals`` and ``faults`` had nothing
to judge, and ASAP7 has no antenna rules. The SRAM timing and power rest on
typical-only abstract views and are estimates.
