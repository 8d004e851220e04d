=====================================================================
cluster-stepb-flat-1: flat timing of stepping B's retimed cluster
=====================================================================

``make l2_cluster_b-flat`` with 2 threads a run at 48c76b5, on stepping
B's change to the retimed cluster: the top's netlist and parasitics from
its whole sign-off run, then under way, and the slice's from
slice-stepb-4 (the same slice layout). The four runs took 64 minutes
together, beside that whole run.

Result
------

::

    PASS func SS: setup +2.2 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +185.8 ps, hold +4.6 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +488.4 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +840.5 ps, hold +4.6 ps, 0 and 0 endpoints failing, clocks propagated

The two worst setup ends at SS start at a spare flop of the change,
ahead of the crossbar's source registers; the slices' inputs follow with
7.2 ps and more::

    +2.2  u_xbar.g_source[3].route_ahead[8]$_DFFE_PP_/D  from spare_145_flop/QN
    +3.7  u_xbar.g_source[7].tag_ahead[3]$_DFFE_PP_/D  from spare_145_flop/QN
    +7.2  u_slice0/u_events.in_line[15]$_DFF_P_/D  from u_order.event_fields[15]$_DFF_P_/QN

The change was timed with the slice views on the layout tool's
extraction, and still meets flat timing. Its spare flop's paths read
2.2 ps here against 5.5 ps for stepping A's worst end (cluster-flat-4).
