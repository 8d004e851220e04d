=================
Protocol models
=================

We check the cluster protocol with two Murphi models before the lookup
pipeline and the top are trusted. The message model holds the slices,
the ordering point, the crossbar data paths and the mesh. The pipeline
model holds one slice's lookup pipeline cycle by cycle with its tables.
Both check ownership, data, order and deadlock, and both follow the
interface note *Lurio-L2 interfaces* (sections Coherence protocol and
Where requests meet).

The models are in ``model/murphi``. ``make all`` there generates each
verifier with Debian's ``rumur``, compiles it with ``cc -O2 -mcx16`` and
runs it on two threads. A run fails on any error of the model and on any
run longer than five minutes. ``make counterexamples`` switches off each
rule that a counterexample led to and requires the model to fail again.

Message model
=============

The model has three slices, one line, two open transactions at the top
and a remote agent behind a mesh home. Each slice has its arrays, the
core's L1, one core request, one miss-table entry, one spill-queue entry,
``RECV_LINES`` receive-buffer entries, an event queue of two events and
one outbound line toward the top. The top has one PROBE slot and one SPILL
slot per slice, the transaction table, the fill-credit counters and
receiver selection. The mesh has an ordered queue each way, a home that
serves one transaction per line, and a remote agent that reads shared,
reads unique, writes and evicts. The top moves each snoop out of the
inbound queue at once into a snoop queue of its own, and a probe is
ordered only while a second transaction entry is free.

Every step is one atomic rule, and the rules interleave freely. A
message that its receiver does not expect is an assertion, for example a
NOTICE without a sent probe, a SPILL_GO for an entry without a request, a
FILL without a mesh read or data beats without a reserved entry.

The checks are:

* ownership: at most one copy of the line in the cluster (arrays, receive
  buffer, spill queue, or a line moving between slices). An E or M copy
  needs the home's record of an owning cluster and no remote copy, and an
  S copy needs no remote owner.
* data: every copy carries one bit that says whether it holds the latest
  write. A store clears the bit of every other copy. A load, an L1 read,
  a write-back and a snoop answer must carry the latest data, so the mesh
  never takes older data after newer.
* order: events reach each slice in the order of the ordering point, and
  the checks above fail when a later probe passes an install, a snoop
  passes a write-back or an answer withdraws the wrong spill.
* deadlock: from every state the model can reach the state in which every
  request has completed, every queue is empty and every slice holds all
  of its fill credits. An invariant also counts each slice's credits,
  reserved entries and credits owed by the top against ``RECV_LINES``.

Pipeline model
==============

The model has one set with two ways in one tag word and three lines. It
starts with line 0 exclusive in way 0, line 1 modified in way 1 and line 2
elsewhere in the cluster, so the first install has a victim. The rest of
the cluster is a small environment that obeys the ordering point. It
sends one probe (shared or unique), one install, the NOTICE of the
slice's own probe and the SPILL_GO of its spill, and it delivers data
beats in any cycle. The core sends one request. The budgets bound the
state space.

One rule is one clock cycle. L0 chooses an event, an install or the core
op and reads the tag and data macros at its closing edge. An install
goes ahead of the core op. When an event and an install or the core op
could both start, a parameter of the rule picks which one goes first,
because L0 lets a waiting op pass ready events (*Lurio-L2
specification*, section Lookup pipeline). The bound of three cycles on
that wait is not modelled, so the model takes every order of L0 that the
RTL can take, and more. L2 compares the read tag word, chooses the
victim and compares the line with the spill queue, the receive buffer
and the miss table. L3 writes the whole tag word and the data, answers,
and updates the tables. The only stalls are those that the specification
states:

* L0 issues no op while an op to the same set is in L2 or L3, and nothing
  while L3 writes.
* An install starts only when the spill queue has a free entry.
* A core request that matches the spill queue, the receive buffer or the
  miss table waits and is retried.
* A probe that finds its line in a full receive-buffer entry answers from
  it and cancels the install.

Both orders of a probe and a same-line install of a spilled line are
reached. When the probe goes first, it takes the line from the full entry
and cancels the install. When the install goes first, the set interlock
holds the probe, which then finds the line in the arrays. No reachable
state offers L0 a NOTICE together with another op, because the one
receive-buffer entry and the one core request both belong to the
NOTICE's miss. In this model only probes are passed.

The checks are one copy of every line (slice and environment together),
an inclusive L1 that holds the latest data, loads and store merges from
the latest data, fill-credit conservation, and the same reachability of
the idle state as in the message model.

Decisions
=========

The interface note leaves these points open, and the models decide them
as follows.

* A transaction closes only when every answer is in and its data has
  been written into the receiver's entry. Beats that have left the top are
  taken to reach the slice before any event ordered later.
* The top takes a slice's answer in the cycle the slice sends it, so a
  withdrawal from a spill-queue hit acts before any later order of that
  line.
* A NOTICE that finds the line in a full receive-buffer entry of its own
  transaction does not count it as a self-hit.
* A spilled-in line is never spilled again, so a unique NOTICE can never
  find a shared line in its own spill queue. The message model asserts
  this.
