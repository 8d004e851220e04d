=============================================================
slice-signoff-9: the slice rebuilt from an empty build folder
=============================================================

The slice of e660bc6 (its flow unchanged since 25ecc98), built by ``make
THREADS=8 l2_slice-handoff`` from an empty build folder in 2 minutes 41
seconds, and judged by its whole sign-off run with ``-j 5`` in 2,042 s,
beside the cluster's layout build.

Result
------

::

    PASS  drc          3 of 3 items passed, 1893 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2042 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of slice-signoff-8 to the last digit: setup at SS
+11.5 ps, hold at FF +1.5 ps, wire length 558,560 um, static IR drop
0.71%, power 98.7 mW, clock slew at TT 36.5 ps and port registers within
26.2 ps of the mean clock. The record check compared them with
``runs/signoff.csv`` and passed, so the flow rebuilds the signed-off slice
exactly.
