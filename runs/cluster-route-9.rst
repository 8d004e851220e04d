cluster-route-9
===============

``l2_cluster`` built by the flow of bcb1b4c on the slice of
slice-signoff-8, with 4 to 6 threads beside the whole sign-off of
cluster-route-7. This is the layout that the head of ``main`` builds. It
adds to the flow of cluster-route-8 stepping A's prerequisites for
stepping B (the data check on each slice's ``cfg_wdata[1]`` and the
spare flops clocked like their neighbours, run cluster-stepb-2), the
slice pin mend of the final stage (run cluster-routing-1), and two ECO
changes found on the way, below.

.. image:: cluster-route-9.png

ECO changes
-----------

The first build of the merged flow (89a2f9f) read -1.2 ps of setup on
one mesh input and five pins over the slew limit in sign-off, all on one
net: an INVx1 at the centre region's edge driving 175 um of wire to
``load_slew90445``, at 392.6 ps. Keeping 25% of the slew limit and 10 ps
of setup in hand (dc6782a) brought setup to +0.6 ps, but the net stayed
as it was. The layout tool gave it no slew at all: it lies behind
``test_mode``, which the constraints hold at 0, and the tool times no
transition on a constant net, while sign-off's slew check reads it. The
ECO's design repair now runs with that case lifted, and found the net
among its 17 slew repairs.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 89a2f9f
     - dc6782a
     - bcb1b4c
   * - Setup at SS
     - -1.2 ps, 1 endpoint
     - +0.6 ps
     - +0.3 ps
   * - Hold at FF
     - +4.4 ps
     - +4.2 ps
     - +2.4 ps
   * - Slew over 320 ps at SS
     - 5 pins, 392.6 ps
     - 5 pins, 392.6 ps
     - none

From ``signoff run --only slack,electrical`` on bcb1b4c's layout::

    PASS  electrical   13 of 13 items passed, 1509 s
    FAIL  slack        39 of 40 items passed, 1511 s
            fail pending/*: nothing fails under the pending row l2_cluster:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.000269 hold_slack_ns=0.002434

The ECO starts at -50.5 ps on sign-off's parasitics of the route, against
-24.4 ps for cluster-route-8. It took off 1,916 hold buffers and added or
resized 6,094 cells, and rerouted 10,319 nets. The layout tool's own
final report reads -23.4 ps of setup and -2.6 ps of hold at FF on its
own extraction; sign-off's figures are the ones that count. The margins
are thin: 0.3 ps of setup and 2.4 ps of hold.

The tree stage reports 0 of 11,023 clock pins over 60 ps at TT (26.5 ps
at worst, placement estimate). Not run on this layout: sign-off's DRC,
LVS, routing, clocks, IR and timing audit, flat timing and the project's
checks.
