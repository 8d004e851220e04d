=====================
Lurio-L2 interfaces
=====================

Lurio-L2 has two hardened levels. The cluster top ``l2_cluster`` holds the
crossbar, the ordering point, receiver selection, the mesh port and the
register port, and instantiates eight copies of the slice ``l2_slice``
(``u_slice0`` to ``u_slice7``). This note defines every port, message and
register that is visible at the cluster pins and at the slice boundary,
with the outcome wherever two requests can meet on one line, set, buffer
entry or credit.

All fields are little-endian bit ranges. A line address ``line[34:0]`` is
the physical address bits [40:6]. The set index is ``line[7:0]`` (address
bits [13:6]) and the tag is ``line[34:8]`` (address bits [40:14]).

MESI states are encoded as I = 0, S = 1, E = 2, M = 3.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - cluster, slice
     - Core clock, 0.909 ns. Every port except ``rp_*`` is timed to it.
   * - ``reg_clk``
     - cluster
     - Register port clock, 10 ns or slower, at any phase to ``clk``.
   * - ``rst_n``
     - cluster, slice
     - Core-domain reset, active low. Asynchronous at the cluster pin. The
       slice receives a registered copy from the top.
   * - ``reg_rst_n``
     - cluster
     - Register-domain reset, active low, asynchronous at the cluster pin.
   * - ``test_mode``
     - cluster
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - cluster, slice
     - Scan shift enable.
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - cluster
     - Chains 0 to 31 pass through the slices (four each, slice n on chains
       4n to 4n+3), chains 32 to 35 hold the top's ``clk`` registers and
       chain 36 its ``reg_clk`` registers.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - slice
     - The slice's four chains.

Each reset can be asserted alone. Either clock may stop only while its own
domain is held in reset. While ``clk`` is stopped in reset, every register
access ends with ``rp_error``.

* ``rst_n`` low clears every core-domain register, the tag arrays (by the
  sweep described below), all queues, buffers, credits and open
  transactions. Data in the data arrays is lost with the tags. Register
  values in ``CTRL`` return to their reset values.
* ``reg_rst_n`` low clears the register-port handshake only.
* After ``rst_n`` rises, each slice writes every tag word to invalid, one
  set a cycle (256 cycles). No credit is granted and every ready output
  stays low until the sweep has finished.
* No port accepts a transfer while the logic behind it is in reset. The
  partner of a credit link must send nothing and hold its credit count at
  zero while the link's ready output is low. Credits are granted afresh,
  from zero, after ready rises.
* Each reset is passed into the other clock domain through a synchronizer
  with asynchronous assertion followed by two flip-flops without
  asynchronous reset. Logic that keeps running uses only the output of
  those two flip-flops. A reset pulse shorter than a cycle of the
  receiving clock is stretched by the synchronizer until it is seen.

What the partners must do when a ready output falls is part of this
interface:

* A core must invalidate its L1 and abandon every open request when
  ``core_ready`` falls. Responses for those requests never come.
* The mesh must discard every response and snoop that it owes the
  cluster from before ``mesh_ready`` fell, and must not send them after
  ready rises again.

Core port
=========

Each slice has one core port. At the cluster the eight ports are packed
by slice: bits ``[64n+63:64n]`` of ``core_req`` belong to slice n, and
likewise for every other core signal.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_ready``
     - out
     - 1
     - The slice is out of reset and has finished the tag sweep. Rises one
       cycle after ``xbar_ready`` and falls in the same cycle.
   * - ``core_req_valid``
     - in
     - 1
     - A request is presented in this cycle. Needs a request credit.
   * - ``core_req``
     - in
     - 64
     - Request header (below).
   * - ``core_wdata``
     - in
     - 128
     - Store data, valid in the cycle of its STORE request.
   * - ``core_req_credit``
     - out
     - 1
     - One request credit returned to the core.
   * - ``core_rsp_valid``
     - out
     - 1
     - A response header is presented.
   * - ``core_rsp``
     - out
     - 64
     - Response header (below).
   * - ``core_rdata``
     - out
     - 128
     - Load data, valid with each LOAD_DATA header.

