=================================================================
slice-signoff-10: the slice of the mended RTL, mutants short of bar
=================================================================

The first whole sign-off of ``l2_slice`` on the layout of the RTL of
ccbe413 (the five coherence and register-port mends), built by ``make
l2_cluster-gds THREADS=10`` and judged with ``-j 6 --record`` in 51.6
minutes beside the cluster's build. The GDS was written while the run was
under way, so its DRC and LVS checks found no file; they were run again
on their own (``--only drc,lvs``) once the GDS existed.

Result
------

::

    FAIL  mutants      the benches caught 25 of 30 mutants (83%, bar 85%)
    ERROR drc, lvs     build/l2_slice/final.gds did not yet exist
    PASS  drc          (--only drc,lvs) 3 of 3 items passed, 3,649 s
    PASS  lvs          (--only drc,lvs)
    every other check passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-9 (aeb1891)
     - slice-signoff-10 (ccbe413)
   * - Setup at SS, hold at FF
     - +11.5 ps, +1.5 ps
     - +6.6 ps, +2.3 ps
   * - Synthesised cells
     - 24,743
     - 24,522
   * - Wire length
     - 558,560 um
     - 539,440 um
   * - Power at TT, static IR drop
     - 98.7 mW, 0.71%
     - 98.95 mW, 0.73%
   * - Clock slew at TT
     - 36.5 ps
     - 34.8 ps
   * - RTL simulation time
     - under 40 s
     - 45.6 s, under the load of the cluster's build

The figures were written to ``runs/signoff.csv`` by ``--record``.

What followed
-------------

Five mutants survived: numbers 5, 13, 15, 32 and 33 of sign-off's fixed
draw. Two tests were added to the slice bench (a replacement after a
store hit, and the READ_UNIQUE and UPGRADE of a store miss), which kill
numbers 5 and 33; on the branch that added them the bench caught 27 of 30
and 18 of 20 control mutants. Mutants 13, 15 and 32 still survive and are
listed as misses of the bench. The next whole run is slice-signoff-11.
