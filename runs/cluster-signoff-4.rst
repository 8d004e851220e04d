==============================================
cluster-signoff-4: whole sign-off of d6b3295
==============================================

The whole sign-off configuration of 38c8566 on the cluster layout of
run cluster-route-4 (layout of d6b3295), run with 15 cores from a clean
checkout beside a copy of that run's build. The copy held the slice's
hand-off views but not the slice's own sign-off report, so the power
check took the slices' power from their Liberty views, which give none,
and the IR check saw only the top's 23.7 mW. Its IR result says nothing
about the slices and is not taken as a figure; cluster-route-4 has the
IR figures of this layout.

Verdict
=======

.. code-block:: text

   PASS  lock, size, design, structure, bench, crossings, equiv, coverage,
         rtl, placement, gatesim, parasitics, electrical, grid, corners,
         power, mutants, lvs, macros, exceptions, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, faults, record
   OPEN  slack        fail setup/func/SS: -0.028802 ns, u_slice0/xbar_req[61] to
                      u_order.chosen_stale$_DFF_P_/D; 480 of 25189 endpoints miss, by 3.487 ns
                      fail hold/func/FF: -0.001047 ns, mesh_in_data[95] to
                      u_mesh_port.in_data[95]$_DFF_P_/D; 12 of 25220 endpoints miss
   FAIL  ir           fail pending/*: nothing fails under the pending row l2_cluster:ir
                      (VDD 1.21%, VSS 1.28% for 23.7 mW, the slices at 0 W)
   OPEN  routing      fail rules/Lef58EolKeepOut/M5: 16, at the scan_in[3] pin of each slice
   FAIL  drc          fail rule/M4.S.2: 112 of 'Min. horizontal spacing between M4 : 40nm'
                      fail rule/M4.W.3: 780 of 'M4 vertical width may not be an even integer
                           multiple of its minimum width'
                      fail rule/M5.AUX.3: 86237 of 'M5 may not bend'
                      fail rule/M6.W.2: 1266 of 'Max. vertical width of M6 : 640nm'
                      note: the deck ran on 1282 of the die's 6407 windows
   FAIL  clocks       fail slew/func/TT: 100.37 ps (at most 60),
                      u_xbar.g_source[2].route_ahead[4]$_DFFE_PP_/CLK; 563 of 11015 pins over
                      fail slew/shift/TT: the same
   FAIL  levels       fail l2_slice: no run of its own has judged this GDS
   SIGNOFF FAIL l2_cluster (not signed off): 23 passed; failed: ir, drc, clocks, levels;
                open: routing, slack

The run took 4 hours 44 minutes (17,064 s). The timing audit passed:
every constraint matched, 18 exceptions with 2,237 excepted endpoints,
and every endpoint constrained. The levels and IR failures come from the
run's checkout, not from the layout: without the slice's own sign-off
report beside it, sign-off could not see that the slice's GDS had been
judged, and took no power for the slices. The power figure that the run
wrote to ``runs/signoff.csv`` (23.7 mW) is the top's alone for the same
reason. ``make signoff`` runs the slice first and does not have this gap.

Clock slew
==========

The clocks check holds clock pins to 60 ps of slew at TT, and 563 of
the top's 11,015 clock pins are over it, up to 100.4 ps at crossbar
registers behind cloned clock gates. The flow's tree and repairs work
at SS and FF only, against the 320 ps data limit, and nothing in the
flow looks at clock slew at TT. This check has not run on the layout of
cluster-route-5.

DRC
===

This is the first DRC run on the cluster. The deck found four rules that
stock blocks do not break:

* M5.AUX.3 and M6.W.2 lie on the top's M5 straps in the spine and the
  strips, at their crossings with M8. The M6 markers are 0.054 um wide
  and 1.574 um tall, the size of the via stack from an M5 strap up to a
  1.6 um M8 strap, so the stack's M6 landing pads break the 640 nm limit
  on M6's vertical width, and its M5 pads widen the 0.12 um strap. The
  grid needs stacks no taller than the rule allows, for example a via
  array limited in rows, or another way from M5 to M8.
* M4.S.2 and M4.W.3 all lie inside the slices' outlines (112 and 780
  markers, spread over all eight), where the top draws nothing on M4, so
  they are in the slice's own layout. The slice's whole sign-off
  (slice-signoff-4) ran its deck on 119 of the slice's 592 windows and
  met none of them. The slice's grid stacks vias from its M2 rails to
  M5 straps that were widened to 0.312 um in slice-signoff-3, which is
  the first suspect; the cause has not been confirmed.

Both need a new layout of the level concerned, and then a DRC run.

Machine
=======

The run was started at the beginning of a session, and layout runs and
partial sign-off runs of the next layout ran beside it. It held about
36 GB at its peak, most of it in the sign-off process itself during DRC,
and a swap file of 24 GB was added while it ran so that the work beside
it would not stop it. The DRC verdict came 3.75 hours into the run,
and the timing audit's two SS sessions ran about 3.5 hours each.
