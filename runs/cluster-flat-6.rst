==================================================================
cluster-flat-6: flat timing of the signed-off cluster passes
==================================================================

``make l2_cluster-flat CLUSTER_FLAT_THREADS=2`` at 87e2499, from 12:18 on
2026-12-27, on the top's netlist and parasitics of the whole run
cluster-signoff-15 (the cluster of 49069f5) and the slice's of
slice-signoff-15, beside stepping B's cluster sign-off. The four runs
took 64 minutes together.

Result
------

::

    PASS func SS: setup +7.5 ps, hold +13.9 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +183.8 ps, hold +3.4 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +548.9 ps, hold +13.9 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +848.0 ps, hold +3.4 ps, 0 and 0 endpoints failing, clocks propagated

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
   * - Through the slice's views (cluster-signoff-15)
     - +10.8 ps
     - +3.4 ps
   * - Flat, cluster of 4906741 (cluster-flat-5)
     - +7.5 ps
     - +3.4 ps
   * - Flat, cluster of 49069f5 (this run)
     - +7.5 ps
     - +3.4 ps

Port registers in the clock table
---------------------------------

The clock table counts every register on a port path of the flat
netlist against the top's mean arrival. At SS in the func mode it places
97 of 3,495 more than 45.5 ps from it; at FF none. Of the 97, 91 are the
core port's input data (64) and response (27) registers inside slices 0
and 4, whose clock arrives 24 ps before the top's mean, at 45.5 to 51.4
ps early. The other 6 are spare flops, 2 of the top and 4 in the slices.
The top reaches a slice's core port through one pin buffer, so those
registers are the slice's own port registers, which the slice's run
holds against the slice's mean (35.3 ps at SS, slice-signoff-15).
Sign-off's clocks check of the top finds 0 of its 367 port registers
over (cluster-signoff-15). Whether the limit also means the slices'
registers against the top's mean is open.
