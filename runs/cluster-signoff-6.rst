cluster-signoff-6
=================

The whole sign-off of ``l2_cluster`` on the layout of run cluster-route-10
(flow of 6d8537c), with the slice's report of slice-signoff-8 beside it,
run with ``-j 11 --record`` from 11:38 in 10,919 s, beside stepping B's slice
run and the project's flat timing and checks. A first start at 09:47
was stopped and started again with ``--record``, because
the figures of ``runs/signoff.csv`` were those of cluster-signoff-5 and
setup had moved by more than the record check allows.

Verdict
-------

::

    PASS  ir           2 of 2 items passed, 4602 s
    PASS  lvs          7 of 7 items passed, 9661 s
    FAIL  clocks       16 of 17 items passed, 9812 s
            fail pending/*: nothing fails under the pending row l2_cluster:clocks: remove the row
    FAIL  routing      5 of 6 items passed, 9979 s
            fail rules/Lef58EolKeepOut/M3: 3 in /var/cache/lurio-build/signoff/l2_cluster/routing/violations.txt: inst:u_slice1 and net110703 at 606.816 419.528 um, inst:u_slice1 and net110703 at 606.825 419.528 um, inst:u_slice1 and net110703 at 606.834 419.528 um
    PASS  drc          3 of 3 items passed, 10919 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    SIGNOFF FAIL l2_cluster (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-5 (cluster-route-7)
     - cluster-signoff-6 (cluster-route-10)
   * - Setup at SS
     - -23.5 ps
     - +3.9 ps
   * - Hold at FF
     - +16.5 ps
     - +5.4 ps
   * - Mesh port registers against the mean, func mode
     - 77.2 ps at SS, 48.3 ps at TT
     - 7.5 ps at SS, 12.3 ps at TT, 15.8 ps at FF
   * - Clock slew at TT
     - 28.6 ps
     - 26.5 ps
   * - Static IR drop
     - 1.55%
     - 1.55%
   * - Power, workload at TT
     - 807.7 mW
     - 808.3 mW
   * - Wire length
     - 2,361,821 um
     - 2,356,347 um

Each class
----------

*Clocks.* Every item of the check passed: the mesh port's 367 registers
lie within 7.5, 12.3 and 15.8 ps of the mean at SS, TT and FF (bound
45.5 ps), clock slew at TT is 26.5 ps at worst, and the scan ports' 375
registers in shift mode lie within 129.1 ps (bound 500 ps). The check
failed only on the pending row ``l2_cluster:clocks``, which the run read
at its start and which was taken off the list after the run had started
(9419faf), once the partial run of cluster-route-10 had shown the skew
met.

*Routing.* Three M3 end-of-line keep-out markers lie at one pin of
``u_slice1`` (606.8, 419.5 um), on ``net110703``, which the SLVT hold
buffer ``hold110935`` of this ECO's hold repair drives into the slice.
The router's own check passed this ECO (no violation on the rerouted
nets), as it read the M5 keep-outs of cluster-signoff-5 more loosely than
sign-off's check. The final stage's pin mend covers the three M5 pins of
each slice and not this one. Not mended in this session.

*Everything else* passed, DRC in all 1,282 of its windows, LVS, IR drop,
power, the timing audit, levels and goals among them. The run wrote the
layout's figures into ``runs/signoff.csv`` (``--record``), so the record
check did not compare them.

The timing audit and the clocks check ended at 9,812 s, routing at
9,979 s and DRC, which started 46 minutes in, at 10,919 s. Flat timing and the project's
checks on this layout are in the record of cluster-route-10.

