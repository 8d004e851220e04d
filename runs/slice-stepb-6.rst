==================================================================
slice-stepb-6: SIGNOFF PASS of stepping B's slice on the relaid A
==================================================================

The whole sign-off of ``l2_slice_b``, stepping B's slice made by its
script on the slice of slice-signoff-15, with the script and bench of
49069f5. Judged with ``-j 6 --record`` from 07:20 on 2026-12-27 in 2,664
s, in a checkout of 49069f5, beside CI and the project's checks.

Cause and fix
-------------

* The relaid slice's timing repair left the STATUS term of response bit
  1 as a NOR2 of a NAND2 and the reset's inverter, where the script
  expected an AND2. Taking the whole cone into the AOI22 and a NOR put
  two gates after the late reset, and setup missed by 43.2 ps at SS in
  the layout tool. The script now joins the CTRL read at the NOR2's other
  input, so the reset keeps one gate.
* Hold of the write data bit's spare flop missed by 3.1 ps at FF with
  the chain of NOR, AOI22 and NAND. Trials in the layout tool:

  ============================================  ==========  =========
  Chain after the pin's inverter                setup, SS   hold, FF
  ============================================  ==========  =========
  NOR, AOI22, NAND                              +35.5 ps    -3.1 ps
  NOR, AOI22, NAND, XOR held low                -8.6 ps     +16.3 ps
  NOR, AOI22, XOR held high                     +41.1 ps    -0.9 ps
  the same and two inverters 29 and 43 um away  -81.5 ps    
  NOR, AOI22 with joined inputs, XOR held high  -0.6 ps     -3.1 ps
  NOR, XOR held low                             +65.2 ps    +4.6 ps
  ============================================  ==========  =========

* The coverage stop of slice-stepb-5 was the bench's (0fe433b).

Result
------

::

    PASS  frozen       5 of 5 items passed, 264 s
    PASS  slack        36 of 36 items passed, 586 s
    PASS  routing      6 of 6 items passed, 1646 s
    PASS  coverage     4 of 4 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2572 s
    PASS  mutants      2 of 2 items passed, 2652 s
            note: survivor 13 (all): .../stepping_b/rtl/l2_receive_buffer.sv:256: u_recv.install_last[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    SIGNOFF PASS l2_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +1.0 ps at SS and hold +0.5 ps at FF, both on stepping A's own
paths. The project's equivalence proof of this netlist against the
patched RTL is EQUIVALENT (114 s), and the gaps check passes on its GDS.
