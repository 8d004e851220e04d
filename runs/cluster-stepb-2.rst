============================================================
cluster-stepb-2: stepping A prepared for the return priority
============================================================

Stepping A's cluster built by the flow of a177294 on the slice of run
slice-signoff-7, and stepping B's return priority applied to it by
``flow/l2_cluster/stepping_b.tcl``, with the slices of stepping B made
from that slice by ``flow/l2_slice/stepping_b.tcl``. Every layout run used
4 threads. For comparison the unchanged flow of 96752c1 (*control*) and
that flow with the new SDC alone (*SDC only*) built stepping A and B the
same way. Sign-off was not run. All figures are the layout tool's own,
each on its own extraction.

Cause
-----

Run cluster-stepb-1 found two misses that stepping B cannot mend, since
it may not add, move or resize a cell or touch the clock tree:

* The top's ``cfg_wdata[1]`` register drives a wire to every slice, and
  only stepping B's slice reads that pin. A's slice view has no check on
  it, so A's flow laid the wire out as slew repeaters with no timing.
* The spare flops that copy bit 1 of the fill-credit counters hang on the
  spares' own tree, which spans the whole cluster. In the control's tree
  the centre block's spare flops are clocked from 61 ps before to 41 ps
  after the top's mean at SS (951.2 to 1,052.7 ps against 1,012.2 ps),
  and up to 68 ps after it at FF.

Fix
---

