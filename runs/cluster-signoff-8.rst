==================================================================
cluster-signoff-8: the cluster of the mended RTL, one unused bound
==================================================================

The first whole sign-off of ``l2_cluster`` on the layout of the RTL of
ccbe413, judged with ``-j 12 --record`` from 10:36 in 11,430 s (3 h 11
min) beside the slice's DRC run and the project's checks. The layout's
route stage closed at -125.8 ps on the east branch of the clock before
the ECO's tap move, as in earlier builds; the ECO chose tap 4, and the
final stage closed at -10.6 ps on the layout tool's own extraction.

Result
------

::

    FAIL  exceptions   1 of 20 exceptions match no path in any mode:
                       set_max_delay at constraints/l2_cluster.shift.sdc:78
    FAIL  levels       l2_slice: no run of its own has judged this GDS
    PASS  slack, clocks, routing, drc, lvs, ir, power and 20 more
            note (drc): the deck ran on 1282 of the die's 6407 windows
            note (lvs): traced to their pins, and not checked inside: l2_slice

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-7 (aeb1891)
     - cluster-signoff-8 (ccbe413)
   * - Setup at SS, hold at FF
     - +3.9 ps, +5.4 ps
     - +1.5 ps, +4.7 ps
   * - Synthesised cells (top), wire length
     - not in its record
     - 32,442, 2,367,750 um
   * - Power at TT, static IR drop
     - 808.3 mW, 1.55%
     - 18.88 mW, 0.81% (the top alone, see below)
   * - Clock slew at TT, skew
     - 26.5 ps
     - 25.2 ps, 219.4 ps
   * - Exceptions, multicycles
     - not in its record
     - 20, 5
   * - DRC windows judged, markers
     - 1,282, 0
     - 1,282, 0

The figures were written to ``runs/signoff.csv`` by ``--record``.

Causes and what followed
------------------------

* The shift constraints bounded ``scan_en`` into the ``reg_clk``
  registers with a 30 ns ``set_max_delay``; ``scan_en`` reaches none of
  them, so the bound matched no path. It was removed in 6ed309a; the
  multicycle of three shift periods from ``scan_en`` stays, with the
  scan-shift bench's assertion as its proof.
* The levels check asks for a passing whole run of the slice on the GDS
  the cluster places. Slice-signoff-10 failed on its mutants, so no run of
  the slice had judged it. The next whole runs are slice-signoff-11 and
  cluster-signoff-9.
* Sign-off counts each slice with the power of its own passing run. With
  none, the power and IR checks of this run counted the top alone (18.88
  mW against 808.3 mW with the slices in cluster-signoff-7), so its IR
  drop of 0.81% is no figure of the cluster.

Layout picture: ``runs/cluster-signoff-8.png``.
