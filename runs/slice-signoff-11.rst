===============================================================
slice-signoff-11: SIGNOFF PASS of the slice of the mended RTL
===============================================================

The whole sign-off of ``l2_slice`` at e87156c, on the layout of the RTL
of ccbe413 that slice-signoff-10 judged, with the bench of 0da4634 (two
more slice tests), judged with ``-j 6 --record`` from 15:10 in 3,886 s
beside the cluster's rebuild and other runs. During the run make rebuilt
the slice from synthesis to its final stage, because the stage sums had
been rewritten for the new dependency on the functional constraints
only (f87336b); the rebuilt final DEF, GDS, abstract and three timing
views are identical to the judged ones, byte for byte.

Result
------

::

    PASS  slack        36 of 36 items passed, 602 s
    PASS  clocks       10 of 10 items passed, 1756 s
    PASS  bench        15 of 15 items passed, 2379 s
    PASS  routing      6 of 6 items passed, 2833 s
    PASS  ir           2 of 2 items passed, 3064 s
    PASS  gatesim      24 of 24 items passed, 3253 s
    PASS  drc          3 of 3 items passed, 3721 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3886 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals slice-signoff-10's, so ``runs/signoff.csv`` is
unchanged: setup at SS +6.6 ps, hold at FF +2.3 ps, 24,522 synthesised
cells, wire length 539,440 um, power at TT 98.95 mW (90.1 mW of it the
SRAMs' Liberty figures), static IR drop 0.73%, clock slew at TT 34.8 ps,
clock skew 52.5 ps, port registers within 39.3 ps of the mean clock, RTL
simulation 39.6 s.

Mutants
-------

27 of 30 of the fixed draw caught (90%, bar 85%), 18 of 20 in control
logic (90%, bar 70%). The survivors stand as misses of the bench:

* 13: the receive buffer's round-robin start of the install search,
  ``install_last[1]`` inverted.
* 15: bit 1 of the line address inverted in the receive-buffer compare
  that blocks a lookup (``recv_block``).
* 32: ``entry_moving`` of receive-buffer entry 0 inverted.
* 92 (control): the spill queue's target update on a send or a move
  stuck at 0.
* 98 (control): the free test of the miss table inverted.

Layout picture: ``runs/slice-signoff-11.png`` (M1 grey, M6 orange).
