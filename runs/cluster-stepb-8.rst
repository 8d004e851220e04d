=========================================================
cluster-stepb-8: stepping B on the mended RTL's layouts
=========================================================

Stepping B built by ``make THREADS=4`` (``l2_slice_b-gds``,
``l2_slice_b-views`` and the top's reroute list in 6.5 minutes, then
``l2_cluster_b-gds`` in 8.9 minutes) at 158fa4d, on stepping A of both
levels as laid out for the mended RTL. Stepping A was copied into the
build and not rebuilt: every stage sum of both levels equalled the hashes
of its inputs, every product was newer than its sum, and ``make -q`` held
each stage of A as current. The cluster's ``final.def`` of A has the
sha256 a26bc6ea9722.

Sign-off ran ``--only routing,lvs,frozen -j 4`` on the cluster and then
``--only routing,slack,frozen -j 4`` on the slice.

Slice pin ends
--------------

The final stage of A mends the slices' M5 pins that carry an obstruction
of the pin's own width. It carries the wire 60 nm past the pin (16 pins
of ``scan_in[3]`` and ``scan_out[2]``) or puts the M4 via into the pin
(8 pins of ``core_wdata[12]``). The incremental router of the top's
stepping B changed the wires of 18 of these 24 nets, although none of
them is a net of the change, and left the pin ends that the routing check
marked in cluster-stepb-7.

The top's stepping B script now notes the wire of each such pin's net
before routing, and after routing mends again each pin whose wire changed.
It reads the mend's procs out of the final stage's script, because moving
them into a file of their own would change A's stage sums and relay A::

    STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, 0 of stepping A's wires against them
    PIN ENDS 24 covered pins, 18 mended again: u_slice0/scan_in[3] (net10185, through), ...

After the mend, 16 of the 18 nets are routed exactly as in A (one with its
paths in another order). The two ``core_wdata[12]`` nets of ``u_slice3``
and ``u_slice7`` keep A's via in the pin and A's M3 column, but have lost
the two M4 patches that A's mend drew at the jog. Of the cluster's 77,460
nets, 100 differ from A in the DEF. They are the change's 80 nets (24 of
them new), these three, and 17 nets whose pins are A's but whose wires
the router moved beside the change (the eight arbiters' ``return_turn``,
eight scan hops of spare flops and ``_15873_``).

Clearance check
---------------

``make l2_slice_b-clearance`` grew every top wire by a 25 nm side margin
along its whole length, where the deck applies the keep-out's side
extension only beside a line end. On this layout it failed 18 of 1,672
new shapes, most of them M5 and M4 wires that run 24 nm beside a top
wire.

``scripts/top_wires.py --check`` now holds each new shape to the
technology LEF's rules against the top's metal of every other net, in
each of the eight placements:

* spacing between shapes, with the spacing table's wide row
* end-of-line spacing and end-to-end spacing to an edge that faces a line
  end
* the end-of-line keep-out, from behind a line end to ahead of it and
  widened by its side extension there only, where only a corner of the
  other metal counts (``CORNERONLY``)

A line end is an edge narrower than the rule's width between two convex
corners of the net's merged metal, and the metal of a net that crosses
the slice's edge is the top's and the slice's together. The values are
rounded to database units, as the router reads the LEF. The side
extension of 24.25 nm is then 24, and a corner on the keep-out's edge is
outside it. That reading was needed for ``cfg_wdata[1]`` in ``u_slice7``.
The corner of A's own pin there lies 24 nm beside the end of ``net5299``,
which is routed as in A, and stepping A's cluster passed the routing
check (cluster-signoff-8). The tests add a wire 24 nm beside a top wire
(passes), 22 nm beside it (fails on spacing), a line end in line with a
top line end at 40 nm (fails on the keep-out) and 36 nm (fails on
end-to-end spacing), and one at 48 nm (passes).

With the check as changed, ``make l2_slice_b-clearance`` passes, both
against B's top and against A's::

    PASS top wire clearance: 1672 new shapes clear of the top's wires in 8 placements

``cfg_wdata[1]`` at the slice pins
-----------------------------------

