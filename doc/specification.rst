==========================
Lurio-L2 specification
==========================

Lurio-L2 is the private L2 cluster of our server processor. Each of the
cluster's eight cores owns a 64 KB, four-way L2 slice, and the processor
carries eight clusters. The slices share their capacity by adaptive
spill-receive: a slice that needs more room spills its victims into
slices that can spare some, and set dueling inside every slice decides
which role it takes. A miss in one slice probes the other seven before
the cluster asks the mesh.

The cluster is built in ASAP7 for 1.1 GHz as two hardened levels. The
slice is hardened once and placed eight times. The cluster top holds the
crossbar, the ordering point, receiver selection, the mesh port and the
register port, and is the level that is handed to chip integration.

What is visible at the ports and registers, including every message
encoding and the outcome wherever two requests meet, is defined in the
interface note *Lurio-L2 interfaces*. This document gives the
implementation behind it and does not repeat the encodings.

Levels and hierarchy
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Macros
   * - slice
     - ``l2_slice``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 24,000
     - 16 ``fakeram_256x128``, 2 ``fakeram_256x64``
   * - cluster top
     - ``l2_cluster``
     - 1
     - 32,000 of its own (first planned at 16,000)
     - the eight slices

The top's planned size was corrected after its first synthesis, which
gave about 31,700 cells with the slices as black boxes. The queues that
the crossbar port and the mesh port need hold about 7,700 data flops on
their own: eight data-input FIFOs of four beats, the eight return
registers, the mesh FIFOs and the port registers on both sides of every
crossbar signal. The first plan counted the ordering logic but not these
queues. Nothing was added to reach a size or removed to meet one. The
top's later RTL synthesized to 31,347 cells (run cluster-place-3), and
the slice with three receive lines to 24,009 (see Receive buffer).

The cluster places about 224,000 cells and 144 SRAMs in all. Both levels
are signed off under their module names. The slice is instantiated with
no parameter override, so every copy is the same hardened block.

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``l2_core_port``
     - slice
     - Core request queue, response queue and load line buffers
   * - ``l2_lookup``
     - slice
     - Lookup pipeline
   * - ``l2_miss_table``
     - slice
     - Four open misses and their PROBE requests
   * - ``l2_event_queue``
     - slice
     - Crossbar event input register and the queue of events for the
       pipeline
   * - ``l2_spill_queue``
     - slice
     - Three victims waiting for the top to order their spill, and the
       sender of every data beat that leaves the slice
   * - ``l2_receive_buffer``
     - slice
     - ``RECV_LINES`` entries for lines arriving from the crossbar
   * - ``l2_policy``
     - slice
     - Set dueling and the slice's spill and receive modes
   * - ``l2_slice_regs``
     - slice
     - ``CTRL`` and ``STATUS`` on the ``cfg_`` bus
   * - ``l2_data_ram``, ``l2_tag_ram``
     - slice
     - Wrappers of the two SRAM macros
   * - ``cl_order``
     - top
     - Ordering point and transaction table
   * - ``cl_xbar``, ``cl_out_arbiter``
     - top
     - Crossbar data paths, one output arbiter and fill-credit counter
       per slice
   * - ``cl_receiver``
     - top
     - Receiver selection for spills
   * - ``cl_mesh_port``
     - top
     - Mesh credit links
   * - ``cl_reg_port``
     - top
     - Register port and its clock crossing
   * - ``cl_reset``
     - top
     - Reset synchronizers and the crossing of each reset into the
       other domain
   * - ``l2_clock_gate``, ``l2_sync``, ``l2_reset_sync``
     - both
     - Clock-gate, synchronizer and reset-synchronizer wrappers
   * - ``l2_leader_pkg``
     - both
     - Leader-set function shared by the policy units and receiver
       selection

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - everything but the register port
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port, top only

There are two modes. In ``func`` both clocks run at their own periods.
In ``shift`` both run at 10 ns and ``scan_en`` is 1 while the chains
shift, and its changes are timed over three shift periods. Setup is closed at
SS, 0.63 V, 100 C with 5% OCV and hold also at FF, with 27 ps of
uncertainty for setup and 8 ps for hold.

Reset synchronization
---------------------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the
cluster pins. Each passes through an ``l2_reset_sync`` in ``cl_reset``
(asynchronous assertion, synchronous release). These two synchronizers
hold the only flops of the design with an asynchronous reset, because no
ASAP7 scan flop has one. Every other flop is reset synchronously from the
synchronizer's output, and ``test_mode`` bypasses the synchronizers in
scan test. Each slice receives its own registered copy of the core reset
(one flop per slice in the top) and has no other reset.

Each reset is also passed into the other clock domain, so that each side
knows when its partner is in reset. The indication goes through a
synchronizer with asynchronous assertion and then two further plain flops
without any asynchronous reset. Logic that keeps running in the receiving
domain uses only the output of those two flops, so an asynchronous edge
never reaches a running register directly. A reset pulse that is shorter
than a cycle of the receiving clock is stretched by the synchronizer
until the receiving domain has seen it.

Reset of one domain alone
-------------------------

Either domain can be reset while the other runs. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other side sees
   * - ``rst_n`` alone
     - Every core-domain register, both tag macros (by the sweep), all
       queues, buffers, credits and open transactions. The data in the
       data macros is lost with the tags. ``CTRL`` returns to its reset
       value.
     - ``core_ready``, ``xbar_ready`` and ``mesh_ready`` fall. The
       register side ends a pending access with ``rp_error`` and answers
       any new one at once with ``rp_error``.
   * - ``reg_rst_n`` alone
     - The register-port handshake only.
     - After the reset, the register side ignores a request that was high
       at every ``reg_clk`` edge of the reset until it has seen ``rp_req``
       low, so a held request is never served twice.

After ``rst_n`` rises, each slice writes every tag word of both tag
macros to invalid, one set a cycle, for 256 cycles. During the sweep and
the reset no credit is granted and every ready output stays low. The
partner of a credit link sends nothing and holds its credit count at zero
while the link's ready is low. When ready rises, credits are granted
afresh from zero, one a cycle, so neither side keeps a count from before
the reset.

A core-domain reset alone also ends every open request of the cores and
every response the mesh still owes. The partners' duties for that case
are part of the interface note (section Clocks and resets). A core
invalidates its L1 and abandons its open requests when ``core_ready``
falls, and the mesh discards everything it owed from before
``mesh_ready`` fell.

The slice
=========

Arrays
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - sets, ways, line
     - 256, 4, 64 bytes
   * - physical address
     - 41 bits (tag 27, index 8, offset 6)
   * - tag macros
     - two ``fakeram_256x64``, ``u_tag0`` for ways 0 and 1 and ``u_tag1``
       for ways 2 and 3, the even way in bits [31:0] of a word
   * - data macros
     - sixteen ``fakeram_256x128``, ``u_data_q<q>_w<w>`` holding 16-byte
       quarter q of way w

A line of one way is spread over four macros, one per quarter, so a
lookup reads all four ways of a set in one cycle and the way mux selects
512 bits. The macros are single-port and have no write mask. Every tag
change is therefore a read-modify-write of a two-way word, and a partial
store is a read-modify-write of a 128-bit word. The read data of a macro
is valid only in the cycle after the read. The kit's behavioural model
ORs the write data into the array, so the project uses its own SRAM
models behind ``l2_data_ram`` and ``l2_tag_ram``.

The macros come with one Liberty file, typical only (0.7 V, 25 C), which
is used at every corner. Every figure that rests on it is an estimate:
the 218 ps clock-to-out and 50 ps setup used below, the macros' timing at
SS and FF, and their power.

Tag entry
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - tag (address bits [40:14])
   * - 28:27
     - MESI state (I 0, S 1, E 2, M 3)
   * - 29
     - spilled-in (the line arrived as a spill)
   * - 31:30
     - re-reference priority (0 near, 3 distant)

The priority rules follow a two-bit re-reference scheme:

* A local hit sets the priority to 0 and clears spilled-in. The tag word
  is written only if one of them changes.
* The slice's own fill installs at priority 2 with spilled-in clear.
* A spilled line installs at priority 3 with spilled-in set, so a
  receiver gives up foreign lines first.
* The victim is the lowest invalid way, or else the lowest way with the
  highest priority. When that priority is below 3, the other valid ways
  of the set are aged by the difference. Both tag words are then written,
  since they are separate macros.

Lookup pipeline
---------------

``l2_lookup`` serves core requests, events from the top (probes, notices
and snoops) and installs from the receive buffer. The plan's array-read
stage L1 is the clock edge at the end of L0, at which the macros capture
their address, so the pipeline has three stages and keeps the names L0,
L2 and L3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - Arbitration among registered sources. The chosen op drives the
       address and chip enables of all 18 macros from a mux of registered
       values, and the macros capture them at the end of the cycle. This
       edge is the array read. The op's fields move into the L2 register
       at the same edge.
   * - L2
     - The macros' read data is valid. Tag compare, hit way, victim
       choice, and the 512-bit way mux into the line register. The line
       is compared with the spill queue, the receive buffer and the miss
       table. The outcome, the new tag words and any merged store chunk
       go into the L3 registers.
   * - L3
     - Tag and data writes, driven from the L3 registers. Answers,
       responses to the core and pushes into the queues.

