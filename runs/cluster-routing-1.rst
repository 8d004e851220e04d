cluster-routing-1
=================

The end-of-line markers that sign-off's routing check found at the slices'
pins, their cause, and the mend in the cluster's final stage. The cluster
was built by the flow of 1d86788 from synthesis to the final stage with 4
threads, on the slice of slice-signoff-7.

Cause
-----

Three of the slice's M5 pins, ``scan_in[3]``, ``scan_out[2]`` and
``core_wdata[124]``, carry an obstruction of the pin's own width in the
slice's abstract. It is the slice's own wire into the pin. At the two scan
pins it covers the pin exactly, and at ``core_wdata[124]`` it runs on 23 nm
past the pin's inner end, where the slice's via to M4 sits.

The M5 keep-out of the technology LEF (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048 CORNERONLY``) applies to every line end narrower than 25 nm.
The router's checker in sign-off looks for a corner of another shape within
48 nm before or behind such an end and 24.25 nm to its sides, and it skips
a pair only when both shapes are fixed. An edge of a net's metal counts as
fixed only where it is exactly an edge of the pin. So as soon as the top's
wire joins one of these pins on M5, the merged metal has a routed corner at
the pin's end, and that corner lies within 48 nm of an end of the
obstruction. That gives two markers, one at each side of the pin. The
router in the flow takes these line ends as legal, and its check after
routing reports none.

The 60 nm extension of ``scan_in[3]`` in the routing stage did not hold.
It is in ``route.def`` of the current main build and gone from
``eco.def``, because the ECO's routing removes the stub. It also did not
cover ``scan_out[2]`` and ``core_wdata[124]``.

The 36 tile reports of cluster-route-6 hold 811 markers: 571 end-of-line
keep-outs (234 on M5, 128 on M2, 102 on M3), 87 end-of-line spacings, 74
metal spacings, 64 corner spacings, 12 minimum widths and 3 shorts. Most
of them are not real. The reports come at three tile sizes (13, 17 and
21 um), and sign-off leaves out the false markers at tile edges. In the ten
strips that had finished at all three sizes, only 36 markers were reported
at every size, and all of them are these M5 keep-outs at slice pins. The
markers in the spine's centre change from one tile size to the next (190,
14 and 54 in the strip at x 783 to 871 um).

Mend
----

``final.tcl`` mends each pin of a block whose M5 obstruction has the pin's
width. It runs after fill, because the ECO's routing drops wire that is
added before it. The extension in ``route.tcl`` was removed.

* Where the obstruction ends inside the pin, the top's M5 wire is carried
  through the pin and 60 nm past both of its ends. No routed corner then
  lies within 48 nm of either end of the obstruction. Each added piece
  starts at an end of the existing wire, because the flow's wiring check
  reads overlapping pieces as an open.
* Where the obstruction runs on past the pin, no M5 wire can join the pin
  without a corner in the keep-out or metal on the obstruction (a short).
  The VIA45 is moved into the pin, with its M5 pad 1 nm inside the pin's
  outer end, so the net's M5 metal is the pin alone. The M4 jog and the
  M3 below it move up with the via (for example from y 5.340 to
  5.424 um). The new cut is 36 nm from the slice's own V4 cut, and the M4
  jog is 36 nm from the slice's M4.

The stage stops with an error when a pin's wire does not have the shape
that the mend expects. On the final database, where ``core_wdata[124]``
had already been mended, the mend refused it because no M5 wire joined the
pin from outside.

Reproduction
------------

The router's checker (``drt::check_drc``) was run in OpenROAD on the final
DEF, outside the repository. It ran at the three tile sizes with the same
gcell step as sign-off's tiles, over four bands at the slices' edges: y 0
to 12, 150 to 163, 262 to 275 and 413 to 425 um. Each band set took about
10 minutes with 4 threads. A marker that every tile size reports is taken
as real. On both layouts, the markers that only some sizes report all lie
on a tile edge or 2 um from one.

.. list-table::
   :header-rows: 1

   * - Layout
     - 13 um tiles
     - 17 um tiles
     - 21 um tiles
     - At all three sizes
   * - current main (no mend)
     - 110
     - 87
     - 58
     - 48, M5 keep-outs at 24 pins
   * - this build (mended)
     - 62
     - 39
     - 10
     - 0

Before, on main's layout::

    violation type: Lef58EolKeepOut
        srcs: net:net79794 inst:u_slice4
        bbox = (236.1120, 5.4840) - (236.1120, 5.5070) on Layer M5

After the mend, ``final.log`` lists all 24 pins as mended, no marker lies
at a slice pin, and the flow's own checks of the final stage pass. The
flow's wiring check lists the 16 scan stubs as dead ends, which it
accepts.

The whole die of this layout was also checked, 13 strips at each tile size
in sessions of their own (about 15 minutes a size with 4 threads, up to
10 GB a session). It gave 464, 161 and 54 markers, none at every size and
none away from a tile edge. On main's layout the whole die gave 512 markers
at 13 um, which are these 464 plus the 48 at the pins. It was not checked
there at the other two sizes.

DRC near the mended pins
------------------------

The kit's DRC deck was run in KLayout, outside the repository, on 4 um
windows around the 24 pins. The windows were cut from the GDS of this build
and from main's. Within 0.5 um of the pins, this build has no marker on M3
to M5 or on V3 and V4, where main has 8 (M4.S.5 and M5.S.5, short parallel
runs beside scan pins). What remains there are rules of the cells and
of V5 that the window's edge cuts (ACTIVE, LIG, V0 and V5 to M6), and
main's windows show them too.

Timing
------

Setup at SS in the final stage is -22.6 ps on the slices'
``core_req_valid`` (8 endpoints, -128.7 ps in all), and hold is met by
12.3 ps at SS and 10.7 ps at FF. The ECO stage of this build read
-22.7 ps before the mend, and main's build, made with 6 threads, reads
-1.0 ps. The difference comes from the build and not from the mend, since
this build's placement already differs from main's.

Not run
-------

Sign-off's routing check was started on this layout with ``-j 3``. It was
stopped after its first tile (x below 130.8 um, no marker), when the
machine's free memory fell to nothing beside the whole cluster sign-off
and the tile had taken 19 minutes. So there is no sign-off verdict, and no
trace of opens and shorts. The whole DRC and LVS were not run. Stepping B's
cluster starts from this final stage and was not rebuilt.
