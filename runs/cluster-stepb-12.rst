=====================================================================
cluster-stepb-12: SIGNOFF PASS of stepping B's retimed cluster
=====================================================================

The whole sign-off of ``l2_cluster_b`` at 884292f, on stepping B's
return priority change made on the retimed cluster of cluster-signoff-11
(built in run cluster-retime-1; make at 511bff9 found it current), with
the slice of slice-stepb-4 timed through its views on sign-off's
parasitics. Judged with ``-j 13`` from 15:30 on 2026-12-25 in 10,885 s
(3 h 1 min), beside the rebuild of cluster-rebuild-1 and the flat timing
of cluster-stepb-flat-1.

Result
------

::

    PASS  equiv        6 of 6 items passed, 675 s
    PASS  frozen       5 of 5 items passed, 799 s
    PASS  slack        39 of 39 items passed, 1531 s
            note: timed by the project's Liberty views as given, not flat: l2_slice
    PASS  power        4 of 4 items passed, 1564 s
    PASS  mutants      2 of 2 items passed, 2152 s
            note: survivor 110 (control): ../../var/cache/lurio-build/stepping_b/rtl/l2_lookup.sv:1032: u_slice7.u_lookup.l2_install inverted in 'l2_live && l2_install', in the logic of u_slice7.u_lookup.l3_install
    PASS  ir           2 of 2 items passed, 5749 s
    PASS  routing      6 of 6 items passed, 7511 s
    PASS  drc          3 of 3 items passed, 9781 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 10284 s
    PASS  clocks       16 of 16 items passed, 10835 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS l2_cluster_b: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-stepb-11
     - This run
   * - Stepping A layout under the change
     - cluster-signoff-10
     - cluster-signoff-11 (retimed)
   * - Setup at SS
     - +1.5 ps
     - +2.2 ps (``spare_145_flop`` to ``u_xbar.g_source[3].route_ahead[8]``)
   * - Hold at FF
     - +5.0 ps
     - +4.6 ps (``mesh_in_data[104]`` to ``u_mesh_port.in_data[104]``)
   * - Flat setup at SS, hold at FF
     - not run
     - +2.2 ps, +4.6 ps (cluster-stepb-flat-1)
   * - Cells added, removed, moved, resized; base layers
     - 0, 0, 0, 0; equal to A
     - 0, 0, 0, 0; equal to A
   * - Power at TT, static IR drop on VSS
     - 810.5 mW, 1.56%
     - 810.3 mW, 1.56%
   * - Mutants caught, all and control logic
     - 26 of 30, 17 of 20 (bench of its day)
     - 30 of 30, 19 of 20 (bench of c7b8a1c)
   * - DRC windows judged, markers judged
     - 1,282 of 6,407, none
     - 1,282 of 6,407, none

The worst setup path now starts at the change's spare flop. Its layout
was timed with the slice views on the layout tool's extraction, and
sign-off, through the views on sign-off's parasitics, and flat timing
both read it at +2.2 ps.

Layout picture: ``runs/cluster-stepb-12.png``, the changed cluster's
GDS with cell rows in grey and M6 in orange.
