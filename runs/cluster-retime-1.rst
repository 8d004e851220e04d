=====================================================================
cluster-retime-1: a last ECO on sign-off's parasitics of both levels
=====================================================================

A trial of ``make l2_cluster-gds CLUSTER_RETIME=yes THREADS=2`` on the
layouts of the RTL of ccbe413 (stepping A's slice of slice-signoff-11
and the cluster's stages up to its ECO, which make found current). The
slice's sign-off parasitics were those of slice-signoff-11. Sign-off
then ran ``--only slack -j 4`` with the slice's views on sign-off's
parasitics, and flat timing ran in both modes at SS and FF on the
netlist and parasitics of that run, one thread each, beside stepping B's
whole cluster run.

Cause
-----

Flat timing of the signed-off cluster misses setup at SS by 4.1 ps on 3
endpoints (run cluster-flat-3), where sign-off at the top passes with
+1.5 ps. The top's flow and sign-off read the slice through Liberty views
written on the layout tool's own extraction, whose wire capacitance is
about 15% above sign-off's. The slice's clock tree therefore reads late
in the views, which eases setup at every slice input by about 11 ps.
Nothing at the top saw the miss, so nothing repaired it.

Change
------

* The slice flow also writes its three views on sign-off's own SPEF of
  each corner (``signoff_views``, one corner a session). The flow's own
  views stay as they were.
* A second ECO stage, ``retime``, starts from the first ECO's database.
  It reads sign-off's parasitics of that database and the slice's views
  on sign-off's parasitics, takes off hold buffers whose setup is now
  short, repairs setup and then hold, and leaves the clock tree alone.
  The final stage starts from it with ``CLUSTER_RETIME=yes``.
* The cluster's sign-off configuration names the slice's views through
  ``slice_views``, so that a retimed cluster is judged on the same views
  (``-D slice_views=build/l2_slice/signoff_views``).

Result
------

::

    TRIM 822 buffers taken off in all
    [INFO RSZ-0094] Found 27 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 728 hold buffers.
    ECO 1062 cells added or resized, 822 removed, 2522 nets routed anew
    [INFO DRT-0199]   Number of violations = 0.

    PASS  slack        39 of 39 items passed, 1314 s
    figures: period_ns=0.909 setup_slack_ns=0.009241 hold_slack_ns=0.003542

    PASS func SS: setup +5.5 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +184.8 ps, hold +3.5 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +488.4 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +840.5 ps, hold +3.5 ps, 0 and 0 endpoints failing, clocks propagated

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-10 and cluster-flat-3
     - This run
   * - Top's setup at SS at the start of the stage (slice views on
       sign-off's parasitics)
     - not measured
     - -1.3 ps (total -3.3 ps)
   * - Sign-off setup at SS, worst
     - +1.5 ps (``u_order.event_fields[8]`` to ``u_slice0``)
     - +9.2 ps (``mesh_in_data[59]``)
   * - Sign-off hold at FF, worst
     - +4.7 ps (``mesh_in_data[37]``)
     - +3.5 ps (``mesh_in_data[104]``)
   * - Flat setup at SS
     - -4.1 ps on 3 endpoints
     - +5.5 ps (``core_wdata[242]`` into ``u_slice1``)
   * - Flat hold at FF
     - +4.7 ps
     - +3.5 ps
   * - Flat, mesh port registers against the top's mean at FF
     - 44.8 ps (bound 45.5 ps)
     - 45.3 ps
   * - SLVT share of the top (``check-slvt``)
     - 16.3%
     - 17.7% of 73,256 cells
   * - Spares (``check-spares``), channels (``check-channels``)
     - 2.58%, 10.368 um
     - 2.58%, 10.368 um

Most of the changed cells are hold buffers on the core ports: the trim
took 822 off paths whose setup was short on the new views, and hold
repair then added 728 SLVT buffers and resized 300 where the margin
asked for them.

Layout picture: ``runs/cluster-retime-1.png`` (cell rows grey, M6
orange, from the retimed GDS).

Stepping B's top change, made again on the retimed layout by ``make
l2_cluster_b CLUSTER_RETIME=yes THREADS=2``, took the same spares as in
cluster-stepb-10, with estimates within 4 ps of that run's::

    STEPPING B 26 spares taken, 68 nets to route
    STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, 0 of stepping A's wires against them

Not run
-------

* DRC, LVS, routing, IR and the rest of a whole sign-off run on the
  retimed layout.
* Stepping B on the retimed layout beyond the top change: its slice
  views on sign-off's parasitics, its timing in sign-off and its whole
  run.
* The cluster's own timing views and the hand-off still take the slice
  views that the layout tool's extraction gives.
