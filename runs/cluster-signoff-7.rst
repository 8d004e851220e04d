=====================================================
cluster-signoff-7: SIGNOFF PASS at the cluster top
=====================================================

The whole sign-off of ``l2_cluster`` on the layout of aeb1891, built by
make from an empty build folder with 8 threads (11 minutes from synthesis
to GDS for the cluster, after the slice of slice-signoff-9), judged with
``-j 10`` from 16:22 in 7,822 s beside stepping B's slice run, the
project's checks and a flow trial. The layout is that of cluster-route-10
with one net changed by the final stage. The record check compared the
figures that cluster-signoff-6 wrote.

Cause
-----

Cluster-signoff-6 failed its routing check on three M3 end-of-line
keep-out markers at ``u_slice1/core_wdata[124]``. The final stage's pin
mend had moved the via from M4 to M5 into the pin, and the M3 column under
the M4 jog with it, to 23 nm from a via pad of the slice's own M3 on the
same track, inside the 31 nm keep-out ahead of the line end. The other
seven slices' columns lie on other tracks.

Fix
---

* The mend now checks a lifted column against the slice's M3 obstructions
  by the keep-out and spacing rules, and moves a blocked one to the
  nearest clear M3 track under the M4 jog (d062adc). Net ``net110703``
  went from x = 606.825 um to 606.789 um.
* The first form of the move shortened the jog, and a first routing check
  on its own found one ``Min_Area/M4`` marker on the net. The jog keeps
  the old via's M4 pad since aeb1891, so its M4 shape is the router's
  original one.
* The routing row left the pending list before the run, and the stale
  clock skew row was gone already.

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 6326 s
    PASS  clocks       16 of 16 items passed, 6712 s
    PASS  lvs          7 of 7 items passed, 7033 s
    PASS  drc          3 of 3 items passed, 7822 s
            note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l2_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-6
     - cluster-signoff-7
   * - Verdict
     - FAIL (routing, stale pending row)
     - PASS
   * - Routing markers judged
     - 3 (Lef58EolKeepOut/M3)
     - 0
   * - Setup at SS, hold at FF
     - +3.9 ps, +5.4 ps
     - +3.9 ps, +5.4 ps
   * - Mesh port registers against the mean, SS, TT, FF
     - 7.5, 12.3, 15.8 ps
     - 7.5, 12.3, 15.8 ps
   * - Clock slew at TT
     - 26.5 ps
     - 26.5 ps
   * - Static IR drop, power at TT
     - 1.55%, 808.3 mW
     - 1.55%, 808.3 mW
   * - DRC windows judged, markers
     - 1,282, 0
     - 1,282, 0
   * - Run time
     - 10,919 s with 11 jobs
     - 7,822 s with 10 jobs

Not covered
-----------

DRC ran on 1,282 of the die's 6,407 windows, the deck's own draw. The
LVS check traced metal and vias to the cells' pins and did not look
inside the slices, which their own runs cover. Flat timing across both
levels is the project's own check and misses setup at SS by 6.4 ps (run
cluster-flat-1), so it stays on the pending list. The layout picture of
cluster-route-10 stands for this layout, from which it differs in one
net's M3 and M2.
