===============================================================
cluster-signoff-10: SIGNOFF PASS of the cluster of the mended RTL
===============================================================

The whole sign-off of ``l2_cluster`` at bebb779, on the layout of the RTL
of ccbe413 that cluster-signoff-8 and cluster-signoff-9 judged (make at
that commit found every stage current), with the slice of
slice-signoff-11. Judged with ``-j 12 --record`` from 22:35 on
2026-12-24 in 13,166 s (3 h 39 min), beside the whole run of stepping
B's slice (3 jobs) and stepping B's top change.

Result
------

::

    PASS  slack        39 of 39 items passed, 1740 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    PASS  power        4 of 4 items passed, 2340 s
            note: each l2_slice counts with the 98.95 mW of its own run
    PASS  mutants      2 of 2 items passed, 2594 s
    PASS  ir           2 of 2 items passed, 6032 s
    PASS  exceptions   3 of 3 items passed, 11988 s
    PASS  clocks       16 of 16 items passed, 11990 s
    PASS  lvs          7 of 7 items passed, 12711 s
            note: traced to their pins, and not checked inside: l2_slice
    PASS  drc          3 of 3 items passed, 12805 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 13107 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS l2_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup at SS, hold at FF
     - +1.5 ps (``u_order.event_fields[8]`` to ``u_slice0/xbar_evt[8]``),
       +4.7 ps (``mesh_in_data[37]``)
   * - Synthesised cells (top), wire length
     - 32,442, 2,367,750 um
   * - Power at TT
     - 810.5 mW, each slice at the 98.95 mW of its own run
   * - Static IR drop
     - 1.48% on VDD, 1.56% on VSS (at most 2%)
   * - Clock slew at TT; port registers against the mean clock
     - 25.2 ps; ``clk`` 7.0, 10.4 and 13.1 ps at SS, TT and FF,
       ``reg_clk`` 1.1 ps
   * - Mutants caught, all and control logic
     - 27 of 30, 17 of 20
   * - DRC windows judged, markers judged
     - 1,282 of 6,407, none

The figures were written to ``runs/signoff.csv`` by ``--record``; only
the power (now counting the slices) and the excepted endpoints (26,409)
differ from cluster-signoff-8.

Layout picture: ``runs/cluster-signoff-10.png``, the same layout as
cluster-signoff-8's.
