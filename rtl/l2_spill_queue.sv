// Spill queue, outbound line slot and the sender of every data beat that leaves the slice.
module l2_spill_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PUSH OF A VICTIM, FROM L3
  input  logic                push,
  input  logic [34:0]         push_line,
  input  logic [1:0]          push_state,
  input  logic                push_writeback,
  input  logic [511:0]        line_data,      // lookup line register
  output logic                has_free,

  // ENTRIES
  output logic [2:0][1:0]     status,
  output logic [2:0][34:0]    line,
  output logic [2:0][1:0]     state,

  // SPILL REQUEST
  output logic                req_valid,
  output logic [63:0]         req,
  input  logic                req_taken,

  // CAPTURED EVENT
  input  logic                in_valid,
  input  logic [2:0]          in_type,
  input  logic [3:0]          in_trans,
  input  logic [3:0]          in_target,
  input  logic [1:0]          in_index,

  // PIPELINE ACTIONS
  input  logic [2:0]          hold,           // an event in L2 has this entry's line
  input  logic                act_drop,       // the answer hit and withdraws the spill
  input  logic                act_forget,     // a unique probe dropped a shared copy
  input  logic                act_send,
  input  logic                act_move,
  input  logic [1:0]          act_entry,
  input  logic [3:0]          act_dest,
  input  logic [3:0]          act_trans,
  input  logic [1:0]          act_target,

  // OUTBOUND SLOT, FROM L3
  input  logic                outbound_load,
  input  logic [3:0]          outbound_dest,
  input  logic [3:0]          outbound_trans,
  input  logic [1:0]          outbound_state,
  output logic                outbound_free,

  // RECEIVE BUFFER LINES LEAVING
  input  logic [2:0][1:0]     recv_status,
  input  logic [2:0][3:0]     recv_dest,
  input  logic [2:0][3:0]     recv_trans,
  input  logic [2:0][1:0]     recv_state,
  input  logic [2:0][511:0]   recv_data,
  output logic                recv_sent,
  output logic [1:0]          recv_sent_entry,

  // MOVE INTO THE RECEIVE BUFFER
  input  logic                din_busy,
  output logic                move_valid,
  output logic [1:0]          move_entry,
  output logic [1:0]          move_beat,
  output logic [1:0]          move_state,
  output logic [127:0]        move_data,

  // CROSSBAR DATA OUT
  input  logic                dout_credit,
  output logic                dout_valid,
  output logic [127:0]        dout,
  output logic [11:0]         dout_tag
);

  localparam logic [2:0] EventSpillGo = 3'd6;

  localparam logic [1:0] Free      = 2'd0;
  localparam logic [1:0] Waiting   = 2'd1;
  localparam logic [1:0] Requested = 2'd2;
  localparam logic [1:0] Leaving   = 2'd3;

  localparam logic [1:0] StateI    = 2'd0;
  localparam logic [1:0] StateM    = 2'd3;

  localparam logic [1:0] SourceOutbound = 2'd0;
  localparam logic [1:0] SourceSpill    = 2'd1;
  localparam logic [1:0] SourceRecv     = 2'd2;

  // ENTRY STATE
  logic [2:0]      writeback;
  logic [2:0][3:0] dest;
  logic [2:0][3:0] trans;
  logic [2:0]      moving;
  logic [2:0][1:0] target;
  logic            outstanding;    // a SPILL at the top not yet ordered

  logic [1:0] free_entry;

  always_comb begin
    has_free   = 1'b0;
    free_entry = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (status[s] == Free) begin
        has_free   = 1'b1;
        free_entry = 2'(s);
      end
    end
  end

  // SPILL REQUEST
  // The search starts after the entry that sent the last SPILL.
  logic [1:0] request_entry;
  logic [1:0] request_last;

  always_comb begin
    req_valid     = 1'b0;
    request_entry = 2'd0;
    for (int step = 3; step >= 1; step--) begin
      if ((status[2'(unsigned'((int'(request_last) + step) % 3))] == Waiting) && !hold[2'(unsigned'((int'(request_last) + step) % 3))]) begin
        req_valid     = !outstanding;
        request_entry = 2'(unsigned'((int'(request_last) + step) % 3));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 2'd2;
    end else if (req_valid && req_taken) begin
      request_last <= request_entry;
    end
  end

  assign req = {3'd2, state[request_entry] == StateM, writeback[request_entry], request_entry,
                state[request_entry], 20'd0, line[request_entry]};

  // SPILL_GO
  logic       go;
  logic [1:0] go_entry;

  assign go       = in_valid && (in_type == EventSpillGo);
  assign go_entry = in_index;

  // SENDER
  logic       job_active;
  logic [1:0] job_source;
  logic [1:0] job_entry;
  logic [1:0] job_beat;
  logic [3:0] job_dest;
  logic [3:0] job_trans;
  logic [1:0] job_state;
  logic       job_move;
  logic [1:0] job_target;
  logic [2:0] credits;
  logic       beat_out;
  logic       job_last;
  logic       outbound_busy;
  logic       outbound_pending;
  logic [3:0] outbound_destination;
  logic [3:0] outbound_transaction;
  logic [1:0] outbound_line_state;
  logic       bypass;

  assign beat_out = job_active && (job_move ? !din_busy : (credits != 3'd0));
  assign job_last = beat_out && (job_beat == 2'd3);
  assign bypass   = outbound_load && !job_active && (credits != 3'd0);

  // Next job, never the one that is finishing
  logic       pick_valid;
  logic [1:0] pick_source;
  logic [1:0] pick_entry;

  always_comb begin
    pick_valid  = 1'b0;
    pick_source = SourceSpill;
    pick_entry  = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if ((status[s] == Leaving) && !(job_active && (job_source == SourceSpill) && (job_entry == 2'(s)))) begin
        pick_valid  = 1'b1;
        pick_source = SourceSpill;
        pick_entry  = 2'(s);
      end
    end
    for (int r = 2; r >= 0; r--) begin
      if ((recv_status[r] == 2'd3) && !(job_active && (job_source == SourceRecv) && (job_entry == 2'(r)))) begin
        pick_valid  = 1'b1;
        pick_source = SourceRecv;
        pick_entry  = 2'(r);
      end
    end
    if (outbound_pending) begin
      pick_valid  = 1'b1;
      pick_source = SourceOutbound;
      pick_entry  = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_beat   <= 2'd0;
    end else if (bypass) begin
      job_active <= 1'b1;
      job_beat   <= 2'd1;
    end else if ((!job_active || job_last) && pick_valid) begin
      job_active <= 1'b1;
      job_beat   <= 2'd0;
    end else begin
      if (job_last) begin
        job_active <= 1'b0;
      end
      if (beat_out) begin
        job_beat <= job_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      job_source <= SourceOutbound;
      job_entry  <= 2'd0;
      job_dest   <= outbound_dest;
      job_trans  <= outbound_trans;
      job_state  <= outbound_state;
      job_move   <= 1'b0;
      job_target <= 2'd0;
    end else if ((!job_active || job_last) && pick_valid) begin
      job_source <= pick_source;
      job_entry  <= pick_entry;
      job_move   <= 1'b0;
      job_target <= 2'd0;
      case (pick_source)
        SourceOutbound: begin
          job_dest  <= outbound_destination;
          job_trans <= outbound_transaction;
          job_state <= outbound_line_state;
        end
        SourceRecv: begin
          job_dest  <= recv_dest[pick_entry];
          job_trans <= recv_trans[pick_entry];
          job_state <= recv_state[pick_entry];
        end
        default: begin
          job_dest   <= dest[pick_entry];
          job_trans  <= trans[pick_entry];
          job_state  <= state[pick_entry];
          job_move   <= moving[pick_entry];
          job_target <= target[pick_entry];
        end
      endcase
    end
  end

  // Beat data
  logic [511:0]      outbound_data;
  logic [2:0][511:0] spill_data;
  logic [127:0]      beat_data;

  always_comb begin
    case (job_source)
      SourceOutbound: beat_data = outbound_data[128*job_beat +: 128];
      SourceRecv:     beat_data = recv_data[job_entry][128*job_beat +: 128];
      default:        beat_data = spill_data[job_entry][128*job_beat +: 128];
    endcase
  end

  // The top grants four data credits after ready and returns one for each beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + {2'd0, dout_credit} - {2'd0, (beat_out && !job_move) || bypass};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= (beat_out && !job_move) || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      dout_tag <= {outbound_dest, outbound_trans, 2'd0, outbound_state};
    end else if (beat_out && !job_move) begin
      dout_tag <= {job_dest, job_trans, job_beat, job_state};
    end else begin
      dout_tag <= 12'd0;
    end
  end

  logic dout_clk;

  l2_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      ((beat_out && !job_move) || bypass),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= bypass ? line_data[127:0] : beat_data;
  end

  assign move_valid      = beat_out && job_move;
  assign move_entry      = job_target;
  assign move_beat       = job_beat;
  assign move_state      = job_state;
  assign move_data       = beat_data;
  assign recv_sent       = job_last && (job_source == SourceRecv);
  assign recv_sent_entry = job_entry;

  // OUTBOUND SLOT
  assign outbound_free    = !outbound_busy;
  assign outbound_pending = outbound_busy && !(job_active && (job_source == SourceOutbound));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_busy <= 1'b0;
    end else if (outbound_load) begin
      outbound_busy <= 1'b1;
    end else if (job_last && (job_source == SourceOutbound)) begin
      outbound_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (outbound_load) begin
      outbound_destination <= outbound_dest;
      outbound_transaction <= outbound_trans;
      outbound_line_state  <= outbound_state;
    end
  end

  logic outbound_clk;

  l2_clock_gate u_outbound_gate (
    .clk         (clk),
    .enable      (outbound_load),
    .test_enable (scan_en),
    .gated_clk   (outbound_clk)
  );

  always_ff @(posedge outbound_clk) begin
    outbound_data <= line_data;
  end

  // ENTRIES
  generate
    for (genvar s = 0; s < 3; s++) begin : g_entry
      logic        entry_take;
      logic        entry_go;
      logic        entry_act;
      logic [1:0]  entry_status;
      logic [34:0] entry_line;
      logic [1:0]  entry_state;
      logic        entry_clk;
      logic [511:0] entry_data;

      assign entry_take = push && (free_entry == 2'(s));
      assign entry_go   = go && (go_entry == 2'(s));
      assign entry_act  = act_entry == 2'(s);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_status <= Free;
        end else begin
          if (entry_take) begin
            entry_status <= Waiting;
          end
          if (req_valid && req_taken && (request_entry == 2'(s))) begin
            entry_status <= Requested;
          end
          if (entry_go) begin
            entry_status <= (in_target == 4'd15) ? Free : Leaving;
          end
          if (entry_act && (act_drop || (act_forget && (entry_status == Waiting)))) begin
            entry_status <= Free;
          end
          if (entry_act && (act_send || act_move)) begin
            entry_status <= Leaving;
          end
          if (job_last && (job_source == SourceSpill) && (job_entry == 2'(s))) begin
            entry_status <= Free;
          end
        end
      end

      // A dropped copy whose SPILL is already at the top keeps its slot in
      // state I. The top withdraws a spill only on a hit answer, so its
      // SPILL_GO still comes, and the beats then carry state I.
      always_ff @(posedge clk) begin
        if (entry_take) begin
          entry_line   <= push_line;
          entry_state  <= push_state;
          writeback[s] <= push_writeback;
        end
        if (entry_act && act_forget) begin
          entry_state <= StateI;
        end
        if (entry_go) begin
          dest[s]   <= in_target;
          trans[s]  <= in_trans;
          moving[s] <= 1'b0;
        end
        if (entry_act && (act_send || act_move)) begin
          dest[s]   <= act_dest;
          trans[s]  <= act_trans;
          moving[s] <= act_move;
          target[s] <= act_target;
        end
      end

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_take),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= line_data;
      end

      assign status[s]     = entry_status;
      assign line[s]       = entry_line;
      assign state[s]      = entry_state;
      assign spill_data[s] = entry_data;
    end
  endgenerate

  // One SPILL at a time, until its SPILL_GO or an answer that withdrew it
  logic withdrawn;

  assign withdrawn = (act_drop || act_send || act_move) && (status[act_entry] == Requested);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (req_valid && req_taken) begin
      outstanding <= 1'b1;
    end else if (go || withdrawn) begin
      outstanding <= 1'b0;
    end
  end

endmodule
