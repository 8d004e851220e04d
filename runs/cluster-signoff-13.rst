=====================================================================
cluster-signoff-13: the cluster with the pin mend's far wire kept
=====================================================================

The whole sign-off of ``l2_cluster`` on the retimed layout of the RTL of
cdd2fc8, which make built from an empty build folder with the flow of
ec7bc2a on the slice of slice-signoff-14 (8 threads, about 30 minutes
with the two sign-off parasitics runs). Judged with ``-j 10 --record``
from 22:10 on 2026-12-26 in a checkout of ec7bc2a in 9,283 s, beside the
project's checks and, for its first 80 minutes, a DRC run of another
window draw (below) and, later, CI.

.. image:: cluster-signoff-13.png

The picture from ``make l2_cluster-gds-image`` is byte for byte that of
cluster-signoff-12: the change is a wire piece of 54 nm.

Cause and fix
-------------

The flow first rebuilt the layout of cluster-signoff-12 exactly (setup
+0.5 ps, hold +5.0 and +5.2 ps after the retiming ECO, as there). Its M2
corner marker at (493.551, 419.913) um lies where the final stage's pin
mend moved the lifted M3 column of ``u_slice1/core_req[17]`` from x =
493.533 to 493.569 um. The mend moved the end of the M2 wire at the
column's far end with it, which shortened that wire, and its new end (the
VIA23 pad, 493.555 to 493.583 um) came 8 nm across and 18 nm below the
VIA12 pad of another net, 19.7 nm corner to corner, where M2.S.6 asks
20 nm. The mend now keeps the far wire's old end as a piece from the new
via to the old place with the old via's pad (ec7bc2a), so the M2 there is
the router's again, with the new via on it.

On the first layout, sign-off's routing check had marked the corner as
Corner_Spacing on M2, and the project's gaps check marks it as M2.S.6
(two edge pairs at (493.555, 419.904) um). On this layout neither does;
a routing check alone (``--only routing``, 2,819 s) showed the same
before this run.

Result
------

::

    PASS  slack        39 of 39 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1507 s
    PASS  ir           2 of 2 items passed, 2873 s
    OPEN  routing      5 of 6 items passed, 7873 s
            fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: inst:u_slice0 and net1983 at 252.444 419.526 um, ...
    PASS  clocks       16 of 16 items passed, 8029 s
    PASS  lvs          7 of 7 items passed, 8498 s
    PASS  drc          3 of 3 items passed, 9283 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    SIGNOFF OPEN l2_cluster (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-12
     - cluster-signoff-13
   * - Setup at SS, hold at FF
     - +3.7 ps, +0.9 ps
     - +3.7 ps, +0.9 ps
   * - Router violations in sign-off's routing check
     - 9 (8 M4, 1 M2 corner)
     - 8 (M4)
   * - Power at TT, static IR drop
     - 808.7 mW, 1.56%
     - 803.9 mW, 1.55%
   * - Clock slew at TT
     - 27.6 ps
     - 27.6 ps
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20

The power counts each slice at its own run's figure (98.46 mW in
slice-signoff-14, on the current bench).

The eight M4 markers stand as before at each slice's ``core_rdata[23]``
pin. The final stage's log lists that pin of every slice as mended "via
in pin": the mend puts the top's VIA45 and M4 jog just inside the pin's
outer end, and the marker's box runs from the slice's M4 obstruction
(y = 419.508 um at slice 0) to the top's M4 at 419.544 um, 36 nm apart.
They have not been mended and stay on the pending list.

Another window draw
-------------------

A DRC run with ``--only drc --seed 2`` on this layout, whose windows
cover the mended place, was started beside this run and stopped after
179 of its 1,282 windows to give this run the cores; it has no verdict.

Gaps at short edges
-------------------

``make check-gaps LEVEL=l2_cluster`` on this GDS (about 16 minutes with
4 threads)::

    FAIL gaps: 10317 markers in build/l2_cluster/final.gds: M3.S.2 10317 (1218 in l2_cluster, 9099 in l2_slice)

No M2.S.6 or other rule remains. Every M3.S.2 marker, in the slice's cell
(counted once for its eight instances) and in the top's, is the end of a
supply via array's M3 pad at 18 or 24 nm from a signal wire's side (run
slice-signoff-14). On stepping B's layouts, rebuilt on these, the check
finds 9,115 in the slice and 10,333 in the cluster (1,218 in the top),
all of the same kind.