L0 picks one op a cycle in this order: the tag sweep (alone, after
reset), the head of the event queue, an install from a full
receive-buffer entry, a miss that must retry, and the head of the core
request queue. An event holds back the install, retry or core request
that would start next, the waiting op, for at most three cycles. The op
waits for events when nothing else holds it back, so the set interlock,
the L3 write and the response room of events in L2 and L3 count as
theirs. An event that starts in cycle c takes that slot, holds its set in
c + 1 and c + 2, and may write in L3 in c + 2. L0 therefore lets an event
go ahead in the first cycle that the waiting op loses, and in the second
and third only when L2 holds no event and the event is in another set.
The op then starts by its fourth cycle. The count clears when the op
starts and holds while no op waits. An event captured in the crossbar input
register can enter L0 in the next cycle when no older event waits, which
the probe round trip needs. The install and retry candidates are chosen
a cycle ahead into registers, so their priority encoders stay off the
macro address path. A choice that has gone stale for that one cycle is
held off by the set interlock.

L0 drives the macro pins from three sources: the L3 write when there is
one, the sweep counter during the sweep, and otherwise the chosen op. A
data macro is enabled only for the quarters that the op can use. A
NOTICE reads no data macro, and a store reads only the quarter of its
chunk.

L0 holds an op back in these cases:

* L0 starts no op on a set that is held in L2 or L3. A second op to the
  same set therefore reads the tags that the first has written.
* L0 starts nothing in a cycle in which L3 writes. The L3 register
  carries a registered write flag, so this decision comes from registers.
* At most one event, one install and one core request or retry are in
  L2 at a time.
* L0 starts an op only when the core response queue has room for two
  responses for it and for every op ahead of it, and a load only when a
  line buffer is free. An install waits for a free spill-queue entry for
  its possible victim.
* A probe or snoop that must send a line from the arrays while the
  outbound line slot is still sending is not taken. It stays at the head
  of the event queue and is started again.
* A probe or snoop of a line of the slice's own miss that is in the
  receive buffer, in a full entry or in an entry that the line is moving
  into from the spill queue, is not taken until that install has started
  (see Receive buffer). The event queue moves such an event from its head
  to its tail, so the events behind it are taken.

No tag or data is forwarded from L3 back to L2, because the set interlock
makes it unnecessary. The compare with the spill queue, the receive
buffer and the miss table in L2 is the only place where state outside
the arrays is read. The one bypass is from the crossbar input register
into L0, past an empty event queue.

The way mux is the slice's critical path: SRAM clock-to-out (218 ps, an
estimate from the typical model), tag compare, select fan-out to 512 bits
and two mux levels into the line register. The hit-way select is one-hot,
and the spilled-in and priority updates are computed from data that is
already compared, off this path. The path takes low-threshold cells.
Beat 0 of a line leaving the slice goes to the output register one cycle
after the line register, not in the same cycle.

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Op and result
     - Action
   * - LOAD hit
     - The line goes to a core-port line buffer and leaves as four
       LOAD_DATA beats.
   * - STORE hit on E or M
     - The masked chunk is merged into the old 128-bit word and written,
       the state becomes M, and STORE_ACK is sent.
   * - STORE hit on S
     - The shared copy is given up (tag invalid, INVAL to the core), a
       miss is allocated and PROBE goes out with unique and upgrade set.
   * - LOAD or STORE miss
     - A miss is allocated and PROBE goes out, unique for a STORE.
   * - core request matching the spill queue, receive buffer or miss
       table
     - The request waits and is retried. It is never served from the
       spill queue or the receive buffer.
   * - remote PROBE hit
     - Answer hit with the state and data following, invalidate the tag,
       send INVAL to the core, and send the line to the requester.
   * - unique PROBE hit on S
     - Invalidate, send INVAL, answer miss with the shared-dropped bit.
   * - SNOOP_INV hit
     - Invalidate, send INVAL, send the data to the mesh if the line is M.
   * - SNOOP_SHARE hit in the arrays
     - M or E becomes S, the data goes to the mesh if it was M, no INVAL.
   * - probe or snoop hit in the receive buffer or spill queue
     - Answered from there, as described under Receive buffer and Spill
       queue.
   * - NOTICE
     - The requester's self-check, described under Miss table.
   * - install
     - The line is written into the four quarter macros of its way, its
       victim leaves (see Spill queue), and a waiting miss is served.

A core request stays at the head of the queue, and its credit is held,
until it completes in L2 as a hit or as a newly allocated miss. A request
that is blocked is started again from the head of the queue. One core
request is in the pipeline at a time, which is enough for one line every
four cycles.

Miss table
----------

The miss table (``l2_miss_table``) has four entries. Each holds the whole
request (op, id, address, mask and 128-bit store data), the transaction
of its NOTICE and the receive-buffer entry that the NOTICE reserved. A
full table makes the next missing request wait. The table sends one
PROBE at a time and the next only after the NOTICE of the previous one
has been captured. An entry that must look up again (after its NOTICE
found the line in the slice) becomes a retry candidate for L0, and an
entry whose line was taken away before it was installed sends its PROBE
again.

The NOTICE goes through the pipeline and reads the tags only. It is the
requester's answer for itself:

* A hit in the arrays, or in a receive-buffer entry of an incoming spill
  (full or still filling), means that a spill ordered to this slice
  earlier has arrived. The slice answers hit (source arrays or receive
  buffer) without data, frees the entry that the NOTICE reserved without
  returning a fill credit (the top returns that credit), and the miss
  retries.
* A hit in a spill-queue entry not yet ordered means that the line is
  still here. The slice answers hit from the spill queue, which withdraws
  the spill at the top, and moves the line into the reserved entry. That
  entry's credit is returned when the line is installed.
* Otherwise the entry waits for the four beats of its line.

The install of a returned line serves its miss. A LOAD gets its data from
the new line, a STORE is merged into the line before it is written and
leaves it in M. The miss entry then frees and LOAD_DATA or STORE_ACK
goes out. A returned line is installed only after its NOTICE has been
answered. A NOTICE that came later would find the line in the arrays and
answer hit, and the top would return a credit that the slice still
holds.

A returned line that holds all four beats is installed before a probe
or snoop of that line can take it (see Receive buffer). The miss also
sends its PROBE again if its line is taken from the receive buffer before
the install. The ordering rules, with the mesh's rule that it sends no
fill of a line while an earlier snoop of that line is open (*Lurio-L2
interfaces*, section Mesh port), leave no case in which that happens. The
resend is kept as a guard, because without it the miss would wait for
ever, and coverage excludes it. The bench's mesh model obeys the rule by
holding a fill while a snoop of its line is open. A check at the mesh pins,
apart from that model, fails any FILL that the mesh sends while a snoop of
its line is open.

Spill queue
-----------

The spill queue holds three lines, each with its state, dirty,
write-back-only, requested and ordered flags. A victim of an install is
queued as follows:

* It is spilled when the policy unit puts its set in spill mode,
  ``CTRL.spill_en`` is 1 and its spilled-in bit is clear.
* Otherwise a dirty victim is queued with write-back only set.
* Otherwise the victim is dropped without a request.

Every victim sends INVAL to the core. The queue sends one SPILL request
at a time, until its SPILL_GO or an answer that withdrew it, and answers
probes and snoops for entries that are not yet ordered. A probe hit sends
the line to the requester and frees the entry, and the answer withdraws
the spill at the top. A snoop hit sends the data to the mesh if the line
is dirty and drops it. On SPILL_GO the entry either frees at once
(destination 15) or sends its four beats to the receiver or the mesh and
then frees.

A unique probe that finds a shared copy in the queue drops it and answers
miss with the shared-dropped bit. The top does not take that answer as a
withdrawal, so a copy whose SPILL is already at the top keeps its entry
in state I. Its SPILL_GO then frees the entry, or sends beats tagged I,
which the receiver frees without an install.

The spill queue module is also the slice's only sender on ``xbar_dout``.
It sends, one line at a time, the spill-queue entries on their way out,
receive-buffer entries handed on to a probe or snoop, and the outbound
line slot, which holds a line read from the arrays for a probe or snoop.
Beat 0 of such a line goes from the line register straight into the
output register when the sender is idle and holds a data credit. A line
moved into the slice's own receive buffer (after its NOTICE hit the spill
queue) uses the same sender in cycles without a crossbar beat. Probes and
snoops of that line are held at L0 from the NOTICE until the install.

PROBE and SPILL requests share the crossbar request register and take
turns when both wait.

Receive buffer
--------------

The receive buffer holds ``RECV_LINES`` lines (a parameter of
``l2_slice``, default 3, range 1 to 3) for every line that arrives from
the crossbar, both returning lines and incoming spills. An entry is
allocated by a NOTICE for the slice's own miss or by an INSTALL, in the
cycle in which the event is captured, and is filled by the beats on
``xbar_din`` whose transaction matches. Allocation at capture is needed
because the data can overtake its NOTICE while the NOTICE waits in the
event queue. A full entry is installed through the pipeline.

The event queue (``l2_event_queue``) holds four PROBE, NOTICE and snoop
events for the pipeline. INSTALL and SPILL_GO act in the cycle of their
capture and never wait in the queue, and their event credits are
returned at once.

A probe or snoop that L0 holds for an own line (below) moves from the
head of the queue to its tail and keeps its credit. The move is decided a
cycle ahead, and the head is not offered to L0 in that cycle. At most one
event is held for each own line, because the top keeps one open
transaction a line, so at most ``RECV_LINES`` of the four credits are
held, and a SPILL_GO that frees a spill-queue entry for the install can
always reach the slice.

