============================================================
cluster-stepb-2: stepping A prepared for the return priority
============================================================

Stepping A's cluster built by the flow of this record's commit on the
slice of run slice-signoff-7, and stepping B's return priority applied to
it by ``flow/l2_cluster/stepping_b.tcl``, with the slices of stepping B
made from that slice by ``flow/l2_slice/stepping_b.tcl``. Every layout
run used 4 threads. For comparison the unchanged flow of 96752c1 built
stepping A and B the same way (*control* below). Sign-off was not run.
All figures are the layout tool's own, each on its own extraction.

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
  ``set_data_check`` against the slice's clock pin. Setup allows 645 ps
  after the slice's mean register clock at SS, which lies 293.3 ps after
  the pin (the slice's own latency report), and hold asks for no arrival
  before that clock at FF, 165.2 ps after the pin. Stepping B's slice
  view asks on that pin for a setup time of -51 to -70 ps at SS, by the
  slews, against the -56 ps that the budget comes to, and for about
  120 ps of hold at FF, so the two are close. In B both checks apply.
* The tree stage hands the spare flops inside the centre block (28) and
  the east end (4) to the tree builder with the free and east registers
  there, and the rest keep the spares' own root.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, control
     - A, this flow
     - B, control
     - B, this flow
   * - Setup at SS, worst
     - -22.6 ps
     - -36.0 ps
     - -341.2 ps
     - -95.8 ps
   * - Setup at SS, total
     - -128.6 ps
     - -201.9 ps
     - -8,127.5 ps
     - -12,458.0 ps
   * - Hold at SS
     - +12.3 ps
     - +10.9 ps
     - +12.2 ps
     - +10.6 ps
   * - Hold at FF
     - +10.7 ps
     - +14.9 ps
     - +10.7 ps
     - +14.9 ps
   * - Worst ``cfg_wdata[1]`` check at SS
     - not timed
     - +22.6 ps
     - -341.2 ps
     - +10.8 ps
   * - Worst copy of a fill-credit counter at SS
     - 
     - 
     - -172.3 ps
     - -82.1 ps
   * - Copies' clock against their counters' at SS, FF
     - 
     - 
     - up to 116.6, 42.0 ps early
     - within 16.0, 4.9 ps
   * - Failing endpoints at SS
     - 8
     - 8
     - 181
     - 482
   * - of which behind ``return_turn``, worst
     - 
     - 
     - 158, -122.2 ps
     - 466, -95.8 ps

In stepping A the data checks are met at every slice, worst +22.6 ps at
``u_slice0/cfg_wdata[1]``, and in B hold is met by 65.7 ps at FF on the
same wire. The repair sized and buffered it like bit 0's, where the
control left the slew repeaters of the unconstrained net::

    u_slice0/cfg_wdata[1] (l2_slice)     1610.6 1587.9   22.6 (MET)
    u_slice7/cfg_wdata[1] (l2_slice)     1626.4 1585.6   40.7 (MET)
    u_slice6/cfg_wdata[1] (l2_slice)     1631.8 1568.3   63.5 (MET)

The spare flops that stepping B took as copies are clocked at 1,004.3
to 1,024.8 ps at SS and 535.0 to 543.3 ps at FF, against 1,018.8 to
1,020.5 ps and 537.3 to 540.2 ps for the counters that they copy, so
each copy is clocked within 16.0 ps of its counter at SS and 4.9 ps at
FF. In run cluster-stepb-1 the worst copy was clocked 166.5 ps before
the top's mean at SS. At the tree stage the 32 spare flops that joined
the free and east registers lie from 1,001.5 to 1,060.4 ps at SS (mean
of the top's registers 1,043.9 ps) and from 539.7 to 564.5 ps at FF
(mean 555.6 ps).

Stepping B took 21 spare gates (8 NAND2, 8 AOI22, 5 inverters) and 8 spare
flops from 10 of the 316 groups, and the router left no violation on the
74 changed nets. Its 482 failing endpoints at SS fall into three groups:

* 466 endpoints (-11,945.7 ps) lie behind ``return_turn``, from the copy
  flops through the AOI22 and the spare NAND2 into the arbiters' grant
  logic, worst -95.8 ps at ``u_xbar.g_source[0].route_ahead[0]``. The copy
  adds a SDFHx1 clock-to-QN and an AOI22 to a path that in A started at
  the turn register, and a NAND2x1 now drives the whole ``return_turn``
  net. In A these endpoints had 148.0 ps or more.
* 4 copies and 4 counters: -82.1 ps into ``spare_208_flop``, the copy of
  slice 7's counter, and -39.2 to -6.5 ps at ``fill_count[11]``,
  ``[15]``, ``[3]`` and ``[9]``. Each copy loads the counter's own D net
  with 25 to 30 um of wire and a flop, so that net's gate (an AND2x2 in
  slice 7's case) reaches the copy with 204.5 ps of slew, and the copy's
  setup time grows to 69 ps. In A the counters' D had 52.6 ps or more.
* The 8 ``core_req_valid`` inputs of A, within 0.3 ps of A's figures.

The clock of the copies is therefore no longer the cause. Clocked later,
the copies now also launch later into ``return_turn``, so more of the
grant logic misses than in the control (466 endpoints against 158), if
by less at worst. What remains of stepping B's timing is the change's
own logic, for which stepping A could only leave slack.

Stepping A's own worst setup moved from -22.6 ps to -36.0 ps, on the same
8 ``core_req_valid`` inputs. In this flow's routed tree the reference
register (``u_xbar.g_source[6].g_beat[0].word[88]``) is clocked 461.5 ps
after ``u_slice4/clk`` at SS, against 425.9 ps in the control, although at
the tree stage the slices were nearer the top's mean than in the control
(-17.9 ps against -26.4 ps at SS). The changed SDC also changes synthesis
and placement, so the two trees differ throughout: the free registers
spread over 59.9 ps at SS against 20.0 ps in the control. Two trials
kept the spare flops off the tree builder and were not kept. Hung on the
nearest free leaf afterwards, they pushed the slew of the leaves at the
block's east edge over 55 ps, so that 22 registers got leaf buffers of
their own and came up to 83 ps after the mean at SS. Given each a BUFx4
of its own beside the nearest free leaf, they left the free registers
spread over 64.2 ps at SS just the same, so the spread comes from the
changed placement and not from the spare flops.

Not run
-------

Sign-off has not judged either layout: no slack, electrical, routing,
DRC, frozen, equivalence or rtl check, and no flat timing. The project's
equivalence proof of stepping B's cluster and the function checks were
not run. ``make spare-map`` was run on these layouts and rewrote the
spare map.