Request header ``core_req``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - op: 0 LOAD (a whole line), 1 STORE (one 16-byte chunk)
   * - 62
     - reserved, 0
   * - 61:58
     - request id, returned in the response
   * - 57:42
     - byte mask of a STORE (bit i enables byte i of the chunk). A mask of
       0 is allowed. Such a store gains ownership like any other and
       changes no byte.
   * - 41
     - reserved, 0
   * - 40:0
     - byte address. LOAD uses bits [40:6], STORE bits [40:4].

Byte i of a chunk is ``core_wdata[8i+7:8i]`` and ``core_rdata[8i+7:8i]``.

Response header ``core_rsp``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type: 1 LOAD_DATA, 2 STORE_ACK, 3 INVAL
   * - 61:58
     - request id (LOAD_DATA, STORE_ACK), 0 in INVAL
   * - 57:56
     - chunk index of a LOAD_DATA beat, 0 in STORE_ACK and INVAL
   * - 40:6
     - line address (every type)
   * - other
     - 0

Rules:

* The slice holds four request slots. After ``core_ready`` rises it
  returns four credits, one a cycle. The core sends a request only while
  it holds a credit. The slice returns a credit when it takes a request
  out of its queue.
* The core accepts every response in the cycle it is presented. The slice
  never waits on its core.
* A LOAD is answered by four LOAD_DATA beats in consecutive cycles, chunk
  0 first. A STORE is answered by one STORE_ACK once the store has been
  written into the line. Requests to different lines may complete out of
  order. Requests from one core to one line complete in the order they
  were sent.
* INVAL tells the core that the line has left the slice (taken by a
  probe, a snoop that invalidates, an eviction, or a store to a shared
  line, which gives up the shared copy before asking for ownership). The
  core must drop its L1 copy. The L1 is inclusive in the slice and holds
  only clean data, because it is store-through.
* An INVAL is never sent ahead of load data that is already queued for the
  core. All responses leave in the order in which the slice produced them.
* The slice returns one line to its core every four cycles when the core
  streams hits and no event (PROBE, NOTICE, INSTALL or snoop) reaches the
  slice. An event takes the lookup pipeline ahead of a waiting core
  request, but the slice counts the cycles in which events keep the
  request out, by their slots and by the set and tag-write interlocks of
  the lookup pipeline, and lets the request go by its fourth such cycle.
  Events therefore delay a core request that nothing else holds back by
  at most three cycles.

Crossbar port (slice to top)
============================

Every crossbar signal is timed to ``clk`` and registered on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir (slice)
     - Width
     - Description
   * - ``xbar_slice_id``
     - in
     - 3
     - The slice's number, tied at the top.
   * - ``xbar_ready``
     - out
     - 1
     - The slice is out of reset and has finished its sweep. The top sends
       nothing to the slice and grants it no credit while this is low.
       ``core_ready`` rises one cycle later and falls in the same cycle.
   * - ``xbar_req_valid``, ``xbar_req``
     - out
     - 1, 64
     - Requests to the ordering point (PROBE, SPILL).
   * - ``xbar_ans_valid``, ``xbar_ans``
     - out
     - 1, 16
     - Answers to PROBE, NOTICE and snoop events.
   * - ``xbar_dout_valid``, ``xbar_dout``, ``xbar_dout_tag``
     - out
     - 1, 128, 12
     - Data beats of lines leaving the slice. Each needs a data credit.
   * - ``xbar_dout_credit``
     - in
     - 1
     - One data-beat credit. The top holds four beats for each slice.
   * - ``xbar_evt_valid``, ``xbar_evt``
     - in
     - 1, 64
     - Ordered events. Each needs an event credit.
   * - ``xbar_evt_credit``
     - out
     - 1
     - One event credit. The slice queues four events and grants their
       four credits, one a cycle, after ``xbar_ready`` rises.
   * - ``xbar_din_valid``, ``xbar_din``, ``xbar_din_tag``
     - in
     - 1, 128, 8
     - Data beats of lines arriving at the slice. Always accepted, because
       each has a receive-buffer entry reserved.
   * - ``xbar_fill_credit``
     - out
     - 1
     - One receive-buffer entry freed (a fill credit).
   * - ``xbar_miss_valid``, ``xbar_miss_set``
     - in
     - 1, 8
     - Set index of a cluster miss (a read from the mesh), broadcast to
       every slice.
   * - ``xbar_rx_mode``
     - out
     - 2
     - Bit 1 enables the receive-leader sets, bit 0 puts the follower sets
       in receive mode.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 2, 32
     - Register access from the top.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - Register response.

