=====================================================================
cluster-stepb-9: the slice's read-back timed, its pin metal as pin
=====================================================================

Stepping B built by ``make THREADS=4`` on the same stepping A as
cluster-stepb-8 (not rebuilt): the slice's final stage at fade2a5 in
0.6 minutes and its GDS in 1.4, then ``l2_cluster_b-gds`` and
``l2_slice_b-views`` at d292a2d in 14.3 minutes (the slice's views and
abstract, the top's reroute list, the top's change and both GDS).

Sign-off ran ``--only routing,slack,frozen -j 4`` on the slice of
stepping B at fade2a5, after the run of cluster-stepb-8 on the slice had
ended, and then ``--only routing,lvs,frozen -j 4`` on the cluster.

Slice timing
------------

The run of cluster-stepb-8 ended with the slice's slack check failing::

    FAIL  slack        34 of 36 items passed, 730 s
            fail setup/func/SS: -0.18752 ns (at least 0), rst_n to u_regs.cfg_rdata[1]$_SDFF_PP0_/D; 2 of 21315 endpoints miss, by 0.2114 ns in all
            fail setup/func/TT: -0.020129 ns (at least 0), rst_n to u_regs.cfg_rdata[1]$_SDFF_PP0_/D; 1 of 21315 endpoints miss, by 0.02013 ns in all
    PASS  routing      6 of 6 items passed, 925 s

The read enable of the register port carries the reset. Its driver
(``_29419_``, NOR2x2) switches 1,075.7 ps into the cycle at SS, which
leaves 108 ps to the register. The change read CTRL through a NAND and a
NOR, merged the result in an AOI22 and applied the reset in a NOR, so the
enable passed four gates of drive 1 at RVT. They lay 16 to 29 um from
the register and from each other, so each drove 4.6 to 6.4 fF, with slews
up to 127 ps, and took 69 to 80 ps, 302 ps for the four. Both the depth
and the distance cost the time.

The script now combines the registered terms of the CTRL read first
(write, both address bits and CTRL bit 1, two NANDs and a NOR), so that
the read enable enters the AOI22 directly. The AOI22 and the reset's NOR
take their spares before any other function of the change, nearest the
enable's driver and nearest the register. They come from group 7, 6.9 um
from the driver and 12.9 um from the register. The gates are the same in
number and kind as before.

The second miss was ``cfg_wdata[1]`` into its request flop, -23.0 ps at
SS in the layout tool, through five delay gates. The XOR is dropped,
which leaves the polarity as it was.

