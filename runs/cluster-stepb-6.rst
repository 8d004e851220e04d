===========================================================
cluster-stepb-6: the slice's change routed around the top
===========================================================

Stepping B built by ``make THREADS=4 l2_cluster_b-gds`` at 0c19952 on a
build of stepping A from the same commit. The slice's change now takes
the top's wires and vias inside the eight slice outlines of A's final
cluster as routing obstructions (``scripts/top_wires.py``, 126,173
rectangles). Sign-off ran ``--only routing,lvs -j 4`` on the cluster and
``--only routing,slack -j 3`` on the slice, beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-stepb-5
     - This run
   * - Cluster LVS shorts
     - 5
     - 0 (every item passes but the pending row's own)
   * - Cluster routing markers
     - 216 shorts, 57 spacing and keep-out
     - not finished; its first two tiles list 249 shorts, 189 M5 keep-outs
   * - Slice routing, slack
     - pass
     - pass, setup +2.5 ps, hold +1.5 ps

Cause of the routing markers
----------------------------

The slice's new metal keeps the deck's spacing to the top's wires, but
the abstract that the cluster is judged against does not show that metal
as drawn. For example the new M5 of ``net3211`` runs 24 nm beside a top
wire of ``net13171``, and the abstract's obstruction there spans
113.376 to 115.032 um, over the top wire. The fix must keep the
abstract's obstructions of stepping B to stepping A's plus the new
shapes as drawn.

Not covered
-----------

* ``cfg_wdata[1]``'s pin is boxed in by the top's wires of other
  placements. Its M4 hop at y = 0.3 um comes 12 nm from ``_11946_`` of
  ``u_slice3``, which the router lists against the obstructions.
* ``make l2_slice_b-clearance`` fails on 22 new shapes: 21 run 24 nm
  beside a top wire, within its 25 nm side margin, and one is that hop.
* Shapes grown by the margins closed every way out of ``cfg_wdata[1]``,
  so the obstructions are the top's exact shapes.
