=====================================================================
cluster-rebuild-1: the retiming stages rebuilt from the first ECO
=====================================================================

``make l2_cluster-gds THREADS=2`` at 884292f in a fresh worktree, whose
build folder held copies of the slice's stages and of the cluster's
stages up to the first ECO (``eco.odb``), nothing later. Make ran the
sign-off parasitics of the ECO stage and of the slice, the slice's views
on them, the retiming ECO, the final stage and the GDS merge, in 44
minutes beside the whole run of stepping B's cluster.

Result
------

Compared with the layout judged in cluster-signoff-11:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - ECO stage's sign-off SPEF, SS and FF
     - equal but for the ``*DATE`` line
   * - Slice views on sign-off's parasitics, SS and FF
     - equal byte for byte
   * - ``retime.odb``, ``retime.def``, ``retime.v``
     - equal byte for byte
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.sdc``
     - equal byte for byte
   * - ``final.gds``
     - same size and records; 339 of 29,922,926 records differ, all of
       them the library's and structures' date stamps (BGNLIB, BGNSTR)

The stages up to the first ECO were rebuilt from an empty build folder at
f87336b and found equal then; no rebuild from an empty folder has been
made of the whole retimed flow.
