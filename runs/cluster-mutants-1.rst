===================================================================
cluster-mutants-1: tests for the cluster's surviving mutants
===================================================================

Sign-off's mutant check of both cluster configurations, ``--only
mutants``, on the bench of 32453bf, which adds three tests to the
cluster bench. Stepping A's run took 1,706 s with 6 jobs beside stepping
B's first run (6 jobs). That first run of stepping B judged stale copies
of the bench, because the patched sources had not been made again after
the merge; ``make stepping_b-sources`` then copied the new bench, and
stepping B's second run took 1,468 s with 13 jobs. Both runs left only
98 and 110 in control logic.

Survivors and tests
-------------------

The whole runs cluster-signoff-10 and cluster-stepb-11 left these
survivors (stepping B's draw differs from A's, because its patched RTL
lies in another folder):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a user sees
     - Test
   * - 6 (all)
     - ``act_move`` stuck at 0 in the load of ``dest`` in slice 4's spill
       queue
     - a move from the third spill-queue entry into the slice's own
       receive buffer loses its target, the beats go to the mesh with a
       stale transaction and the core's load is never answered
     - races run: slice 4 writes back a line from every entry, then its
       NOTICE finds a dirty victim in the third entry; the load must
       return the line's data and one copy must hold every store
   * - 26 (all)
     - ``receiver_ready`` always true in the ordering point
     - a spill is ordered to a receiver with no free event credit, the
       receiver's event queue overruns and two PROBEs are lost
     - probe run: slice 0 holds two PROBEs for its own waiting fills
       while a spill into it is chosen; every load must complete
   * - 28, 30 (all)
     - ``l3_write`` set after every live operation in slices 0 and 5
     - a probe that reaches a slice whose core streams hits takes 11
       cycles
     - probe run: the round trip from every slice, idle and beside a hit
       stream, against the 10-cycle limit
   * - 97 (control)
     - the spill queue's bypass never taken in slice 7
     - the probe round trip grows from 10 to 12 cycles
     - the same round-trip test
   * - 98 (control)
     - bit 0 of ``event_streak`` stuck at 0 in slice 7
     - events keep strict priority at L0 and never yield after three in a
       row; a core request waits until the event stream pauses
     - none: no document bounds that wait or describes the yield
   * - 110 (control)
     - ``l2_install`` inverted in ``l3_install`` in slice 7
     - an install that follows an operation writing no tag waits one
       cycle more
     - none: no document bounds install latency

Each test was first shown to fail on sign-off's own mutated netlist with
the drawn mutant selected, and on a copy of the RTL changed by hand, and
to pass on the RTL as it is.

Result
------

Stepping A::

    PASS  mutants      2 of 2 items passed, 1706 s
            note: survivor 98 (control): rtl/l2_lookup.sv:348: u_slice7.u_lookup.event_streak[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)
            note: survivor 110 (control): rtl/l2_lookup.sv:1032: u_slice7.u_lookup.l2_install inverted in 'l2_live && l2_install', in the logic of u_slice7.u_lookup.l3_install

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run, all and control
     - This run, all and control
   * - ``l2_cluster``
     - 27 of 30, 17 of 20 (cluster-signoff-10)
     - 30 of 30, 18 of 20
   * - ``l2_cluster_b``
     - 26 of 30, 17 of 20 (cluster-stepb-11)
     - 30 of 30, 18 of 20

Weaknesses
----------

* The move test reaches its window by timing: on the present RTL the
  NOTICE finds the line in the third entry only for load delays of 39 to
  44 cycles, and the test uses 41. A later change of timing could move
  the window and leave the test passing without a move from that entry.
* The receiver-credit test has one chance a run to meet the missing
  credit, and shows the overrun only as two loads that never complete.
* The round trip derived by the bench equals the limit on the present
  RTL, so a one-cycle change in how it is derived fails every pair.
* The interface promises one line every four cycles while the core
  streams hits, with no condition. Under a continuous stream of events
  the design, read from its RTL and not run, gives at best one core
  operation every five cycles, and the documents do not describe the
  yield after three events.