A probe or snoop that finds the line in a full entry of an incoming
spill is answered from it. A probe sends the line to the requester and
cancels the install. A snoop drops the entry and sends the data to the
mesh if it is M. A unique probe that finds a shared copy drops it and
answers miss with the shared-dropped bit. A cancelled entry frees, and
returns its fill credit, after its data has left. An entry still waiting
for the data of its own miss answers miss, because the line is not here
yet.

This is the one-cycle ordering loop of the design. A probe and a
same-line install of a spilled line meet in L0, where the event goes
first unless an event has already held the install back (Lookup
pipeline).
The probe then reaches L2 first, compares with the full entry and
takes the line, and the install is cancelled before it can start. An
install that started a cycle earlier holds the probe at L0 by the set
interlock, so the probe then finds the line in the arrays.

A full entry of the slice's own miss is never answered from. L0 holds a
probe or snoop of that line until the install has started, and the event
then finds the line in the arrays after the miss has been served. We
added this hold after the bench's receiver run (``+test=receiver``) showed
two slices that both loaded one line taking it from each other's receive
buffer before either installed it, for ever. The message model had left
exactly this starvation unchecked (note *Protocol models*, section What
the models leave out). A NOTICE is not held, since it is the slice's
own answer.

An entry into which the slice moves a line from its own spill queue
counts as the slice's own from the NOTICE that hit the spill queue. A
probe or snoop of the line is held in the same way during the move, when
neither the leaving spill-queue entry nor the waiting receive-buffer
entry answers for it.

``RECV_LINES`` is the sizing parameter. It is set after the first
synthesis to come nearest 24,000 cells, and it moves slice size more than
anything else. The first synthesis of the complete slice RTL at each
depth gave these sizes (cells and area include the 18 macros):

.. list-table::
   :header-rows: 1

   * - ``RECV_LINES``
     - Cells
     - Registers
     - Area
     - Estimated slack at 909 ps
   * - 1
     - 21,103
     - 8,269
     - 27,117 um²
     - +1 ps
   * - 2
     - 22,840
     - 8,835
     - 27,399 um²
     - +4 ps
   * - 3
     - 24,265
     - 9,401
     - 27,677 um²
     - +3 ps

Three lines come nearest 24,000 cells, so the sizing rule gives
``RECV_LINES`` = 3, and the RTL uses three. The RTL that made the change
(commit ee1b19b) synthesized to 24,009 cells. The layout flow's synthesis
of the same RTL, which keeps every register under its name, gave 24,412
cells and 9,410 registers (run slice-place-3).

Policy unit
-----------

Set dueling in ``l2_policy`` follows the in-cache set sampling of
Qureshi et al., *Retrospective: Adaptive Insertion Policies for
High-Performance Caching*, section III, in its spill-receive form, with
no auxiliary tag directory. Each set index is a leader set of exactly one
slice:

* ``leader_slice(set) = set[2:0] ^ set[5:3]``
* ``leader_receives(set) = set[7] ^ set[3]`` (0 a spill-leader set, 1 a
  receive-leader set)

This gives every slice 16 spill-leader and 16 receive-leader sets, and
the 256 leader sets of the eight slices are all different.

The top broadcasts the set index of every cluster miss (a read from the
mesh) to every slice, whichever slice missed. A cluster miss in one of the
slice's spill-leader sets counts its 10-bit saturating counter up, one in
a receive-leader set counts it down. The counter resets to 0x1FF. Its top
bit set means that the follower sets receive. Counting the misses of all
slices lets a receiver see the hits that it gives the others, which a
count of local misses alone would not (local misses always rise in a
receiving slice, so every counter drifts to spill).

* ``spill_mode(set)`` is true for the slice's own spill-leader sets, false
  for its receive-leader sets, and ``!counter[9]`` for the others.
* ``xbar_rx_mode`` is ``{1, counter[9]}``. Bit 1 enables the slice's
  receive-leader sets and bit 0 puts its followers in receive mode.

Slice registers
---------------

``l2_slice_regs`` answers the top two cycles after ``cfg_valid`` with
``cfg_ack`` and, for a read, ``cfg_rdata``. The bits are defined in the
interface note (section Registers).

.. list-table::
   :header-rows: 1

   * - Register
     - Stored
     - Source
   * - ``CTRL``
     - bit 0 (``spill_en``)
     - one flop, reset to 1
   * - ``STATUS``
     - nothing
     - policy counter, ``xbar_rx_mode`` and the ready state, read live

Unused bits read as 0 and are not stored. ``STATUS`` reads 0x9FF after
reset (counter 0x1FF, ``xbar_rx_mode`` 2, not yet ready). The request is
captured in an input register that keeps bit 0 of ``cfg_wdata`` only.
Stepping B stores bit 1 of ``CTRL`` as well (section Stepping B).

Core port
---------

``l2_core_port`` registers the core's inputs and holds a four-entry
request queue (header and store data) and an in-order response queue of
STORE_ACK, INVAL and LOAD_DATA with two 512-bit line buffers. A LOAD streams its four beats in
consecutive cycles. Responses leave in the order in which the slice
produced them, so an INVAL never passes load data queued ahead of it.
After ``core_ready`` rises the port returns four request credits, one a
cycle.

Outbound credits
----------------

Every data beat that leaves the slice needs a data credit (the top grants
four after ``xbar_ready``). The slice queues four events and returns an
event credit as each is taken. Fill credits, ``RECV_LINES`` of them, are
granted after the sweep and returned at most one a cycle.

The cluster top
===============

Crossbar and output arbiters
----------------------------

``cl_xbar`` registers every crossbar signal on both sides at the spine
centre, so the wires between a slice pin and the top registers have a
whole cycle. Each slice's outbound beats are written straight from the
pins into a four-beat data input FIFO, granted by ``xbar_dout_credit``,
so a beat whose destination is free leaves one cycle after it arrives. A
head beat whose destination is busy waits. Head-of-line blocking is
accepted because every destination drains. Beats for the mesh go to the
mesh port's outbound data path, which serves the slices round robin. A
beat of a spill transaction counts as an incoming spill, and every other
beat to a slice as a returning line.

Each destination slice has an output arbiter (``cl_out_arbiter``) that
chooses among the eight slice FIFOs and the mesh fill queue whose head is
for that slice. It sees two classes, returning lines (probe hits and
fills) and incoming spills. One registered net, ``return_turn``, decides
both grants:

* when only one class waits, that class is granted
* when both wait, the class is ``return_turn ? return : spill`` and the
  turn alternates each beat
* within a class the nine sources are served round robin

The turn starts with returning lines after reset.

The net keeps its name through synthesis, because stepping B adds one OR
term to it in every arbiter.

Each destination also has a 2-bit fill-credit counter of unreserved
receive-buffer entries. It starts at zero, counts up on each
``xbar_fill_credit`` pulse and when a probe closes that the requester
settled from its own arrays or receive buffer, and counts down for each
probe or spill ordered to the slice. Its bit 1 is a register output.

Ordering point
--------------

``cl_order`` serializes every cluster event on a line. It orders one
request a cycle among 17 candidates (one unordered PROBE slot and one
SPILL slot per slice, and the head of the mesh snoop queue), snoops
first and then round robin over the 16 slots. Each slot captures
straight from the slice's request pins.

The decision takes two cycles, because the pick, the line select, the
compare with the open transactions and the credit checks do not fit one
909 ps cycle together. In the first cycle a candidate is picked from
registered readiness, and its slot and line are registered. In the
second the candidate is checked and, if it passes, ordered into the event
output registers. The check compares its line with the table as
registered, which already holds the order of the previous cycle, and
tests the credits and a free entry from the counters. A SPILL that was
withdrawn, or replaced in its slot, after the pick is not ordered.

A candidate that is picked or under check is not ready in the next
cycle, so the pick never offers the candidate under check nor one that
has just been ordered. As a result, back-to-back mesh snoops are ordered
at most one every three cycles. A candidate that meets an open
transaction on its line sleeps until that transaction closes, so it does
not take the ordering slot again in the meantime. A SPILL slot becomes
eligible in its second cycle, when its registered receiver mask is
ready.

The readiness registers count the credits and the free entries as if
the order under check fires. This can hold a candidate back for one
cycle, and the check stage tests them again. The event-credit
counters take each order from the event valid registers one cycle late,
and the credits left are the count less that event, so the decision
feeds no counter adder. Each slice's event-credit flag keeps its next
value prepared for both outcomes, so the decision only selects one.
Synthesis puts the worst path through the two-cycle decision 49 ps over
the cycle (into the fill-credit counter of the crossbar), against 237 ps
over for the one-cycle decision. Its estimate leaves the buffering of
nets of high fan-out to layout. The top's own fill-credit returns are
registered, so they reach the counters one cycle after the close.

The transaction table has 16 entries, indexed by the transaction number
that travels with every event, answer and beat.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - kind
     - probe, spill to a slice, write-back or snoop
   * - line
     - line address
   * - requester, receiver
     - the requesting or spilling slice and the receiving slice
   * - answers pending
     - one bit per slice
   * - hit seen, shared dropped, unique
     - collected from the answers and the request
   * - phase
     - collecting answers, waiting for the mesh fill, or moving data
   * - snoop id
     - the mesh's id for a snoop

