=====================================================================
cluster-stepb-14: stepping B's relaid cluster, SIGNOFF FAIL on routing
=====================================================================

The whole sign-off of ``l2_cluster_b`` on the layouts that make built at
49069f5: stepping B's return priority on the cluster of
cluster-signoff-15, with stepping B's slice of slice-stepb-6. Judged with
``-j 14 --record`` from 12:16 on 2026-12-27 in 9,363 s, in a checkout of
d2436cd, beside stepping B's gaps check and flat timing of stepping A.

.. image:: cluster-stepb-14.png

Result
------

::

    PASS  slack        39 of 39 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 7702 s
    FAIL  routing      5 of 6 items passed, 7252 s
            fail rules/Short/M3: 1 in .../routing/violations.txt: inst:u_slice3 and net10147 at 1121.121 268.449 um
    PASS  lvs          7 of 7 items passed, 9363 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL l2_cluster_b (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-15 (stepping A)
     - cluster-stepb-14
   * - Setup at SS, hold at FF
     - +10.8 ps, +3.4 ps
     - +10.5 ps, +3.0 ps
   * - Router violations in sign-off's routing check
     - 0
     - 1 (M3 short at ``u_slice3``)
   * - Base layers, placement, clock tree, pins, outline (``[frozen]``)
     - 
     - 0 changes
   * - IR drop, VDD and VSS
     - 1.47%, 1.55%
     - 1.47%, 1.55%
   * - Mesh port clock skew at SS
     - 41.1 ps
     - 41.0 ps
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Cause
-----

The short lies where the top's ``net10147`` reaches ``scan_in[0]`` of
slice 3. Stepping A's top enters the slice there on M3 at x = 3.969 um in
the slice's coordinates, 0.24 um past the edge, and joins the M5 pin from
inside. Stepping B's slice change is routed against obstructions
of the top's wires, which leave out the top's wires of a pin's own net
near that pin, and its router moved the M3 of ``scan_in[0]`` from
x = 4.005 to 3.969 um, onto that track. The two are
one node through the pin, so LVS and DRC pass, but the abstract draws
the slice's wire as an obstruction, and the routing check judges the
top's wire against it.

The list of top nets to route again with the change skipped any net that
lands on a pin of the new metal's own net. The project's clearance check
(``make l2_slice_b-clearance``), which holds such metal to the drawn pin,
finds the same three shapes, but it was not part of ``make signoff``.

Fix, and what is still open
---------------------------

The list now holds a pin's own net to the drawn pin as the clearance
check does, so ``net10147`` is routed again beside ``net5681``, and
``make signoff`` runs the clearance check. This is not yet a mend. On
the rebuilt top (14:56 on 2026-12-27, at 98f5f01) the router routed
``net10147`` again from scratch and took the same way into the pin, on
M3 through the slice's new metal, reporting no violation, and the
clearance check still finds the same three shapes. The likely mend lies
in stepping B's slice. Its obstructions from the top's wires are cut
back around each pin for the top's wires of that pin's own net, so the
slice's router may take their tracks, while the abstract then draws the
slice's metal there as an obstruction to the top. Stepping B's slice
should keep those obstructions outside the drawn pin. That needs both
stepping B levels laid out and signed off again. The sign-off figures of this run are not
recorded in ``runs/signoff.csv``.
