=====================================================================
cluster-signoff-15: the relaid cluster of 49069f5, SIGNOFF PASS
=====================================================================

The whole sign-off of ``l2_cluster`` on the layouts that make builds at
49069f5 from the RTL of cdd2fc8, with the cluster's retiming ECO.
Judged with ``-j 13 --record`` from 09:38 on 2026-12-27 in 9,487 s, in a
checkout of 5df55f9, beside the equivalence proof of stepping B's
cluster, a CI trial and ``make handoff``.

.. image:: cluster-signoff-15.png

Cause and fix
-------------

The run of the previous layout (cluster-signoff-14) failed on 7 M5
shorts at the ``scan_out[2]`` pins and on the levels check. The final
stage of 49069f5 ends the top's wire at such a pin's inner end where
the slice's metal leaves no room past it, and the slice's own run
(slice-signoff-15) has judged the rebuilt slice's GDS. Nothing else
changed in the layout.

Result
------

::

    PASS  slack        39 of 39 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  ir           2 of 2 items passed, 3482 s
    PASS  drc          3 of 3 items passed, 7950 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 8932 s
    PASS  lvs          7 of 7 items passed, 9487 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS l2_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-14
     - cluster-signoff-15
   * - Verdict
     - FAIL (routing, levels)
     - PASS
   * - Setup at SS, hold at FF
     - +10.8 ps, +3.4 ps
     - +10.8 ps, +3.4 ps
   * - Router violations in sign-off's routing check
     - 7 (M5 shorts)
     - 0
   * - IR drop, VDD and VSS
     - 0.60% (slices left out)
     - 1.47%, 1.55%
   * - Power
     - 16.6 mW (slices left out)
     - 804.9 mW
   * - Mesh port clock skew at SS (limit 45.45 ps)
     - 41.1 ps
     - 41.1 ps
   * - Clock slew at TT
     - 26.7 ps
     - 26.7 ps
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Coverage gave 98.7% of lines and 98.4% of branches, LVS found no open in
80,559 nets and no short, and DRC no marker in its 1,282 windows. The
run judged the bench of 0fe433b.

Not judged here: the second DRC window draw (``--seed 2``). Flat timing
of this layout was run on cluster-signoff-14's netlist and parasitics
(cluster-flat-5), which differ only in the M5 of the seven
``scan_out[2]`` wires.