* INSTALL and SPILL_GO are taken at the head of the event queue without
  entering the pipeline. The spill queue sends its line on its own path to
  the data arbiter. With one outbound buffer shared by the line register
  and the spill queue, a SPILL_GO taken while a probe hit is in L2
  overruns the buffer.
* The home fills E for a read for ownership or an upgrade, and S or E for
  a shared read. Clean lines are dropped silently, so the home's record of
  the cluster may be wider than what the cluster holds.

The models over-approximate what the plan fixes. A slice may evict any
valid line at any time, the spill mode of a victim is a free choice, and
receiver selection may pick any slice with an unreserved credit or none.
The output arbiter may pass any waiting line in any order, which covers
alternation and the stepping B priority. Mesh snoops take no priority at
the ordering point.

Counterexamples
===============

Each case below failed with the rule switched off, passes with it on, and
is rerun by ``make counterexamples``. Slices are numbered as in the model
and X is the one line.

.. list-table::
   :header-rows: 1

   * - Rule
     - Failing sequence without it
     - Failure
   * - The receive-buffer entry of a NOTICE or INSTALL is assigned when the
       event is captured from ``xbar_evt``
     - Slice 1 stores to X and misses, the mesh fills X into slice 1's
       receive buffer and the probe closes. Slice 2 loads X, its probe is
       ordered, and its NOTICE waits in slice 2's event queue. Slice 1
       takes the PROBE and sends X from its receive buffer, and the beats
       reach slice 2 before slice 2 has taken the NOTICE.
     - data beats without a reserved entry
   * - A returned line is installed only after its NOTICE has been
       answered
     - As above with the entry assigned at capture. Slice 2 installs X and
       serves its load while its NOTICE still waits. The NOTICE then finds
       X in slice 2's arrays and settles a transaction that slice 1
       answered with data.
     - NOTICE without a sent probe (in the RTL, two hits or a doubled
       fill credit)
   * - A miss whose line is taken from its receive-buffer entry before the
       install sends its PROBE again
     - Slices 1 and 0 store to X. The mesh fills X into slice 1's receive
       buffer and the probe closes. Slice 0's probe is ordered and reaches
       slice 1 before the install, so slice 1 answers from the buffer and
       cancels the install.
     - slice 1's store never completes
   * - L0 issues no op to a set held in L2 or L3
     - Line 0 is in way 0 and line 1 in way 1. A PROBE of line 0 enters
       L0, and the install of a full entry of line 2 enters L0 in the next
       cycle. The probe's L3 invalidates way 0 and sends line 0 away. The
       install's L3 then writes the whole tag word that it read before
       that write, so way 0 is valid again.
     - line 0 is in the slice and elsewhere

Results
=======

The runs below were made with rumur 2025.02.02, the message runs on one
thread and the others on two. Times are those of the verifier alone and
exclude generating and compiling it.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages_recv2``
     - 3 slices, 1 line, ``RECV_LINES`` 2
     - 291,273
     - 92 s
     - no error
   * - ``messages_recv1``
     - 3 slices, 1 line, ``RECV_LINES`` 1
     - 280,203
     - 69 s
     - no error
   * - ``pipeline_recv1``
     - 1 set, 2 ways, 3 lines, ``RECV_LINES`` 1
     - 5,604
     - 3 s
     - no error
   * - message model with 2 lines
     - 3 slices, ``RECV_LINES`` 1
     - over 2,830,000
     - stopped at 300 s
     - not decided, left out of ``make all``
   * - pipeline model with 2 requests of each kind
     - ``RECV_LINES`` 2
     - over 1,100,000
     - stopped at 300 s in the liveness pass
     - not decided, left out of ``make all``

What the models leave out
=========================

* Only one line is checked in the message model, because two lines did
  not finish in five minutes. Conflicts between lines for receive-buffer
  entries, event credits and the mesh queues are therefore unchecked.
* The pipeline model has one set, so the set interlock serializes every
  op and hazards between ops of different sets on the shared tables (for
  example two installs that each saw one free spill-queue entry) are
  unchecked. It holds no shared copies and no snoops, so the upgrade path
  and SNOOP_INV and SNOOP_SHARE in the pipeline are unchecked.
* The pipeline model lets an event and a waiting op go in either order in
  every cycle, so the bound of three cycles on a waiting op is not
  checked. The liveness check cannot show an event or op that is passed
  for ever.
* The deadlock check is rumur's liveness, which asks that the idle state
  stays reachable. It finds a lost request or credit, but not a request
  that could be starved for ever. A miss that keeps losing its line to
  later probes, as in the third counterexample, is therefore not excluded.
  The bench's receiver run later showed two slices taking one line from
  each other's receive buffer for ever (run slice-signoff-2), and the
  slice now installs its own full fill before a probe or snoop can take
  it (*Lurio-L2 specification*, section Receive buffer).
* The miss table, spill queue and event queue are smaller than in the
  RTL (one, one and two entries against four, three and four). Data beats
  are one step per line, credits on the core and mesh links are not
  modelled, and neither are resets, the register port, the policy
  counters or the order of responses inside the core port.
* A line moved from the spill queue into the receive buffer is never seen
  half moved, and neither the L0 hold for an own line nor the event
  queue's move of a held event to its tail is modelled. With one line and
  two transactions, the message model cannot reach a wait of snoops for
  table entries or of fills for inbound credits.