Request ``xbar_req`` (slice to top):

.. list-table::
   :header-rows: 1

   * - Bits
     - PROBE (type 1)
     - SPILL (type 2)
   * - 63:61
     - 1
     - 2
   * - 60
     - unique (a store miss)
     - dirty
   * - 59
     - upgrade (the slice gave up a shared copy to store)
     - write-back only (the line may not be spilled)
   * - 58:57
     - 0
     - spill queue entry
   * - 56:55
     - 0
     - MESI state of the line
   * - 54
     - 0
     - 0
   * - 53:52
     - miss table entry
     - 0
   * - 34:0
     - line
     - line

A slice has at most one PROBE and one SPILL at the top that have not been
ordered. It sends the next PROBE after the NOTICE of the previous one, and
the next SPILL after the SPILL_GO of the previous one or after its own
answer that withdrew it, in a later cycle than that answer.

Answer ``xbar_ans`` (slice to top), one for every PROBE, NOTICE,
SNOOP_INV and SNOOP_SHARE event:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - transaction
   * - 11
     - hit
   * - 10:9
     - state the slice held
   * - 8
     - data follows (four beats on ``xbar_dout``)
   * - 7:6
     - where the line was found: 0 arrays, 1 receive buffer, 2 spill queue
   * - 5:4
     - spill queue entry, when found there
   * - 3
     - a shared copy was dropped for a unique probe. The answer is then a
       miss, and bits 7:6 and 5:4 name where the copy was found.
   * - 2:0
     - 0

A slice may answer events out of their order of arrival. A probe or
snoop of a line of its own miss that waits in its receive buffer is
answered after the install, and later events may be answered first.

Data beat tag ``xbar_dout_tag`` (slice to top): [11:8] destination (0 to
7 a slice, 8 the mesh), [7:4] transaction, [3:2] beat, [1:0] state.
Data beat tag ``xbar_din_tag`` (top to slice): [7:4] transaction, [3:2]
beat, [1:0] state.

Event ``xbar_evt`` (top to slice):

.. list-table::
   :header-rows: 1

   * - Type [63:61]
     - Name
     - Fields
   * - 1
     - PROBE
     - [60:57] transaction, [56:53] requester, [52] unique, [34:0] line
   * - 2
     - NOTICE
     - [60:57] transaction, [52] unique, [51:50] miss table entry, [34:0] line
   * - 3
     - SNOOP_INV
     - [60:57] transaction, [34:0] line
   * - 4
     - SNOOP_SHARE
     - [60:57] transaction, [34:0] line
   * - 5
     - INSTALL
     - [60:57] transaction, [49:48] state, [34:0] line
   * - 6
     - SPILL_GO
     - [60:57] transaction, [56:53] destination (0 to 7 a slice, 8 the
       mesh, 15 drop), [51:50] spill queue entry

Event fields that this table does not list carry no meaning, and the
slice ignores them.

Registers ``cfg_*``: the top sends one access at a time and the slice
answers each with ``cfg_ack`` (and ``cfg_rdata`` for a read) two cycles
after ``cfg_valid``.

