=================================================================
cluster-flat-2: the slice's slow view on sign-off's parasitics
=================================================================

A trial on the flow of 4fce623 with ``SLICE_VIEW_SPEF=signoff``, built by
make with 4 threads. Sign-off ran its slack and electrical checks on the
trial's cluster (4 jobs), and flat timing ran in functional mode at SS
with the slice netlist and parasitics of sign-off's own extraction. The
signed-off layouts of aeb1891 do not use the option.

Cause
-----

Run cluster-flat-1 found that the slice's timing views read the core
inputs' setup about 11 ps more kindly than flat timing, and ask for more
hold delay at the core pins than flat timing does (+17.3 ps worst and
+39.6 ps median in the view against +52.3 ps flat on the worst path).
The views were written on the layout tool's own extraction of the slice,
which reads wire capacitance about 15% above sign-off's. Its slower clock
tree puts the slice's registers later behind the clock pin, which eases
setup and tightens hold at every input pin.

Trial
-----

The slice's views are written on the SPEF files that ``signoff run
--only parasitics`` extracts from the final slice, one corner each.
Because of a make fault found in the trial, only the slow view was
rewritten: the cluster's stages hashed the fast and typical views
without waiting for them, so the cluster took the old fast view. That
fault is mended in 4fce623.

.. list-table::
   :header-rows: 1

   * - Figure
     - aeb1891 (signed off)
     - trial
   * - Flat setup at SS
     - -6.4 ps on 226 ends
     - -1.1 ps on 48 ends
   * - Sign-off setup at SS, core pins, worst and median
     - +3.9 ps, +11.4 ps
     - +1.5 ps, +12.7 ps
   * - Sign-off setup at SS, all ends
     - +3.9 ps
     - -1.0 ps (``mesh_in_data[99]``, 1 end)
   * - Sign-off hold at FF, core pins, worst and median
     - +17.3 ps, +39.6 ps
     - +23.7 ps, +35.3 ps
   * - Sign-off hold at FF, all ends
     - +5.4 ps
     - +2.9 ps

Flat timing and the view now agree within 2.6 ps on the core inputs,
where they differed by 11 ps. The cluster built on the new view misses
sign-off's setup by 1.0 ps on one mesh input, which the ECO's margins did
not cover, and flat timing by 1.1 ps.

Not run
-------

The trial with all three views rewritten was stopped after its build, to
leave the cores to stepping B's whole run and CI. Neither trial had
routing, DRC, LVS or a whole sign-off run. The next attempt is all three
views on sign-off's parasitics, with the ECO's setup margin on the mesh
and core inputs set from the remaining difference.