.. list-table:: Layout tool, slice of stepping B
   :header-rows: 1

   * - Path
     - cluster-stepb-8
     - This run
   * - ``rst_n`` to ``cfg_rdata[1]``, setup at SS
     - -196.1 ps
     - +18.7 ps
   * - ``cfg_wdata[1]`` to ``spare_0_flop``, setup at SS
     - -23.0 ps
     - +19.7 ps
   * - ``cfg_wdata[1]`` to ``spare_0_flop``, hold at FF
     - +29.9 ps
     - +11.3 ps
   * - Worst setup at SS, whole slice
     - -196.1 ps
     - +11.8 ps (stepping A +11.7)
   * - Worst hold at FF, whole slice
     - -0.9 ps
     - -0.9 ps (stepping A's own ``xbar_din[12]`` input)

The path to ``cfg_rdata[1]`` now runs through stepping A's read of STATUS::

    17.0 1072.1 v _29419_/Y (NOR2x2_ASAP7_75t_SL)
    34.8 1106.9 v remap9292/Y (AND2x4_ASAP7_75t_SL)
    28.1 1135.0 ^ spare_7_aoi/Y (AOI22x1_ASAP7_75t_R)
    33.1 1168.1 v spare_7_nor/Y (NOR2x1_ASAP7_75t_R)
         1187.3   data required time

Sign-off of the slice at fade2a5::

    PASS  frozen       5 of 5 items passed, 276 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  routing      6 of 6 items passed, 883 s
    figures: wire_length_um=5.4002e+05 period_ns=0.909 setup_slack_ns=0.00612 hold_slack_ns=0.002291

The worst setup (+6.1 ps) and hold (+2.3 ps) are stepping A's port paths.
No path through a spare is among the five worst of any mode and corner,
which end at +8.7 ps for setup at SS and +3.1 ps for hold at FF.

``cfg_wdata[1]`` at the slice pins
-----------------------------------

The pin is on M5 from the slice's edge to 0.084 um. Only one M4 track
(y = 0.06 um) lets a via land inside the pin, and the via's M4 pad there
(2.629 to 2.675 um) comes within 2 nm of the M4 line ends at 2.627 um of
``net7292`` in ``u_slice5`` and of ``cfg_wdata[19]`` in ``u_slice7``. The
new M5 must leave the pin on its own track, where the top's wire of the
same net runs on into ``u_slice2``, ``u_slice3`` and ``u_slice7``. The
slice's change alone can't keep it out from under that wire.

The abstract of stepping B now draws new metal that continues a pin on
the pin's own layer as shapes of that pin, and keeps every other new
shape as an obstruction. Such metal is the pin's net, joined to the pin
on its layer, and the top may meet it as it meets the pin. An obstruction
stands for the metal of other nets. The pins of the slice's DEF and GDS
stay stepping A's::

    build/l2_slice_b/l2_slice_b.lef: 1831 obstructions added to the abstract of build/l2_slice/l2_slice.lef (M1 48 V1 48 M2 292 V2 133 M3 420 V3 129 M4 419 V4 136 M5 206), 5 shapes added to pins: cfg_wdata[1] xbar_dout[37]

``cfg_wdata[1]`` gains its M5 up to 0.227 um. ``xbar_dout[37]`` is a net
of A that the slice's router wired again, now with a via inside its pin
where A ran M5 to 0.204 um, and its three new M5 shapes lie inside the
pin. Of the slice's nets of A, 39 differ from A in the DEF. They were
not read one by one.

The clearance check now reads the abstract's pins (``--abstract``). A
new shape of a pin's net that lies inside the abstract's shapes of that
pin may meet the top's wires of the same net. Any other new shape of
that net is held to plain spacing against them, since the top sees it as
an obstruction. A new test fails on a pin net's M5 carried past a pin
that the abstract does not draw::

    FAIL a on M5 at (2.988 0.000 3.012 0.216) um: a short outside the pin to n2 in u0

On this layout::

    PASS top wire clearance: 1838 new shapes clear of the top's wires in 8 placements

The top's reroute list is empty on this layout, and the top's change
reports::

    STEPPING B 32 spares taken, 80 nets to route
    STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, 0 of stepping A's wires against them
    PIN ENDS 24 covered pins, 18 mended again: ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-stepb-8
     - This run
   * - Slice ``[frozen]``, slack, routing
     - pass, fail (setup at SS -187.5 ps, TT -20.1 ps), pass
     - pass, pass (setup +6.1 ps, hold +2.3 ps), pass
   * - ``make l2_slice_b-clearance``
     - pass, 1,672 new shapes
     - pass, 1,838 new shapes, 116 s
   * - Layout tool's setup at SS, cluster
     - -198.4 ps
     - -15.2 ps (A: -10.6 ps)
   * - Cluster ``[frozen]``
     - pass, 909 s
     - pass, 5 of 5 items, 651 s
   * - Cluster LVS
     - shorts 0, opens 0 (fails only on the pending row)
     - 7 of 8 items, 2,684 s (fails only on the pending row ``l2_cluster_b:lvs``, under which nothing fails)
   * - Cluster routing
     - 3 M5 shorts and 9 M5 keep-outs at ``cfg_wdata[1]``
     - no verdict, still running in ``build/sig.b4`` at 20:32 UTC

The cluster's worst path in the layout tool is now the top's own change,
``u_order.compare_line[31]`` to ``spare_87_flop`` at -15.2 ps, which the
top's script estimated at -18.4 ps for that slice's copy. The next ones
are stepping A's ``core_wdata`` inputs into ``u_slice1`` (-10.7 ps).

Not covered
-----------

* The cluster's routing check had no verdict at the time of writing. Its
  first three strips of 17 um tiles list 0, 0 and 4 markers, the same
  markers as in cluster-stepb-8. In that run the ``cfg_wdata[1]`` markers
  first showed in the sixth strip, so whether they are gone is still to
  be read.
* The equivalence proof of the slice's changed netlist was not run. The
  read-back's logic was rebuilt from the same function, but no proof has
  judged it.
* The cluster's -15.2 ps to ``spare_87_flop`` is the top's change and was
  not worked on.
* The spare map in the documents was not regenerated for the new choice
  of spares, and ``make test`` was not run whole. The tests of the two
  changed scripts pass (18), run once beside the slice's sign-off run.
* Why the slice's router wired ``xbar_dout[37]`` again was not read.
