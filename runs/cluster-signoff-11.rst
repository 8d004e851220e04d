=====================================================================
cluster-signoff-11: SIGNOFF PASS of the retimed cluster
=====================================================================

The whole sign-off of ``l2_cluster`` at 8928f96, where the retiming ECO
became the flow's default, on the retimed layout of the RTL of ccbe413
that run cluster-retime-1 built with ``CLUSTER_RETIME=yes`` (make at
8928f96 found every stage current), with the slice of slice-signoff-11.
The slice is timed through its views on sign-off's own parasitics.
Judged with ``-j 13`` from 12:00 on 2026-12-25 in 12,139 s (3 h 22 min),
beside flat timing, the project's checks, a CI trial and two 2-thread
jobs.

Result
------

::

    PASS  slack        39 of 39 items passed, 1725 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    PASS  power        4 of 4 items passed, 1889 s
            note: each l2_slice counts with the 98.95 mW of its own run
    PASS  mutants      2 of 2 items passed, 2131 s
            note: survivor 98 (control): rtl/l2_lookup.sv:348: u_slice7.u_lookup.event_streak[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)
            note: survivor 110 (control): rtl/l2_lookup.sv:1032: u_slice7.u_lookup.l2_install inverted in 'l2_live && l2_install', in the logic of u_slice7.u_lookup.l3_install
    PASS  ir           2 of 2 items passed, 5697 s
    PASS  drc          3 of 3 items passed, 11135 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 11421 s
    PASS  routing      6 of 6 items passed, 11486 s
    PASS  lvs          7 of 7 items passed, 12115 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS l2_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-10
     - This run
   * - Setup at SS
     - +1.5 ps
     - +9.2 ps (``mesh_in_data[59]`` to ``u_mesh_port.in_data[59]``)
   * - Hold at FF
     - +4.7 ps
     - +3.5 ps (``mesh_in_data[104]`` to ``u_mesh_port.in_data[104]``)
   * - Flat setup at SS, hold at FF
     - -4.1 ps, +4.7 ps (cluster-flat-3)
     - +5.5 ps, +3.5 ps (cluster-flat-4)
   * - Cell area of the top, wire length
     - 11,069.5 um2, 2,367,750 um
     - 11,075.4 um2, 2,367,643 um
   * - Power at TT
     - 810.5 mW
     - 810.5 mW, each slice at the 98.95 mW of its own run
   * - Static IR drop, VDD and VSS
     - 1.48%, 1.56%
     - 1.48%, 1.56% (at most 2%)
   * - Clock slew at TT; mesh port registers against the mean clock
     - 25.2 ps; 7.0, 10.4, 13.1 ps
     - 25.2 ps; 6.8, 10.3, 13.0 ps at SS, TT and FF
   * - Mutants caught, all and control logic
     - 27 of 30, 17 of 20
     - 30 of 30, 18 of 20 (bench of 32453bf)
   * - DRC windows judged, markers judged
     - 1,282 of 6,407, none
     - 1,282 of 6,407, none

The record check compared the figures with ``runs/signoff.csv`` of
cluster-signoff-10 and found them within its bounds, so the file was not
rewritten. The bench judged here is that of 32453bf; the event storm
test, merged at c7b8a1c, came after the run started, and CI's mutant
check on it catches control mutant 98 as well (19 of 20).

Layout picture: ``runs/cluster-signoff-11.png``, the retimed layout's
GDS with cell rows in grey and M6 in orange.