* The cluster's functional SDC holds each slice's ``cfg_wdata[1]`` pin to
  the specification's budget for the slice's ``cfg_*`` inputs with
  ``set_data_check`` against the slice's clock pin (dbb1cc5). Setup
  allows 645 ps after the slice's mean register clock at SS, which lies
  293.3 ps after the pin (the slice's own latency report), and hold asks
  for no arrival before that clock at FF, 165.2 ps after the pin.
  Stepping B's slice view asks on that pin for a setup time of -51 to
  -70 ps at SS, by the slews, against the -56 ps that the budget comes
  to, and for about 120 ps of hold at FF, so the two are close. In B both
  checks apply.
* The tree stage builds the spares' tree as before, and then moves each
  spare flop inside the centre block (28) or the east end (4) onto a
  BUFx4 of its own beside it, fed from the net that feeds the nearest
  leaf buffer of the free or east registers (a177294). The 22 spare
  leaves left without a load go with the idle buffers after the scan
  chains are stitched again (345 removed against 323).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, control
     - A, SDC only
     - A, this flow
     - B, control
     - B, SDC only
     - B, this flow
   * - Setup at SS, worst
     - -22.6 ps
     - -15.8 ps
     - -20.0 ps
     - -341.2 ps
     - -176.0 ps
     - -67.1 ps
   * - Setup at SS, total
     - -128.6 ps
     - -60.5 ps
     - -65.5 ps
     - -8,127.5 ps
     - -19,441.3 ps
     - -945.9 ps
   * - Failing endpoints at SS
     - 8
     - 4
     - 4
     - 181
     - 337
     - 41
   * - Hold at SS
     - +12.3 ps
     - +13.3 ps
     - +13.2 ps
     - +12.2 ps
     - +13.3 ps
     - +13.2 ps
   * - Hold at FF
     - +10.7 ps
     - +15.7 ps
     - +13.7 ps
     - +10.7 ps
     - +12.0 ps
     - +13.8 ps
   * - Worst ``cfg_wdata[1]`` check at SS
     - not timed
     - +101.9 ps
     - +25.1 ps
     - -341.2 ps
     - +90.8 ps
     - +9.3 ps
   * - Copies' clock against their counters' at SS
     - 
     - 
     - 
     - 41.0 to 116.5 ps early
     - 25.5 to 93.8 ps early
     - 0.8 to 17.6 ps late
   * - Worst copy of a counter at SS
     - 
     - 
     - 
     - -172.3 ps
     - -144.1 ps
     - -40.6 ps
   * - Endpoints behind ``return_turn`` that fail, worst
     - 
     - 
     - 
     - 158, -122.2 ps
     - 325, -176.0 ps
     - 29, -67.1 ps

With the data check the wire to ``cfg_wdata[1]`` is repaired like bit
0's, and every slice meets it in A and in B, with hold at FF met by
46.8 ps or more in B. From A's final layout::

    u_slice0/cfg_wdata[1] (l2_slice)     1569.0 1543.9   25.1 (MET)
    u_slice4/cfg_wdata[1] (l2_slice)     1569.0 1501.8   67.2 (MET)
    u_slice6/cfg_wdata[1] (l2_slice)     1597.9 1527.7   70.2 (MET)

The SDC alone mends the first cause and leaves B worse elsewhere, because
the copies it takes are still clocked early: 25.5 to 93.8 ps before their
counters at SS. In this flow's tree the 32 moved spare flops are clocked
from 986.6 to 1,020.2 ps at SS (mean of the top's registers 998.6 ps) and
from 530.6 to 550.5 ps at FF (mean 532.5 ps), and the copies that B took
are clocked 0.8 to 17.6 ps after their counters at SS and 0 to 7.2 ps
after them at FF. Copies and counters miss by up to 40.6 ps and 23.8 ps, where the
control missed by 172.3 ps, and hold into the copies is met by 74.3 ps
or more at FF.

Stepping B took 19 spare gates (8 NAND2, 8 AOI22, 3 inverters) and 8 spare
flops from 11 of the 316 groups, and the router left no violation on the
70 changed nets. Its 41 failing endpoints at SS fall into three groups:

* 29 endpoints (-695.7 ps) lie behind ``return_turn``, from the copy
  flops through the AOI22 and the spare NAND2 into the arbiters' grant
  logic, worst -67.1 ps at ``u_xbar.g_source[4].tag_ahead[1]``. The copy
  adds a SDFHx1 clock-to-QN and an AOI22 to a path that in A started at
  the turn register, and a NAND2x1 now drives the whole ``return_turn``
  net. In A these endpoints had 132.9 ps or more.
* 4 copies and 4 counters, worst -40.6 ps into ``spare_206_flop``, the
  copy of slice 7's counter, and -23.8 ps at ``fill_count[15]``. Each copy
  loads the counter's D net with 25 to 30 um of wire and a flop, which
  slows the counter's own next state too. In A the counters' D had
  40.8 ps or more.
* The 4 ``core_req_valid`` inputs of A, within 0.1 ps of A's figures.

What remains of stepping B's timing is the change's own logic, for which
stepping A can only leave slack.

The project's checks on A's final layout of this flow pass::

    PASS spares: 2.52% of cell area (least 1.5%), 0 cells beyond 20 um of a complete group, 0 faults
    PASS slvt: 18.0% of 75820 cells are SLVT (limit 32%); RVT 50527, LVT 11620, SLVT 13673
    PASS scan_shift l2_cluster: 37 chains, 87591 of 87591 scan flops on them, longest 2732, 0 faults

Trials not kept
---------------

Three other ways of clocking the same 32 spare flops were built to the
tree stage or beyond on the same placement:

* Handed to the tree builder with the free and east registers (b0f440d):
  the free registers spread over 59.9 ps at SS against 14.2 ps with the
  SDC alone, and A's setup at SS fell to -36.0 ps on 8 ``core_req_valid``
  inputs. B reached -95.8 ps on 482 endpoints, 466 of them behind
  ``return_turn``.
* Taken off the builder and hung on the nearest free leaf afterwards: the
  leaves at the block's east edge went over 55 ps of slew, so 22
  registers got leaf buffers of their own and came up to 83 ps after the
  mean at SS.
* Taken off the builder and given buffers as in this flow: the free
  registers spread over 64.2 ps at SS. Any change to the builder's sinks
  rebuilds the free tree, so this flow keeps them.

In this flow the free registers spread over 31.8 ps at SS at the tree
stage, where the SDC alone gave 14.2 ps. The moved spares' buffers load
the nets above some leaves, which is the likely cause, but it was not
isolated.

Not run
-------

Sign-off has not judged any of these layouts: no slack, electrical,
routing, DRC, frozen, equivalence or rtl check, and no flat timing. The
project's equivalence proof of stepping B's cluster and the function
checks were not run, and neither were the views for the chip nor the GDS
of either stepping. ``make spare-map`` was run on this flow's layouts and
rewrote the spare map.
