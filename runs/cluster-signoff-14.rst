=====================================================================
cluster-signoff-14: the relaid cluster, SIGNOFF FAIL on routing
=====================================================================

The whole sign-off of ``l2_cluster`` on the layouts that make built at
4906741 from the RTL of cdd2fc8: both levels laid out again with the
raised M3 supply pads and the slice's exact M4 at its via-in-pin pins.
Judged with ``-j 12 --record`` from 03:40 on 2026-12-27 in 10,195 s, in
a checkout of 4906741, beside stepping B's builds and gaps checks.

.. image:: cluster-signoff-14.png

Cause and fix
-------------

* M3.S.2 at the supply via arrays. The M3 pad of each stack from the M2
  rails to the M5 straps was 34 nm tall, so its ends counted as line ends
  (36 nm or less), which the rule holds to 25 nm from a wire's side, while
  the technology LEF lets the router put a wire 18 nm beside them. The
  PDN now raises every such pad to 40 nm (``flow/common/supply_pads.tcl``),
  which makes its ends sides under M3.S.1 (18 nm). A first trial with the
  raised pads alone left 449 wire ends 23 nm from a pad's long edge, where
  M3.S.2 asks 25 nm and the router keeps 18, so an M3 obstruction 7 nm
  taller on each side guards the pads while signal wires are routed. The
  router counts the guard's overlap with the pad as a short that it leaves
  out (DRT-9916), and its checker would list it, so the final stages take
  the guards out.
* M4 spacing at ``core_rdata[23]``. The slice's abstract grows and merges
  its metal, so the slice's 24 nm tall VIA45 pad at the pin's inner end
  became part of an 84 nm wide block, which asks 72 nm of the top's M4,
  and the top's via in the pin sat 36 nm from it. The abstract now carries
  the slice's exact M4 within 0.5 um of each pin whose own M5 runs on past
  its inner end (2 pins a slice). The pin mend checks the M4 of a via in a
  pin, and the M5 it carries through a pin, against the slice's metal and
  stops where they come too near; on the database of cluster-signoff-13 it
  stopped at ``u_slice0/core_rdata[23]`` (36 nm, where 72 nm is needed).

Result
------

::

    PASS  slack        39 of 39 items passed, 1340 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  ir           2 of 2 items passed, 3567 s
    PASS  drc          3 of 3 items passed, 9465 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 9859 s
    FAIL  routing      5 of 7 items passed, 10161 s
            fail rules/Short/M5: 7 in .../routing/violations.txt: inst:u_slice0 and net3605 at 271.404 268.494 um, ...
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row l2_cluster:routing:rules/Metal_Spacing/M4: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail l2_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL l2_cluster (not signed off): 27 passed; failed: routing, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-13
     - cluster-signoff-14
   * - Setup at SS, hold at FF
     - +3.7 ps, +0.9 ps
     - +10.8 ps, +3.4 ps
   * - Router violations in sign-off's routing check
     - 8 (M4 spacing)
     - 7 (M5 shorts)
   * - M3.S.2 markers of the gaps check, whole GDS
     - 10,317
     - 0
   * - Clock slew at TT
     - 27.6 ps
     - 26.7 ps
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The M4 markers are gone. The seven M5 shorts lie one at each slice's
``scan_out[2]`` but slice 2's, 30 nm past the pin's inner end. On the
rebuilt slice the abstract merges the slice's via pad in that pin with
another net's M5 wire 72 nm beside it into one block that starts inside
the pin and runs on past it. The final stage carried the top's M5 wire
60 nm past the pin's inner end into that block, and its clearance check
passed over every shape that overlapped the pin. The router joins slice
2's pin by a via from M6 inside it, which needs no mend.

The levels check fails because the slice's own run had not yet judged
the rebuilt slice's GDS, so the power (16.6 mW) and IR drop (0.60%) of
this run leave out the slices' own figures. The run judged the bench of
4906741, before the scoreboard change of 0fe433b.

Not judged here: the second DRC window draw (``--seed 2``) and flat
timing. The project's gaps check passes on this GDS (about 16 minutes
with 4 threads).
