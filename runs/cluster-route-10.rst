cluster-route-10
================

``l2_cluster`` built by the flow of 6d8537c on the slice of
slice-signoff-8, with 8 threads. The tree, placement and routing are those
of cluster-route-9; only the ECO changed. It takes the mesh port's clock to
the mean arrival, the one class that sign-off's clocks check still failed
in cluster-signoff-5.

.. image:: cluster-route-10.png

Cause
-----

The east end's branch is eleven BUFx4 stages of 60 um from the clock
trunk to the mesh port. The tree stage balanced it on placement
estimates, which give each stage 10 fF of wire. Routed on M6 beside few
other wires, the stages read 4.7 to 11 fF in sign-off's extraction and
each is about 10 ps quicker at SS, so the branch that the estimate set
12 ps after the mean came out 96 ps before it::

    cluster-route-9, sign-off's parasitics, mesh port registers against the mean
    SS  -96.3 ps    TT  -61.5 ps    FF  -41.3 ps    (bound 45.5 ps at each)

The tree stage had hung the branch on the delay line's first tap because
it reckoned it the longest group, so the stage itself could not have
placed it later.

Fix
---

The ECO now reads the tap again on sign-off's parasitics of the route and
hangs the branch on the tap that brings the mesh port's registers nearest
the mean at SS and FF (tap 3). Two side effects showed in the first
attempt and are part of the change:

* Hung on the line directly, the 54 um to the branch's first repeater
  slowed the tap's buffer by 20 ps, and every group behind it with it.
  The mean moved 12 ps against the slices, and the slices' core inputs
  missed setup by 26.3 ps. A BUFx12f at the line now drives that wire.
* The branch's move still takes the mean 3.7 ps later at SS, more than
  the core inputs had in hand. The slices' root takes the largest size
  that keeps the slices' clock pins behind the mean's move at both
  corners (BUFx10, 7.2 ps at SS and 2.8 ps at FF).
* With the mesh registers clocked later, the inputs need longer hold
  chains at FF, which the clock's 5% derates make dear at SS. With RVT
  chains the inputs missed setup by up to 14.4 ps in sign-off, and a
  second setup repair after hold was taken back. The chains of the mesh
  inputs are now SLVT (111 buffers swapped) and hold repair adds SLVT
  buffers only (1,480). The top's SLVT share is 21.1% of 74,486 cells
  (``make check-slvt``), against the limit of 32%.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - cluster-route-9
     - first attempt
     - cluster-route-10
   * - Mesh port registers against the mean, SS / TT / FF
     - -96.3 / -61.5 / -41.3 ps
     - -3.6 / +2.3 / +5.6 ps
     - +6.0 / +11.1 / +14.5 ps
   * - Setup at SS
     - +0.3 ps
     - -26.3 ps, 34 endpoints
     - +3.9 ps
   * - Hold at FF
     - +2.4 ps
     - not read
     - +5.4 ps
   * - Clock slew at TT, worst register
     - 26.5 ps (tree stage's estimate)
     - not read
     - 26.5 ps

The offsets are means of the register arrivals in sign-off's timing
sessions (``--only slack,electrical``), over the 318 to 362 registers
behind the mesh ports, against the mean of the top's 10,929 registers.
From that run on 6d8537c's layout::

    PASS  electrical   13 of 13 items passed, 1124 s
    PASS  slack        39 of 39 items passed, 1127 s

The ECO took off 1,348 hold buffers, added or resized 1,945 cells and
rerouted 4,088 nets, with no router violation. The layout tool's own
final report reads -21.3 ps of setup at SS and -4.2 ps of hold at FF on
its own extraction, which reads wire capacitance about 15% above
sign-off's. Sign-off's clocks check was stopped in that partial run and
is judged in the whole run on this layout (cluster-signoff-6).

Flat timing
-----------

``make l2_cluster-flat`` on sign-off's netlist and parasitics of this
layout (those of run cluster-signoff-6) and of slice-signoff-8::

    FAIL func SS: setup -6.4 ps, hold +7.6 ps, 226 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +184.8 ps, hold +5.4 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +450.0 ps, hold +7.6 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +825.3 ps, hold +5.4 ps, 0 and 0 endpoints failing, clocks propagated

The failing ends are the slices' core port registers behind ``core_req``
and ``core_wdata`` inputs (worst ``u_slice7/u_core_port.in_address[13]``
from ``core_req[465]``). The top's input buffer and three to four hold
buffers take about 180 ps at SS ahead of the slice pin, for the hold
check that the slice's timing view puts on that pin, and inside the slice
its port buffer and two delay cells take another 200 ps. The view's setup
check at the pin reads the path 6.4 ps more kindly than flat timing. On
cluster-route-8 flat timing met these ends by 0.3 ps. Not mended in this
run.

