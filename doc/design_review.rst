=========================
Lurio-L2 design review
=========================

The plan of Lurio-L2 was reviewed before any design work, against the
requirements and the plan alone. The review looked for three kinds of
failure across the whole design: ordinary operation (O), limits, errors
and mode changes (E), and budgets (B). Every finding came with a concrete
failing case, and the specification now carries each fix. No requirement
was eased.

A second review covered the protocol and reset rules as the
specification took shape, and later changes to the architecture are
reviewed the same way. Those findings follow the first table.

Runs are named by the testbench plusarg that selects them. The message
model and the pipeline model are the two Murphi models of the protocol.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A probe invalidates line X in L3 while a core LOAD of X has read
       the old tag word one cycle earlier. The LOAD hits and writes X
       back valid, so two slices own X. Two stores to one chunk a cycle
       apart lose the first store's bytes. The single-port macros also
       cannot read while L3 writes.
     - serious
     - L0 starts no op on a set held in L2 or L3, and starts nothing in a
       cycle in which L3 writes.
     - pipeline model, ``+test=races`` (back-to-back same-set load,
       store and probe)
   * - O2
     - Set dueling counted local misses only. A receiving slice always
       sees more local misses and a spilling one never fewer, so every
       counter drifts to spill and half the set indices have no
       receiver.
     - serious
     - The top broadcasts the set index of every cluster miss, and each
       slice counts those in its own leader sets, from every slice.
     - ``+test=spill`` (one large and seven small working sets, counters
       and modes read through ``STATUS``)
   * - O3
     - A slice's miss was not checked against its own spill queue,
       receive buffer or an install ordered to it. Slice 3 spills dirty
       X, misses on X, the other seven miss and the mesh returns stale
       X, so two copies exist.
     - serious
     - Core requests compare with the spill queue, receive buffer and
       miss table in L2. The requester gets a NOTICE with the broadcast
       and answers for itself, so an install ordered earlier serves its
       miss.
     - message model, ``+test=spill`` (re-reference of a spilled line),
       ``+test=races`` (spill into a slice with an open miss)
   * - O4
     - Clusters P and Q both hold X shared and both ask for ownership.
       P's ordering point holds Q's snoop while P waits on a home that
       serves one transaction per line, so neither finishes.
     - serious
     - A mesh snoop is never held behind the cluster's own mesh request.
       An upgrade whose copy was invalidated completes as a read for
       ownership.
     - message model with a mesh that serializes per line,
       ``+test=snoop`` (crossing upgrade and snoop)
   * - O5
     - A probe takes X from slice 4's spill queue. The held spill of X is
       then ordered, takes slice 6's credit, and either never sends data
       (the credit is lost and core 6 stalls) or sends a stale copy.
     - serious
     - A hit from a spill-queue entry withdraws that spill at the
       ordering point in the same update that closes the probe or snoop.
     - message model, ``+test=races`` (probe and spill of one line one
       cycle apart)
   * - O6
     - An invalidation could overtake load data queued for the core.
     - minor
     - An INVAL is queued behind load data already queued for that core.
     - bench check of the core response order in every run
   * - O7
     - Eight cores missing every four cycles ask 1.75 probe reads a cycle
       of each pipeline, so remote hits cannot return a line every four
       cycles.
     - minor
     - The four-cycle target is measured on local hits. Remote-hit
       return is reported as its own figure.
     - ``+test=workload`` (``line_return_cycles``), ``+test=probe``
       (``remote_return_cycles``)
   * - O8
     - A slice could be chosen to receive its own spill.
     - minor
     - Receiver selection skips the spiller.
     - assertion in receiver selection, ``+test=spill``
   * - E1
     - Slice 5's output arbiter is busy with a fill. A spill of dirty X
       to slice 5 is ordered in cycle 10 but its header waits, a probe
       ordered in cycle 11 reaches slice 5 first and misses, and the
       mesh supplies stale X. Stepping B's priority removes any bound on
       the wait.
     - serious
     - INSTALL headers travel on the ordered event channel with the
       probes, and the receive entry is reserved at the order. Only data
       beats wait for the arbiter.
     - message model, ``+test=races`` (busy arbiter, probe one cycle
       behind an install)
   * - E2
     - Slices 0 and 1 fill their receive buffers with spills. Each has a
       probe hit for the other stuck in its output register, and neither
       pipeline can install, so both stop.
     - serious
     - The top reserves a fill credit when it orders a probe or mesh
       read. Spills take only unreserved credits, and victims that cannot
       be spilled go to the mesh, which always accepts write-backs.
     - message model deadlock check with ``RECV_LINES`` at 1 and 2,
       ``+test=stress +seed=N`` at 3 (the bench has not run at 1)
   * - E3
     - During a core-domain reset alone the mesh sends a snoop and a
       fill. Both are dropped, and after reset the two sides' credit
       counts disagree.
     - serious
     - Each link has a ready output, low during reset and the sweep. The
       partner sends nothing and zeroes its credits while it is low, and
       credits are granted afresh.
     - ``+test=reset`` (``rst_n`` alone in mid-traffic, an access in the
       first cycle after)
   * - E4
     - A register read completes with ``rp_ack`` high, then ``rst_n``
       clears the data and the acknowledge before the register side has
       sampled them. The read returns 0, or after a short pulse the held
       request is served twice.
     - serious
     - Each reset is synchronized into the other domain. The register
       side ends a pending access with an error during a core reset, and
       the core side ignores a request until it has seen it low.
     - ``+test=reset`` and ``+test=regs`` (each domain reset during
       register traffic)
   * - E5
     - The tag macros were never cleared. From an all-ones start every
       way looks valid, and the first miss writes back a line of ones.
     - serious
     - After ``rst_n`` the slice sweeps both tag macros to invalid (256
       cycles) and grants no credit until then.
     - four-state reset simulation from all-ones and random starts,
       bench check that no credit or ready appears before the sweep ends
   * - E6
     - Receive-buffer depth against the return rate.
     - minor
     - Handled under B1.
     - as B1
   * - E7
     - A held spill outliving its line.
     - minor
     - Handled under O5.
     - as O5
   * - B1
     - Each credit for a line returning through the crossbar was reused
       every 9 cycles, so two entries gave one line per 4.5 cycles.
     - serious
     - The credit loop is held to 8 cycles by returning the credit when
       the line is written into the arrays. The 4.0 target is measured
       on local hits, and remote-hit return is reported with the depth
       that the sizing rule gives.
     - ``+test=workload`` and ``+test=probe``, both figures in the
       specification (section Verification)
   * - B2
     - About 370 um of unbuffered M6 across a slice gives 327 to 346 ps
       of slew at SS against the 320 ps limit, and mesh nets climbing on
       M7 over slice 3 reach 420 ps. The top cannot place cells over a
       slice.
     - serious
     - First fixed by feedthrough buffers inside the slice, later
       replaced by the spine route (C1 below).
     - as C1
   * - B3
     - The way mux and the data output register in one cycle take about
       1,010 to 1,090 ps at SS with RVT cells against 909 ps.
     - minor
     - Beat 0 goes to the output register one cycle after the line
       register, so the round trip was 9 of 10 cycles, and it is 10 of 10
       since the two-cycle order decision (C3). The way-mux path takes
       low-threshold cells.
     - placed timing of the slice, ``+test=probe``
       (``probe_round_trip_cycles``)
   * - B4
     - The core-port budget forgot the top's port buffer. An output that
       just meets 360 ps in the slice misses the cluster pin by about
       43 ps.
     - minor
     - The slice's core-port budget is 360 ps plus 45 ps for the top
       buffer and strip wire, 405 ps in the slice's constraints.
     - cluster timing at the core ports, flat timing across both levels
   * - B5
     - With the grants built separately, stepping B's first change needs
       five gates per arbiter, 40 in all against 30.
     - minor
     - A's arbiter decides both grants from one ``return_turn`` net, so
       the change is one OR term per arbiter. The count is taken on A's
       netlist before tape-out.
     - gate count of the stepping B script

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A store is served from a spill-queue entry, and the top then drops
       that line as clean, so the store is lost.
     - serious
     - Fixed in the specification and the interface note. A core request
       is never served from a spill-queue entry. It waits until the entry
       has left or been withdrawn and then looks up again.
     - pipeline model, ``+test=races``
   * - S2
     - A snoop answer overtakes the write-back of the same dirty line, and
       the home sees old data.
     - serious
     - Fixed. A write-back transaction stays open until its last beat has
       left the mesh port, so later snoops and reads of the line are
       ordered after it, and the mesh keeps the order of one line's
       messages.
     - message model, ``+test=snoop``, ``+test=mesh``
   * - S3
     - Fill credits are lost when an install is cancelled or a reserved
       return never comes, and the slice's fills stop.
     - serious
     - Fixed. Every reservation has exactly one return, by the slice when
       an entry is installed or handed on, and by the top when a probe
       closes without a returning line (the fill-credit table of the
       interface note).
     - message model, fill-credit counter assertions in the top,
       ``+test=stress +seed=N``
   * - S4
     - An asynchronously asserted reset of one domain feeds running logic
       of the other, which can go metastable or see a partial reset.
     - serious
     - Fixed. Each reset indication passes a synchronizer and two further
       plain flops, running logic uses only their output, and short
       resets are stretched.
     - clock-domain crossing check, ``+test=reset``
   * - S5
     - After a core-domain reset alone, old L1 lines and old mesh fills
       remain in use.
     - serious
     - Fixed in the interface. Each core invalidates its L1 and abandons
       its open requests when ``core_ready`` falls, and the mesh discards
       everything owed from before ``mesh_ready`` fell.
     - ``+test=reset`` with partner models that obey the rule

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The mesh nets cross slices 2 and 3 on the M6 bands through
       feedthrough buffers on ``ft_`` pins. Every copy of the hardened
       slice then carries those buffers and pins, used or not, and the
       paths through them are timed only flat, because neither level
       holds both ends.
     - minor
     - The slice has no ``ft_`` pins. The mesh nets and the event
       channels run in the spine with repeaters there, and the spine
       grows from about 100 to 112 um to hold them (2,443 wires). The
       M6 bands stay free for the top as the requirements ask, laid
       against the slice's long edges.
     - the top's slew check and its longest unbuffered segment after
       placement, flat timing across both levels
   * - C2
     - With a registered arbitration stage ahead of the array read, the
       remote macros would read one cycle later. The probe round trip,
       10 of 10 cycles since C3, would then take 11.
     - minor
     - L0 drives the macro address and chip enables from a mux of
       registered sources, so the macros read in the cycle after the
       crossbar input register (cycle 5 of the round trip table in the
       specification).
     - ``+test=probe`` (``probe_round_trip_cycles``), placed timing of the
       slice from the event input register to the macro pins
   * - C3
     - The ordering point picked among 17 candidates, selected the line,
       compared it with 16 open transactions, checked the credits and
       updated the counters from its decision, all in one cycle.
       Synthesis put that path 237 ps over the 909 ps cycle and the
       second cluster placement 95 ps over.
     - serious
     - The decision takes two cycles. The first picks a candidate and
       registers its slot and line, and the second checks it against the
       registered table and the credits and orders it. The probe round
       trip becomes 10 of its 10 cycles.
     - ``+test=probe`` (``probe_round_trip_cycles`` 10 on the RTL of
       806eb04). The two-cycle decision has not been placed yet, so its
       timing in the layout is open.
   * - C4
     - Core 1 and a second core load X. The fill of X reaches slice 1's
       receive buffer, and the second slice's probe is ordered before
       slice 1 installs it, so slice 1 answers from the buffer and probes
       again. The line then waits in the second slice's buffer when slice
       1's new probe arrives, and so on. Neither miss finishes. In the receiver run core 1's LOAD of
       line 2051 stayed open for 4,000 cycles (run slice-signoff-2). The
       message model had left this starvation unchecked.
     - serious
     - L0 holds a probe or snoop of a line that waits in a full
       receive-buffer entry of the slice's own miss until that install
       has started. The miss is served first, and the event then finds
       the line in the arrays. The resend of a PROBE stays as a guard.
     - ``+test=receiver`` (one line from seven cores, with and without
       stores), which passes with every other run on the RTL of 806eb04
   * - C5
     - The mesh port chose its outbound header, data and tag at the
       spine centre and registered them only at the east end, 780 um
       away, so one cycle held 300 to 600 ps of logic and the whole
       wire. The first cluster placement missed by 410.0 ps there, and
       by up to 79.9 ps on east-end registers reset straight from the
       synchronizer at the centre (run cluster-place-1).
     - serious
     - The header and tag wait a cycle in a stage at the centre, the
       pin registers copy their stages without logic, and each mesh
       credit is registered again at the centre. The 17 pin registers
       reset from a flop of their own. The header leaves one cycle later
       and still leads its first beat.
     - runs cluster-place-2 and -3 (no mesh output among the failing
       ends), ``+test=mesh``, ``+test=snoop``
   * - C6
     - The top ORed the eight ``cfg_rdata`` buses under their acknowledges
       into one register at the centre, so the wire from the far slices
       (up to 660 um) and the select shared a cycle. Placement missed by
       164.4 ps on it, the worst path (run cluster-place-2).
     - minor
     - Each slice's answer goes straight from its pins into an input
       register of its own in the register port, and the select comes
       after those registers. The acknowledge arrives one cycle earlier,
       which the handshake absorbs.
     - run cluster-place-3, ``+test=regs``
