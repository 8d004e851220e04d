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

Verdict so far
==============

.. code-block:: text

   PASS  lock, size, design, structure, bench, crossings, equiv, coverage,
         rtl, placement, gatesim, parasitics, electrical, grid, corners,
         power, mutants, lvs, macros
   N/A   rebuilt, frozen, antenna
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

The timing audit (sdc, exceptions, constrained) and the clocks check
were still running when this record was written, after 4 hours of the
run; see Not finished below.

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

Not finished
============

The run was started at the beginning of a session, and layout runs and
partial sign-off runs of the next layout ran beside it. It held about
36 GB at its peak, most of it in the sign-off process itself during DRC,
and a swap file of 24 GB was added while it ran so that the work beside
it would not stop it. Its timing audit had run for over
three hours with both SS sessions still searching when this record was
written.
