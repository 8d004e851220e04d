==================================================================
cluster-stepb-flat-2: flat timing of stepping B's relaid cluster
==================================================================

``make l2_cluster_b-flat CLUSTER_FLAT_THREADS=6`` at 5ae69a3, from 08:36
on 2026-12-27, on stepping B's cluster as make builds it at 49069f5.
That cluster has no whole sign-off run, so the top's netlist is the
layout tool's (``build/l2_cluster_b/final.v``) and its parasitics come
from sign-off's parasitics check alone (``--only parasitics``, 13
minutes with 4 jobs), given on make's command line as
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``. The slice's netlist and
parasitics are those of the whole run slice-stepb-6. The flat script's
coverage step, which stops on nets that the parasitics do not annotate,
passed.

Result
------

::

    PASS func SS: setup +7.1 ps, hold +13.7 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +183.4 ps, hold +3.0 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +548.9 ps, hold +13.7 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +848.0 ps, hold +3.0 ps, 0 and 0 endpoints failing, clocks propagated

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at SS
     - Hold at FF
   * - cluster-stepb-flat-1
     - stepping B of the RTL of ccbe413
     - +2.2 ps
     - +4.6 ps
   * - cluster-stepb-flat-2
     - stepping B of 49069f5
     - +7.1 ps
     - +3.0 ps

As at stepping A (cluster-flat-5), the clock table places registers on
port paths of the flat netlist more than 45.5 ps from the top's mean at
SS in the func mode (102 of 3,495, the worst ``spare_236_flop`` at 127.6
ps); which of them lie on paths that the limits mean was not traced, and
no whole sign-off run has judged this cluster's clocks. The four runs
took 38 minutes together.