Mesh port
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mesh_ready``
     - out
     - 1
     - The cluster is out of reset and every slice has swept.
   * - ``mesh_out_hdr_valid``, ``mesh_out_hdr``
     - out
     - 1, 64
     - Requests and snoop answers to the mesh.
   * - ``mesh_out_hdr_credit``
     - in
     - 1
     - One outbound header credit, granted by the mesh.
   * - ``mesh_out_data_valid``, ``mesh_out_data``, ``mesh_out_data_tag``
     - out
     - 1, 128, 8
     - Data beats of write-backs and snoop answers.
   * - ``mesh_out_data_credit``
     - in
     - 1
     - One outbound data credit, granted by the mesh.
   * - ``mesh_in_hdr_valid``, ``mesh_in_hdr``
     - in
     - 1, 64
     - Fills and snoops from the mesh.
   * - ``mesh_in_hdr_credit``
     - out
     - 1
     - One inbound header credit. The cluster grants four and returns the
       credit of every header it takes, FILL or snoop.
   * - ``mesh_in_data_valid``, ``mesh_in_data``, ``mesh_in_data_tag``
     - in
     - 1, 128, 6
     - Fill data beats.
   * - ``mesh_in_data_credit``
     - out
     - 1
     - One inbound data credit. The cluster queues eight beats.

Outbound header ``mesh_out_hdr``:

.. list-table::
   :header-rows: 1

   * - Type [63:61]
     - Name
     - Fields
   * - 1
     - READ_SHARED
     - [59:56] transaction, [34:0] line
   * - 2
     - READ_UNIQUE
     - [59:56] transaction, [34:0] line
   * - 3
     - UPGRADE
     - [59:56] transaction, [34:0] line
   * - 4
     - WRITEBACK
     - [59:56] transaction, [34:0] line. Four data beats follow.
   * - 5
     - SNOOP_ANSWER
     - [59:56] snoop id, [55] the cluster held the line, [54] four data
       beats follow, [34:0] line

Bits 60 and 53 to 35 of an outbound header belong to no field and are
always driven 0.

Outbound data tag ``mesh_out_data_tag``: [7] 0 for a write-back, 1 for a
snoop answer, [6] 0, [5:2] transaction or snoop id, [1:0] beat.

Inbound header ``mesh_in_hdr``:

.. list-table::
   :header-rows: 1

   * - Type [63:61]
     - Name
     - Fields
   * - 1
     - FILL
     - [59:56] transaction, [55:54] state (S, E or M). Four data beats
       follow.
   * - 2
     - SNOOP_INV
     - [59:56] snoop id, [34:0] line
   * - 3
     - SNOOP_SHARE
     - [59:56] snoop id, [34:0] line

Bits outside a type's listed fields are ignored, the line bits of a FILL
among them.

Inbound data tag ``mesh_in_data_tag``: [5:2] transaction, [1:0] beat.

The mesh must:

* answer every READ_SHARED, READ_UNIQUE and UPGRADE with exactly one FILL
  and its four beats. UPGRADE only tells the home that the cluster held
  the line shared. The fill always carries the line, so an upgrade whose
  shared copy was invalidated by an earlier snoop completes as a read for
  ownership.
* handle the messages of one line in the order in which they leave the
  cluster, so that a read or snoop answer sent after a write-back of the
  same line sees the written data.
* always return write-back credits, so a write-back never waits on a read.
* have at most sixteen snoops open, with distinct ids.
* send no part of a FILL for a line while a snoop of that line that it
  sent before the FILL's header and first beat is still open, that is,
  until the snoop's SNOOP_ANSWER and any data beats have arrived; a FILL
  once begun is completed. When beats of a FILL precede its header, send
  no snoop of that line until the header.
* grant at most 31 outstanding credits of each outbound kind.

The cluster sends a WRITEBACK or SNOOP_ANSWER header at least one cycle
before the first of its data beats. Inbound fill beats may arrive before
their FILL header, and wait in arrival order until it has been taken.
Beats of different fills may interleave on ``mesh_in_data``, each named by
its transaction and beat.

