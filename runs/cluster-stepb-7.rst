===========================================================
cluster-stepb-7: stepping A's abstract plus the new shapes
===========================================================

Stepping B built by ``make THREADS=4 l2_cluster_b-gds`` at 10239f9 on
the build of stepping A and the slice of stepping B from cluster-stepb-6
(neither was rebuilt). Sign-off ran ``--only routing,lvs -j 4`` on the
cluster and ``--only routing,slack -j 3`` on the slice.

Cause and fix
-------------

The abstract that the views script writes merges and bloats the slice's
metal afresh, so the new metal of stepping B grew into obstructions that
covered wires of stepping A's top. ``scripts/stepping_abstract.py`` now
writes the slice's abstract of stepping B as stepping A's abstract with
each shape that the change added as its own obstruction (1,472
rectangles on M1 to M5 and V1 to V4). It stops on any pin that the
change moved, added or removed, so the pins stay A's. Metal that the
change removed stays obstructed.

``cfg_wdata[1]``'s M4 hop can't clear the top's wires from inside the
slice, because every M4 track of the slice's grid beside the pin is
taken by a top wire of some placement. ``top_wires.py --near`` lists the
top's nets within spacing of the slice's new metal, and the top's
stepping B script routes them again with its own change. The list holds
one net, ``_11946_`` in ``u_slice3``, whose M4 at y = 268.716 um is gone::

    STEPPING B 1 nets of the top routed again beside the slice's new metal: _11946_
    STEPPING B 32 spares taken, 81 nets to route
    STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, 0 of stepping A's wires against them

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-stepb-6
     - This run
   * - Cluster LVS
     - shorts 0
     - shorts 0 (every item passes but the pending row's own)
   * - Cluster routing, first 12 strips
     - 204 shorts, 49 spacing, 12 end-of-line spacing, 118 keep-out
     - 0 shorts, 20 spacing, 11 end-of-line spacing, 118 keep-out
   * - Slice routing, slack
     - pass, setup +2.5 ps, hold +1.5 ps
     - pass, setup +2.5 ps, hold +1.5 ps
   * - Layout tool's setup at SS on the cluster
     - -21.3 ps (A: -21.3 ps)
     - -21.3 ps

Every marker of this run was also in cluster-stepb-6, and none names a
new shape of the slice or ``_11946_``. The routing check had not ended
after 100 minutes (its passes of 17 and 21 um tiles were done, one of
13 um was running), so it gave no verdict.

Not covered
-----------

* 36 M5 keep-out markers at 18 slice pins (for example ``net3592`` at
  ``u_slice4``) are stepping A's pin-end mend, lost. The final stage of
  A carries each such wire 60 nm past the pin, and the incremental
  router of the top's stepping B drops those pieces again. The top's
  stepping B script must mend the pins after its routing.
* 114 markers name one top net each, and all 53 of those nets are
  routed as in stepping A. Whether the stepping A build used here shows
  them was not checked.
* ``make l2_slice_b-clearance``, now judged against stepping B's top,
  fails on 18 of 1,476 new shapes (22 in cluster-stepb-6). The M4 hop of
  ``cfg_wdata[1]`` is no longer among them. Fourteen are M5 wires of five
  nets that run 24 nm beside a top wire, two are ``cfg_wdata[1]``'s M5 at
  its pin and two are M4 of ``spare_0_flop_scan_qn``. The check's 25 nm
  side margin takes the keep-out's side extension along the whole wire,
  where the deck applies it at line ends only. The routing check names
  none of these shapes, but the 18 were not examined one by one::

    FAIL top wire clearance: 18 of 1476 new shapes too near the top's wires
* The ``[frozen]`` check was not run on this layout.
