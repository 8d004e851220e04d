=============================================================
bench-mends-1: two hangs, a lost dirty line and a re-served write
=============================================================

Simulation at the cluster pins and at the slice's crossbar port found
five faults in the RTL of 7f3b266 on legal inputs, and one gap in the
shift constraints. Each fault now has a testbench test, and each test was
run on the RTL of 7f3b266, where it fails, and on the mended RTL of
ccbe413, where it passes. The runs are sign-off's bench check
(``signoff run CONFIG --only design,bench -j 4``) at both levels.

Faults and mends
----------------

* Inbound header credits. A mesh snoop that waited for a transaction
  entry or for the fill of its line kept its header credit, so sixteen
  open reads and four early snoops, or early beats of three fills and four
  snoops, left the mesh no credit for the FILL that would free them. The
  snoop queue now holds all sixteen snoops the mesh may have open and
  every header returns its credit when taken. A probe is ordered only
  while a second table entry is free, because the mesh may hold a fill
  behind its own snoop of the line. The interface note gains the mesh's
  duty not to send a snoop of a line between a FILL's first beat and its
  header.
* Event credits. A probe or snoop held at L0 behind the slice's own full
  fill blocked the event queue, while that fill's install waited for a
  spill-queue entry that only a SPILL_GO, needing an event credit of the
  same slice, could free. The held event now moves to the tail of the
  queue and keeps its credit.
* A line moving from the slice's own spill queue into its receive buffer
  was visible to no compare, so a probe or snoop in that window was
  answered miss and a second copy of a dirty line was fetched from the
  mesh. The receive-buffer entry of such a move now counts as the slice's
  own from the NOTICE on, and events of the line wait for the install.
* A register request held high through a reset of ``reg_rst_n`` alone was
  served again. The register side now starts no access until it has seen
  ``rp_req`` low at an edge of the reset or after it.
* The assertion ``a_out_credits`` fired at 31 outstanding outbound
  credits, which the interface allows. It now fires only on a credit that
  arrives at 31.
* ``scan_en`` was held constant in both modes, so its tree was timed
  nowhere. Both shift constraints now time it over three shift periods,
  and the scan shift simulation asserts that the tester keeps that
  spacing (it fails with the spacing cut to two periods).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - RTL of 7f3b266
     - RTL of ccbe413
   * - ``+test=mesh``
     - sixteen reads, then four snoops before any FILL
     - hang, 16 loads and 4 snoops unanswered after 2,000 cycles
     - pass
   * - ``+test=mesh``
     - early beats of three fills, then four snoops, the first of a line
       whose beats wait
     - hang, 4 loads and 4 snoops unanswered
     - pass
   * - ``+test=mesh``
     - 31 outbound header credits, then 30 header and 31 data credits
     - ``a_out_credits`` fails
     - pass
   * - ``+test=spill``
     - a probe held behind an own fill whose install waits for a full
       spill queue, with one SPILL unordered (eight store offsets)
     - hang in trial 2, two loads open for 1,650 cycles
     - pass
   * - ``+test=races``
     - five victims spilled into one slice, its load of a dirty victim
       and a sixth core's load of it (24 spacings)
     - stale data to core 3 in trial 10, then ``a_one_hit``
     - pass
   * - ``+test=reset``
     - a write held through a ``reg_rst_n`` pulse after its acknowledge
       and 0 to 2 cycles before it, and a write raised 0 to 2 cycles
       after the release
     - ``rp_ack`` rose again with ``rp_req`` high (4 errors)
     - pass

With all mends, every run passes at both levels (cluster 16 of 16 items,
slice 15 of 15) and the figures are unchanged: line return 4 cycles,
probe round trip 10 cycles, remote-hit return 6.48 cycles. The twelve
runs took 34.8 s of simulation together.

The mesh run's first test first waited for sixteen reads at the mesh. With
the spare transaction entry only fifteen go before a fill, so the test now
sends its snoops once the reads have settled.

What the tests leave open
-------------------------

* The races run reaches the window only for receiver delays of 40 to 45
  cycles and sixth-core delays of 10 to 16, and only with loads. Stores
  of the sixth core never reached it.
* The register test sees a second access only through ``rp_ack``. A
  second write that were made without an acknowledge would not be seen.
* The spill run's hang test is directed. The random recipe of one header
  and one data credit with fills 50 to 300 cycles late hung only 2 of
  about 60 seeds on the RTL of 7f3b266 and is not in the bench.
* A wait found by reasoning and not seen in a run remains: a held probe
  keeps its transaction open, and a SPILL needs a free table entry. If
  every one of the fifteen probe entries were a probe held behind an
  install that waits for a full spill queue, and the spare entry were
  taken by a snoop of such a line, no SPILL could be ordered. That needs
  at least six slices in that state at once.
* Neither protocol model reaches these waits: the message model has one
  line and two transactions, and the pipeline model moves a line in one
  step and has no L0 hold.