Register port
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rp_req``
     - in
     - 1
     - Request, held until ``rp_ack`` rises.
   * - ``rp_write``
     - in
     - 1
     - 1 for a write.
   * - ``rp_addr``
     - in
     - 8
     - [7:4] target (0 to 7 a slice, 8 the top), [3:0] register.
   * - ``rp_wdata``
     - in
     - 32
     - Write data, held with ``rp_req``.
   * - ``rp_ack``
     - out
     - 1
     - The access is done. Held until ``rp_req`` falls.
   * - ``rp_rdata``
     - out
     - 32
     - Read data, valid while ``rp_ack`` is high.
   * - ``rp_error``
     - out
     - 1
     - The access failed, valid while ``rp_ack`` is high.

The handshake is four-phase on ``reg_clk``: the requester raises
``rp_req`` with address and data held, the cluster raises ``rp_ack``,
the requester lowers ``rp_req``, and the cluster lowers ``rp_ack``.
An access to targets 9 to 15 ends with ``rp_error``. While the core
domain is in reset, a pending access ends with ``rp_error`` and a new one
is answered at once with ``rp_error``. An access whose acknowledge had
reached the register side before the core reset was seen ends normally,
and a write so acknowledged is then undone by the reset. The register
side takes the core domain to be in reset until the fourth rising edge of
``reg_clk`` after the core domain has left reset, so an access first
sampled at or before that edge ends with ``rp_error``.

The register domain is in reset from the fall of ``reg_rst_n`` to the
second rising edge of ``reg_clk`` after its rise (the two stages of its
synchronizer), and samples ``rp_req`` from the third edge. A request that
is high at every edge of the reset is taken as held through it and is
ignored, with ``rp_ack`` low and no access made, until ``rp_req`` has been
low at an edge. A new access may be raised from the first rising edge of
``reg_clk`` after ``reg_rst_n`` rises, or earlier if ``rp_req`` was low at
an edge of the reset. If ``reg_rst_n`` rises within the synchronizer's
recovery time before an edge, that edge does not count.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Target
     - Register
     - Bits
     - Reset
     - Description
   * - slice n, 0
     - ``CTRL``
     - [0] ``spill_en``, [1] ``rx_disable`` (stepping B only)
     - 1
     - ``spill_en`` at 0 stops the slice from spilling. Victims are then
       written back or dropped. ``rx_disable`` at 1 keeps the slice out of
       receive mode. Bits [31:2] are unused, read as 0 and are not stored,
       and so is bit 1 in stepping A.
   * - slice n, 1
     - ``STATUS``
     - [9:0] policy counter, [11:10] ``xbar_rx_mode``, [12] ready
     - 0x9FF
     - Read only, live values. Writes are ignored. The counter resets to
       0x1FF and ``xbar_rx_mode`` to 2, and ready rises after the sweep.
   * - top, 0
     - ``ID``
     - [31:0]
     - 0x4C320001
     - Read only.
   * - top, 1
     - ``STATUS``
     - [7:0] ``xbar_ready`` of each slice, [8] ``mesh_ready``
     - 0
     - Read only.

Other registers of a valid target read as 0 and ignore writes.

In stepping B, ``rx_disable`` resets to 0 and reads back. While it is 1 the
slice's ``xbar_rx_mode`` is 0, so the top chooses it as the receiver of no
spill, in its receive-leader sets as in its follower sets. Every spill
ordered after the write's ``rp_ack`` sees the new value. A spill ordered
to the slice before that still arrives and is installed. ``STATUS`` keeps
showing the policy unit's receive mode in bits [11:10], whatever
``rx_disable`` holds.

Coherence protocol
==================

The cluster holds at most one copy of a line, in one slice, and that
copy's MESI state is the cluster's state toward the mesh. The ordering
point in the top serializes every cluster event on a line: probes, spills,
write-backs and mesh snoops. It keeps a table of sixteen open
transactions; the transaction number travels with every event, answer and
data beat.

Transactions
------------

