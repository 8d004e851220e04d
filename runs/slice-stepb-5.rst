==========================================================
slice-stepb-5: stepping B's slice on the layout of cdd2fc8
==========================================================

Stepping B's receive disable on the slice of slice-signoff-13, built by
the scripts of b4193fc (run cluster-stepb-13 gives the causes and fixes
of the script changes). Sign-off ran on it in part, with ``-j 4 --only
lock,frozen,equiv,rtl,structure,electrical,parasitics,corners,slack,
clocks,lvs``, from 01:57 on 2026-12-26, beside the cluster's whole run.

Result
------

::

    PASS  frozen       5 of 5 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  lvs, rtl, electrical, parasitics, corners, slack, clocks, structure, lock
    SIGNOFF PARTIAL l2_slice_b
    figures: period_ns=0.909 setup_slack_ns=0.01 hold_slack_ns=0.00237

Setup at SS is +10.0 ps and hold at FF +2.4 ps; the layout tool reads
setup at +0.9 ps. The base layers equal stepping A's (frozen, 5 of 5).
The project's equivalence proof of the changed netlist against the
patched RTL (``make l2_slice_b-equivalence``) is EQUIVALENT. The change
takes 16 spare gates and 2 spare flops from 6 groups (``make
spare-map``).

Whole run
---------

The whole run, with ``-j 12 --record`` from 02:38 on 2026-12-26 in a
checkout of ea94d91, ended in 1,030 s::

    ERROR coverage     1 of 2 items passed, 267 s
            error run: run test=receiver of l2_cluster_tb does not pass: BENCH FAIL: 16 errors, after:
            ERROR cycle 27628: scoreboard history of byte 20 of line 6 is full
    PASS  bench        15 of 15 items passed, 552 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  mutants      2 of 2 items passed, 1030 s
            note: survivor 13 (all): ... l2_receive_buffer.sv:256: u_recv.install_last[1] inverted
    SIGNOFF FAIL l2_slice_b (not signed off): 28 passed; failed: coverage; not applicable: antenna, rebuilt, levels, faults, record

The coverage check's instrumented build of the bench stops in stepping
B's receiver run, in its phase of returns against spills (core 2 took 65
lines in 1,500 cycles), on the bench's guard that a byte's history of 16
values is full. The bench check's run of the same test passes. Whether
the guard is too small for that phase or a store stays open too long has
not been found; the row stands in ``signoff/pending``.

An earlier start of this run stopped because the bench did not build:
stepping B's patch adds a function of the same name as one of the retry
phase's (fixed in ea94d91).

Other figures: power at TT 98.47 mW, wire length 547,720 um, 25,045
synthesised cells.
