===================================================================
slice-signoff-14: SIGNOFF PASS of the slice, rebuilt from the start
===================================================================

The whole sign-off of ``l2_slice`` on the layout of the RTL of cdd2fc8,
which make built from an empty build folder with the flow of ed744e6 (8
threads, synthesis to GDS in about 15 minutes). Judged with ``-j 6
--record`` from 21:37 on 2026-12-26 in about 2,140 s, in a checkout of
ed744e6, beside the cluster's routing check and the project's gaps
checks.

.. image:: slice-signoff-14.png

The picture from ``make l2_slice-gds-image`` is byte for byte that of
slice-signoff-13, and every layout figure of the run (cells, cell area,
wire length, setup and hold slack, timed endpoints) equals that run's, so
the flow rebuilt the same layout. Only the power differs, since the
workload run now holds the bench phases added after slice-signoff-13.

Result
------

::

    PASS  slack        36 of 36 items passed, 474 s
    PASS  bench        15 of 15 items passed, 794 s
    PASS  coverage     4 of 4 items passed, 1196 s
    PASS  clocks       10 of 10 items passed, 1427 s
    PASS  routing      6 of 6 items passed, 1607 s
    PASS  ir           2 of 2 items passed, 1891 s
    PASS  drc          3 of 3 items passed, 2033 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2139 s
            note: survivor 13 (all): rtl/l2_receive_buffer.sv:256: u_recv.install_last[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-13 (bench of cdd2fc8)
     - slice-signoff-14 (bench of ed744e6)
   * - Setup at SS, hold at FF
     - +20.1 ps, +2.3 ps
     - +20.1 ps, +2.3 ps
   * - Synthesised cells, wire length
     - 25,122, 547,182 um
     - 25,122, 547,182 um
   * - Power at TT, static IR drop
     - 98.90 mW, 0.71%
     - 98.46 mW, 0.69%
   * - Clock slew at TT, port registers from the mean
     - 29.4 ps, 31.7 ps
     - 29.4 ps, 31.7 ps
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

Gaps at short edges
-------------------

The project's check of gaps at short edges and corners of M1 to M3
(``make check-gaps LEVEL=l2_slice``, on this GDS, about 5 minutes with 4
threads) fails::

    FAIL gaps: 9099 markers in build/l2_slice/final.gds: M3.S.2 9099 (9099 in l2_slice)

Every marker is the end of a supply via array's M3 pad (VIA23 and VIA34
arrays between the M2 rails and the M4 straps, 34 nm tall) facing the
side of a signal wire on the next M3 track: 4,471 at 24 nm, 4,386 at
18 nm, and 242 at 18 nm from 1 nm steps where two pads of a stack meet.
M3.S.2 asks 25 nm between an edge of 36 nm or less and an edge over
36 nm. The technology LEF, which the router holds, counts only an edge
under 25 nm as a line end, so it takes these pads' ends for sides at the
18 nm spacing. The sign-off deck, which drops every M3.S.2 marker on a
polygon that has an edge over 36 nm, finds none. No other rule of the
check is broken. Not mended.