The routing check fails on 3 shorts and 9 end-of-line keep-outs between
the slices ``u_slice2``, ``u_slice3`` and ``u_slice7`` and the top's net
of their own ``cfg_wdata[1]`` (``net94302``, ``net12228`` and
``net12229``). The slice's change now draws ``cfg_wdata[1]`` on M5 from
the slice's edge to 0.227 um, past the pin's end at 0.084 um. In those
three placements the top's wire of the same net runs on up that track
inside the outline (to 0.32, 1.536 and 0.196 um). The abstract of
stepping B carries every new shape as an obstruction, so the check sees
the part of the new wire beyond the pin as foreign metal under the top's
wire (the short's box is 0.084 to 0.227 um in each). In silicon both are
one net, LVS passes, and the clearance check joins them. The slice's
router lists the same overlap against the top's wires of ``u_slice3``::

    STEPPING B router: 0 violations of the change, 7 of changed nets against the top's wires, 69 of stepping A's wires against them

The mend is for the slice's change to keep a pin's new metal off the
top's wires of that net beyond the pin, or for the abstract to carry such
metal as pin shapes. The slice's obstructions now cut the top's wires of
a pin's own net back around A's pin and wires of the net, grown by the
margins, which was done to let ``cfg_wdata[1]`` out of its pin. The
clearance check would then have to hold new metal to the top's wires of
its own net beyond the pin as well. Neither was done in the time, and
neither was judged.

Slice timing
------------

The slice's stepping B misses setup at SS by 196.1 ps in the layout
tool's own timing (stepping A: +11.7 ps). The path runs from ``rst_n``
through ``spare_6_nand``, ``spare_29_nor``, ``spare_6_aoi`` and
``spare_8_nor`` (CTRL read and response bit 1) to
``u_regs.cfg_rdata[1]``. The slice's script takes the nearest free spare
for each gate, and on A's new placement those lie up to 29 um from the
register. The cluster's worst path (-198.4 ps, ``slice_rst_n[4]`` into
``u_slice4``) is the same path through the slice's view. This run does
not change the slice's choice of spares.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-stepb-7
     - This run
   * - Cluster ``[frozen]``
     - not run
     - pass, 5 of 5 items, 909 s
   * - Cluster LVS
     - shorts 0
     - shorts 0, opens 0, 3,392 s (fails only on the pending row ``l2_cluster_b:lvs``, under which nothing fails)
   * - Cluster routing
     - open, 36 M5 keep-outs at 18 slice pins, 6,202 s
     - open, 3 M5 shorts and 9 M5 keep-outs, all at ``cfg_wdata[1]`` of ``u_slice2``, ``u_slice3`` and ``u_slice7``, 7,762 s
   * - ``make l2_slice_b-clearance``
     - fail, 18 of 1,476
     - pass, 1,672 new shapes (the earlier check fails 18 on this layout)
   * - Slice routing, slack, ``[frozen]``
     - routing and slack pass, setup +2.5 ps, hold +1.5 ps
     - started after the cluster's run (``build/sig.slice_b3``), no verdict at the time of writing
   * - Layout tool's setup at SS, slice and cluster
     - +2.5 ps, -21.3 ps
     - -196.1 ps, -198.4 ps (A: +11.7 ps, -10.6 ps)

In cluster-stepb-7's finished run the routing check failed on the 36
keep-outs alone. The 114 markers that its strips had listed on top nets
routed as in A were not in its verdict. This run's strips list such
markers as well (for example a notch of ``net17693`` between two via pads,
wired as in A).

Not covered
-----------

* The ``cfg_wdata[1]`` markers above, and the slice's setup miss.
* The two ``core_wdata[12]`` nets without A's M4 patches were judged only
  by this run's routing check.
* The clearance check's reading of the rounded keep-out and of a corner
  on its edge rests on one geometry that stepping A passed with. Corner
  spacing, the PARALLELEDGE condition on M2 and M3 and corners of holes in
  merged metal are not judged.
* The pending rows ``l2_cluster_b:lvs`` and ``l2_cluster_b:routing`` were
  left as they stand.
* The checks of the clearance script (single-threaded, a few minutes
  each) ran beside the cluster's sign-off, which had four jobs.