A request is ordered only when all of these hold:

* a table entry is free, and for a probe a second one
* its line has no open transaction, except that a snoop is never held
  behind a probe that is waiting for its mesh fill
* for a probe or snoop, every slice has an event credit, and for a spill
  the spiller and the chosen receiver have one
* for a probe, the requester has an unreserved fill credit, which is
  reserved at the order
* for a spill, the chosen receiver has an unreserved fill credit, which is
  taken at the order

The mesh may hold a fill until its snoop of the line has been answered.
At most fifteen probes are therefore open, and the entry that they leave
is taken only by a snoop, spill or write-back, none of which waits for a
fill, so a snoop always finds an entry.

Every transaction sends at most one mesh header, so the headers wait in
the table and the mesh port takes one a cycle, round robin. The cluster
miss is broadcast on ``xbar_miss_*`` when a read header is taken.

Ordering a PROBE sends PROBE to the seven others and NOTICE to the
requester in the same cycle. When all answers are in:

* A hit with data closes when beat 3 has left the top toward the
  requester.
* When all miss, the mesh port sends READ_SHARED, UPGRADE or READ_UNIQUE,
  and the fill's beats go to the requester with the fill's state.
* A requester that hit itself in its arrays or receive buffer closes the
  transaction without data, and the top returns the reserved credit. A
  requester that hit itself in its spill queue also closes it without
  data, and the slice returns that credit later.
* A hit from any spill queue clears that slice's SPILL slot in the cycle
  in which the answer is taken.

The table asserts that at most one slice answers hit for a transaction,
that no event is sent without a credit, that every answer names an open
transaction, and that a spill is never ordered to its own spiller.

Ordering a SPILL sends INSTALL to the receiver and SPILL_GO to the
spiller in the same cycle. Install headers travel on the ordered event
channel with the probes, so no later probe can pass an install. A dirty
spill without a receiver gets SPILL_GO to the mesh and a WRITEBACK,
which stays open until its last beat has left the mesh port. A clean one
gets SPILL_GO with destination 15 and no transaction. A mesh snoop sends
SNOOP_INV or SNOOP_SHARE to all eight slices and one SNOOP_ANSWER once
all eight have answered.

Receiver selection
------------------

``cl_receiver`` picks, for each spill, the next slice after the previous
receiver in round robin, other than the spiller, that receives the set
and has an unreserved fill credit. Slice r receives set s when
``leader_slice(s) == r ? leader_receives(s) & rx_mode_r[1] :
rx_mode_r[0]``. Write-back only skips the search. With no receiver a
dirty spill becomes a mesh write-back and a clean one is dropped.

Mesh port
---------

``cl_mesh_port`` has outbound header and data registers whose credits the
mesh grants, counted from zero once ``mesh_ready`` is high, and inbound
queues whose credits the cluster grants one a cycle after ``mesh_ready``
rises: four headers and eight data beats. ``mesh_ready`` is high when the
cluster is out of reset and all eight slices are ready. Credit pulses
that arrive while it is low are ignored.

The mesh pins are at the east end of the spine, about 780 um from the
centre, so the wire to them gets a cycle of its own. The outbound header
and its valid wait one cycle in a clock-gated stage at the centre, which
loads only on a grant, and the crossbar forms the data tag before its own
stage. The pin registers at the east end then copy their stages every
cycle without logic in front. A header still leads its first data beat by
at least one cycle. Each credit from the mesh is registered again at the
centre before it reaches the counters. The 17 pin registers reset from a
flop of their own one cycle behind the core reset synchronizer, so the
reset wire to the east end also has a cycle to itself, and they enter and
leave reset one cycle after the rest of the mesh port. ``mesh_ready``
falls in the same cycle as the outbound valids.

A FILL header is taken in the cycle it arrives. It records its state
against its transaction and releases the fill beats toward the
requester. A snoop enters the snoop queue in the cycle it arrives. The
queue has sixteen entries, one for every snoop that the mesh may have
open, so it never fills. A header credit goes back for every header
taken, FILL or snoop, so a snoop that waits for a table entry or for the
fill of its line holds no credit and never delays a FILL header. The
oldest snoop is copied into a register of its own one cycle behind the
queue's read pointer, so that the ordering point's pick starts from
flops. The ordering point picks no snoop in the cycle after it has
ordered one, so it never reads the old copy.

Inbound beats wait in an eight-beat queue in arrival order, behind a head
register. A data credit goes back when a beat leaves the queue for the
head register, so the cluster holds nine beats.

Register port
-------------

``cl_reg_port`` runs the four-phase handshake on ``reg_clk`` and crosses
into ``clk`` by a synchronized request level and acknowledge level. The
address, write data and read data stay still while the level that guards
them is high, so they cross without synchronizers. On the ``clk`` side it
makes one ``cfg_`` access at a time, to a slice or to the top's own
registers, and keeps ``cfg_wdata`` until the next access. It returns
``rp_error`` for targets 9 to 15 and during a core reset. The slice
number of an access is kept on the ``clk`` side, because a reset of the
register domain alone can change the held address while a slice access
is in flight. After a reset of the register domain, the register side
starts no access, and gives no error answer, until it has sampled
``rp_req`` low at an edge of that reset or after it.

``cl_reset`` holds the two reset synchronizers and the two crossings. The
top gives each slice its own reset flop at the spine centre, and
registers the ``cfg_`` signals on both sides of the slice wires like the
other crossbar signals. Each slice's ``cfg_ack`` and ``cfg_rdata`` go
straight from the slice pins into input registers of their own in the
register port, and the one open access selects among them after those
registers. The wire from the farthest slice (up to 660 um) thus has its
cycle alone. An OR of the eight read-data buses ahead of one register
had missed setup by 164.4 ps in placement (run cluster-place-2).

Protocol
========

The cluster holds at most one copy of a line, and that copy's MESI state
is the cluster's state toward the mesh. The messages, the transactions,
the fill-credit table and the outcome of every meeting of two requests
are given in the interface note (sections Coherence protocol, Ordering
rules, Fill credits and Where requests meet). The decisions behind them
are these:

* The requester gets a NOTICE in the cycle of the broadcast and answers
  for itself, so a spill ordered to it earlier serves its own miss.
* A core request is never served from a spill-queue or receive-buffer
  entry. It waits until the entry has been installed, has left or was
  withdrawn, and then looks up again. Serving a store from a spill-queue
  entry would lose it when the top drops the line as clean.
* A hit from a spill-queue entry withdraws that spill in the same update
  that closes the probe or snoop.
* Install headers are ordered events, so only data beats wait for an
  output arbiter, and stepping B's priority cannot let a probe pass an
  install.
* A probe reserves a fill credit of its requester at its order, and a
  spill takes only unreserved credits. Every reservation has exactly one
  return. Dirty victims that cannot be spilled go to the mesh, which
  always accepts write-backs, so no message class waits on itself across
  two slices.
* A returned line of the slice's own miss that holds all its beats is
  installed before a probe or snoop of the line can take it, so two
  slices that miss on one line cannot take it from each other for ever.
  A probe or snoop held for that install waits at the tail of the event
  queue and keeps only its own event credit, so it never stops the
  SPILL_GO that the install may need.
* A snoop holds no inbound header credit, and probes leave one
  transaction entry free, so no FILL waits behind a snoop and every snoop
  can be ordered without a fill.
* A mesh snoop is never held behind the cluster's own mesh request, to
  avoid a deadlock with a home that serves one transaction per line. A
  pending upgrade whose copy was invalidated completes as a read for
  ownership.
* A write-back stays open until its last beat has left the mesh port, and
  the mesh keeps the order of one line's messages, so a snoop answer
  never overtakes the write-back of the same dirty line.

Four rules of the slice came out of the protocol models, which fail
their checks when any one of them is turned off. From the message model:
the receive-buffer entry is assigned when its event is captured (see
Receive buffer), a returned line is installed only after its NOTICE has
been answered, and a miss whose line was taken before the install sends
its PROBE again (see Miss table). From the pipeline model: the set
interlock of L0.

Probe round trip
----------------

The cycle numbers below are the clock edges at which each register
captures, for a remote probe without contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Step
   * - 0
     - requester slice
     - probe in the crossbar output register
   * - 1
     - spine centre
     - top input register
   * - 2
     - spine centre
     - picked, slot and line in the check registers
   * - 3
     - spine centre
     - checked and ordered, in the event output register
   * - 4
     - remote slice
     - crossbar input register
   * - 5
     - remote slice
     - L0 drives the macros, which capture the address (array read)
   * - 6
     - remote slice
     - hit resolved, way mux into the line register, answer in the output
       register
   * - 7
     - remote slice
     - beat 0 in the data output register
   * - 8
     - spine centre
     - top input register
   * - 9
     - spine centre
     - answers merged, beat 0 in the return register
   * - 10
     - requester slice
     - beat 0 in the crossbar input register

The round trip is 10 cycles, exactly the limit, counted at the
requester's crossbar port from the PROBE in its output register to the
first data beat in its input register. These registers cannot be seen at
the pins, so the testbench derives the figure from an uncontended probe.
It takes the remote-hit latency less the local-hit latency of one line,
both from the core request to the first LOAD_DATA beat, and subtracts the
requester's own seven cycles in that difference: one from the miss's L3
to the PROBE register, three for beats 1 to 3 and three for the install.
The result, printed as ``FIGURE probe_round_trip_cycles N``, is good to
about a cycle.

