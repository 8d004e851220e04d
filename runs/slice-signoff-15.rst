=====================================================================
slice-signoff-15: SIGNOFF PASS of the slice with raised supply pads
=====================================================================

The whole sign-off of ``l2_slice`` on the layout of the RTL of cdd2fc8
that make builds at 4906741 and later: the slice laid out again with
every supply via's M3 pad raised to 40 nm and guarded while signal wires
are routed, and its abstract carrying the exact M4 near the two pins
whose own M5 runs on past the pin (run cluster-signoff-14). Judged with
``-j 6 --record`` from 06:36 on 2026-12-27 in 2,639 s, in a checkout of
0fe433b (the bench with the scoreboard that keeps every live write),
beside the cluster's routing check and stepping B's builds.

.. image:: slice-signoff-15.png

Result
------

::

    PASS  slack        36 of 36 items passed, 684 s
    PASS  bench        15 of 15 items passed, 1048 s
    PASS  coverage     4 of 4 items passed, 1553 s
    PASS  routing      6 of 6 items passed, 1773 s
    PASS  ir           2 of 2 items passed, 2365 s
    PASS  drc          3 of 3 items passed, 2544 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2624 s
            note: survivor 13 (all): rtl/l2_receive_buffer.sv:256: u_recv.install_last[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-14
     - slice-signoff-15
   * - Setup at SS, hold at FF
     - +20.1 ps, +2.3 ps
     - +1.9 ps, +2.4 ps
   * - M3.S.2 markers of the gaps check, whole GDS
     - 9,099
     - 0
   * - Wire length
     - 
     - 534,641 um
   * - Static IR drop
     - 0.69%
     - 0.72%
   * - Clock slew at TT
     - 29.4 ps
     - 26.8 ps
   * - Power at TT
     - 98.46 mW
     - 98.54 mW
   * - Line and branch coverage
     - 
     - 97.6%, 97.1%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Setup is 18 ps less than before. The raised pads and their guards
changed the router's wires, and the trim stage's timing repair rebuilt
some cones in other gates (for example the STATUS read of response bit
1, now a NOR2 of a NAND2 and an inverter). Which paths lost the time was
not traced.
The layout tool's own slack of the final slice reads -1.9 ps, on its
extraction, whose wire capacitance is about 15% above sign-off's.

``make check-gaps LEVEL=l2_slice`` on this GDS passes (about 6 minutes
with 3 threads)::

    PASS gaps: no marker of 15 rules in build/l2_slice/final.gds (whole layout)

A first trial with the raised pads alone, and no guards, left 449
M3.S.2 markers, every one a wire end 23 nm from a pad's long edge.
