// Ordering point of the cluster with its table of open transactions.
module cl_order (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_ready,     // registered xbar_ready
  input  logic [7:0][1:0]  rx_mode,         // registered xbar_rx_mode

  // SLICE REQUESTS, ANSWERS AND EVENTS
  input  logic [7:0]       xbar_req_valid,
  input  logic [7:0][63:0] xbar_req,
  input  logic [7:0]       xbar_ans_valid,
  input  logic [7:0][15:0] xbar_ans,
  input  logic [7:0]       xbar_evt_credit,
  output logic [7:0]       xbar_evt_valid,
  output logic [7:0][63:0] xbar_evt,
  output logic             xbar_miss_valid,
  output logic [7:0]       xbar_miss_set,

  // FILL CREDITS
  input  logic [7:0]       fill_free,       // unreserved fill credit per slice
  output logic [7:0]       fill_take,
  output logic [7:0][1:0]  fill_return,

  // MESH PORT
  input  logic             snoop_valid,
  input  logic             snoop_share,
  input  logic [3:0]       snoop_id,
  input  logic [34:0]      snoop_line,
  output logic             snoop_pop,
  input  logic             fill_valid,
  input  logic [3:0]       fill_txn,
  input  logic [1:0]       fill_state,
  output logic             header_valid,
  output logic [63:0]      header,
  input  logic             header_ready,

  // CROSSBAR
  input  logic [8:0]       last_beat_valid, // beat 3 has left toward a slice or the mesh
  input  logic [8:0][3:0]  last_beat_txn,
  output logic [15:0]      txn_spill,       // transaction is a spill to a slice
  output logic [15:0]      txn_snoop,
  output logic [15:0][3:0] txn_snoop_id,
  output logic [15:0][2:0] txn_requester,
  output logic [15:0]      txn_fill_seen,
  output logic [15:0][1:0] txn_fill_state,
  output logic [15:0]      txn_header_sent
);

  localparam logic [2:0] ReqProbe = 3'd1;
  localparam logic [2:0] ReqSpill = 3'd2;

  localparam logic [2:0] EvtProbe      = 3'd1;
  localparam logic [2:0] EvtNotice     = 3'd2;
  localparam logic [2:0] EvtSnoopInv   = 3'd3;
  localparam logic [2:0] EvtSnoopShare = 3'd4;
  localparam logic [2:0] EvtInstall    = 3'd5;
  localparam logic [2:0] EvtSpillGo    = 3'd6;

  localparam logic [2:0] HdrReadShared = 3'd1;
  localparam logic [2:0] HdrReadUnique = 3'd2;
  localparam logic [2:0] HdrUpgrade    = 3'd3;
  localparam logic [2:0] HdrWriteback  = 3'd4;
  localparam logic [2:0] HdrSnoopAnswr = 3'd5;

  localparam logic [1:0] KindProbe     = 2'd0;
  localparam logic [1:0] KindSpill     = 2'd1;
  localparam logic [1:0] KindWriteback = 2'd2;
  localparam logic [1:0] KindSnoop     = 2'd3;

  localparam logic [1:0] PhaseCollect  = 2'd0;
  localparam logic [1:0] PhaseMesh     = 2'd1;
  localparam logic [1:0] PhaseData     = 2'd2;

  localparam int SnoopSlot = 16; // candidate index of the mesh snoop

  // REQUEST SLOTS
  // A slice has at most one unordered PROBE and one unordered SPILL, so each
  // slot captures straight from the input pins.
  logic [7:0]       probe_valid;
  logic [7:0]       probe_capture;
  logic [7:0]       probe_unique;
  logic [7:0]       probe_upgrade;
  logic [7:0][1:0]  probe_miss;
  logic [7:0][34:0] probe_line;
  logic [7:0]       spill_valid;
  logic [7:0]       spill_capture;
  logic [7:0]       spill_dirty;
  logic [7:0]       spill_wb_only;
  logic [7:0][1:0]  spill_entry;
  logic [7:0][1:0]  spill_state;
  logic [7:0][34:0] spill_line;
  logic [7:0][7:0]  spill_set;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        probe_clk;
    logic        spill_clk;
    logic [38:0] probe_fields;
    logic [40:0] spill_fields;

    assign probe_capture[s] = xbar_req_valid[s] && (xbar_req[s][63:61] == ReqProbe);
    assign spill_capture[s] = xbar_req_valid[s] && (xbar_req[s][63:61] == ReqSpill);

    l2_clock_gate u_probe_gate (
      .clk         (clk),
      .enable      (probe_capture[s]),
      .test_enable (scan_en),
      .gated_clk   (probe_clk)
    );

    l2_clock_gate u_spill_gate (
      .clk         (clk),
      .enable      (spill_capture[s]),
      .test_enable (scan_en),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge probe_clk) begin
      probe_fields <= {xbar_req[s][60:59], xbar_req[s][53:52], xbar_req[s][34:0]};
    end

    always_ff @(posedge spill_clk) begin
      spill_fields <= {xbar_req[s][60:55], xbar_req[s][34:0]};
    end

    assign probe_unique[s]  = probe_fields[38];
    assign probe_upgrade[s] = probe_fields[37];
    assign probe_miss[s]    = probe_fields[36:35];
    assign probe_line[s]    = probe_fields[34:0];
    assign spill_dirty[s]   = spill_fields[40];
    assign spill_wb_only[s] = spill_fields[39];
    assign spill_entry[s]   = spill_fields[38:37];
    assign spill_state[s]   = spill_fields[36:35];
    assign spill_line[s]    = spill_fields[34:0];
    assign spill_set[s]     = spill_fields[7:0];
  end

  // ANSWER INPUT REGISTERS
  logic [7:0]       withdraw;         // hit in the spill queue takes back the SPILL
  logic [7:0]       answer_valid;
  logic [7:0][15:0] answer;
  logic [7:0][3:0]  answer_txn;
  logic [7:0]       answer_hit;
  logic [7:0]       answer_data;
  logic [7:0]       answer_dropped;
  logic [7:0]       answer_in_queue;  // found in the spill queue
  logic [7:0][1:0]  answer_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 8'd0;
    end else begin
      answer_valid <= xbar_ans_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer <= xbar_ans;
  end

  for (genvar s = 0; s < 8; s++) begin : g_answer
    assign answer_txn[s]      = answer[s][15:12];
    assign answer_hit[s]      = answer[s][11];
    assign answer_data[s]     = answer[s][8];
    assign answer_in_queue[s] = answer[s][7:6] == 2'd2;
    assign answer_entry[s]    = answer[s][5:4];
    assign answer_dropped[s]  = answer[s][3];
  end

  // EVENT CREDITS
  // The counter takes the order from the event valid register, a cycle
  // late, so fire does not reach it. The credits left are the count less
  // the event sent in this cycle. The count is cleared while the slice is
  // not ready, and the clamp at zero keeps an event ordered in that cycle
  // from wrapping it.
  logic [7:0]      event_credit;
  logic [7:0][2:0] event_count;   // before the event in event_valid
  logic [7:0][2:0] event_left;
  logic [7:0]      event_free;    // event_left is not zero
  logic [7:0]      event_fire;
  logic [7:0]      event_valid;

  for (genvar s = 0; s < 8; s++) begin : g_event_left
    assign event_left[s] = event_count[s] - 3'(event_valid[s] && (event_count[s] != 3'd0));
  end

  logic [7:0]      event_free_fire;  // next event_free if this cycle's order fires
  logic [7:0]      event_free_hold;
  logic [7:0]      event_free_next;

  for (genvar s = 0; s < 8; s++) begin : g_event_free
    assign event_free_fire[s] = slice_ready[s] && (event_credit[s] || (event_left[s] >= 3'd2) ||
                                                   ((event_left[s] == 3'd1) && !event_target[s]));
    assign event_free_hold[s] = slice_ready[s] && (event_credit[s] || (event_left[s] != 3'd0));
    assign event_free_next[s] = fire ? event_free_fire[s] : event_free_hold[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credit <= 8'd0;
      event_count  <= '0;
      event_free   <= 8'd0;
    end else begin
      event_credit <= xbar_evt_credit;
      event_free   <= event_free_next;
      for (int s = 0; s < 8; s++) begin
        event_count[s] <= slice_ready[s] ? event_left[s] + 3'(event_credit[s]) : 3'd0;
      end
    end
  end

  // PICKED AND CHECKED CANDIDATES
  logic        pick_snoop;
  logic [7:0]  probe_pick;
  logic [7:0]  spill_pick;
  logic        chosen_valid;
  logic [16:0] candidate_pick;  // one-hot (snoop, spills, probes)
  logic        chosen_snoop;
  logic        chosen_probe;
  logic        chosen_spill;
  logic [7:0]  probe_chosen;
  logic [7:0]  spill_chosen;
  logic [7:0]  own;             // the requesting or spilling slice, one-hot
  logic        present;         // still in its slot, not withdrawn

  // TABLE STATE SEEN BY THE ORDERING DECISION
  logic [15:0]       entry_valid;
  logic [15:0]       entry_passable; // probe waiting for its mesh fill
  logic [15:0][34:0] entry_line;

  // CANDIDATES
  logic [16:0]      sleeping;
  logic [16:0][3:0] blocked_by;
  logic             table_free;      // for the checks only
  logic             all_events_free;
  logic             snoop_ready;
  logic [15:0]      request;

  // The table and event summaries of the next cycle are prepared as if the
  // order under check fires, so they do not wait for the decision.
  logic [15:0] entry_close;
  logic [15:0] entry_free;
  logic [15:0] free_rest;     // free entries but the lowest
  logic        two_free;
  logic        three_free;
  logic [7:0]  event_target;
  logic [7:0]  event_early;  // still free after any order
  logic [7:0]  event_single; // free unless this cycle's order takes the last credit

  logic [15:0] free_select;   // lowest free entry, one-hot

  assign entry_free  = ~entry_valid;
  assign free_select = ~entry_valid & (entry_valid + 16'd1);
  assign free_rest   = entry_free & (entry_free - 16'd1);
  assign two_free    = free_rest != 16'd0;
  assign three_free  = (free_rest & (free_rest - 16'd1)) != 16'd0;

  for (genvar s = 0; s < 8; s++) begin : g_event_next
    assign event_early[s]  = slice_ready[s] && (event_credit[s] || (event_left[s] >= 3'd2));
    assign event_single[s] = slice_ready[s] && (event_left[s] == 3'd1);
  end

  logic table_free_fire;
  logic probe_room_fire;
  logic events_free_fire;

  assign table_free       = entry_valid != 16'hFFFF;
  assign all_events_free  = event_free == 8'hFF;
  assign table_free_fire  = two_free || ((entry_free != 16'd0) && !chosen_valid) || (entry_close != 16'd0);
  assign probe_room_fire  = three_free || (two_free && (!chosen_valid || (entry_close != 16'd0)));
  assign events_free_fire = &(event_early | (event_single & ~event_target));

  // READY REGISTERS
  // Each candidate's readiness is registered from the next state of its
  // terms, so the pick starts from flops, and it does not wait for fire.
  // The credits are counted as if the order under check fires, which can
  // only hold a candidate back for a cycle. The candidates picked and
  // checked now are not ready in the next cycle, so the pick never offers
  // the one under check nor one that has just been ordered, and only the
  // one under check can be put to sleep. The snoop queue and the fill
  // credits belong to other modules and join after the register.
  logic [7:0]  probe_valid_fire;
  logic [7:0]  probe_valid_hold;
  logic [7:0]  spill_valid_fire;
  logic [7:0]  spill_valid_hold;
  logic [7:0]  spill_aged_hold;  // in the slot for a cycle, receiver mask ready
  logic [16:0] sleeping_quiet;   // next sleeping unless a conflict is found
  logic [16:0] sleeping_next;
  logic [7:0]  probe_ready;      // all but the fill credit
  logic [7:0]  spill_ready;
  logic        snoop_clear;      // all but a queued snoop

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_ready <= 8'd0;
      spill_ready <= 8'd0;
      snoop_clear <= 1'b0;
    end else begin
      probe_ready <= probe_valid_hold & ~probe_chosen & ~probe_pick & ~sleeping_quiet[7:0] &
                     {8{events_free_fire && probe_room_fire}};
      spill_ready <= spill_aged_hold & ~spill_chosen & ~spill_pick & ~sleeping_quiet[15:8] &
                     event_free_fire & {8{table_free_fire}};
      snoop_clear <= !chosen_snoop && !pick_snoop && !sleeping_quiet[SnoopSlot] && events_free_fire &&
                     table_free_fire;
    end
  end

  assign snoop_ready = snoop_valid && snoop_clear;

  for (genvar s = 0; s < 8; s++) begin : g_ready
    assign request[2 * s]     = probe_ready[s] && fill_free[s];
    assign request[2 * s + 1] = spill_ready[s];
  end

  // PICK
  // Snoops go first, then the slices' requests in round robin.
  logic [15:0] round_robin; // requests at or after the next in turn
  logic [15:0] above;
  logic [15:0] pick;
  logic        pick_any;
  logic        pick_stale;  // spill slot withdrawn or refilled while picked

  assign above      = request & round_robin;
  assign pick       = snoop_ready ? 16'd0 :
                      (above != 16'd0) ? (above & (~above + 16'd1)) : (request & (~request + 16'd1));
  assign pick_snoop = snoop_ready;
  assign pick_any   = snoop_ready || (request != 16'd0);

  for (genvar s = 0; s < 8; s++) begin : g_pick
    assign probe_pick[s] = pick[2 * s];
    assign spill_pick[s] = pick[2 * s + 1];
  end

  assign pick_stale = (spill_pick & (withdraw | spill_capture)) != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 16'hFFFF;
    end else if (pick_any && !pick_snoop) begin
      round_robin <= ~(pick | (pick - 16'd1));
    end
  end

  // PICKED LINE
  logic [34:0] picked_line;

  always_comb begin
    picked_line = pick_snoop ? snoop_line : 35'd0;
    for (int s = 0; s < 8; s++) begin
      if (probe_pick[s]) begin
        picked_line = picked_line | probe_line[s];
      end
      if (spill_pick[s]) begin
        picked_line = picked_line | spill_line[s];
      end
    end
  end

  // CHECK STAGE REGISTERS
  logic        chosen_stale;
  logic [34:0] chosen_line;
  logic [34:0] compare_line;    // copy of chosen_line for the table compare alone
  logic        chosen_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid   <= 1'b0;
      candidate_pick <= 17'd0;
    end else begin
      chosen_valid   <= pick_any;
      candidate_pick <= {pick_snoop, spill_pick, probe_pick};
    end
  end

  l2_clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (pick_any),
    .test_enable (scan_en),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_stale    <= pick_stale;
    chosen_line     <= picked_line;
    compare_line    <= picked_line;
  end

  for (genvar s = 0; s < 8; s++) begin : g_chosen
    assign probe_chosen[s] = candidate_pick[s];
    assign spill_chosen[s] = candidate_pick[8 + s];
    assign own[s]          = probe_chosen[s] || spill_chosen[s];
  end

  assign chosen_snoop = candidate_pick[SnoopSlot];

  // The other fields are read from the slots, which hold them until the
  // request is ordered, and from the head of the snoop queue, which holds
  // it until the pop.
  logic [2:0] chosen_slice;
  logic       chosen_unique;
  logic       chosen_upgrade;
  logic [1:0] chosen_entry;   // miss table entry of a probe, spill queue entry of a spill
  logic       chosen_dirty;
  logic       chosen_wb_only;
  logic [1:0] chosen_state;

  always_comb begin
    chosen_slice   = 3'd0;
    chosen_unique  = 1'b0;
    chosen_upgrade = 1'b0;
    chosen_entry   = 2'd0;
    chosen_dirty   = 1'b0;
    chosen_wb_only = 1'b0;
    chosen_state   = 2'd0;
    for (int s = 0; s < 8; s++) begin
      if (probe_chosen[s]) begin
        chosen_unique  = chosen_unique | probe_unique[s];
        chosen_upgrade = chosen_upgrade | probe_upgrade[s];
        chosen_entry   = chosen_entry | probe_miss[s];
      end
      if (spill_chosen[s]) begin
        chosen_entry   = chosen_entry | spill_entry[s];
        chosen_dirty   = chosen_dirty | spill_dirty[s];
        chosen_wb_only = chosen_wb_only | spill_wb_only[s];
        chosen_state   = chosen_state | spill_state[s];
      end
      if (own[s]) begin
        chosen_slice = chosen_slice | 3'(s);
      end
    end
  end

  assign chosen_probe = probe_chosen != 8'd0;
  assign chosen_spill = spill_chosen != 8'd0;
  assign present      = chosen_valid && !(chosen_spill && chosen_stale) &&
                        ((spill_chosen & ~(spill_valid & ~withdraw)) == 8'd0);

  // LINE CONFLICT
  // The chosen request is compared with the table as registered, which
  // already holds the order of the previous cycle. A request that meets an
  // open transaction sleeps until it closes, so it does not take the
  // ordering slot again in the meantime.
  logic [15:0] conflict_with;
  logic        conflict;
  logic        conflict_sleep;
  logic [3:0]  conflict_index;

  for (genvar e = 0; e < 16; e++) begin : g_conflict
    assign conflict_with[e] = entry_valid[e] && (entry_line[e] == compare_line) &&
                              !(chosen_snoop && entry_passable[e]);
  end

  assign conflict       = conflict_with != 16'd0;
  assign conflict_sleep = present && conflict;

  always_comb begin
    conflict_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (conflict_with[e]) begin
        conflict_index = 4'(e);
      end
    end
  end

  // RECEIVER
  logic       receiver_found;
  logic [2:0] receiver;
  logic [7:0] receiver_select;
  logic       to_receiver;
  logic       receiver_ready;
  logic       fire;

  cl_receiver u_receiver (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_mode         (rx_mode),
    .spill_set       (spill_set),
    .spill_pick      (spill_chosen),
    .credit_free     (fill_free),
    .take            (fire && to_receiver),
    .found           (receiver_found),
    .receiver        (receiver),
    .receiver_select (receiver_select)
  );

  assign to_receiver    = chosen_spill && receiver_found && !chosen_wb_only;
  assign receiver_ready = !to_receiver || ((receiver_select & event_free) != 8'd0);

  // CREDITS
  // The pick saw credits of two cycles before, so they are checked again
  // here from the counters, which already count the previous order. A probe
  // is ordered only while a second entry is free, so that a snoop always
  // finds one. The mesh may hold a fill until its snoop of the line has been
  // answered, and every other kind of transaction closes without a fill.
  logic credits_ready;

  assign credits_ready = (chosen_probe ? two_free : table_free) &&
                         (chosen_spill ? ((own & event_free) != 8'd0) :
                                         (all_events_free && (!chosen_probe || ((own & fill_free) != 8'd0))));

  // ORDER
  logic        allocate;
  logic [1:0]  allocate_kind;
  logic [3:0]  free_index;
  logic [3:0]  spill_destination;

  logic opens_entry;  // the order leaves a transaction open

  assign fire        = present && !conflict && credits_ready && receiver_ready;
  assign opens_entry = !(chosen_spill && !to_receiver && !chosen_dirty);
  assign allocate    = fire && opens_entry;

  always_comb begin
    if (chosen_snoop) begin
      allocate_kind = KindSnoop;
    end else if (chosen_probe) begin
      allocate_kind = KindProbe;
    end else if (to_receiver) begin
      allocate_kind = KindSpill;
    end else begin
      allocate_kind = KindWriteback;
    end
  end

  always_comb begin
    free_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (free_select[e]) begin
        free_index = 4'(e);
      end
    end
  end

  always_comb begin
    if (to_receiver) begin
      spill_destination = {1'b0, receiver};
    end else if (chosen_dirty) begin
      spill_destination = 4'd8;
    end else begin
      spill_destination = 4'd15;
    end
  end

  assign snoop_pop = fire && chosen_snoop;

  // SLOT AND SLEEP UPDATE
  for (genvar s = 0; s < 8; s++) begin : g_withdraw
    assign withdraw[s] = answer_valid[s] && answer_hit[s] && answer_in_queue[s] &&
                         spill_valid[s] && (answer_entry[s] == spill_entry[s]);
  end

  assign probe_valid_fire = probe_capture | (probe_valid & ~probe_chosen);
  assign probe_valid_hold = probe_capture | probe_valid;
  assign spill_valid_fire = spill_capture | (spill_valid & ~spill_chosen & ~withdraw);
  assign spill_valid_hold = spill_capture | (spill_valid & ~withdraw);
  assign spill_aged_hold  = ~spill_capture & spill_valid & ~withdraw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 8'd0;
      spill_valid <= 8'd0;
    end else begin
      probe_valid <= fire ? probe_valid_fire : probe_valid_hold;
      spill_valid <= fire ? spill_valid_fire : spill_valid_hold;
    end
  end

  logic [16:0] candidate_new;

  assign candidate_new  = {snoop_pop, spill_capture | withdraw, probe_capture};

  // A new request wakes its candidate, a conflict puts the checked one to
  // sleep, and the close of the blocking transaction wakes it again.
  always_comb begin
    for (int c = 0; c < 17; c++) begin
      sleeping_quiet[c] = sleeping[c] && !candidate_new[c] && entry_valid[blocked_by[c]] &&
                          !((c == SnoopSlot) && entry_passable[blocked_by[c]]);
    end
  end

  assign sleeping_next = sleeping_quiet | (candidate_pick & ~candidate_new & {17{conflict_sleep}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleeping <= 17'd0;
    end else begin
      sleeping <= sleeping_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 17; c++) begin
      if (candidate_pick[c] && conflict_sleep) begin
        blocked_by[c] <= conflict_index;
      end
    end
  end

  // EVENT OUTPUT REGISTERS
  // The fields are the same for every slice, only the type and valid differ.
  logic [7:0][2:0]  event_type;
  logic [60:0]      event_fields;
  logic             event_clk;
  logic [7:0][2:0]  event_type_next;

  for (genvar s = 0; s < 8; s++) begin : g_event
    assign event_target[s] = chosen_snoop || chosen_probe || own[s] || (to_receiver && receiver_select[s]);
    assign event_fire[s]   = fire && event_target[s];

    always_comb begin
      if (chosen_snoop) begin
        event_type_next[s] = snoop_share ? EvtSnoopShare : EvtSnoopInv;
      end else if (chosen_probe) begin
        event_type_next[s] = own[s] ? EvtNotice : EvtProbe;
      end else begin
        event_type_next[s] = own[s] ? EvtSpillGo : EvtInstall;
      end
    end

    assign xbar_evt_valid[s] = event_valid[s];
    assign xbar_evt[s]       = {event_type[s], event_fields};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 8'd0;
    end else begin
      event_valid <= event_fire;
    end
  end

  always_ff @(posedge clk) begin
    event_type <= event_type_next;
  end

  l2_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_fields <= {free_index,
                     chosen_spill ? spill_destination : {1'b0, chosen_slice},
                     chosen_unique,
                     chosen_entry,
                     chosen_state,
                     13'd0,
                     chosen_line};
  end

  // FILL CREDITS TAKEN
  for (genvar s = 0; s < 8; s++) begin : g_take
    assign fill_take[s] = fire && ((chosen_probe && own[s]) || (to_receiver && receiver_select[s]));
  end

  // TRANSACTION TABLE
  logic [15:0]       close_return;   // closes settled by the requester, credit back
  logic [15:0]       header_request;
  logic [15:0]       header_take;
  logic [15:0][63:0] entry_header;
  logic [15:0]       entry_read;     // header is a mesh read

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        valid;
    logic [1:0]  kind;
    logic [1:0]  phase;
    logic [2:0]  requester;
    logic [7:0]  pending;
    logic        hit_seen;
    logic        data_seen;
    logic        dropped;
    logic        self_return;  // requester hit in its arrays or receive buffer
    logic        unique_probe;
    logic        upgrade;
    logic        header_wait;
    logic        header_sent;
    logic        last_beat;
    logic        fill_seen;
    logic [1:0]  fill_mesi;
    logic [3:0]  mesh_id;
    logic [34:0] line;
    logic        line_clk;
    logic        write;
    logic        allocate_here;

    // Allocation
    // Fields are written into the free entry whenever a request is checked,
    // and valid is set only if it is ordered.
    assign write         = chosen_valid && free_select[e];
    assign allocate_here = allocate && free_select[e];

    l2_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line         <= chosen_line;
      kind         <= allocate_kind;
      requester    <= chosen_slice;
      unique_probe <= chosen_unique;
      upgrade      <= chosen_upgrade;
      mesh_id      <= snoop_id;
    end

    // Answers
    logic [7:0] answered;
    logic [7:0] requester_select;
    logic       hit_now;
    logic       data_now;
    logic       dropped_now;
    logic       self_return_now;

    assign requester_select = 8'd1 << requester;

    for (genvar s = 0; s < 8; s++) begin : g_match
      assign answered[s] = answer_valid[s] && (answer_txn[s] == 4'(e));
    end

    assign hit_now         = (answered & answer_hit) != 8'd0;
    assign data_now        = (answered & answer_data) != 8'd0;
    assign dropped_now     = (answered & answer_dropped) != 8'd0;
    assign self_return_now = (answered & answer_hit & ~answer_in_queue & requester_select) != 8'd0;

    // Last beat and fill header
    logic last_beat_now;
    logic fill_now;

    always_comb begin
      last_beat_now = 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (last_beat_valid[i] && (last_beat_txn[i] == 4'(e))) begin
          last_beat_now = 1'b1;
        end
      end
    end

    assign fill_now = fill_valid && (fill_txn == 4'(e));

    // The cluster holds one copy of a line, so one slice at most answers hit
    a_one_hit: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(answered & answer_hit) && !(hit_seen && hit_now));

    // Progress
    logic collected;
    logic decide;
    logic close;

    assign collected = pending == 8'd0;
    assign decide    = valid && (phase == PhaseCollect) && collected;

    always_comb begin
      close = 1'b0;
      if (valid) begin
        case (kind)
          KindProbe:     close = (phase == PhaseCollect) ? (decide && !data_seen && hit_seen) : last_beat;
          KindSpill:     close = last_beat;
          KindWriteback: close = last_beat && header_sent;
          default:       close = (phase == PhaseData) && header_sent && (!data_seen || last_beat);
        endcase
      end
    end

    assign close_return[e] = close && (kind == KindProbe) && (phase == PhaseCollect) && self_return;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (allocate_here) begin
        valid <= 1'b1;
      end else if (close) begin
        valid <= 1'b0;
      end
    end

    // The flags of a free entry mean nothing, so they are initialized with
    // the fields and only valid waits for the line compare.
    always_ff @(posedge clk) begin
      if (write) begin
        phase       <= ((allocate_kind == KindProbe) || (allocate_kind == KindSnoop)) ? PhaseCollect : PhaseData;
        pending     <= ((allocate_kind == KindProbe) || (allocate_kind == KindSnoop)) ? 8'hFF : 8'h00;
        hit_seen    <= 1'b0;
        data_seen   <= 1'b0;
        dropped     <= 1'b0;
        self_return <= 1'b0;
        header_wait <= allocate_kind == KindWriteback;
        header_sent <= 1'b0;
        last_beat   <= 1'b0;
        fill_seen   <= 1'b0;
      end else if (valid) begin
        pending     <= pending & ~answered;
        hit_seen    <= hit_seen | hit_now;
        data_seen   <= data_seen | data_now;
        dropped     <= dropped | dropped_now;
        self_return <= self_return | self_return_now;
        if (last_beat_now) begin
          last_beat <= 1'b1;
        end
        // Once its FILL header is here the probe no longer waits for the
        // mesh, and a snoop of the line must wait for the install.
        if (fill_now) begin
          fill_seen <= 1'b1;
          fill_mesi <= fill_state;
          phase     <= PhaseData;
        end
        if (header_take[e]) begin
          header_wait <= 1'b0;
          header_sent <= 1'b1;
        end
        if (decide) begin
          if (kind == KindSnoop) begin
            phase       <= PhaseData;
            header_wait <= 1'b1;
          end else if (data_seen) begin
            phase       <= PhaseData;
          end else if (!hit_seen) begin
            phase       <= PhaseMesh;
            header_wait <= 1'b1;
          end
        end
      end
    end

    // Mesh header of this entry
    logic [2:0] header_type;

    always_comb begin
      case (kind)
        KindProbe:     header_type = !unique_probe ? HdrReadShared :
                                     (dropped || upgrade) ? HdrUpgrade : HdrReadUnique;
        KindWriteback: header_type = HdrWriteback;
        default:       header_type = HdrSnoopAnswr;
      endcase
    end

    assign header_request[e] = valid && header_wait;
    assign entry_read[e]     = kind == KindProbe;
    assign entry_header[e]   = {header_type,
                                1'b0,
                                (kind == KindSnoop) ? mesh_id : 4'(e),
                                (kind == KindSnoop) && hit_seen,
                                (kind == KindSnoop) && data_seen,
                                19'd0,
                                line};

    // Views for the ordering decision and the crossbar
    assign entry_valid[e]    = valid;
    assign entry_close[e]    = close;
    assign entry_passable[e] = valid && (kind == KindProbe) && (phase == PhaseMesh);
    assign entry_line[e]     = line;
    assign txn_spill[e]      = kind == KindSpill;
    assign txn_snoop[e]      = kind == KindSnoop;
    assign txn_snoop_id[e]   = mesh_id;
    assign txn_requester[e]  = requester;
    assign txn_fill_seen[e]  = fill_seen;
    assign txn_fill_state[e] = fill_mesi;
    assign txn_header_sent[e] = header_sent;
  end

  // FILL CREDITS RETURNED BY THE TOP
  // Two register stages, so neither the close decision nor the count reaches
  // the counters in the same cycle. A closed entry keeps its requester until
  // it is allocated again, which is at least a cycle later.
  logic [15:0]     returned;
  logic [7:0][1:0] return_count;

  always_comb begin
    return_count = '0;
    for (int e = 0; e < 16; e++) begin
      if (returned[e]) begin
        return_count[txn_requester[e]] = return_count[txn_requester[e]] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned    <= 16'd0;
      fill_return <= '0;
    end else begin
      returned    <= close_return;
      fill_return <= return_count;
    end
  end

  // MESH HEADERS
  // Every transaction sends at most one header, so the pending headers wait
  // in the table and one is handed to the mesh port each cycle.
  logic [15:0] header_turn;
  logic [15:0] header_above;
  logic [15:0] header_pick;

  assign header_above = header_request & header_turn;
  assign header_pick  = (header_above != 16'd0) ? (header_above & (~header_above + 16'd1)) :
                        (header_request & (~header_request + 16'd1));
  assign header_valid = header_request != 16'd0;
  assign header_take  = header_ready ? header_pick : 16'd0;

  always_comb begin
    header = 64'd0;
    for (int e = 0; e < 16; e++) begin
      if (header_pick[e]) begin
        header = header | entry_header[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_turn <= 16'hFFFF;
    end else if (header_valid && header_ready) begin
      header_turn <= ~(header_pick | (header_pick - 16'd1));
    end
  end

  // CLUSTER MISS BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_miss_valid <= 1'b0;
    end else begin
      xbar_miss_valid <= (header_take & entry_read) != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    xbar_miss_set <= header[7:0];
  end

  // ASSERTIONS
  for (genvar s = 0; s < 8; s++) begin : g_check_slice
    a_event_credit: assert property (@(posedge clk) disable iff (!rst_n)
      event_fire[s] |-> event_free[s]);
    a_event_count: assert property (@(posedge clk) disable iff (!rst_n)
      (event_left[s] <= 3'd4) && (event_free[s] == (event_left[s] != 3'd0)));
    a_answer_open: assert property (@(posedge clk) disable iff (!rst_n)
      answer_valid[s] |-> entry_valid[answer_txn[s]]);
    a_probe_slot: assert property (@(posedge clk) disable iff (!rst_n)
      probe_capture[s] |-> !probe_valid[s]);
  end

  a_ready_registers: assert property (@(posedge clk) disable iff (!rst_n)
    ((probe_ready & ~(probe_valid & ~sleeping[7:0] & ~probe_chosen & {8{all_events_free && two_free}})) == 8'd0) &&
    ((spill_ready & ~(spill_valid & ~$past(spill_capture) & ~sleeping[15:8] & ~spill_chosen & event_free &
                      {8{table_free}})) == 8'd0) &&
    (!snoop_clear || (!sleeping[SnoopSlot] && !chosen_snoop && all_events_free && table_free)));

  a_not_reordered: assert property (@(posedge clk) disable iff (!rst_n)
    (chosen_valid && $past(fire)) |-> (candidate_pick != $past(candidate_pick)));

  a_probe_present: assert property (@(posedge clk) disable iff (!rst_n)
    (chosen_valid && chosen_probe) |-> ((probe_chosen & ~probe_valid) == 8'd0));

  a_own_spill: assert property (@(posedge clk) disable iff (!rst_n)
    (fire && to_receiver) |-> ((receiver_select & own) == 8'd0));

  a_fill_open: assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid |-> entry_passable[fill_txn]);

  // The mesh port refreshes its copy of the snoop queue's head in the cycle
  // after a pop
  a_snoop_head: assert property (@(posedge clk) disable iff (!rst_n)
    snoop_pop |=> !pick_snoop);

endmodule
