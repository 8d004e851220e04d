slice-signoff-5
===============

The whole sign-off of ``l2_slice`` on the layout of 10e54ef, which carries
two changes over slice-signoff-4: the slice grid no longer drops vias from M4
to M5 where a strap covers only part of a macro rail's end, and the crossbar
and ``cfg`` budgets now come from the routed top's measured arrivals (20 ps of
setup and 10 ps of hold margin). Flow with 4 threads, sign-off with ``-j 5``.

Result
------

The level is not signed off. Every check passed except ``slack`` and
``record``::

    FAIL  slack        35 of 36 items passed, 913 s
          fail setup_slack_ns: -0.025788, recorded as 0.03448 (within 0.0182)
          fail wire_length_um: 5.5857e+05, recorded as 5.461e+05 (within 1.09e+04)
    PASS  drc          3 of 3 items passed, 4048 s
    SIGNOFF FAIL l2_slice (not signed off): 27 passed; failed: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-4
     - slice-signoff-5
   * - Setup at SS
     - +34.5 ps
     - -25.8 ps, 5 endpoints
   * - Hold at FF
     - +5.5 ps
     - +5.7 ps
   * - Wire length
     - 546,100 um
     - 558,570 um

The worst path runs from ``xbar_din[88]`` to the ``din[88]`` register, so the
miss lies on the crossbar inputs whose budget grew from the earlier figure to
665 ps. The slice's input paths cannot absorb the arrival that the top
delivers today. The fix belongs at the top (earlier crossbar launch towards
the far slices), or in the slice's input placement, and not in a looser
budget. The flow's own final report read -8.5 ps, so the flow repairs
against a lighter load than sign-off reads.

The slice's DRC passed on the 119 windows that the deck drew. Whether the M4
markers are gone inside the slices is shown only by the cluster's DRC, which
was not run on this layout.
