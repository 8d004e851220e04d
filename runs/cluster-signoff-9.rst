=====================================================================
cluster-signoff-9: the cluster of the mended RTL, still running
=====================================================================

The whole sign-off of ``l2_cluster`` at eae2b98 (the shift constraints'
bound of ``scan_en`` into the ``reg_clk`` registers written from the
port), on the layout that cluster-signoff-8 judged, which make rebuilt
byte for byte at f87336b (final DEF and GDS of equal sha256), with the
slice of slice-signoff-11. Started with ``-j 9 --record`` at 17:14 on
2026-12-24 beside flat timing, two layout runs of stepping B, the
project's checks and two CI trials. A first start at 16:24 was stopped
after 50 minutes, when flat timing of the shift mode found the
``scan_en`` paths into the ``reg_clk`` registers under the crossing
bound (run cluster-flat-3).

What it had judged when this record was written (20:30)
-------------------------------------------------------

::

    PASS  bench        16 of 16 items passed, 310 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     5 of 5 items passed, 366 s
    PASS  gatesim, equiv, rtl, crossings, structure, size, design, placement
    PASS  slack        39 of 39 items passed, 2909 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    PASS  power        4 of 4 items passed, 3314 s
            note: each l2_slice counts with the 98.95 mW of its own run
    PASS  mutants      2 of 2 items passed, 3673 s
    PASS  ir           2 of 2 items passed, 7621 s
    PASS  parasitics, electrical, corners, grid, macros

Its DRC had judged 410 of its 1,282 windows in two hours at 3.5 windows
a minute, about half the rate of cluster-signoff-8 (12 jobs, less beside
it), so the run can't end before about 00:30.
Routing, LVS, clocks, the timing audit's checks (sdc, constrained,
exceptions) and levels had no verdict yet. By 21:20 the audit's checks
had passed::

    PASS  exceptions   3 of 3 items passed, 14568 s
    PASS  clocks       16 of 16 items passed, 14570 s
    PASS  constrained  19 of 19 items passed, 14570 s
    PASS  sdc          21 of 21 items passed, 14577 s

so the shift bound of ``scan_en`` from the port matches paths on the
final netlist, as the early run's open row says. Cluster-signoff-8 passed
routing, DRC, LVS, clocks, sdc and constrained on the same DEF and GDS.

Figures read from the run's own tool logs, ahead of its report: static
IR drop 1.48% on VDD and 1.56% on VSS, now with each slice's current of
its own run (0.81% in cluster-signoff-8, which counted the top alone).
The early run of the same constraints (``--early`` on the synthesised
netlist) passes sdc and constrained and leaves exceptions open on the
early row of the pending list: the chains are stitched only at
placement.

Open
----

No verdict. A whole run of the cluster needs about three hours with 12
jobs and little beside it (cluster-signoff-8).