PROBE (a local miss)
  The slice allocates a miss table entry and sends PROBE. The top orders
  it only when it can reserve a fill credit of the requester, has an
  event credit at every slice and has two free transaction entries, so at
  most fifteen probes are open. It then sends PROBE to the seven other
  slices and NOTICE to the requester, in the same cycle. Every slice
  answers, the requester for itself.

  * A remote slice that holds the line (arrays, receive buffer or spill
    queue) answers hit, invalidates its copy, sends INVAL to its core and
    sends the line with its state to the requester. For a unique probe a
    shared copy is not moved: the holder drops it and answers miss with
    bit 3 set.
  * The requester answers hit if the line is in its own arrays or receive
    buffer, which happens when a spill ordered to it earlier has arrived.
    The top then closes the transaction without data and returns the
    reserved fill credit itself. If the line is in the requester's own
    spill queue, the requester answers hit from the spill queue, the
    spill is withdrawn, and the slice moves the line into the reserved
    receive-buffer entry itself.
  * A hit from a spill-queue entry withdraws that entry's SPILL at the
    ordering point in the same cycle in which the answer is taken.
  * When every slice misses, the top sends READ_SHARED (a load), or for a
    unique probe UPGRADE if a shared copy was dropped and READ_UNIQUE
    otherwise. It broadcasts the set index on ``xbar_miss_*``. The fill
    goes to the requester.
  * The transaction closes when every answer is in and the last beat of
    the line has left the top toward the requester, or when every answer
    is in and it is settled without data. A beat that has left the top
    reaches the slice before any event that is ordered later.
  * The slice assigns a receive-buffer entry to a NOTICE or INSTALL in the
    cycle in which it captures the event from ``xbar_evt``, not when the
    event leaves its event queue, so beats that arrive before the event
    is processed always have an entry.
  * A returned line is installed only after the slice has answered its
    NOTICE.

SPILL (a victim leaving a slice)
  A victim is spilled when its set is in spill mode for that slice,
  ``spill_en`` is 1 and its spilled-in bit is clear. Otherwise a dirty
  victim is sent as SPILL with write-back only set, and a clean one is
  dropped in the slice without a request. Every victim sends INVAL to
  the slice's core.

  The top orders a spill by picking a receiver: the next slice after the
  previous receiver (slice 7 after reset, so the search starts at slice
  0), round robin, other than the spiller, that receives
  the set and has an unreserved fill credit. It takes that credit, sends
  INSTALL to the receiver and SPILL_GO with the receiver's number to the
  spiller, in the same cycle. With no receiver (or write-back only), a
  dirty line gets SPILL_GO to the mesh and a WRITEBACK header, and a clean
  one gets SPILL_GO with destination 15 and no transaction stays open.
  The transaction closes when the last beat has left the top. Until the
  order point the spiller answers for the line, after it the receiver
  does.

