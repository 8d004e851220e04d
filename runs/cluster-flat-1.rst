=====================================================================
cluster-flat-1: a wider trim margin on the slices' core inputs
=====================================================================

A trial on the cluster ECO of aeb1891, built by make from a clean build
folder with 6 threads. Sign-off ran its slack and electrical checks on the
trial's final layout (4 jobs), and the project's flat timing ran in
functional mode at SS and FF on that run's netlist and parasitics, with
the slice of slice-signoff-9. The trial's change is not kept.

Cause
-----

Flat timing misses setup at SS by 6.4 ps on 226 endpoints, all registers
of the slices' core port (layout of d062adc, with the same cells as
cluster-route-10). The worst path, ``core_req[465]`` into
``u_slice7/u_core_port.in_address[13]``::

    input external delay                     360.0
    input406    BUFx2  (top input buffer)     30.3
    hold89730   BUFx2                         28.4
    hold89731   BUFx4                         38.9
    hold89732   BUFx4                         40.5
    hold105225  BUFx4                         40.7   slice pin at 1603.9
    u_slice7/port_buffer_101  BUFx4           54.8 + 27.5 wire
    u_slice7/hold14668  HB2xp67               82.5
    u_slice7/hold17288  HB1xp67               34.6   D at 1803.6
    capture clock at the register             1841.5, 131 ps before the launch reference
    slack                                      -6.4

The same path reads +4.4 ps in sign-off's setup check against the slice's
timing view, so the view reads these paths about 11 ps more kindly than
the flat netlist does. Hold on this path is +52.3 ps at FF in flat timing
but +17.3 ps (worst) and +39.6 ps (median) over the 1,488 core pins in
sign-off's view-based check, so the top's four hold buffers are set by the
view and not by the flat hold.

Trial
-----

The ECO's trim of hold buffers, which takes a buffer off an end below the
setup margin when hold at both corners covers its delay, held the slices'
core pins to 25 ps instead of 10 ps (``ECO_CORE_SETUP_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of aeb1891
     - trial
   * - Hold buffers trimmed by the ECO
     - 1,348
     - 1,747
   * - Hold buffers inserted by the ECO's hold repair
     - 1,480
     - 2,093
   * - SLVT cells of the top
     - 15,751
     - 16,364
   * - Sign-off setup at SS, core pins, worst and median
     - +3.9 ps, +11.4 ps
     - +2.9 ps, +12.7 ps
   * - Sign-off hold at FF, core pins, worst and median
     - +17.3 ps, +39.6 ps
     - +17.3 ps, +38.8 ps
   * - Flat setup at SS
     - -6.4 ps on 226 ends
     - -6.3 ps on 197 ends

The trim took 399 more buffers off the core chains, and the hold repair
that follows put 613 more SLVT buffers back on the same inputs, so the
chains came out with about the same delay at SS. Sign-off's hold at FF on
these pins still asks for the chains, and the trial gained 0.1 ps.

Not run
-------

Flat timing at FF finished for the base layout only (functional mode
+184.8 ps setup, +5.4 ps hold). The trial's FF session was stopped once the
SS result was known. The next step is the slice's timing view, whose
setup and hold at the core pins should match the flat netlist within a
few ps, and not the top's chains.
