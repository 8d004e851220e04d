================================================================
cluster-signoff-12: the cluster of the RTL of cdd2fc8, whole run
================================================================

The whole sign-off of ``l2_cluster`` on the retimed layout of the RTL of
cdd2fc8, which make built from synthesis to GDS with the flow of 0995e86
on the slice of slice-signoff-13 (8 threads, about 20 minutes with the
two sign-off parasitics runs). Judged with ``-j 10 --record`` from 00:25
on 2026-12-26 in a checkout of b4193fc (bench of cdd2fc8), beside
stepping B's layouts, the hand-off and CI. Its first start stopped with
15 checks in error, since the slice's typical view on sign-off's
parasitics had not been built (fixed in 374c77d).

.. image:: cluster-signoff-12.png

Layout
------

The top's flow is unchanged, and make built this layout twice from the
same inputs with the same result: setup +45.4 ps after placement,
-123.0 ps after routing in the layout tool, and +0.5 ps setup, +5.0 and
+5.2 ps hold after the retiming ECO on sign-off's parasitics. A slice
whose only difference was one buffered wire (the slew repair of 1d23db4)
gave another abstract, and the top built on it ended the retiming ECO at
-14.6 ps setup on the mesh port's outputs and -3.1 ps hold on its inputs.
The mesh port's registers then sat 25 ps after the mean clock, where the
ECO's tap choice had reckoned 5 to 9 ps, and choosing the tap again on
the ECO's own parasitics by the worst slack of the port registers' paths
kept the same tap (-7.3 ps on either side), so that slice was replaced
by the one whose repair keeps every wire (0995e86).

Result
------

The run was still in its DRC check when this record was written. Every
check that had ended passed, among them::

    PASS  slack        39 of 39 items passed, 760 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  ir           2 of 2 items passed, 2566 s

Setup at SS is +3.7 ps and hold at FF +0.9 ps, against +9.2 and +3.5 ps
on the layout of the RTL of ccbe413 (cluster-signoff-11). The static IR
drop is 1.48% on VDD and 1.56% on VSS with the slices' current.