SNOOP (from the mesh)
  The ordering point sends SNOOP_INV or SNOOP_SHARE to all eight slices.
  A holder of the line answers hit. SNOOP_INV invalidates the copy (and
  the core's L1 copy) wherever it is. SNOOP_SHARE turns an M or E copy in
  the arrays into S, and drops a copy in the receive buffer or spill
  queue. A dirty copy sends its four beats to the mesh. The top sends one
  SNOOP_ANSWER once all eight answers are in.

Ordering rules
--------------

* The ordering point orders one event a cycle. Mesh snoops go first, then
  the slices' PROBE and SPILL requests in round robin.
* A PROBE, SPILL or snoop to a line with an open transaction is held,
  with one exception: a snoop is never held behind a probe whose FILL
  header has not yet arrived from the mesh. That snoop is ordered and
  answered by whoever holds the line at its order point (nobody, in that
  case). Once the FILL header has arrived, a snoop of the line is held
  until the fill has been delivered, because the mesh ordered the fill
  first.
* A write-back transaction stays open until its last beat has left the
  mesh port, so a later read or snoop answer for that line always leaves
  after the written data.
* Events to a slice arrive in the order in which they were ordered. An
  INSTALL therefore reaches the receiver before any later probe of that
  line. Only data beats wait for the output arbiters.
* The top's output arbiter for each slice alternates data beats of
  returning lines (probe hits and fills) and incoming spills, decided by
  one return-turn signal. In stepping B a returning line goes first
  whenever the slice has fewer than two unreserved fill credits. Both
  classes then hold a receive-buffer entry each, so with three entries
  that is every time both wait.

Fill credits
------------

Each slice has ``RECV_LINES`` receive-buffer entries (three). The top
counts the free ones as the slice's fill credits, starting from zero and
granted by ``xbar_fill_credit`` after ``xbar_ready`` rises. There is
exactly one return for every reservation:

.. list-table::
   :header-rows: 1

   * - Reservation
     - Returned by
   * - PROBE ordered, line returned
     - the slice, when the line is written into the arrays or handed on
       to a probe or snoop
   * - PROBE ordered, settled without data (requester hit itself in its
       arrays or receive buffer)
     - the top, when the transaction closes
   * - PROBE ordered, requester hit itself in its spill queue
     - the slice, when the moved line is written into the arrays
   * - INSTALL
     - the slice, when the line is written into the arrays or handed on

A spill takes only a credit that no probe has reserved, so a returning
line always has an entry.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A core request matches a line in the slice's spill queue,
       receive buffer or miss table
     - It waits and is retried until the match is gone. A request is
       never served from the spill queue.
   * - A probe or snoop arrives at a slice in the cycle in which the
       same line's install of a spilled line from the receive buffer would
       start
     - The probe is answered from the receive buffer and the install is
       cancelled, unless another event has already held the install back;
       then the install starts and the probe finds the line in the arrays.
       This compare and cancel take one cycle.
   * - A probe or snoop meets a returned line of the slice's own miss that
       holds all four beats, or a line that the requester is moving from
       its spill queue into its receive buffer
     - The line is installed first and serves the miss, and the probe or
       snoop then finds it in the arrays. Later events of other lines may
       be answered first. A miss therefore always
       completes once its line has arrived, and two slices that miss on
       one line cannot take it from each other for ever.
   * - Two operations to one set in the lookup pipeline
     - The second does not start until the first has written its tags.
   * - A probe and a spill request for one line in consecutive cycles
     - Whichever is ordered first wins. If the probe is first and hits the
       spill queue, the spill is withdrawn in the same update.
   * - A mesh snoop and the cluster's own read of one line
     - A snoop that arrives before the FILL header is ordered first and
       misses everywhere, and the fill then installs normally. A snoop
       that arrives after the FILL header waits until the fill has been
       delivered, and then finds the line in the requester.
   * - A snoop and the cluster's probes compete for the transaction table
     - A probe leaves one entry free, so a snoop is always ordered, even
       when every open probe waits for a fill that the mesh holds behind a
       snoop.
   * - A snoop and a write-back of one line
     - The snoop waits until the write-back data has left the mesh port.
   * - Two slices ask for one line
     - The first ordered gets the line from wherever it is. The second is
       held until the first has closed, then takes the line from the
       first.
   * - A probe reaches a slice whose output arbiter is busy
     - Install headers are on the ordered event channel, so the probe
       sees the install. Only data waits.
   * - A unique probe finds a shared copy in a spill-queue entry whose
       SPILL is already at the top
     - The copy is dropped and the probe is answered miss with bit 3 set,
       which does not withdraw the SPILL. The entry stays until its
       SPILL_GO. If that names a slice, the four beats carry state I, and
       the receiver installs nothing and returns the fill credit.
   * - Another slice's probe or a snoop takes a returned line from the
       requester's receive buffer before all its beats have arrived
     - The miss stays open and the requester sends a new PROBE for it.
       The ordering rules and the mesh's rule on fills behind open snoops
       (section Mesh port) leave no such case, and the slice keeps the
       path as a guard.
   * - Two register accesses
     - The register port takes one access at a time by its handshake.
