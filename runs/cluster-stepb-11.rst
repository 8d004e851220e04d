===========================================================
cluster-stepb-11: SIGNOFF PASS of stepping B's cluster
===========================================================

The whole sign-off of ``l2_cluster_b`` at 219a227, on the layout of
cluster-stepb-10 (make found every stage current), with the slice of
stepping B of slice-stepb-4. Judged with ``-j 13 --record`` from 05:27
on 2026-12-25 in 12,284 s (3 h 25 min), beside ``--only`` runs, flat
timing, layout runs and bench runs of 1 to 4 threads each.

Result
------

::

    PASS  frozen       5 of 5 items passed, 993 s
    PASS  slack        39 of 39 items passed, 1850 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    PASS  rtl          7 of 7 items passed, 2050 s
    PASS  mutants      2 of 2 items passed, 2461 s
    PASS  ir           2 of 2 items passed, 5048 s
    PASS  drc          3 of 3 items passed, 10979 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 11596 s
    PASS  clocks       16 of 16 items passed, 11677 s
    PASS  lvs          7 of 7 items passed, 12242 s
            note: traced to their pins, and not checked inside: l2_slice
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS l2_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup at SS, hold at FF
     - +1.5 ps (``u_order.event_fields[8]`` to ``u_slice0/xbar_evt[8]``),
       +5.0 ps (``mesh_in_data[37]``)
   * - Synthesised cells (top), wire length
     - 32,654, 2,368,560 um
   * - Power at TT
     - 810.5 mW, each slice at the 98.96 mW of its own run
   * - Static IR drop
     - 1.48% on VDD, 1.56% on VSS (at most 2%)
   * - Clock slew at TT; port registers against the mean clock
     - 25.2 ps; ``clk`` 6.9 ps at SS and 10.3 ps at TT
   * - ``[frozen]``: cells added, removed, moved, resized
     - 0, 0, 0, 0 against stepping A's final cluster
   * - Mutants caught, all and control logic
     - 26 of 30, 17 of 20
   * - DRC windows judged, markers judged
     - 1,282 of 6,407, none

The figures were written to ``runs/signoff.csv`` by ``--record``.

The mutant draw of this run is not stepping A's, because the patched RTL
lies in another folder. Its survivors were 6, 26, 28 and 30 (all) and
97, 98 and 110 (control); the bench of this commit had no test aimed at
them. Tests for all but 98 and 110 followed (run cluster-mutants-1).

Layout picture: ``runs/cluster-stepb-11.png`` (cell rows grey, M6
orange, from the GDS of stepping B's cluster).

Not covered
-----------

* The project's equivalence proof of the changed cluster stays
  inconclusive (cluster-stepb-10); sign-off's ``equiv`` and ``rtl``
  checks pass here, ``rtl`` with 13 of 39,159 points resting on 20,000
  random cycles.
* Flat timing was not run on stepping B; stepping A's flat miss at SS
  (cluster-flat-3) lies on paths that the change does not touch.
