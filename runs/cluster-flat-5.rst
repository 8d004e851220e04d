==================================================================
cluster-flat-5: flat timing of the relaid cluster passes
==================================================================

``make l2_cluster-flat CLUSTER_FLAT_THREADS=8`` at 5ae69a3, from 08:05 on
2026-12-27, on the top's netlist and parasitics of the whole run
cluster-signoff-14 (the cluster of 4906741) and the slice's of
slice-signoff-15. The cluster of 49069f5 differs from that layout only in
the M5 of the seven ``scan_out[2]`` pins' wires. The four runs took about
30 minutes together.

Result
------

::

    PASS func SS: setup +7.5 ps, hold +13.9 ps, 0 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +183.8 ps, hold +3.4 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +548.9 ps, hold +13.9 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +848.0 ps, hold +3.4 ps, 0 and 0 endpoints failing, clocks propagated

The worst setup ends at SS are the core write data and request bits into
the slices' core port registers (+7.5 ps), and the worst hold at FF is
the mesh port's header bit 19 (+3.4 ps), as through the slice's views.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
   * - Through the slice's views (cluster-signoff-14)
     - +10.8 ps
     - +3.4 ps
   * - Flat (this run)
     - +7.5 ps
     - +3.4 ps

The report's clock table counts every register on a port path of the
flat netlist, spare flops and the slices' core port registers among
them. At SS in the func mode it places 97 of 3,495 such registers more
than 45.5 ps from the top's mean, the worst a spare flop
(``spare_236_flop``, 127.6 ps early); at FF none. Sign-off's clocks
check, which judges the port registers that the limits name, finds 0 of
367 over at every corner (cluster-signoff-14). Which of the 97 lie on
paths that the limits mean was not traced.