Throughput
----------

A slice returns one line to its core every four cycles when the core
streams hits and no event reaches the slice, since four 128-bit beats
make a line; the lookup pipeline is then not the limit. A hit with no
tag change takes one L0 slot, and even a stream of same-set hits that
write their tags starts one op every three cycles. An event that takes
the slot that a core request wanted delays that request and the lines
behind it, by up to three cycles in the request's own set, and the
rule for the waiting op under Lookup pipeline bounds the delay of all events
together at three cycles a request. A slice's four event credits come
back to the top seven cycles after their events enter L0, so a slice
takes at most four events in a row and at most four in any seven cycles.
The sustained workload has all eight cores streaming local hits and
prints ``FIGURE line_return_cycles N`` (4.0 is the target).

Remote hits are limited by four things:

* The ordering point orders one request a cycle, so eight cores that all
  miss get one remote line every 8 cycles each at best.
* Each probe is read by seven slices. Eight cores missing every four
  cycles would ask 1.75 probe reads a cycle of every pipeline, which
  cannot be served.
* A fill credit is reserved when the PROBE is ordered and can be
  reserved again 18 cycles later at the earliest. The last beat is in the
  requester's input register in cycle 13 of the round trip, the install
  issues after its registered pick, frees the entry in L2, and the credit
  pulse passes four registers (the slice's credit counter and output, the
  top's input register and its free-credit flag) before the next PROBE
  can be picked. An install also waits for a core line buffer, which a
  core LOAD in L2 or L3 claims until its tags are compared, and in a
  stream of remote hits that adds one or two cycles. With three entries a
  requester gets one line every 6 cycles at best, a little more in the
  bench's stream (see Verification), and with two entries every 9 at
  best.
* The miss table sends one PROBE at a time, and the next only after the
  NOTICE of the previous one has been captured (see Miss table). The
  NOTICE is in the requester's input register in cycle 4, so the next
  PROBE is in the output register in cycle 6 at the earliest. This floor
  of 6 cycles equals the credit loop's with three entries and binds only
  once that loop is shorter.

The bench reports remote hits as ``FIGURE remote_return_cycles``. The
measure is given under Verification.

Floorplan
=========

Slice
-----

The slice is a wide rectangle at 52% starting utilization, with its core
port on the outer long edge and its crossbar port on the spine edge. The
macros form one row through the middle, and the standard cells sit in a
north band (core port) and a south band (crossbar registers, queues,
buffers, policy and pipeline control). The floorplan script derives the
outline from the synthesized netlist, so the figures below follow the
RTL. They are those of the slice with three receive lines as rebuilt for
its wider M5 straps (run slice-signoff-2).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro columns
     - 16 data macros and one column of two stacked tag macros
     - 17
   * - macro width
     - ``fakeram_256x128`` and ``fakeram_256x64`` LEF
     - 16.72 um
   * - macro heights
     - data 84 um, tag 42 um, two tags stacked 0.48 um apart
     - 84 um row, tag column 84.48 um
   * - macro area
     - 16 x 1,404.5 + 2 x 702.2 um²
     - 23,876 um²
   * - cell area
     - the layout flow's synthesis with the scan flops swapped in
     - 4,371 um²
   * - width
     - 17 x 16.72 um of macros, nine pin channels of 8 um, two 2 um end
       margins, on a 0.432 um grid
     - 360.288 um
   * - height
     - (23,876 + 4,371) um² / 0.52 / width, on a 2.16 um grid
     - 151.20 um
   * - cell bands
     - 151.2 - 84 um, split 40 to 22 by the cell area of their units, the
       upper band less the 0.48 um step of the tag column
     - south 43.20 um, north 23.52 um
   * - utilization
     - effective at the floorplan
     - 51.9%

Our first estimate, with 0.145 um² per cell, gave 146 um. The cells came
out larger on average, mostly because flops are over a third of them.
With two receive lines the same rules gave 149.04 um (run slice-place-2).

The data macros are ordered by quarter, so the four ways of a quarter
are side by side and their way mux stays local. From west to east the
columns are quarters 0 and 1, the tag column, and quarters 2 and 3. The
tag column stands in the centre, so the hit-way select fans out evenly
to both halves. The macro pins are on the west edge on M4, so the first
macro of each pair is mirrored and the pair faces a shared 8 um pin
channel, which holds cell rows for the first mux level, the write-data
drivers and hold buffers. The tag column faces west into its own
channel. The upper tag macro stands 0.48 um (ten M4 tracks) above the
lower one. Both have signal pins within 50 nm of their ends, and stacked
edge to edge the wire into the upper macro's lowest pin left a spacing
fault at the joint that the router could not remove (run slice-route-1).
A 1 um halo surrounds the macro row, and the 2 um end margins hold no
cells because their rows are too short for taps.

The slice routes on M1 to M6. M6 is horizontal with a 64 nm pitch, so
151.2 um holds 2,362 tracks. A third of them, rounded up to 788 tracks
or 50.4 um, are left to the top as two bands that the slice's LEF shows
blocked for its own wiring. They lie against the two long edges, split
by the height of the cell bands: 32.7 um at the spine edge and 17.8 um
at the core edge. The slice thus keeps M6 over its macro row and beside
it, where the hit-way select and the write data run along the row, and
the way mux closes on M1 to M5 and that remainder. The core pins are on
the north edge and the crossbar, ``cfg_`` and scan pins on the south
edge, all on M5. The clock pin is in the middle of the south edge.

Cluster
-------

The eight slices sit in two rows of four around a central spine. Slices 0
to 3 form the north row from west to east, unmirrored, and slices 4 to 7
the south row, mirrored about x, so that every core port faces the edge
of the cluster. The mesh port is on the east end of the spine and the
register port, clocks, resets and scan pins on its west end.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - slice pitch
     - slice width and a 10 um channel, on a 0.432 um grid
     - 370.656 um
   * - channels
     - limit 12 um, they hold no cells
     - 10.368 um
   * - row ends
     - 5 um on the 0.432 um grid, no cells
     - 5.184 um
   * - core-port buffer strips
     - 20 cell rows of 0.27 um north and south of the rows
     - 5.4 um each
   * - spine
     - 2,443 wires, derived below
     - 111.78 um
   * - die
     - 2 x 5.184 + 3 x 370.656 + 360.288 um, 2 x 5.4 + 2 x 151.2 +
       111.78 um
     - 1,482.624 x 424.98 um
   * - spine edges
     - y from 5.4 + 151.2 um, and 111.78 um higher
     - 156.6 to 268.38 um

The slice corners sit on a 0.432 um grid, the least common multiple of
the site and the M3 and M5 pitches, so that the slices' pins fall on the
top's tracks.

The spine is sized by its wires. A slice has 509 crossbar and ``cfg_``
signal pins, not counting ``xbar_slice_id``, and every one is a wire
along the spine to the centre block. Four slices meet each face of it,
and the east face also carries about as many nets between the centre and
the mesh port as the mesh port has pins (407). That is 2,443 wires. M4
(48 nm) and M6 (64 nm) give 36.5 horizontal tracks per micron, M2 being
left to the cells, and the spine gets 60% of them, the rest going to
repeater pins, vias and the supply stacks. The wires then need 111.7 um,
which becomes 111.78 um on the row grid. The slices' spine-side M6 bands
add another 32.7 um of M6 on each side of the spine, which we keep as
margin.

Moving the mesh nets and the event channels onto those bands would take
their wires out of the count and leave 1,772, or 81.27 um of spine. We
tried it at global route with repeater bays at the spine's edges (run
cluster-spine-1). The band nets met the slew limit, but the centre block
grew longer in the narrower spine, and the far slices' paths into it
missed setup by 102 to 112 ps, against 31 ps with the present spine. The
centre block, not the spine wires, sets the spine's height.

The top's cells stand in defined places: the centre block (crossbar,
ordering point, port registers), the mesh port logic at the east end, the
register port at the west end, repeater bays along the spine, and the
core-port buffer strips. The top places no cell over a slice or in a
channel. A wire that crosses a whole slice unbuffered, about 370 um of
M6, reaches 327 to 346 ps of slew at SS against the 320 ps limit. The
mesh nets and the event channels therefore run in the spine, where
repeaters can be placed, and not across the slices. The bands against
the spine lie within reach of the spine's repeaters.

Every cluster port has a top-level buffer. Each cluster core pin stands
on the die edge straight outside its slice pin, on the same M5 track, so
the port buffer between them sits in the strip with no detour. The
other pins are on M4 at the two ends of the spine, with ``clk`` at the
middle of the west end, where the trunk starts.

These are the figures of the floorplan script run on the abstract of the
routed slice (360.288 x 151.2 um), as printed in run cluster-place-1.

The top's registers stand in three regions: the mesh pin registers at
the east end, the ``reg_clk`` registers at the west end and all others in
the centre block, about 147 um long. A gate follows the centre unless it
drives only pins or registers of one end. Placement keeps the gates
there because fencing the registers alone drew the crossbar and reset
logic out along the spine and back (run cluster-place-1).

Power grid and IR drop
======================

