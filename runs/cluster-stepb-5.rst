==================================================================
cluster-stepb-5: stepping B's cluster judged by its whole run
==================================================================

The whole sign-off of ``l2_cluster_b`` on the layout of cluster-stepb-4
(stepping B's return priority on the final cluster of aeb1891, with the
slices of slice-stepb-3), built by make with 5 threads at 7e40ea3 and
judged at d9585fd with ``-j 5 --record`` from 18:24, beside the cluster's whole run,
CI and the project's checks. A first start at 17:49 was stopped after its
crossings check failed (below).

Crossings
---------

The first start failed the reset crossing on the eight copy flops::

    fail reset/rst_n: rst_n to spare_145_flop: stage 1 of 2 (spare_145_flop) must feed one
         flip-flop of its own clock and nothing else, ...

Each copy takes a fill-credit counter's next state, which the
synchronized reset clears with the counter, as it clears the registers
of ``u_xbar`` that the configuration's reset crossing already names. The
crossing now names ``spare_*_flop`` too (d9585fd), and the second start
passed it.

Verdict
-------

::

    PASS  frozen       5 of 5 items passed, 493 s
    PASS  slack        39 of 39 items passed, 1152 s
    PASS  clocks       16 of 16 items passed, 6417 s
    FAIL  lvs          6 of 7 items passed, 6742 s
            fail shorts: 5 shorts: net10231 to net81443, _11021_ to _11115_ to net90341 to net90668,
                 _11621_ to net12237, net12235 to net90491, _11963_ to the inside of u_slice3
    FAIL  routing      5 of 11 items passed, 7488 s
            fail rules/Short/M4: 44 ...  _11115_ and inst:u_slice6 at 794.268 149.196 um and 41 more
            fail rules/Short/M5: 172 ... _10715_ and inst:u_slice7 at 1226.556 156.172 um and 169 more
            fail rules/Metal_Spacing/M4: 13, rules/Metal_Spacing/M5: 7,
                 rules/Lef58SpacingEndOfLine/M4: 1, rules/Lef58EolKeepOut/M5: 36
    PASS  mutants      2 of 2 items passed, 7803 s

Setup at SS is +3.1 ps and hold at FF +5.2 ps, no cell was added,
removed, moved or resized, and the base layers equal stepping A's. Every
check before LVS passed.

Cause
-----

Every short and spacing marker lies between a wire of the top, which
stepping B keeps as routed in A, and metal that stepping B's slice added
inside its outline. The slice's abstract carries its wiring as detailed
obstructions, so the top of stepping A routes in the tracks that the
slice leaves free, near its edges on M4 and M5 (for example M4 at
y = 148.1 to 149.2 um inside ``u_slice6``, next to the spine). The slice's
stepping B change routed its new nets incrementally in the slice alone,
and took some of those same tracks. A script that maps the new
obstructions of stepping B's abstract into the eight placements finds
every net of the five shorts on them. The M5 keep-outs follow from the
same change, since the final stage's pin mend was made against stepping
A's abstract.

Fix, not yet made
-----------------

Stepping B's slice change must route only where no wire of stepping A's
top lies. The top's wires inside the eight slice outlines of A's final
cluster, mapped into the slice's coordinates, can be given to the slice's
stepping B script as routing obstructions, and the slice and the cluster
of stepping B then rebuilt and judged again. Until then stepping B's
cluster is not signed off.

Not covered
-----------

DRC had not finished when this record was written.
