=================================================================
cluster-stepb-13: stepping B made again on the layouts of cdd2fc8
=================================================================

Stepping B's two metal changes on the final layouts of stepping A of the
RTL of cdd2fc8, built by ``make l2_slice_b-gds l2_cluster_b-gds
l2_slice_b-views`` with the scripts of b4193fc (8 threads, about 10
minutes). The scripts of 7190899 stopped on these layouts, or missed
setup, in four places.

Causes and fixes
----------------

* The slice's read enable. The script looked for a NOR2-driven input of
  the AND4 in front of the response's bit 0, and the new synthesis builds
  that bit from an AND3 with the request's valid bit behind an inverter.
  The read enable is now that inverter's output; the response's reset
  NOR clears it in reset as before::

      Error: layout.tcl, 3 _14214_ is driven by AND3x1_ASAP7_75t_SL, not AND4*

* The slice's ``cfg_wdata[1]``. Stepping A leaves the pin without a
  load, and the new top's wires boxed it in, so the router reached it
  only from outside the die::

      STEPPING B router: 2 violations of the change, 5 of changed nets against the top's wires, ...

  The top-wire obstructions within 0.5 um of the pin (258 of 140,154)
  are released, and the top routes again the one net (``net8680``) that
  then comes too near the slice's new metal::

      STEPPING B router: 0 violations of the change, 0 of changed nets against the top's wires, ...

* The slice's read-back. The STATUS term now carries the reset, which
  arrives 545 ps into the cycle, and the AOI22 a group away from the
  response's NOR missed setup by 33.7 ps in the layout tool. Both gates
  now take the spares nearest the response register: +0.9 ps.
* The top's return priority. The grant logic that reads the turn
  register's QN is inverters, and the NOR of the turn behind a spare
  inverter made those paths three gates deeper; slice 0's missed setup
  by 25.3 ps in the layout tool. The change is now the one the
  specification plans, one spare NAND2 of the QN and bit 1 a slice, with
  the inverters' loads on the NAND2, so those paths stay one gate deep.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2_slice_b``
     - ``l2_cluster_b``
   * - Setup at SS, hold at FF, layout tool
     - +0.9 ps, +1.8 ps
     - -10.9 ps, +2.4 ps
   * - Setup at SS, hold at FF, sign-off's slack check
     - in slice-stepb-5
     - +4.1 ps, +1.0 ps
   * - Spare gates and flops (``make spare-map``)
     - 16 and 2, from 6 groups
     - 24 and 8, from 11 groups
   * - Project's equivalence proof
     - EQUIVALENT
     - not run

The top's worst path in the layout tool runs from slice 7's turn
register through the new NAND2 and an inverter of ``return_turn``; the
layout tool's wire capacitance is about 15% above sign-off's, and
sign-off's slack check (``signoff run signoff/l2_cluster_b.toml --only
slack``, with the slice's views on sign-off's parasitics) passes::

    PASS  slack        1 of 1 items passed
    figures: period_ns=0.909 setup_slack_ns=0.004055 hold_slack_ns=0.000973

A second partial run (``--only lock,frozen,equiv,rtl,structure,
electrical,clocks,lvs``) passed lock, structure and frozen (5 of 5, the
base layers equal to stepping A) and was then killed when the machine
ran out of memory beside the cluster's whole run; its other checks did
not run.

What was not checked
--------------------

* The whole sign-off run of ``l2_cluster_b``, and its flat timing.
* The project's equivalence proof of the changed cluster against the
  patched RTL.