The static drop limit of 3% per rail is shared between the levels,
because their drops add along the path from the bumps to a cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Limit
   * - slice
     - from its M6 pins to every cell and macro pin
     - 1.0%
   * - cluster
     - from the bump sites to the slice pins and the top's own cells
     - 2.0%

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - slice
     - M1, M2
     - rails on every row
   * - slice
     - M5
     - 0.312 um at a 2.7 um pitch, across the whole slice and joined to
       the macros' M4 rails
   * - slice
     - M6
     - 0.288 um at a 5.4 um pitch outside the top's bands, the slice's
       supply pins
   * - cluster
     - M1, M2
     - rails on every row of the spine and strips
   * - cluster
     - M5
     - 0.12 um in the spine and strips, 34 pairs to a slice pitch
       (10.90 um), 2.7 um either side of each slice's middle
   * - cluster
     - M7
     - 0.544 um VDD and VSS pairs, 34 to a slice pitch in the spine and
       strips; over each slice a pair every 10.88 um from the west edge,
       one at the east edge and five over the middle, joined to the
       slices' M6 pins
   * - cluster
     - M8, M9
     - VDD and VSS pairs of 2 um straps 1 um apart, M9 north-south at
       6.67 um, six pairs to a bump pitch, and M8 east-west at about
       10 um with one pair in each core-port strip

The cluster is fed at the bump sites of the integration notes, on a
40 um checkerboard, and every site column has an M9 pair centred on it.
A site feeds its own net's strap at three points under its 16 um pad.
The top leaves M6 to the signals, because the spine wires need it.

The slice's M5 straps carry more metal than a plain grid needs. The top's
M6 bands leave the lowest 32.7 um and the highest 17.8 um of the slice
without M6, so a cell at the south edge draws its current up M5 to the
first M6 strap. With 0.12 um straps every 5.4 um, sign-off's static drop
was 2.27% on VDD and 2.22% on VSS against the slice's 1.0%, worst at a
clock buffer at y = 2.4 um (run slice-signoff-2). The straps are now
0.312 um every 2.7 um, five times the metal and 23% of M5. The grid
solver of the layout flow, on the rebuilt slice with that run's instance
powers, gives 0.68% where it gave 1.86% on the old grid. A whole sign-off
run of the rebuilt slice has not confirmed this yet.

The macro powers are the requirements' estimates, 2.0 mW per
``fakeram_256x128`` and 1.2 mW per ``fakeram_256x64``, which rest on
abstract models. A slice's macros draw 34.4 mW by these figures. The
sign-off run of the slice added the SRAM views' own 3.1 mW an instance to
them (90.1 mW in all), so its drop is on the safe side.

With one source point under each site of the earlier 100 um map,
sign-off's static drop on the cluster was 10.5% on VDD and 11.4% on VSS
for 812 mW, worst at the terminals of ``u_slice5`` and ``u_slice1``
(run cluster-signoff-2). We then compared denser maps on the same first
site in two grid solvers, on the routed cluster with that run's instance
powers and with the M8 and M9 resistances of the layout flow, which are
a little lower than sign-off's. The denser maps feed a site at three
points under its pad.

.. list-table::
   :header-rows: 1

   * - Feed
     - Points a net
     - Layout flow's solver, VDD / VSS
     - OpenROAD's solver, VDD / VSS
     - Sign-off, VDD / VSS
   * - 100 um, 15 x 4 sites, one point a site
     - 30
     - 7.71% / not run
     - 9.25% / not run
     - 10.54% / 11.40%
   * - 50 um, 29 x 7 sites
     - 306 / 303
     - 2.32% / 2.83%
     - 4.72% / 4.91%
     - not run
   * - 40 um, 36 x 9 sites
     - 486
     - 2.38% / 2.27%
     - 4.37% / 4.17%
     - 4.67% / 4.45%
   * - every M9 strap along its whole length
     - all
     - 1.22% / not run
     - 2.31% / not run
     - not run

The two solvers differ in where a slice's current enters. OpenROAD's
solver, which sign-off runs, draws it at the centres of the shapes of
the slice's supply pin in its abstract, so most of a slice's 98.7 mW
enters at the middle of each of its 19 M6 straps. The slice terminals
are then the worst points on every map, and even with every M9 strap
held at the supply they read 2.31%. The layout flow's solver spreads the
current over the pin metal, so its figures are lower, and its worst
points lie at the slice terminals and in the outer 60 um of the die
beyond the first and last rows. The 40 um map gains about half a point
on the worse rail in both solvers, because more pads lie near the slice
terminals. Sign-off's IR check on the 40 um map read 32.7 mV on VDD at
``u_slice7`` and 31.1 mV on VSS at ``u_slice5``, so no bump map on that
grid reached the cluster's 2.0% in sign-off's model.

The grid was therefore rebuilt (commit 1eee32e). Each M6 strap of a
slice is drawn on at its middle and at both ends, and the old M7 pattern
at 10.8 um drifted against the slice pitch of 370.656 um, so a strap's
middle could lie 2.7 um along thin M6 from the nearest M7 strap of its
net. Over the slices a macro grid now lays the M7: a pair every 10.88 um
from the west edge, a pair at the east edge and five pairs over the
middle. Elsewhere M5 and M7 repeat 34 times a slice pitch, with M5 kept
clear of the M7 pairs so that every M5 stack reaches M8. M8 and M9 are
2 um wide, the widest that the rules allow, with six M9 pairs to a bump
pitch, and the bump map has 37 by 11 sites so that its rows reach the
slices' outer edges. We compared the grids in OpenROAD's solver on the
floorplan, with sign-off's sources and layer resistances and the slices'
790 mW alone. On the old grid this read 4.66% on VDD, against sign-off's
4.67% on the routed layout, so the top's own cells add little.

.. list-table::
   :header-rows: 1

   * - Floorplan, slices' power only
     - VDD
     - VSS
   * - old grid, 36 x 9 sites
     - 4.66%
     - not run
   * - M9 2 um at six pairs and the slices' M7 as built, M8 1.6 um,
       36 x 9 sites
     - 2.17%
     - not run
   * - as built: M8 2 um, 37 x 11 sites
     - 1.35%
     - 1.41%

Sign-off's IR check on the routed layout of run cluster-route-5, with
the top's cells and each slice at 98.7 mW (813 mW in all), reads 1.46%
on VDD (10.2 mV at ``u_slice5``) and 1.55% on VSS (10.8 mV at
``u_slice6``), within the cluster's 2.0%.

Every cluster figure here rests on the SRAM power estimates.

Clocking
========

``clk`` enters on the south edge at the die's middle, below the channel
between slices 5 and 6. A buffer at the pin drives it up the channel to
a second one at the spine's centre, where the tree splits:

* The slice tree is an H along the spine. A buffer between the two
  slices of each column drives both clock pins, a buffer midway between
  two columns drives those, and a root at the centre drives both halves,
  with repeaters no more than 60 um apart, so that every slice pin is
  reached along the same length.
* The top's registers hang in groups (the free registers of the centre
  block, the clock gates, the mesh port's pin registers at the east end
  and the spare flops elsewhere), each below a root of its own that the
  tree builder works under. Once the tree is built, the spare flops
  inside the centre block and the east end are moved onto buffers of
  their own beside the leaves of the registers there.
* Each group root takes a tap of a 40-stage delay line at the centre. The
  taps are chosen from the measured tree so that each group meets the
  slices' registers, which are clocked about 300 ps after their clock
  pins (313 ps at SS and 181 ps at FF in the slice's views), at both
  corners.
* A clock gate that feeds more than 24 registers is cloned, one clone for
  each run of up to 24 registers along the spine, so that it is clocked
  close to its registers and its enable keeps most of the cycle.

``reg_clk`` enters on the west edge and feeds only the register port at
the west end.

At every corner, the registers on the cluster's port paths must be
clocked within 45.45 ps (5% of the period) of the mean arrival at the
top's registers, the bound that sign-off holds them to.

The slice tree scales less between the corners than the gated trees and
the delay line, which are mostly cell delay, so no tap meets both
corners exactly. The taps are chosen on placement estimates, and every
net of the hand-built tree is marked as a clock net first. Left as
signal nets, the estimate put the slices' clock pins 208 ps later at SS
than extraction did, the taps followed it, and after routing the slices'
registers came 163 ps ahead of the top's mean at SS (run
cluster-signoff-2, section *Cause* of run cluster-route-3). With the nets
marked, flat timing of the routed cluster puts the slices' registers
66 ps ahead of the top's mean at SS and 3 ps behind it at FF (run
cluster-route-3), and 40 ps ahead and 10 ps behind on the layout of run
cluster-route-4. The mean latency of the top's registers is about
0.92 ns at SS and 0.50 ns at FF, and the derates take a tenth of it from
every port path. The routing stage picks the port reference register
again on the extracted layout before its repair, because sign-off takes
its reference at each corner from the routed layout.

