// Lookup pipeline of the slice, from arbitration and array read to the tag and data writes.
module l2_lookup (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  output logic                         ready,
  output logic                         ready_rise,

  // TAG MACROS
  output logic [1:0]                   tag_ce,
  output logic [1:0]                   tag_we,
  output logic [7:0]                   tag_addr,
  output logic [1:0][63:0]             tag_wdata,
  input  logic [1:0][63:0]             tag_rdata,

  // DATA MACROS
  output logic [3:0][3:0]              data_ce,       // [way][quarter]
  output logic [3:0][3:0]              data_we,
  output logic [7:0]                   data_addr,
  output logic [3:0][127:0]            data_wdata,    // by quarter
  input  logic [3:0][3:0][127:0]       data_rdata,

  // CORE REQUEST QUEUE
  input  logic                         core_valid,
  input  logic                         core_store,
  input  logic [3:0]                   core_id,
  input  logic [15:0]                  core_mask,
  input  logic [34:0]                  core_line,
  input  logic [1:0]                   core_chunk,
  input  logic [127:0]                 core_data,
  output logic                         core_pop,

  // CORE RESPONSES
  input  logic [3:0]                   rsp_free,
  input  logic [1:0]                   buffer_free,
  output logic                         rsp_inval_valid,
  output logic [34:0]                  rsp_inval_line,
  output logic                         rsp_done_valid,
  output logic [1:0]                   rsp_done_type,
  output logic [3:0]                   rsp_done_id,
  output logic [34:0]                  rsp_done_line,
  output logic                         buffer_load,
  output logic [511:0]                 buffer_line,

  // EVENT QUEUE HEAD
  input  logic                         event_valid,
  input  logic [2:0]                   event_type,
  input  logic [3:0]                   event_trans,
  input  logic [3:0]                   event_requester,
  input  logic                         event_unique,
  input  logic [1:0]                   event_miss,
  input  logic [1:0]                   event_entry,
  input  logic [34:0]                  event_line,
  output logic                         event_pop,
  output logic                         event_in_l2,
  output logic                         event_hold,      // the head waits for an own line to install

  // MISS TABLE
  input  logic [3:0][1:0]              miss_status,
  input  logic [3:0]                   miss_store,
  input  logic [3:0][3:0]              miss_id,
  input  logic [3:0][15:0]             miss_mask,
  input  logic [3:0][34:0]             miss_line,
  input  logic [3:0][1:0]              miss_chunk,
  input  logic [3:0][127:0]            miss_data,
  input  logic                         miss_has_free,
  output logic                         miss_alloc,
  output logic                         miss_free,
  output logic                         miss_retry,
  output logic                         miss_reprobe,
  output logic [1:0]                   miss_entry,
  output logic                         miss_upgrade,
  output logic                         miss_alloc_store,
  output logic [3:0]                   miss_alloc_id,
  output logic [34:0]                  miss_alloc_line,
  output logic [1:0]                   miss_alloc_chunk,
  output logic [15:0]                  miss_alloc_mask,
  output logic [127:0]                 miss_alloc_data,

  // RECEIVE BUFFER
  input  logic                         install_valid,
  input  logic [1:0]                   install_entry,
  input  logic [2:0][1:0]              recv_status,
  input  logic [2:0]                   recv_spill,
  input  logic [2:0][34:0]             recv_line,
  input  logic [2:0][1:0]              recv_state,
  input  logic [2:0][1:0]              recv_miss,
  input  logic [2:0][511:0]            recv_data,
  input  logic [2:0]                   recv_own,
  output logic                         recv_free,        // no fill credit
  output logic                         recv_free_credit,
  output logic                         recv_send,
  output logic                         recv_notice_done,
  output logic [1:0]                   recv_entry,
  output logic [3:0]                   recv_dest,
  output logic [3:0]                   recv_trans,

  // SPILL QUEUE
  input  logic [2:0][1:0]              spill_status,
  input  logic [2:0][34:0]             spill_line,
  input  logic [2:0][1:0]              spill_state,
  input  logic                         spill_has_free,
  input  logic                         outbound_free,
  output logic [2:0]                   spill_hold,
  output logic                         spill_drop,
  output logic                         spill_forget,
  output logic                         spill_send,
  output logic                         spill_move,
  output logic [1:0]                   spill_entry,
  output logic [3:0]                   spill_dest,
  output logic [3:0]                   spill_trans,
  output logic [1:0]                   spill_move_target,
  output logic                         spill_push,
  output logic [34:0]                  spill_push_line,
  output logic [1:0]                   spill_push_state,
  output logic                         spill_push_writeback,
  output logic                         outbound_load,
  output logic [3:0]                   outbound_dest,
  output logic [3:0]                   outbound_trans,
  output logic [1:0]                   outbound_state,
  output logic [511:0]                 line_data,

  // POLICY AND CONTROL
  output logic [7:0]                   victim_set,
  input  logic                         spill_mode,
  input  logic                         spill_en,

  // ANSWERS
  output logic                         ans_valid,
  output logic [15:0]                  ans
);

  // ENCODINGS
  localparam logic [2:0] KindCore        = 3'd0;
  localparam logic [2:0] KindRetry       = 3'd1;
  localparam logic [2:0] KindInstall     = 3'd2;
  localparam logic [2:0] KindProbe       = 3'd3;
  localparam logic [2:0] KindNotice      = 3'd4;
  localparam logic [2:0] KindSnoopInv    = 3'd5;
  localparam logic [2:0] KindSnoopShare  = 3'd6;

  localparam logic [1:0] StateI          = 2'd0;
  localparam logic [1:0] StateS          = 2'd1;
  localparam logic [1:0] StateM          = 2'd3;

  localparam logic [1:0] RspLoadData     = 2'd1;
  localparam logic [1:0] RspStoreAck     = 2'd2;

  localparam logic [1:0] MissRetry       = 2'd3;

  localparam logic [1:0] RecvWait        = 2'd1;
  localparam logic [1:0] RecvFull        = 2'd2;

  localparam logic [1:0] SpillWaiting    = 2'd1;
  localparam logic [1:0] SpillRequested  = 2'd2;

  localparam logic [3:0] DestMesh        = 4'd8;

  // SWEEP
  logic       sweeping;
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_set  <= 8'd0;
      ready      <= 1'b0;
      ready_rise <= 1'b0;
    end else begin
      ready_rise <= sweeping && (sweep_set == 8'd255);
      if (sweeping) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweeping <= 1'b0;
          ready    <= 1'b1;
        end
      end
    end
  end

  // PIPELINE REGISTERS
  logic         l2_valid;
  logic         l2_squash;      // an event issued behind one that was replayed
  logic         l2_live;
  logic [2:0]   l2_kind;
  logic [34:0]  l2_line;
  logic         l2_store;
  logic [3:0]   l2_id;
  logic [1:0]   l2_chunk;
  logic [15:0]  l2_mask;
  logic [1:0]   l2_miss;
  logic         l2_has_miss;
  logic [1:0]   l2_entry;
  logic [3:0]   l2_trans;
  logic [3:0]   l2_requester;
  logic         l2_unique;
  logic [1:0]   l2_fill_state;
  logic         l2_spill;
  logic         l2_reads_line;
  logic         l2_uses_buffer;
  logic         l2_request;     // core request or miss retry
  logic         l2_event;
  logic         l2_install;
  logic [2:0]   l2_spill_match; // spill queue lines equal to the op's line, compared at L0

  logic         l3_valid;
  logic [7:0]   l3_set;
  logic         l3_write;
  logic [1:0]   l3_tag_we;
  logic [1:0][63:0] l3_tag_data;
  logic [3:0][3:0] l3_data_we;
  logic [3:0][127:0] l3_data;
  logic         l3_uses_buffer;
  logic         l3_install;
  logic         l3_event;

  // L0 CANDIDATES
  logic       rsp_room;
  logic [1:0] buffers_claimed;
  logic       buffer_room;

  function automatic logic set_held(input logic [7:0] set, input logic l2_v, input logic [7:0] l2_set,
                                    input logic l3_v, input logic [7:0] l3_s);
    return (l2_v && (l2_set == set)) || (l3_v && (l3_s == set));
  endfunction

  always_comb begin
    logic [4:0] needed;
    needed = 5'd2 + (l2_valid ? 5'd2 : 5'd0) + (l3_valid ? 5'd2 : 5'd0);
    rsp_room = {1'b0, rsp_free} >= needed;
  end

  assign buffers_claimed = {1'b0, l2_valid && l2_uses_buffer} + {1'b0, l3_valid && l3_uses_buffer};
  assign buffer_room     = buffer_free > buffers_claimed;

  logic        event_ok;
  logic        install_ok;
  logic        retry_valid;
  logic [1:0]  retry_entry;
  logic        retry_ok;
  logic        core_ok;
  logic        issue_open;

  // REGISTERED CANDIDATES
  // The install and retry candidates are picked a cycle ahead, to keep their
  // priority encoders off the macro address path. A pick goes stale for one
  // cycle after its op leaves L2, and the L3 set interlock holds it off then.
  logic        install_pick;
  logic [1:0]  install_pick_entry;
  logic [34:0] install_pick_line;
  logic [1:0]  install_pick_state;
  logic        install_pick_spill;
  logic [1:0]  install_pick_miss;
  logic        install_pick_load;
  logic        retry_pick;
  logic [1:0]  retry_pick_entry;
  logic [34:0] retry_pick_line;
  logic        retry_pick_store;
  logic [3:0]  retry_pick_id;
  logic [1:0]  retry_pick_chunk;
  logic [15:0] retry_pick_mask;

  always_comb begin
    retry_valid = 1'b0;
    retry_entry = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (miss_status[m] == MissRetry) begin
        retry_valid = 1'b1;
        retry_entry = 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_pick <= 1'b0;
      retry_pick   <= 1'b0;
    end else begin
      install_pick <= install_valid;
      retry_pick   <= retry_valid;
    end
  end

  always_ff @(posedge clk) begin
    install_pick_entry <= install_entry;
    install_pick_line  <= recv_line[install_entry];
    install_pick_state <= recv_state[install_entry];
    install_pick_spill <= recv_spill[install_entry];
    install_pick_miss  <= recv_miss[install_entry];
    install_pick_load  <= !recv_spill[install_entry] && !miss_store[recv_miss[install_entry]];
    retry_pick_entry   <= retry_entry;
    retry_pick_line    <= miss_line[retry_entry];
    retry_pick_store   <= miss_store[retry_entry];
    retry_pick_id      <= miss_id[retry_entry];
    retry_pick_chunk   <= miss_chunk[retry_entry];
    retry_pick_mask    <= miss_mask[retry_entry];
  end

  // An own fill that holds all its beats installs, and so serves its miss,
  // before a probe or snoop of its line may take it. Without this, two
  // slices that miss on one line can take it from each other's receive
  // buffer for ever. A line moving in from the spill queue counts as own
  // from its NOTICE on, because neither queue answers for it during the move.
  logic event_meets_fill;

  always_comb begin
    event_meets_fill = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (recv_own[r] && (recv_line[r] == event_line) && (event_type != 3'd2)) begin
        event_meets_fill = 1'b1;
      end
    end
  end

  // The queue sends a held event to its tail, so the events behind it return
  // their credits and a SPILL_GO can still free a spill-queue entry
  assign event_hold = event_meets_fill;

  assign issue_open      = ready && !l3_write;
  assign event_ok = issue_open && event_valid && rsp_room && !event_meets_fill
                    && !set_held(event_line[7:0], l2_valid, l2_line[7:0], l3_valid, l3_set);

  assign install_ok = issue_open && install_pick && !(l2_valid && l2_install) && !(l3_valid && l3_install)
                      && spill_has_free && rsp_room && (!install_pick_load || buffer_room)
                      && !set_held(install_pick_line[7:0], l2_valid, l2_line[7:0], l3_valid, l3_set);

  assign retry_ok = issue_open && retry_pick && !(l2_valid && l2_request) && rsp_room
                    && (retry_pick_store || buffer_room)
                    && !set_held(retry_pick_line[7:0], l2_valid, l2_line[7:0], l3_valid, l3_set);

  assign core_ok = issue_open && core_valid && !(l2_valid && l2_request) && rsp_room
                   && (core_store || buffer_room)
                   && !set_held(core_line[7:0], l2_valid, l2_line[7:0], l3_valid, l3_set);

  // EVENT YIELD
  // An install, retry or core request waits for events when it is ready in
  // every respect that does not depend on an event in L2 or L3: the set
  // interlock, the L3 write and the response room held for ops ahead count
  // only ops that are not events. W is the first such op in L0's order. An
  // event that goes in cycle c takes that slot, holds W's set in c + 1 and
  // c + 2 when it is in that set, and may write in L3 in c + 2; an event in
  // L2 may hold W in c + 1. So an event may go ahead of W in the first cycle
  // that W loses, and in W's second or third only when L2 holds no event and
  // the event is not in W's set, since W must still start in its fourth.
  // wait_count counts the cycles that W loses while no other op starts; it
  // holds while no op waits and clears when W starts or no op is there.
  logic       event_go;
  logic       open_x;
  logic       rsp_room_x;
  logic       install_w;
  logic       retry_w;
  logic       core_w;
  logic       op_waits;
  logic       w_ok;
  logic [7:0] w_set;
  logic       event_admit;
  logic [1:0] wait_count;

  function automatic logic op_held(input logic [7:0] set, input logic l2_v, input logic l2_e,
                                   input logic [7:0] l2_set, input logic l3_v, input logic l3_e,
                                   input logic [7:0] l3_s);
    return (l2_v && !l2_e && (l2_set == set)) || (l3_v && !l3_e && (l3_s == set));
  endfunction

  always_comb begin
    logic [4:0] needed_x;
    needed_x = 5'd2 + ((l2_valid && !l2_event) ? 5'd2 : 5'd0) + ((l3_valid && !l3_event) ? 5'd2 : 5'd0);
    rsp_room_x = {1'b0, rsp_free} >= needed_x;
  end

  assign open_x = ready && !(l3_write && !l3_event);

  assign install_w = open_x && install_pick && !(l2_valid && l2_install) && !(l3_valid && l3_install)
                     && spill_has_free && rsp_room_x && (!install_pick_load || buffer_room)
                     && !op_held(install_pick_line[7:0], l2_valid, l2_event, l2_line[7:0],
                                 l3_valid, l3_event, l3_set);

  assign retry_w = open_x && retry_pick && !(l2_valid && l2_request) && rsp_room_x
                   && (retry_pick_store || buffer_room)
                   && !op_held(retry_pick_line[7:0], l2_valid, l2_event, l2_line[7:0],
                               l3_valid, l3_event, l3_set);

  assign core_w = open_x && core_valid && !(l2_valid && l2_request) && rsp_room_x
                  && (core_store || buffer_room)
                  && !op_held(core_line[7:0], l2_valid, l2_event, l2_line[7:0],
                              l3_valid, l3_event, l3_set);

  assign op_waits = install_w || retry_w || core_w;
  assign w_ok     = install_w ? install_ok : (retry_w ? retry_ok : core_ok);
  assign w_set    = install_w ? install_pick_line[7:0] : (retry_w ? retry_pick_line[7:0] : core_line[7:0]);

  assign event_admit = !op_waits || (wait_count == 2'd0)
                       || ((wait_count != 2'd3) && !(l2_valid && l2_event) && (event_line[7:0] != w_set));
  assign event_go    = event_ok && event_admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
    end else if (!(install_pick || retry_pick || core_valid) || (op_waits && w_ok && !event_go)) begin
      wait_count <= 2'd0;
    end else if (op_waits && !(issue && !event_go)) begin
      wait_count <= wait_count + {1'b0, wait_count != 2'd3};
    end
  end

  // L0 SELECT
  logic         issue;
  logic [2:0]   l0_kind;
  logic [34:0]  l0_line;
  logic         l0_store;
  logic [3:0]   l0_id;
  logic [1:0]   l0_chunk;
  logic [15:0]  l0_mask;
  logic [1:0]   l0_miss;
  logic         l0_has_miss;
  logic [3:0]   l0_quarters;

  always_comb begin
    issue       = 1'b1;
    l0_kind     = KindCore;
    l0_line     = core_line;
    l0_store    = core_store;
    l0_id       = core_id;
    l0_chunk    = core_chunk;
    l0_mask     = core_mask;
    l0_miss     = retry_pick_entry;
    l0_has_miss = 1'b0;
    if (event_go) begin
      l0_kind  = event_type + 3'd2;
      l0_line  = event_line;
      l0_store = 1'b0;
      l0_miss  = event_miss;
    end else if (install_ok) begin
      l0_kind     = KindInstall;
      l0_line     = install_pick_line;
      l0_store    = !install_pick_spill && !install_pick_load;
      l0_id       = miss_id[install_pick_miss];
      l0_chunk    = miss_chunk[install_pick_miss];
      l0_mask     = miss_mask[install_pick_miss];
      l0_miss     = install_pick_miss;
      l0_has_miss = !install_pick_spill;
    end else if (retry_ok) begin
      l0_kind     = KindRetry;
      l0_line     = retry_pick_line;
      l0_store    = retry_pick_store;
      l0_id       = retry_pick_id;
      l0_chunk    = retry_pick_chunk;
      l0_mask     = retry_pick_mask;
      l0_has_miss = 1'b1;
    end else if (!core_ok) begin
      issue = 1'b0;
    end
  end

  // Data macros read only the quarters the op can use
  always_comb begin
    l0_quarters = 4'b1111;
    if (l0_kind == KindNotice) begin
      l0_quarters = 4'b0000;
    end else if (((l0_kind == KindCore) || (l0_kind == KindRetry)) && l0_store) begin
      l0_quarters = 4'b0001 << l0_chunk;
    end
  end

  // MACRO PINS
  assign tag_addr  = l3_write ? l3_set : (sweeping ? sweep_set : l0_line[7:0]);
  assign data_addr = l3_write ? l3_set : l0_line[7:0];
  assign tag_ce    = l3_write ? l3_tag_we : (sweeping ? 2'b11 : {2{issue}});
  assign tag_we    = sweeping ? 2'b11 : l3_tag_we;
  assign tag_wdata = l3_tag_data;
  assign data_we   = l3_data_we;
  assign data_wdata = l3_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int q = 0; q < 4; q++) begin
        data_ce[w][q] = l3_write ? l3_data_we[w][q] : (issue && l0_quarters[q]);
      end
    end
  end

  // L2 REGISTER
  // Events issue back to back. When the older one is replayed in L2, the
  // younger one that entered L0 in that cycle is squashed, so events keep
  // their order.
  logic event_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid  <= 1'b0;
      l2_squash <= 1'b0;
    end else begin
      l2_valid  <= issue;
      l2_squash <= event_replay && event_go;
    end
  end

  assign l2_live     = l2_valid && !l2_squash;
  assign event_in_l2 = l2_live && l2_event;

  // The fields load every cycle and count only while l2_valid is set
  always_ff @(posedge clk) begin
    l2_kind        <= l0_kind;
    l2_line        <= l0_line;
    l2_store       <= l0_store;
    l2_id          <= l0_id;
    l2_chunk       <= l0_chunk;
    l2_mask        <= l0_mask;
    l2_miss        <= l0_miss;
    l2_has_miss    <= l0_has_miss;
    l2_entry       <= event_go ? event_entry : install_pick_entry;
    l2_trans       <= event_trans;
    l2_requester   <= event_requester;
    l2_unique      <= event_unique;
    l2_fill_state  <= install_pick_state;
    l2_spill       <= install_pick_spill;
    l2_reads_line  <= (l0_kind != KindNotice) && !((l0_kind <= KindRetry) && l0_store);
    l2_uses_buffer <= (l0_kind <= KindRetry || l0_has_miss) && !l0_store;
    l2_request     <= l0_kind <= KindRetry;
    l2_event       <= l0_kind >= KindProbe;
    l2_install     <= l0_kind == KindInstall;
    for (int s = 0; s < 3; s++) begin
      l2_spill_match[s] <= spill_line[s] == l0_line;
    end
  end

  // TAG COMPARE
  logic [3:0][31:0] way_entry;
  logic [3:0]       way_valid;
  logic [3:0]       way_hit;
  logic             hit;
  logic [1:0]       hit_state;
  logic [1:0]       hit_priority;
  logic             hit_spilled;

  assign way_entry = tag_rdata;

  always_comb begin
    hit_state    = StateI;
    hit_priority = 2'd0;
    hit_spilled  = 1'b0;
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = way_entry[w][28:27] != StateI;
      way_hit[w]   = way_valid[w] && (way_entry[w][26:0] == l2_line[34:8]);
      if (way_hit[w]) begin
        hit_state    = hit_state | way_entry[w][28:27];
        hit_priority = hit_priority | way_entry[w][31:30];
        hit_spilled  = hit_spilled | way_entry[w][29];
      end
    end
  end

  assign hit = |way_hit;

  // VICTIM CHOICE
  logic [3:0] first_invalid;
  logic [3:0] at_max;
  logic [3:0] first_max;
  logic [3:0] victim;
  logic       any_invalid;
  logic [1:0] max_priority;
  logic       age;
  logic [1:0] age_step;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      at_max[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (way_entry[v][31:30] > way_entry[w][31:30]) begin
          at_max[w] = 1'b0;
        end
      end
    end
  end

  assign any_invalid      = !(&way_valid);
  assign first_invalid[0] = !way_valid[0];
  assign first_invalid[1] = way_valid[0] && !way_valid[1];
  assign first_invalid[2] = (&way_valid[1:0]) && !way_valid[2];
  assign first_invalid[3] = (&way_valid[2:0]) && !way_valid[3];
  assign first_max[0]     = at_max[0];
  assign first_max[1]     = !at_max[0] && at_max[1];
  assign first_max[2]     = !(|at_max[1:0]) && at_max[2];
  assign first_max[3]     = !(|at_max[2:0]) && at_max[3];
  assign victim           = any_invalid ? first_invalid : first_max;

  always_comb begin
    max_priority = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (first_max[w]) begin
        max_priority = way_entry[w][31:30];
      end
    end
  end

  assign age      = !any_invalid && (max_priority != 2'd3);
  assign age_step = 2'd3 - max_priority;

  logic [31:0] victim_entry;

  always_comb begin
    victim_entry = '0;
    for (int w = 0; w < 4; w++) begin
      if (victim[w]) begin
        victim_entry = victim_entry | way_entry[w];
      end
    end
  end

  // WAY MUX
  logic [3:0]        way_select;
  logic [3:0][127:0] way_line;
  logic [511:0]      line_q;

  assign way_select = l2_install ? victim : way_hit;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      way_line[q] = '0;
      for (int w = 0; w < 4; w++) begin
        way_line[q] = way_line[q] | ({128{way_select[w]}} & data_rdata[w][q]);
      end
    end
  end

  logic line_clk;

  l2_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (l2_live && l2_reads_line),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= way_line;
  end

  assign line_data = line_q;

  // STORE MERGE
  logic [127:0]      store_data;
  logic [511:0]      fill_line;
  logic [3:0][127:0] merged_line;

  assign store_data = (l2_kind == KindCore) ? core_data : miss_data[l2_miss];
  assign fill_line  = recv_data[l2_entry];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 16; b++) begin
        if (l2_store && (l2_chunk == 2'(q)) && l2_mask[b]) begin
          merged_line[q][8*b +: 8] = store_data[8*b +: 8];
        end else if (l2_install) begin
          merged_line[q][8*b +: 8] = fill_line[128*q + 8*b +: 8];
        end else begin
          merged_line[q][8*b +: 8] = way_line[q][8*b +: 8];
        end
      end
    end
  end

  logic write_data_clk;

  l2_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (l2_live && (l2_install || (l2_request && l2_store))),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    l3_data <= merged_line;
  end

  // L2 SIDE COMPARES
  logic [3:0]       miss_match;
  logic             miss_block;
  logic             recv_block;
  logic [2:0] recv_hit;
  logic             recv_spill_hit;
  logic [1:0]       recv_spill_state;
  logic             spill_block;
  logic [2:0]       spill_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      miss_match[m] = (miss_status[m] != 2'd0) && (miss_line[m] == l2_line);
    end
  end

  assign miss_block = |(miss_match & ~((l2_kind == KindRetry) ? (4'b0001 << l2_miss) : 4'b0000));

  always_comb begin
    recv_block     = 1'b0;
    recv_spill_hit = 1'b0;
    recv_spill_state = StateI;
    for (int r = 0; r < 3; r++) begin
      recv_hit[r] = (recv_status[r] == RecvFull) && (recv_state[r] != StateI) && (recv_line[r] == l2_line);
      if ((recv_status[r] != 2'd0) && (recv_line[r] == l2_line)) begin
        recv_block = 1'b1;
      end
      if (recv_spill[r] && ((recv_status[r] == RecvWait) || (recv_status[r] == RecvFull))
          && (recv_state[r] != StateI) && (recv_line[r] == l2_line)) begin
        recv_spill_hit   = 1'b1;
        recv_spill_state = recv_state[r];
      end
    end
  end

  always_comb begin
    spill_block = 1'b0;
    for (int s = 0; s < 3; s++) begin
      spill_hit[s] = ((spill_status[s] == SpillWaiting) || (spill_status[s] == SpillRequested))
                     && (spill_state[s] != StateI) && (spill_line[s] == l2_line);
      if ((spill_status[s] != 2'd0) && (spill_line[s] == l2_line)) begin
        spill_block = 1'b1;
      end
    end
  end

  logic [1:0] recv_hit_entry;
  logic [1:0] recv_hit_state;
  logic       recv_hit_own;
  logic [1:0] recv_hit_miss;
  logic [1:0] spill_hit_entry;
  logic [1:0] spill_hit_state;

  always_comb begin
    recv_hit_entry = 2'd0;
    for (int r = 2; r >= 0; r--) begin
      if (recv_hit[r]) begin
        recv_hit_entry = 2'(r);
      end
    end
    spill_hit_entry = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (spill_hit[s]) begin
        spill_hit_entry = 2'(s);
      end
    end
  end

  assign recv_hit_state  = recv_state[recv_hit_entry];
  assign recv_hit_own    = !recv_spill[recv_hit_entry];
  assign recv_hit_miss   = recv_miss[recv_hit_entry];
  assign spill_hit_state = spill_state[spill_hit_entry];

  // OUTCOME
  logic             done;            // the op leaves its queue
  logic [3:0]       write_way;
  logic [3:0][31:0] new_entry;
  logic [3:0][3:0]  write_quarter;
  logic             inval;
  logic [34:0]      inval_line;
  logic             finish;
  logic [1:0]       finish_type;
  logic             finish_from_fill;
  logic             push_victim;
  logic             push_writeback;
  logic             outbound;
  logic [3:0]       outbound_to;
  logic             answer;
  logic             answer_hit;
  logic [1:0]       answer_state;
  logic             answer_data;
  logic [1:0]       answer_source;
  logic [1:0]       answer_entry;
  logic             answer_dropped;
  logic             steal;           // a full own receive entry leaves without install

  logic store_op;
  logic request_changes;
  logic spill_victim;

  assign store_op        = l2_request && l2_store;
  assign request_changes = (hit_priority != 2'd0) || hit_spilled || (store_op && (hit_state != StateM));
  assign spill_victim    = spill_mode && spill_en && !victim_entry[29];

  always_comb begin
    done             = 1'b0;
    write_way        = 4'b0000;
    new_entry        = way_entry;
    write_quarter    = '0;
    inval            = 1'b0;
    inval_line       = l2_line;
    finish           = 1'b0;
    finish_type      = RspLoadData;
    finish_from_fill = 1'b0;
    push_victim      = 1'b0;
    push_writeback   = 1'b0;
    outbound         = 1'b0;
    outbound_to      = l2_requester;
    answer           = 1'b0;
    answer_hit       = 1'b0;
    answer_state     = StateI;
    answer_data      = 1'b0;
    answer_source    = 2'd0;
    answer_entry     = 2'd0;
    answer_dropped   = 1'b0;
    steal            = 1'b0;
    miss_alloc       = 1'b0;
    miss_free        = 1'b0;
    miss_retry       = 1'b0;
    miss_reprobe     = 1'b0;
    miss_entry       = l2_miss;
    miss_upgrade     = 1'b0;
    recv_free        = 1'b0;
    recv_free_credit = 1'b0;
    recv_send        = 1'b0;
    recv_notice_done = 1'b0;
    recv_entry       = recv_hit_entry;
    recv_dest        = l2_requester;
    spill_drop       = 1'b0;
    spill_forget     = 1'b0;
    spill_send       = 1'b0;
    spill_move       = 1'b0;
    spill_dest       = l2_requester;

    if (l2_live) begin
      case (l2_kind)

        // CORE REQUESTS AND RETRIES
        KindCore, KindRetry: begin
          if (miss_block || recv_block || spill_block) begin
            done = 1'b0;
          end else if (hit && (!l2_store || (hit_state != StateS))) begin
            done        = 1'b1;
            finish      = 1'b1;
            finish_type = l2_store ? RspStoreAck : RspLoadData;
            if (request_changes) begin
              write_way = way_hit;
            end
            for (int w = 0; w < 4; w++) begin
              if (way_hit[w]) begin
                new_entry[w][31:29] = 3'b000;
                if (l2_store) begin
                  new_entry[w][28:27] = StateM;
                  write_quarter[w]    = 4'b0001 << l2_chunk;
                end
              end
            end
            miss_free = l2_kind == KindRetry;
          end else if ((l2_kind == KindRetry) || miss_has_free) begin
            // A store to a shared line gives it up before asking for ownership
            done         = 1'b1;
            miss_alloc   = l2_kind == KindCore;
            miss_reprobe = l2_kind == KindRetry;
            miss_upgrade = hit;
            if (hit) begin
              inval     = 1'b1;
              write_way = way_hit;
              for (int w = 0; w < 4; w++) begin
                if (way_hit[w]) begin
                  new_entry[w][28:27] = StateI;
                end
              end
            end
          end
        end

        // INSTALL FROM THE RECEIVE BUFFER
        KindInstall: begin
          done             = 1'b1;
          recv_free_credit = 1'b1;
          recv_entry       = l2_entry;
          // A spill that arrives in state I was dropped on its way and installs nothing
          if (!(l2_spill && (l2_fill_state == StateI))) begin
            write_way = victim;
            for (int w = 0; w < 4; w++) begin
              if (victim[w]) begin
                new_entry[w]     = {l2_spill ? 2'd3 : 2'd2, l2_spill,
                                    (l2_has_miss && l2_store) ? StateM : l2_fill_state, l2_line[34:8]};
                write_quarter[w] = 4'b1111;
              end else if (age && way_valid[w]) begin
                new_entry[w][31:30] = way_entry[w][31:30] + age_step;
                write_way[w]        = 1'b1;
              end
            end
            if (!any_invalid) begin
              inval          = 1'b1;
              inval_line     = {victim_entry[26:0], l2_line[7:0]};
              push_victim    = spill_victim || (victim_entry[28:27] == StateM);
              push_writeback = !spill_victim;
            end
          end
          if (l2_has_miss) begin
            finish           = 1'b1;
            finish_type      = l2_store ? RspStoreAck : RspLoadData;
            finish_from_fill = 1'b1;
            miss_free        = 1'b1;
          end
        end

        // NOTICE OF THE SLICE'S OWN PROBE
        KindNotice: begin
          done       = 1'b1;
          answer     = 1'b1;
          recv_entry = l2_entry;
          if (hit || recv_spill_hit) begin
            answer_hit    = 1'b1;
            answer_state  = hit ? hit_state : recv_spill_state;
            answer_source = hit ? 2'd0 : 2'd1;
            recv_free     = 1'b1;
            miss_retry    = 1'b1;
          end else if (|spill_hit) begin
            answer_hit       = 1'b1;
            answer_state     = spill_hit_state;
            answer_source    = 2'd2;
            answer_entry     = spill_hit_entry;
            spill_move       = 1'b1;
            recv_notice_done = 1'b1;
          end else begin
            recv_notice_done = 1'b1;
          end
        end

        // PROBES AND SNOOPS
        default: begin
          answer = 1'b1;
          done   = 1'b1;
          if (l2_kind == KindSnoopInv || l2_kind == KindSnoopShare) begin
            outbound_to = DestMesh;
            recv_dest   = DestMesh;
            spill_dest  = DestMesh;
          end
          if (hit) begin
            answer_state = hit_state;
            for (int w = 0; w < 4; w++) begin
              if (way_hit[w]) begin
                new_entry[w][28:27] = ((l2_kind == KindSnoopShare) && (hit_state != StateS)) ? StateS : StateI;
              end
            end
            if (l2_kind == KindProbe) begin
              inval     = 1'b1;
              write_way = way_hit;
              if (l2_unique && (hit_state == StateS)) begin
                answer_dropped = 1'b1;
              end else begin
                answer_hit  = 1'b1;
                answer_data = 1'b1;
                outbound    = 1'b1;
              end
            end else begin
              answer_hit  = 1'b1;
              answer_data = hit_state == StateM;
              outbound    = hit_state == StateM;
              inval       = l2_kind == KindSnoopInv;
              if ((l2_kind == KindSnoopInv) || (hit_state != StateS)) begin
                write_way = way_hit;
              end
            end
            // Replay the event while the outbound line buffer is still sending
            if (outbound && !(outbound_free && !(l3_valid && l3_outbound))) begin
              done      = 1'b0;
              answer    = 1'b0;
              write_way = 4'b0000;
              inval     = 1'b0;
              outbound  = 1'b0;
            end
          end else if (|recv_hit) begin
            answer_state  = recv_hit_state;
            answer_source = 2'd1;
            steal         = recv_hit_own;
            if ((l2_kind == KindProbe) && l2_unique && (recv_hit_state == StateS)) begin
              answer_dropped   = 1'b1;
              recv_free_credit = 1'b1;
            end else begin
              answer_hit = 1'b1;
              if ((l2_kind == KindProbe) || (recv_hit_state == StateM)) begin
                answer_data = 1'b1;
                recv_send   = 1'b1;
              end else begin
                recv_free_credit = 1'b1;
              end
            end
          end else if (|spill_hit) begin
            answer_state  = spill_hit_state;
            answer_source = 2'd2;
            answer_entry  = spill_hit_entry;
            if ((l2_kind == KindProbe) && l2_unique && (spill_hit_state == StateS)) begin
              answer_dropped = 1'b1;
              spill_forget   = 1'b1;
            end else begin
              answer_hit = 1'b1;
              if ((l2_kind == KindProbe) || (spill_hit_state == StateM)) begin
                answer_data = 1'b1;
                spill_send  = 1'b1;
              end else begin
                spill_drop = 1'b1;
              end
            end
          end
          // A stolen fill sends its miss back to probe again
          if (steal) begin
            miss_reprobe = 1'b1;
            miss_entry   = recv_hit_miss;
          end
        end
      endcase
    end
  end

  // L2 COMMIT
  assign core_pop          = l2_live && (l2_kind == KindCore) && done;
  assign event_pop         = l2_live && l2_event && done;
  assign event_replay      = l2_live && l2_event && !done;
  assign spill_hold        = (l2_valid && l2_event) ? l2_spill_match : 3'b000;
  assign spill_entry       = spill_hit_entry;
  assign spill_trans       = l2_trans;
  assign spill_move_target = l2_entry;
  assign recv_trans        = l2_trans;
  assign victim_set        = l2_line[7:0];

  assign miss_alloc_store = l2_store;
  assign miss_alloc_id    = l2_id;
  assign miss_alloc_line  = l2_line;
  assign miss_alloc_chunk = l2_chunk;
  assign miss_alloc_mask  = l2_mask;
  assign miss_alloc_data  = store_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= 1'b0;
    end else begin
      ans_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    ans <= answer ? {l2_trans, answer_hit, answer_state, answer_data, answer_source, answer_entry,
                     answer_dropped, 3'b000} : 16'd0;
  end

  // L3 REGISTER
  logic         l3_inval;
  logic [34:0]  l3_inval_line;
  logic         l3_finish;
  logic [1:0]   l3_finish_type;
  logic [3:0]   l3_finish_id;
  logic [34:0]  l3_finish_line;
  logic         l3_from_fill;
  logic         l3_push_victim;
  logic [34:0]  l3_victim_line;
  logic [1:0]   l3_victim_state;
  logic         l3_push_writeback;
  logic         l3_outbound;
  logic [3:0]   l3_outbound_to;
  logic [3:0]   l3_outbound_trans;
  logic [1:0]   l3_outbound_state;

  logic [1:0] tag_write;

  assign tag_write[0] = |write_way[1:0];
  assign tag_write[1] = |write_way[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid       <= 1'b0;
      l3_write       <= 1'b0;
      l3_tag_we      <= 2'b00;
      l3_data_we     <= '0;
      l3_tag_data    <= '0;
      l3_inval       <= 1'b0;
      l3_finish      <= 1'b0;
      l3_push_victim <= 1'b0;
      l3_outbound    <= 1'b0;
      l3_uses_buffer <= 1'b0;
      l3_install     <= 1'b0;
      l3_event       <= 1'b0;
    end else begin
      l3_valid       <= l2_valid;
      l3_write       <= l2_live && ((|tag_write) || (|write_quarter));
      l3_tag_we      <= l2_live ? tag_write : 2'b00;
      l3_data_we     <= l2_live ? write_quarter : '0;
      l3_inval       <= l2_live && inval;
      l3_finish      <= l2_live && finish;
      l3_push_victim <= l2_live && push_victim;
      l3_outbound    <= l2_live && outbound;
      l3_uses_buffer <= l2_valid && l2_uses_buffer;
      l3_install     <= l2_live && l2_install;
      l3_event       <= l2_valid && l2_event;
      if (l2_live && (|tag_write)) begin
        l3_tag_data <= new_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    l3_set            <= l2_line[7:0];
    l3_inval_line     <= inval_line;
    l3_finish_type    <= finish_type;
    l3_finish_id      <= l2_id;
    l3_finish_line    <= l2_line;
    l3_from_fill      <= finish_from_fill;
    l3_victim_line    <= {victim_entry[26:0], l2_line[7:0]};
    l3_victim_state   <= victim_entry[28:27];
    l3_push_writeback <= push_writeback;
    l3_outbound_to    <= outbound_to;
    l3_outbound_trans <= l2_trans;
    l3_outbound_state <= hit_state;
  end

  // L3 OUTPUTS
  assign rsp_inval_valid      = l3_inval;
  assign rsp_inval_line       = l3_inval_line;
  assign rsp_done_valid       = l3_finish;
  assign rsp_done_type        = l3_finish_type;
  assign rsp_done_id          = l3_finish_id;
  assign rsp_done_line        = l3_finish_line;
  assign buffer_load          = l3_finish && (l3_finish_type == RspLoadData);
  assign buffer_line          = l3_from_fill ? l3_data : line_q;

  assign spill_push           = l3_push_victim;
  assign spill_push_line      = l3_victim_line;
  assign spill_push_state     = l3_victim_state;
  assign spill_push_writeback = l3_push_writeback;

  assign outbound_load        = l3_outbound;
  assign outbound_dest        = l3_outbound_to;
  assign outbound_trans       = l3_outbound_trans;
  assign outbound_state       = l3_outbound_state;

endmodule
