slice-signoff-8
===============

The whole sign-off of ``l2_slice`` on the layout of slice-signoff-7, whose
GDS was streamed again by the merge of 96752c1. That merge gives each
design's via cells its own name (``l2_slice_VIA_...``), so the slice's GDS
file changed while its shapes did not, and the cluster's check of levels
needs a slice run on the new file. Run with ``-j 5`` beside a cluster
timing run and two layout runs, in 3,986 s.

Result
------

::

    PASS  slack        36 of 36 items passed, 678 s
    PASS  ir           2 of 2 items passed, 2754 s
    PASS  gatesim      24 of 24 items passed, 3155 s
    PASS  drc          3 of 3 items passed, 3730 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3986 s
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of slice-signoff-7 (setup at SS +11.5 ps, hold at
FF +1.5 ps, clock slew at TT 36.5 ps, static IR drop 0.71%, wire length
558,560 um, 98.7 mW, mutants 86.7% and 90.0%). The run was started with
``--record``, so the record check wrote the figures instead of comparing
them, and ``runs/signoff.csv`` did not change.
