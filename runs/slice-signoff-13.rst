=======================================================================
slice-signoff-13: SIGNOFF PASS of the slice with the bounded event wait
=======================================================================

The whole sign-off of ``l2_slice`` on the layout of the RTL of cdd2fc8,
built by make from an empty build folder with the flow of 0995e86 (8
threads, synthesis to handoff in 13 minutes). Judged with ``-j 5
--record`` from 23:45 on 2026-12-25 in about 2,080 s, beside the top's
layout, in a checkout of 0995e86, whose bench is that of cdd2fc8.

.. image:: slice-signoff-13.png

Cause and fix
-------------

The first layout of the new RTL kept one repair inverter's load at
360 ps in the layout tool, and sign-off's electrical check failed on it::

    FAIL  electrical   11 of 13 items passed, 287 s
            fail slew/func/SS: 1 pins over; worst rebuffer5400/A 0.3301 ns (at most 0.32)

The routed stage repairs timing only. A slew repair that buffers the
wire (1d23db4) passed sign-off (run slice-signoff-12, setup +19.3 ps,
hold +2.1 ps), but it changed the slice's metal and so its abstract, and
the top built on that abstract missed the mesh port's setup by 14.6 ps
and its hold by 3.1 ps after the retiming ECO. The trim stage now gives
the driver of a load over the limit the SLVT cell of its size, which
keeps footprint, pins and wires (0995e86): ``rebuffer598`` became
``INVx4_ASAP7_75t_SL``, and the load reads 337 ps in the layout tool.
Every other stage is byte for byte the first layout's, and the top built
on this slice met timing as the first one had.

Result
------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed, 314 s
    PASS  clocks       10 of 10 items passed, 821 s
    PASS  bench        15 of 15 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1995 s
            note: the deck ran on 119 of the die's 592 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2074 s
            note: survivor 13 (all): rtl/l2_receive_buffer.sv:256: u_recv.install_last[1] inverted
            note: survivor 26 (all): rtl/l2_lookup.sv:362: u_lookup.l3_event inverted in '!l3_e', in the logic of u_lookup.retry_w
    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-11 (RTL of ccbe413)
     - slice-signoff-13 (RTL of cdd2fc8)
   * - Setup at SS, hold at FF
     - +6.6 ps, +2.3 ps
     - +20.1 ps, +2.3 ps
   * - Synthesised cells
     - 24,522
     - 25,122
   * - Wire length
     - 539,440 um
     - 547,180 um
   * - Power at TT, static IR drop
     - 98.95 mW, 0.73%
     - 98.90 mW, 0.71%
   * - Clock slew at TT, port registers from the mean
     - 34.8 ps, 39.3 ps
     - 29.4 ps, 31.7 ps

The synthesis of the new RTL gives 600 more cells than that of the RTL
before it (24,540 in the same synthesis run) for 18 um2 more area and one
more register.

Mutant 26 is the retry's term of the new wait count. The bench of this
run has no test that puts a retry behind events of its set; the test
added after it catches the mutant (runs bench-mends-2 and the CI mutant
check), but no whole run of the slice has judged that bench yet.
