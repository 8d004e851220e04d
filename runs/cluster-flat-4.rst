==================================================================
cluster-flat-4: flat timing of the retimed cluster passes
==================================================================

``make l2_cluster-flat`` with 2 threads a run at 511bff9, on the retimed
cluster that the flow now builds by default: the top's netlist and
parasitics of the whole run cluster-signoff-11 and the slice's of
slice-signoff-11 (the same slice layout). The four runs took 72 minutes
together, beside that whole run.

Result
------

::

    PASS func SS: setup +5.5 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +184.8 ps, hold +3.5 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +488.4 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +840.5 ps, hold +3.5 ps, 0 and 0 endpoints failing, clocks propagated

The worst setup ends at SS are now the core write data into the slices'
core port registers::

    +5.5  u_slice1/u_core_port.in_data[114]$_DFF_P_/D  from core_wdata[242]
    +5.6  u_slice5/u_core_port.in_data[127]$_DFF_P_/D  from core_wdata[767]
    +5.7  u_slice3/u_core_port.in_data[95]$_DFF_P_/D  from core_wdata[479]

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at SS
     - Hold at FF
   * - cluster-flat-3
     - cluster-signoff-10, first ECO only
     - -4.1 ps on 3 ends
     - +4.7 ps
   * - cluster-flat-4
     - cluster-signoff-11, with the retiming ECO
     - +5.5 ps
     - +3.5 ps

The figures equal those of the trial in cluster-retime-1, which timed the
same layout on sign-off's parasitics from a partial run.
