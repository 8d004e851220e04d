=====================================
slice-signoff-4: the slice signs off
=====================================

The whole sign-off run of the slice after its stale pending row was
removed, on the layout built at 0411a0e and the GDS merged again by the
script of a10d846 (the slice has no flipped block, so only the file
changed), with the bench and coverage exclusions of d365a20. It ran with
``--record``::

   PASS  coverage     4 of 4 items passed, 2011 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  gatesim      24 of 24 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2894 s
   PASS  mutants      2 of 2 items passed, 3016 s
   SIGNOFF PASS l2_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. image:: slice-signoff-3.png

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-3
     - slice-signoff-4
   * - verdict
     - FAIL (stale pending row)
     - PASS
   * - setup slack at SS
     - +34.5 ps
     - +34.5 ps
   * - hold slack at FF
     - +5.5 ps
     - +5.5 ps
   * - line and branch coverage
     - 98.1%, 97.8%
     - 100%, 100% (two guards excluded with reasons)
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - static drop
     - 0.72%
     - 0.72%

The layout and its figures are those of slice-signoff-3, whose picture
is shown. The cluster's check of levels reads this run.
