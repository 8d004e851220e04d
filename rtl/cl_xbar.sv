// Crossbar data paths with the output arbiters and fill-credit counters of the eight slices.
module cl_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        slice_ready,    // registered xbar_ready

  // SLICE DATA
  input  logic [7:0]        xbar_dout_valid,
  input  logic [7:0][127:0] xbar_dout,
  input  logic [7:0][11:0]  xbar_dout_tag,
  output logic [7:0]        xbar_dout_credit,
  output logic [7:0]        xbar_din_valid,
  output logic [7:0][127:0] xbar_din,
  output logic [7:0][7:0]   xbar_din_tag,
  input  logic [7:0]        xbar_fill_credit,

  // FILL CREDITS
  output logic [7:0]        fill_free,
  input  logic [7:0]        fill_take,
  input  logic [7:0][1:0]   fill_return,

  // TRANSACTIONS
  input  logic [15:0]       txn_spill,
  input  logic [15:0]       txn_snoop,
  input  logic [15:0][3:0]  txn_snoop_id,
  input  logic [15:0][1:0]  txn_fill_state,
  input  logic [15:0]       txn_header_sent,
  output logic [8:0]        last_beat_valid, // slices 0 to 7, then the mesh
  output logic [8:0][3:0]   last_beat_txn,

  // MESH PORT
  input  logic              fill_data_valid,
  input  logic [7:0]        fill_data_route,
  input  logic [127:0]      fill_data,
  input  logic [3:0]        fill_data_txn,
  input  logic [1:0]        fill_data_beat,
  output logic              fill_data_pop,
  output logic              mesh_data_take,  // a beat takes a mesh data credit
  output logic              mesh_data_valid,
  output logic [127:0]      mesh_data,
  output logic [7:0]        mesh_data_tag,
  input  logic              mesh_data_ready
);

  // DATA INPUT FIFOS
  // Each FIFO entry is written straight from the slice pins, so a beat that
  // finds its destination free leaves one cycle after it arrives.
  logic [7:0]             head_valid;
  logic [7:0][127:0]      head_data;
  logic [7:0][11:0]       head_tag;
  logic [7:0]             head_spill;
  logic [7:0][8:0]        head_route;
  logic [7:0]             pop;

  for (genvar s = 0; s < 8; s++) begin : g_source
    logic [3:0][139:0] beats;
    logic [1:0]        write_at;
    logic [1:0]        read_at;
    logic [2:0]        count;

    for (genvar i = 0; i < 4; i++) begin : g_beat
      logic         beat_clk;
      logic [139:0] word;

      l2_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (xbar_dout_valid[s] && (write_at == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        word <= {xbar_dout_tag[s], xbar_dout[s]};
      end

      assign beats[i] = word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !slice_ready[s]) begin
        write_at <= 2'd0;
        read_at  <= 2'd0;
        count    <= 3'd0;
      end else begin
        if (xbar_dout_valid[s]) begin
          write_at <= write_at + 2'd1;
        end
        if (pop[s]) begin
          read_at <= read_at + 2'd1;
        end
        count <= count + 3'(xbar_dout_valid[s]) - 3'(pop[s]);
      end
    end

    assign head_valid[s] = count != 3'd0;
    assign head_data[s]  = beats[read_at][127:0];

    // The head's tag, class and destination are kept in registers of their
    // own, so that the arbiters start from flops instead of the read
    // pointer's wide mux and the transaction lookup. A transaction keeps its
    // kind while any of its beats is in flight.
    logic [11:0] tag_ahead;
    logic        spill_ahead;
    logic [8:0]  route_ahead; // slices 0 to 7, then the mesh
    logic [11:0] next_tag;

    assign next_tag = beats[read_at + 2'd1][139:128];

    always_ff @(posedge clk) begin
      if (pop[s] ? (count == 3'd1) : (count == 3'd0)) begin
        tag_ahead   <= xbar_dout_tag[s];
        spill_ahead <= txn_spill[xbar_dout_tag[s][7:4]];
        route_ahead <= 9'd1 << xbar_dout_tag[s][11:8];
      end else if (pop[s]) begin
        tag_ahead   <= next_tag;
        spill_ahead <= txn_spill[next_tag[7:4]];
        route_ahead <= 9'd1 << next_tag[11:8];
      end
    end

    assign head_tag[s]   = tag_ahead;
    assign head_spill[s] = spill_ahead;
    assign head_route[s] = route_ahead;

    // Data credits: four after ready rises, then one for each beat taken
    logic       was_ready;
    logic [2:0] owed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        was_ready           <= 1'b0;
        owed                <= 3'd0;
        xbar_dout_credit[s] <= 1'b0;
      end else begin
        was_ready           <= slice_ready[s];
        xbar_dout_credit[s] <= owed != 3'd0;
        if (!slice_ready[s]) begin
          owed <= 3'd0;
        end else begin
          owed <= owed + (was_ready ? 3'd0 : 3'd4) + 3'(pop[s]) - 3'(owed != 3'd0);
        end
      end
    end

    a_fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
      xbar_dout_valid[s] |-> (count < 3'd4));
    a_destination: assert property (@(posedge clk) disable iff (!rst_n)
      head_valid[s] |-> (tag_ahead[11:8] <= 4'd8));
    a_head_tag: assert property (@(posedge clk) disable iff (!rst_n)
      head_valid[s] |-> (tag_ahead == beats[read_at][139:128]) && (spill_ahead == txn_spill[tag_ahead[7:4]]));
  end

  // REQUESTS PER DESTINATION
  // A beat of a spill transaction is an incoming spill, every other beat to a
  // slice is a returning line. A beat for the mesh waits until the header of
  // its write-back or snoop answer has left, because the beats follow it.
  logic [7:0][8:0] return_wait;
  logic [7:0][8:0] spill_wait;
  logic [7:0]      mesh_wait;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        return_wait[d][s] = head_valid[s] && head_route[s][d] && !head_spill[s];
        spill_wait[d][s]  = head_valid[s] && head_route[s][d] && head_spill[s];
      end
      return_wait[d][8] = fill_data_valid && fill_data_route[d];
      spill_wait[d][8]  = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      mesh_wait[s] = head_valid[s] && head_route[s][8] && txn_header_sent[head_tag[s][7:4]];
    end
  end

  // OUTPUT ARBITERS AND RETURN REGISTERS
  logic [7:0][8:0] grant;
  logic [7:0]      mesh_grant;
  logic [7:0]      din_valid;
  logic [7:0][7:0] din_tag;
  logic [7:0][7:0] source_tag;  // the return tag of every slice head

  for (genvar s = 0; s < 8; s++) begin : g_source_tag
    assign source_tag[s] = head_tag[s][7:0];
  end

  for (genvar d = 0; d < 8; d++) begin : g_destination
    logic         granted;
    logic [127:0] data_next;
    logic [7:0]   tag_next;
    logic         data_clk;
    logic [127:0] data;
    logic [7:0]   tag;

    cl_out_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .return_wait (return_wait[d]),
      .spill_wait  (spill_wait[d]),
      .grant       (grant[d])
    );

    // The arbiter grants whenever a beat waits, so the clock gate takes the
    // early request instead of the late grant.
    assign granted = (return_wait[d] | spill_wait[d]) != 9'd0;

    a_granted: assert property (@(posedge clk) disable iff (!rst_n)
      granted == (grant[d] != 9'd0));

    always_comb begin
      data_next = grant[d][8] ? fill_data : 128'd0;
      tag_next  = grant[d][8] ? {fill_data_txn, fill_data_beat, txn_fill_state[fill_data_txn]} : 8'd0;
      for (int s = 0; s < 8; s++) begin
        if (grant[d][s]) begin
          data_next = data_next | head_data[s];
          tag_next  = tag_next | source_tag[s];
        end
      end
    end

    l2_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (granted),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= data_next;
      tag  <= tag_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        din_valid[d] <= 1'b0;
      end else begin
        din_valid[d] <= granted;
      end
    end

    assign din_tag[d]         = tag;
    assign xbar_din_valid[d]  = din_valid[d];
    assign xbar_din[d]        = data;
    assign xbar_din_tag[d]    = din_tag[d];
    assign last_beat_valid[d] = din_valid[d] && (din_tag[d][3:2] == 2'd3);
    assign last_beat_txn[d]   = din_tag[d][7:4];
  end

  always_comb begin
    pop = mesh_grant;
    for (int d = 0; d < 8; d++) begin
      pop = pop | grant[d][7:0];
    end
  end

  always_comb begin
    fill_data_pop = 1'b0;
    for (int d = 0; d < 8; d++) begin
      fill_data_pop = fill_data_pop | grant[d][8];
    end
  end

  // MESH OUTBOUND DATA
  // Write-backs and snoop answers, round robin over the slices. A granted
  // beat waits one cycle in a staging register at the centre with its tag
  // already formed, so the wire to the mesh pins starts from flops.
  logic [2:0]   mesh_next;
  logic [7:0]   mesh_above;
  logic [127:0] mesh_beat_data;
  logic [3:0]   mesh_beat_txn;
  logic [1:0]   mesh_beat_number;
  logic [2:0]   mesh_index;
  logic         mesh_beat_snoop;
  logic [3:0]   mesh_beat_id;     // snoop id or transaction

  assign mesh_above = mesh_wait & ~((8'd1 << mesh_next) - 8'd1);
  assign mesh_grant = !mesh_data_ready ? 8'd0 :
                      (mesh_above != 8'd0) ? (mesh_above & (~mesh_above + 8'd1)) : (mesh_wait & (~mesh_wait + 8'd1));
  assign mesh_data_take = mesh_grant != 8'd0;

  always_comb begin
    mesh_beat_data   = 128'd0;
    mesh_beat_txn    = 4'd0;
    mesh_beat_number = 2'd0;
    mesh_index       = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (mesh_grant[s]) begin
        mesh_beat_data   = mesh_beat_data | head_data[s];
        mesh_beat_txn    = mesh_beat_txn | head_tag[s][7:4];
        mesh_beat_number = mesh_beat_number | head_tag[s][3:2];
        mesh_index       = 3'(s);
      end
    end
  end

  assign mesh_beat_snoop = txn_snoop[mesh_beat_txn];
  assign mesh_beat_id    = mesh_beat_snoop ? txn_snoop_id[mesh_beat_txn] : mesh_beat_txn;

  logic       stage_valid;
  logic [3:0] stage_txn;
  logic [1:0] stage_beat;
  logic       stage_snoop;
  logic [3:0] stage_id;
  logic       stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_next   <= 3'd0;
      stage_valid <= 1'b0;
    end else begin
      if (mesh_data_take) begin
        mesh_next <= mesh_index + 3'd1;
      end
      stage_valid <= mesh_data_take;
    end
  end

  // The stage loads only on a grant and holds the beat, so the mesh port's
  // pin registers can copy it every cycle without an enable. The gate also
  // opens in reset, because the tag fields are reset to keep the tag pins
  // known.
  l2_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((mesh_data_ready && (mesh_wait != 8'd0)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    mesh_data <= mesh_beat_data;
    stage_txn <= mesh_beat_txn;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_beat  <= 2'd0;
      stage_snoop <= 1'b0;
      stage_id    <= 4'd0;
    end else begin
      stage_beat  <= mesh_beat_number;
      stage_snoop <= mesh_beat_snoop;
      stage_id    <= mesh_beat_id;
    end
  end

  assign mesh_data_valid = stage_valid;
  assign mesh_data_tag   = {stage_snoop, 1'b0, stage_id, stage_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat_valid[8] <= 1'b0;
    end else begin
      last_beat_valid[8] <= stage_valid && (stage_beat == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    last_beat_txn[8] <= stage_txn;
  end

  // FILL CREDIT COUNTERS
  // Unreserved receive-buffer entries of each slice. Bit 1 stays a register
  // output because stepping B gives returning lines priority below two. The
  // take from the ordering point arrives late, so it only selects the result.
  logic [7:0]      fill_credit;
  logic [7:0][1:0] fill_count;
  logic [7:0][2:0] fill_sum;

  for (genvar s = 0; s < 8; s++) begin : g_fill_sum
    assign fill_sum[s] = {1'b0, fill_count[s]} + {2'd0, fill_credit[s]} + {1'b0, fill_return[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 8'd0;
      fill_count  <= '0;
      fill_free   <= 8'd0;
    end else begin
      fill_credit <= xbar_fill_credit;
      for (int s = 0; s < 8; s++) begin
        if (!slice_ready[s]) begin
          fill_count[s] <= 2'd0;
          fill_free[s]  <= 1'b0;
        end else begin
          fill_count[s] <= fill_take[s] ? 2'(fill_sum[s] - 3'd1) : 2'(fill_sum[s]);
          fill_free[s]  <= (fill_sum[s] >= 3'd2) || ((fill_sum[s] == 3'd1) && !fill_take[s]);
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_fill_check
    a_fill_count: assert property (@(posedge clk) disable iff (!rst_n || !slice_ready[s])
      (fill_sum[s] <= 3'd3) && (!fill_take[s] || (fill_sum[s] != 3'd0)) &&
      (fill_free[s] == (fill_count[s] != 2'd0)));
  end

endmodule
