============================================================
bench-mends-2: ops held back for ever by events of their set
============================================================

Simulation of stepping B at the cluster pins and at the slice's crossbar
port found that events of one set could hold a core request of that set,
or the install of the slice's own fill, for as long as they kept coming.
Every input was legal by the interface note. The mend is in ``l2_lookup``
(commit cdd2fc8), and the bench's workload run gained a phase that fails
on the RTL before it and passes after it. The runs are sign-off's bench
check (``signoff run signoff/l2_cluster.toml --only lock,design,bench -j 4``)
on copies of the tree that differ only in ``rtl/l2_lookup.sv``.

Cause
-----

The event yield counted events that entered L0 while another op was
ready and reset in any cycle in which none was. An event of the waiting
op's set takes its slot and then holds the op by the set interlock for
two cycles, in which the op was not ready, so the count fell back to zero
and the next event of the set went first again. The yield also never gave
way to an install in the event's own set, so the slice's own fill, and
the miss it serves, could wait for ever.

Mend
----

L0 counts the cycles that the op it would start next loses to events. An
op waits for events when only events in L2 and L3 hold it back, by their
set interlock, their L3 write or the response room they hold. An event
goes ahead in the first lost cycle, and in the second and third only when
L2 holds no event and the event is in another set, so the op starts by
its fourth cycle. The own-set exception is gone. The pipeline model now
lets L0 take an install or the core op ahead of a ready event in either
order; every configuration passes and every counterexample still fails
(``pipeline_recv1`` 5,604 states, against 5,268 with events always
first).

Test
----

Everything is in set 33. Core 0 loads a line that its slice holds, one
load at a time, 24 times a case, and each answer must come within its
quiet latency and three cycles. Cores 1 to 5 miss on five lines each in
turn, with spilling off in their slices, so that an install waits for
nothing but events, and each miss's first data beat must come within its
quiet figure and three cycles of its fill's last beat at the mesh pins.
A request that can no longer meet its bound fails at once, so a hang
never times out silently.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of be3acad
     - RTL of cdd2fc8
   * - snoops of lines that no slice holds
     - a hit of core 0 never answered
     - worst hit +3 cycles
   * - PROBEs of the misses of cores 1 to 5
     - hits up to +15 cycles (22 against 7), 6 of 24 fail
     - worst hit +3, installs +0
   * - both
     - a hit never answered, and the first miss of each of cores 1 to 5
       never answered (its fill full in the receive buffer)
     - worst hit +3, worst install +3
   * - whole bench
     - FAIL, 15 of 16 items (``+test=workload``)
     - PASS, 16 of 16

The phase adds 2,937 simulated cycles to the workload run. Each case also
fails alone on the old RTL, in a copy with a temporary plusarg that runs
one storm at a time (that plusarg is not in the repository).

Sign-off's mutant check on the new RTL left one new control survivor at
the slice, mutant 26, which inverts the event term of the retry's set
interlock in the wait count. A second phase of the workload run puts a
miss that must look up again (its NOTICE finds the line that a spill
brought in) behind snoops of its set and bounds its answer at its quiet
figure and three cycles; the mutant answers at +4 and fails, and the
slice's mutant check then catches 29 of 30 and 20 of 20. That phase meets
its case only in a window of three cycle offsets, and it fails rather
than passes when a change of timing moves the window away.

What was not checked
--------------------

* The slice-level case with ``RECV_LINES`` 1 at the crossbar port: the
  bench instantiates the cluster with three receive-buffer lines only.
* The bound of three cycles in the pipeline model, which lets events and
  waiting ops go in either order.
* The whole miss latency behind events: the documents bound only the
  wait in L0, so only the fill-to-data part is checked.
