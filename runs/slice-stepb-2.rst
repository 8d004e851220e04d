slice-stepb-2
=============

The whole sign-off of stepping B's slice (``signoff/l2_slice_b.toml``),
built by the flow of 49f24fb from the final slice of stepping A that run
slice-signoff-8 signed off. Run with ``-j 4`` beside the cluster's layout
and sign-off runs, in 5,035 s.

Result
------

Every check that judges the layout passed, the ``[frozen]`` check among
them, and only the record failed, because ``runs/signoff.csv`` had no
figures for this configuration yet::

    PASS  frozen, lvs, equiv, rtl, slack, electrical, clocks, routing, drc,
          ir, power, gatesim, bench, coverage, mutants and 14 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for l2_slice_b: run once with --record, and commit it
    SIGNOFF FAIL l2_slice_b (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-8 (A)
     - slice-stepb-2 (B)
   * - Setup at SS
     - +11.5 ps
     - +3.5 ps
   * - Hold at FF
     - +1.5 ps
     - +1.5 ps
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 50
   * - Wire length
     - 558,560 um
     - 558,959 um
   * - Static IR drop, power at TT
     - 0.71%, 98.7 mW
     - 0.71%, 98.7 mW
   * - Mutants caught, all and control
     - 86.7%, 90.0%
     - 86.7%, 90.0%
   * - Line and branch coverage
     - 100%, 100%
     - 99.2%, 99.2%

The ``[frozen]`` check compares B's layout with A's routed database and
finds every cell in place and the base layers unchanged, so the change is
metal-only. Setup at SS drops from +11.5 to +3.5 ps, on the path from the
``cfg_wdata[1]`` pin into the spare flop that holds the new ``CTRL`` bit. The DRC deck ran on 119 of the slice's 592
windows, as for A. A second whole run with ``--record`` and ``-j 3``, beside the cluster's
whole run, wrote the 15 figures into ``runs/signoff.csv`` in 6,402 s and
gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of the first run.
