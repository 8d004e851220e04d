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

What was not checked
--------------------

The whole run of ``l2_slice_b``: its bench, mutants, gate simulation,
power, IR, routing and DRC checks have not run on this layout.
