=====================================================
slice-stepb-3: stepping B's slice rebuilt and judged
=====================================================

Stepping B's slice (``signoff/l2_slice_b.toml``), built by ``make
THREADS=4 l2_slice_b-gds l2_slice_b-views l2_slice_b-synth`` in 75 s on
the slice of slice-signoff-9, and judged by its whole sign-off run with
``-j 4`` in 2,927 s, beside the cluster's whole run.

Result
------

::

    PASS  frozen       5 of 5 items passed, 203 s
    PASS  drc          3 of 3 items passed, 2732 s
    PASS  mutants      2 of 2 items passed, 2927 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run slice-stepb-2: setup at SS +3.5 ps, hold at FF
+1.5 ps, no cell added, removed, resized or moved, and the base layers
equal to stepping A's in the ``[frozen]`` check. The record check compared
the figures that slice-stepb-2 wrote and passed, so stepping B's slice is
signed off.

Equivalence
-----------

The project's own proof of the changed slice against the patched RTL
(``make l2_slice_b-equivalence``, 4 threads) ended EQUIVALENT on this
layout, with scan_en held at 0 and the registers matched freely, where
run slice-stepb-1 had ended inconclusive::

    [eqcheck] No difference was found.
    [eqcheck] Verdict: EQUIVALENT (exit 0)

The same proof of stepping B's cluster ended INCONCLUSIVE, with 1,754
registers left without a partner, and stays on the pending list.
