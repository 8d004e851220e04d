===============================================================
cluster-place-3: placement with the staged mesh port and spine
===============================================================

The cluster flow and top RTL of 396abd0, which adds to cluster-place-2
the direct register answers into the register port, the mesh tag and
credit copies across the spine without logic, and the ordering point's
registered readiness (synthesis: 31,347 cells, 10,610 registers; the
synthesis estimate still read -237 ps on the order decision). The slices
are timed by the views of the slice's final routed layout.

.. image:: cluster-place-3.png

Setup repair after placement took the worst end from -622 ps to its end
state in 30 rounds, with 65,446 resizes (17,784 of them threshold swaps)
and 1,646 rebuilt cones of logic::

   final |  0 | 65446 | 0 | 0 | 347 | +0.2% | -5.911 | -20.0 | 7 | u_mesh_port.header_owed[2]

The repair's own figure keeps a margin in hand; the stage's timing report
reads::

   setup slow worst 35.2 total 0.0
   hold slow worst 21.7 total 0.0
   hold fast worst 8.7 total 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-place-2
     - cluster-place-3
   * - setup WNS at SS (ideal clocks)
     - -164.4 ps
     - +35.2 ps
   * - hold at FF before repair
     - +0.7 ps
     - +8.7 ps
   * - placed cells of the top
     - 53,913
     - 54,313
   * - SLVT share
     - 15.1%
     - 16.7%
   * - tightest routing area
     - 94%
     - 96%

The placed target (WNS no worse than -45 ps) is met with ideal clocks. The
order decision still carries about 20 levels of logic and passes only
through heavy sizing, so it has no margin for the clock tree's skew. The
clock tree, routing and flat timing of this placement were not run; its
build folder was overwritten by a later placement of work-in-progress RTL,
so only the log and the figures above remain.