Wide data register banks (the line register, queue and buffer lines, the
core line buffers and the top's FIFOs) are clocked through
``l2_clock_gate``, a wrapper of the kit's ``ICGx1`` with its test enable
on ``scan_en``.

Timing budgets
==============

Every slice port is registered, and the top registers every crossbar
signal at the spine centre. The budgets split each cycle between the
levels as follows (909 ps period, 27 ps setup uncertainty), counted from
the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice
     - Inside the slice
     - Hold, outside
   * - ``core_*``
     - 405 ps (the cluster pin's 360 ps and 45 ps for the top's port
       buffer and strip wire)
     - 477 ps
     - 0 ps
   * - ``xbar_*`` inputs
     - 665 ps
     - 217 ps
     - -5 ps
   * - ``xbar_*`` outputs
     - 665 ps
     - 217 ps
     - -10 ps
   * - ``cfg_*`` inputs
     - 645 ps
     - 237 ps
     - 0 ps
   * - ``cfg_*`` outputs
     - 695 ps
     - 187 ps
     - 0 ps
   * - ``rst_n``, scan
     - 545 ps
     - 337 ps
     - 0 ps

The core budget holds the top's port buffer and strip wire between the
cluster pin and the slice pin, which the first budget had left out
(*Lurio-L2 design review*, item B4).

The spine budgets are measured on the routed top. The first budget gave
the top 545 ps for a wire of about 700 um repeated every 100 um (0.55
ps/um at SS with the derate) and a register. The routed top took more,
and flat timing of the layout of run cluster-route-4 failed setup at SS
by 33.3 ps on 1,398 endpoints, although each level met its own side.
A timing session on sign-off's layout and parasitics of the routed top
of run cluster-route-5 (ECO C), with sign-off's constraints and the
slices as their timing views, gives the latest arrival of the top's data
at every slice input and the latest time by which every slice output must
leave, from the worst path to or through each pin. Both are counted from the slice's mean register clock,
which is the arrival at the slice's clock pin plus the slice's own mean
latency (331.3 ps at SS and 188.6 ps at FF in run slice-signoff-4). The
setup budgets take the worst pin of each group at SS with 20 ps of
margin, rounded up to 5 ps, and the hold budgets the earliest at FF with
10 ps of margin. No budget is looser than the 545 ps and 0 ps that it
replaces.

.. list-table::
   :header-rows: 1

   * - Group
     - Latest at SS
     - Earliest at FF
   * - ``xbar_*`` inputs
     - 643.2 ps (``u_slice4/xbar_din[47]``)
     - 8.1 ps (``u_slice6/xbar_din[106]``)
   * - ``xbar_*`` outputs
     - 643.9 ps (``u_slice7/xbar_dout_tag[4]``)
     - 1.6 ps before the clock (``u_slice2/xbar_ans[6]``)
   * - ``cfg_*`` inputs
     - 621.5 ps (``u_slice7/cfg_wdata[0]``)
     - 35.8 ps (``u_slice5/cfg_valid``)
   * - ``cfg_*`` outputs
     - 670.1 ps (``u_slice7/cfg_rdata[13]``)
     - 10.4 ps before the clock (``u_slice5/cfg_rdata[30]``)
   * - ``rst_n``
     - 502.9 ps (``u_slice4/rst_n``)
     - 19.6 ps (``u_slice2/rst_n``)

An output's figure is the time the top takes after the slice pin, less the
27 ps uncertainty that the slice's own check takes again. Most of the
excess over 545 ps is clock skew between the levels. At SS the top's
crossbar registers are clocked after the slices' registers, by 203 ps for
``u_xbar.g_destination[4].data[47]`` against slice 4, and the data path
from that register to the pin takes 440 ps: 135 ps in the register and
its inverter, 184 ps in four repeaters and 121 ps in wire.

One set of constraints serves both corners, and the hold of the outputs
differs between them. At SS the top's later clock asks slice 2 to hold
``xbar_ans[6]`` until 60.2 ps after its mean clock, which the -10 ps of
the FF budget does not carry. The slice's own hold slack at SS at its
outputs (109.7 ps at least, run slice-signoff-4) and flat timing cover
that case.

``xbar_slice_id`` is tied at the top and never changes, but the slice
registers it like every spine input, so it needs no exception. In the
layout ``scan_en`` gets ten functional cycles (9.09 ns) for its own setup, so that its
tree stays free for hold repair of the shift paths. The SRAM delays carry
a 10% derate instead of 5%, because their only view is typical.

The slice's routed layout of run slice-signoff-4 was built to the 545 ps
budgets, and its sign-off left 57.8 ps of setup slack on the paths from
``xbar_din``, 81.7 ps from ``xbar_evt`` and 105.5 ps from ``cfg_wdata``
at SS. The new budgets take 120, 120 and 100 ps more, so the slice is
rebuilt to them. The top meets its side with ideal clocks after
placement, and after routing it misses by up to 28.8 ps at SS, mostly on
the port inputs (run cluster-route-4).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Setup at SS
     - Hold at FF
   * - slice-route-2
     - slice routed, extracted by the layout tool
     - 37,168
     - +21.2 ps
     - +5.3 ps
   * - slice-signoff-1
     - slice, sign-off timing of that layout
     - 37,168
     - +27.2 ps
     - +5.3 ps
   * - slice-signoff-2
     - slice rebuilt with a buffer at every port, sign-off timing
     - 36,361
     - +44.0 ps
     - +6.5 ps
   * - cluster-place-3
     - top placed, ideal clocks
     - 54,313 of the top
     - +35.2 ps
     - +8.7 ps
   * - cluster-route-1
     - top routed through the unbalanced tree, from the placement of
       cluster-place-2
     - 89,926 of the top
     - -435.3 ps
     - -394.3 ps
   * - cluster-route-4
     - top routed through the tree of the section Clocking, sign-off
       timing
     - 85,063 of the top
     - -28.8 ps
     - -1.0 ps

The top's worst ends after that route are core ports into slices 3 and 7,
whose budgets count from the mean clock arrival at the top's registers,
about 1 ns after the slices' own registers are clocked. Run
cluster-place-3 placed the one-cycle order decision, which passed only
through heavy sizing and left no margin for the skew of a clock tree.
The two-cycle decision described under Ordering point came later and has
not been placed yet.

Test
====

Every functional flop is a scan flop. The reset synchronizer flops are
the only exception, and ``test_mode`` bypasses them. Synthesis keeps each
register under its RTL name and polarity and uses only flops that have a
scan twin, and the layout swaps every flop for the scan flop after the
floorplan. Chains are built by clock domain and balanced within it, with
lockup latches where a chain changes clock tree.

The chains are stitched by location after the first global placement.
The die is cut into vertical strips of equal flop count, one a chain, and
each chain runs up and down its strip from its scan input to its scan
output, both on the spine edge. A chain never ends on the first stage of
a synchronizer, which would make that stage a crossing.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
   * - 0 to 31
     - ``clk``, four per slice (slice n on 4n to 4n+3)
     - balanced within one flop
   * - 32 to 35
     - ``clk``, the top's own registers
     - 2,702 to 2,703 (run cluster-place-2)
   * - 36
     - ``reg_clk``, the register port
     - 82 (run cluster-place-2)

The slice has one clock, so its chains need no lockup latch. Scan shift
runs at 100 MHz, so a chain of 2,703 flops loads in 27 us. The slice's
chain lengths with three receive lines are not in a run record yet.

A scan-shift simulation traces each chain in the stitched netlist and
shifts a random pattern through it with ``scan_en`` and ``test_mode``
high. ``make checks`` runs it on the final netlists of both levels.

Spare cells
===========

Spare groups hold an inverter, a NAND2, a NOR2, an AOI22, an XOR2 and a
scan flop (x1 cells), each with its own tie cell so that no tie net needs
buffers. A group takes 1.17 um². The groups make up about 2% of each
level's cell area, and every cell lies within 20 um of a complete group.
A square grid of groups at a 28 um pitch meets the distance rule, since
half its diagonal is 19.8 um. A group that would fall on a macro moves
to the middle of the nearest pin channel at the same height. The slice
got 72 groups in run slice-place-2, 1.7% of its cell area.

The top places no cell over a slice, so its groups stand in the strips
and the spine. That gave 261 groups in run
cluster-place-1, 2.6% of the top's cell area (3.3% with their tie cells).
This is above the planned 2%, because the 28 um grid covers the whole
spine, where repeaters stand.

The spare flops sit on ungated clock leaves and on the scan chains from
stepping A on, with their inputs tied.

Stepping B
==========

Stepping B changes only metal and vias. Each change is a script on
stepping A's routed database, proved equal to the patched RTL, and signed
off again as a variant of the same level with a frozen table on the base
layers. No cell is added or moved and the clock tree stays as in A. Each
change may use at most 30 placed spare gates.

Stepping A therefore times the wires and clocks that stepping B reuses.
The top's wire to each slice's ``cfg_wdata[1]``, which only B's slice
reads, has a data check against the slice's clock pin with the budget of
the slice's ``cfg_*`` inputs (section Timing budgets), so A repairs it
like the other bits. The spare flops of the centre block and the east
end hang on buffers beside the clock leaves of the registers around
them, so a spare flop that copies one of those registers is clocked
like it.

Return priority at the top
   Each slice's output arbiter gives returning lines priority whenever
   that slice's unreserved fill credits fall below two. The counter holds
   at most 3, so below two means that its bit 1 is 0. The change is one OR
   term on ``return_turn`` per arbiter, taken from the inverted output of
   bit 1. In A's synthesized arbiter ``return_turn`` is an inverter on the
   turn register's inverted output, and synthesis of the patched arbiter
   makes it one NAND2 of that output and bit 1. Each arbiter therefore
   needs a spare NAND2, and a spare inverter where bit 1 has no net of its
   own polarity, so at most 16 gates for all eight, within the 30. An
   arbiter with separate grants would have needed five gates each, 40 in
   all, which is why A's arbiter is written around one net.

   Bit 1 of each counter stands 45 to 80 um from its arbiter. The gate
   reads either the counter's own inverted output or a spare flop that
   copies bit 1 from the counter's D net, which moves the long wire from
   the output to the D net and loads the counter's D driver with it. For
   each slice the change tries the counter and every free spare flop
   within 60 um of that driver, and takes the choice whose worst slack
   over the eight slices is best. Where the routed repair of A rebuilt an
   arbiter's grant logic to read the turn register directly, those pins
   move to A's inverter, which then gives the inverse of the new gate.
   An inverter among them gave ``return_turn`` itself, so its loads move
   to the new gate, and those paths stay one gate deep as in A. On A's
   final cluster the change takes 24 spare gates (the NAND2, the inverter
   and a copy's XOR2 for each slice) and 8 spare flops, every slice
   reading a copy (run cluster-stepb-13).

   Both classes wait for a slice only while it has a returning line and an
   incoming spill on their way, which hold two of its three receive-buffer
   entries, so its counter is then at most 1. In the cluster, returning
   lines therefore take every beat for which both classes wait, and the
   alternation that is kept from two credits on is never called on.

Receive disable in the slice
   Bit 1 of ``CTRL`` (``rx_disable``), unused in A, keeps the slice out of
   receive mode. It resets to 0, reads back, and is written together with
   ``spill_en``. While it is 1 the ``xbar_rx_mode`` output register holds
   0, so receiver selection passes the slice by in its follower sets and
   in its receive-leader sets alike. Spills ordered to the slice before
   the write still arrive and are installed. The policy counter keeps
   counting, ``STATUS`` still shows the policy unit's mode, and the
   slice's own victims are spilled as before.

   The slice writes ``CTRL`` at the clock edge at which it raises
   ``cfg_ack``. ``xbar_rx_mode`` follows one cycle later, the top's copy
   of it a cycle after that, and the receiver mask of ``cl_receiver`` in
   the third cycle. A spill whose order is decided in the third cycle
   after ``cfg_ack`` rises, or later, sees the new value, and one decided
   earlier may still go to the slice (or pass it by, when the bit is
   cleared). ``rp_ack`` rises only after the acknowledge has crossed into
   ``reg_clk``, at least one ``reg_clk`` period (11 cycles) after
   ``cfg_ack``, so every spill ordered after ``rp_ack`` sees the write.

   The change needs a spare flop for the bit with its load mux, read-back
   onto bit 1 of the response register, and two gates in front of the
   ``xbar_rx_mode`` output register. In A the response register's bit 1
   already carries bit 1 of the policy counter for ``STATUS``, so the
   read-back needs gates only. Because the slice's input register keeps
   only bit 0 of ``cfg_wdata``, a second spare flop captures bit 1.
   Synthesis of the patched ``l2_slice_regs`` alone gives 105 cells
   against A's 101, the two flops and two gates more. Built from the
   spare cells (inverter, NAND2, NOR2, AOI22 and XOR2), the change takes
   two flops and about six gates, within the 30.

   On A's final slice the change takes 16 spare gates and 2 spare flops
   (run slice-stepb-5): seven for the load mux, the reset and the mode
   outputs, five for the read-back, and four that carry ``cfg_wdata[1]``
   to its flop, which needs their delay for hold.

Sources and tests of stepping B
-------------------------------

Stepping A's RTL and testbench stay as they are, so that make still
rebuilds stepping A. Each change of stepping B is a patch of the RTL and
the testbench in ``eco/`` (``return_priority.patch`` and
``receive_disable.patch``), and ``make stepping_b-sources`` applies both, in
that order, to a copy in ``build/stepping_b``. A patch that no longer fits
stops the build. ``designs/l2_slice_b.json`` and
``designs/l2_cluster_b.json`` list the patched copies, and the
configurations ``signoff/l2_slice_b.toml`` and ``signoff/l2_cluster_b.toml``
run the function checks of stepping A's configurations on them
(``make l2_slice_b-function`` and ``make l2_cluster_b-function``).

The patched testbench keeps the twelve runs of stepping A, and the runs
below show the two changes. Each phase that is new in stepping B has a
core reset in mid-traffic, after which every core sends a load in the
first cycle that its port allows. The receive-disable phase also reads
``CTRL`` in the first register cycle after the reset.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=regs``
     - ``CTRL`` stores bits 1 and 0 and reads both back, bit 1 resets
       to 0, and a write of 1 clears it
   * - ``+test=reset``
     - a core reset returns ``CTRL`` to 1 from 2
   * - ``+test=spill``
     - with ``rx_disable`` of slice 5 set, three dirty victims of slice 0
       in follower sets that only slice 5 receives, and three in slice 5's
       receive-leader sets, are written back to the mesh. With the bit
       cleared, and again after a core reset with the bit set, such a
       victim lands in slice 5. Each other slice in turn then has the bit
       set, and a victim in one of its receive-leader sets is written back.
   * - ``+test=receiver``
     - slice 2 takes spills from the seven other slices into its
       receive-leader sets while its core loads lines from slices 1 and
       6. The crossbar's assertion ``a_return_first`` checks that in every
       cycle in which both classes wait for a slice with fewer than two
       fill credits, the grant goes to a returning line.
   * - ``make stepping_b-arbiter``
     - a testbench of one ``cl_out_arbiter`` against the arbitration
       rules, over 8,000 random cycles with directed cases: returning lines
       win every contested cycle below two credits, the classes alternate
       from two credits on, starting with returning lines after reset, and
       each class is served round robin

The cluster never has both classes waiting with two credits or more, so
the alternation is shown by the arbiter's own testbench only. The
testbench of the cluster cannot see the arbiter from its ports either,
so the return priority there rests on the assertion.

The gate counts are taken from A's netlist before tape-out.

Verification
============

The self-checking cluster testbench is written from this specification
and the interface note. It tests all eight slices in place, and its runs
are chosen by plusarg:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - all cores streaming local hits, ``line_return_cycles``, activity
       for power, then core hits under an event storm, and core hits,
       installs and a retry behind events of their own set, each within
       three cycles of its quiet latency
   * - ``+test=probe``
     - uncontended remote probes, ``probe_round_trip_cycles``, remote
       hits
   * - ``+test=mesh``
     - misses everywhere, fills, upgrades and write-backs, the state of
       each FILL reaching its requester while FILLs of other states
       overlap, and installs under an event storm within three cycles of
       their quiet figure
   * - ``+test=spill``
     - spills, receiver selection, the set dueling counters and modes
   * - ``+test=races``
     - same-line and same-set meetings of probes, spills, installs and
       core requests
   * - ``+test=snoop``
     - mesh snoops against every place a line can be
   * - ``+test=regs``
     - the register port and every register
   * - ``+test=reset``
     - each reset alone in mid-traffic, and an access in the first cycle
       after each reset ends
   * - ``+test=receiver``
     - spill storms into each slice in turn, one line loaded and stored
       by seven cores, a receiver that is busy with its own core, and
       misses and stores against spills on their way
   * - ``+test=stress +seed=N``
     - random traffic from every core, seeds 1 to 3 in the regression

The testbench checks every core response against its own memory image,
the order of responses on each core channel, the credits and ready
outputs of every link, and the mesh messages. Its partner models of the
cores and the mesh obey the rules for a falling ready output. The
ordering point carries its own assertions (see Ordering point).

Every run passes in the simulator on the RTL of commit ccbe413 with
``RECV_LINES`` at 3, and prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Target
     - Measured
   * - ``line_return_cycles``
     - ``+test=workload``
     - 4.0
     - 4.00
   * - ``probe_round_trip_cycles``
     - ``+test=probe``
     - at most 10
     - 10 (local hit 7, remote hit 24 cycles to the first beat)
   * - ``remote_return_cycles``
     - ``+test=probe``
     - reported
     - 6.48

The round trip matches the table under Probe round trip. The remote-hit
return is measured on a stream of 200 remote hits of core 0 on slice 1,
as the cycles from the return of the tenth line to the completion of the
last request, divided by 190. It is set by the fill-credit loop of 19 or
20 cycles with three receive lines (see Throughput, and run
remote-hit-rate for the trace). The bench runs at the default depth only. ``RECV_LINES`` at 1 and
2 is covered by the message model alone.

Two Murphi models check the protocol, and the note *Protocol models*
describes them with what they leave out:

* The message model has three slices, one line, two open transactions and
  a remote agent behind a mesh home. A message that a state does not
  expect is an error. It runs with ``RECV_LINES`` at 2 and at 1.
* The pipeline model has one slice's lookup pipeline cycle by cycle, on
  one set of two ways with three lines, with its tag read-modify-write,
  set interlock, miss table, spill queue and receive buffer.

Both check ownership, data, order and deadlock, pass, and must finish
within five minutes. ``make model`` runs them outside CI, and the
counterexamples behind the four rules above stay reproducible by
switching each rule off. The hold of a probe or snoop behind the slice's
own full fill (see Receive buffer) came from the receiver run, not from
the models, whose liveness check cannot see a miss that loses its line
for ever. A short four-state simulation checks that no control output is
unknown after reset, from an all-ones and a random start.

Status
======

The README gives the state of every check, with the commit and run behind
each figure. An RTL change after sign-off needs a reason from a sign-off
report, a review finding or a failing test, named in its commit message
and run record, and comes with a testbench test that fails without it.
