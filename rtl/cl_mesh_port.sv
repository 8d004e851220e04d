// Mesh port with its credit links, inbound queues and outbound registers.
module cl_mesh_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         all_ready,         // every slice has swept

  // MESH PINS
  output logic         mesh_ready,
  output logic         mesh_out_hdr_valid,
  output logic [63:0]  mesh_out_hdr,
  input  logic         mesh_out_hdr_credit,
  output logic         mesh_out_data_valid,
  output logic [127:0] mesh_out_data,
  output logic [7:0]   mesh_out_data_tag,
  input  logic         mesh_out_data_credit,
  input  logic         mesh_in_hdr_valid,
  input  logic [63:0]  mesh_in_hdr,
  output logic         mesh_in_hdr_credit,
  input  logic         mesh_in_data_valid,
  input  logic [127:0] mesh_in_data,
  input  logic [5:0]   mesh_in_data_tag,
  output logic         mesh_in_data_credit,

  // ORDERING POINT
  output logic         snoop_valid,
  output logic         snoop_share,
  output logic [3:0]   snoop_id,
  output logic [34:0]  snoop_line,
  input  logic         snoop_pop,
  output logic         fill_valid,
  output logic [3:0]   fill_txn,
  output logic [1:0]   fill_state,
  input  logic         header_valid,
  input  logic [63:0]  header,
  output logic         header_ready,

  // CROSSBAR
  input  logic [15:0][2:0] txn_requester,
  input  logic [15:0]      txn_fill_seen,
  output logic         fill_data_valid,   // head beat whose FILL header has arrived
  output logic [7:0]   fill_data_route,   // the requester, one-hot
  output logic [127:0] fill_data,
  output logic [3:0]   fill_data_txn,
  output logic [1:0]   fill_data_beat,
  input  logic         fill_data_pop,
  input  logic         mesh_data_take,
  input  logic         mesh_data_valid,
  input  logic [127:0] mesh_data,
  input  logic [7:0]   mesh_data_tag,
  output logic         mesh_data_ready
);

  localparam logic [2:0] HdrFill       = 3'd1;
  localparam logic [2:0] HdrSnoopInv   = 3'd2;
  localparam logic [2:0] HdrSnoopShare = 3'd3;

  // PIN RESET
  // The pin registers stand at the far end of the spine from the reset
  // synchronizer, so they take their reset from a flop of their own and that
  // wire has a whole cycle. They enter and leave reset one cycle after the
  // rest of the port.
  logic pin_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // READY
  // The pin has its own flop, away from the internal fan-out, because the
  // mesh budget leaves little of the cycle after the clock edge.
  logic ready;
  logic was_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      was_ready <= 1'b0;
    end else begin
      ready     <= all_ready;
      was_ready <= ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= all_ready;
    end
  end

  // OUTBOUND HEADERS
  // Credits come from the mesh and count from zero once ready is high. Each
  // credit is taken at the pins and again at the centre before it is added.
  logic       header_credit;       // at the pins
  logic       header_credit_seen;  // at the centre
  logic [4:0] header_credits;
  logic       header_send;

  assign header_ready = header_credits != 5'd0;
  assign header_send  = header_valid && header_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_credit_seen <= 1'b0;
      header_credits     <= 5'd0;
    end else begin
      header_credit_seen <= header_credit;
      if (!ready) begin
        header_credits <= 5'd0;
      end else begin
        header_credits <= header_credits + 5'(header_credit_seen) - 5'(header_send);
      end
    end
  end

  // A sent header waits a cycle in a stage at the centre, so that the header
  // pick and the wire to the pins are timed in separate cycles. Bits [60] and
  // [53:35] carry nothing and are not staged.
  logic        header_staged;
  logic [43:0] header_stage;     // type, id, flags and line
  logic        header_clk;
  logic [43:0] out_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_staged <= 1'b0;
    end else begin
      header_staged <= header_send;
    end
  end

  l2_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_send),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_stage <= {header[63:61], header[59:54], header[34:0]};
  end

  // The output registers are not behind a clock gate, so that the gate's
  // insertion delay does not eat into the mesh budget. The stage holds the
  // last header, so the pins follow it without an enable.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      header_credit      <= 1'b0;
      mesh_out_hdr_valid <= 1'b0;
    end else begin
      header_credit      <= mesh_out_hdr_credit;
      mesh_out_hdr_valid <= header_staged;
    end
  end

  always_ff @(posedge clk) begin
    out_header <= header_stage;
  end

  assign mesh_out_hdr = {out_header[43:41], 1'b0, out_header[40:35], 19'd0, out_header[34:0]};

  logic unused_out_header;

  assign unused_out_header = ^{header[60], header[53:35]};

  // OUTBOUND DATA
  logic       data_credit;       // at the pins
  logic       data_credit_seen;  // at the centre
  logic [4:0] data_credits;

  assign mesh_data_ready = data_credits != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_credit_seen <= 1'b0;
      data_credits     <= 5'd0;
    end else begin
      data_credit_seen <= data_credit;
      if (!ready) begin
        data_credits <= 5'd0;
      end else begin
        data_credits <= data_credits + 5'(data_credit_seen) - 5'(mesh_data_take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      data_credit         <= 1'b0;
      mesh_out_data_valid <= 1'b0;
    end else begin
      data_credit         <= mesh_out_data_credit;
      mesh_out_data_valid <= mesh_data_valid;
    end
  end

  // The crossbar's stage holds each beat until the next, so the data pins
  // follow it without an enable and change only after a valid beat.
  always_ff @(posedge clk) begin
    mesh_out_data <= mesh_data;
  end

  // The tag is reset here and in the crossbar's stage so that it is never
  // unknown at the pins
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      mesh_out_data_tag <= 8'd0;
    end else begin
      mesh_out_data_tag <= mesh_data_tag;
    end
  end

  // INBOUND HEADER REGISTER
  logic        in_header_valid;
  logic [43:0] in_header;       // type, id, state and line
  logic [2:0]  in_type;
  logic        snoop_push;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      in_header_valid <= 1'b0;
    end else begin
      in_header_valid <= mesh_in_hdr_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    in_header <= {mesh_in_hdr[63:61], mesh_in_hdr[59:54], mesh_in_hdr[34:0]};
  end

  assign in_type    = in_header[43:41];
  assign fill_valid = in_header_valid && (in_type == HdrFill);
  assign fill_txn   = in_header[40:37];
  assign fill_state = in_header[36:35];
  assign snoop_push = in_header_valid && ((in_type == HdrSnoopInv) || (in_type == HdrSnoopShare));

  // Header bits [60] and [53:35] carry nothing inbound
  logic unused_header;

  assign unused_header = ^{mesh_in_hdr[60], mesh_in_hdr[53:35]};

  // SNOOP QUEUE
  // The queue holds all sixteen snoops that the mesh may have open, so it
  // never fills and each snoop returns its header credit as it is queued. A
  // snoop that waits for a table entry or for a fill of its line then holds
  // no credit that a FILL needs.
  logic [15:0][39:0] snoops;
  logic [39:0]       snoop_word;   // share, id and line
  logic [3:0]        snoop_write;
  logic [3:0]        snoop_read;
  logic [4:0]        snoop_count;

  assign snoop_word = {in_type == HdrSnoopShare, in_header[40:37], in_header[34:0]};

  for (genvar i = 0; i < 16; i++) begin : g_snoop
    logic        snoop_clk;
    logic [39:0] word;

    l2_clock_gate u_snoop_gate (
      .clk         (clk),
      .enable      (snoop_push && (snoop_write == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
      word <= snoop_word;
    end

    assign snoops[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      snoop_write <= 4'd0;
      snoop_read  <= 4'd0;
      snoop_count <= 5'd0;
    end else begin
      if (snoop_push) begin
        snoop_write <= snoop_write + 4'd1;
      end
      if (snoop_pop) begin
        snoop_read <= snoop_read + 4'd1;
      end
      snoop_count <= snoop_count + 5'(snoop_push) - 5'(snoop_pop);
    end
  end

  // The ordering point's pick starts from the queue's occupancy, so it is a
  // flag of its own, and the late pop only selects its next value.
  logic snoop_any;

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      snoop_any <= 1'b0;
    end else if (snoop_pop) begin
      snoop_any <= (snoop_count >= 5'd2) || ((snoop_count == 5'd1) && snoop_push);
    end else begin
      snoop_any <= (snoop_count != 5'd0) || snoop_push;
    end
  end

  // SNOOP HEAD
  // The oldest snoop is copied into a register of its own, so that the
  // ordering point's pick starts from flops and not from a mux of sixteen
  // entries. The copy follows the read pointer a cycle late. The ordering
  // point picks no snoop in the cycle after a pop, so it never sees the
  // stale copy, and a snoop that enters an empty queue is copied at once.
  logic        snoop_to_head;
  logic        snoop_head_clk;
  logic [39:0] snoop_head;

  l2_clock_gate u_snoop_head_gate (
    .clk         (clk),
    .enable      (snoop_any || snoop_push),
    .test_enable (scan_en),
    .gated_clk   (snoop_head_clk)
  );

  assign snoop_to_head = snoop_push && !snoop_any;

  always_ff @(posedge snoop_head_clk) begin
    snoop_head <= snoop_to_head ? snoop_word : snoops[snoop_read];
  end

  assign snoop_valid = snoop_any;
  assign snoop_share = snoop_head[39];
  assign snoop_id    = snoop_head[38:35];
  assign snoop_line  = snoop_head[34:0];

  // Header credits: four after ready rises, then one per header taken
  logic [2:0] header_owed;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      mesh_in_hdr_credit <= 1'b0;
    end else begin
      mesh_in_hdr_credit <= header_owed != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_owed <= 3'd0;
    end else begin
      if (!ready) begin
        header_owed <= 3'd0;
      end else begin
        header_owed <= header_owed + (was_ready ? 3'd0 : 3'd4) + 3'(in_header_valid) - 3'(header_owed != 3'd0);
      end
    end
  end

  // INBOUND DATA REGISTER
  logic         in_data_valid;
  logic [133:0] in_data;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      in_data_valid <= 1'b0;
    end else begin
      in_data_valid <= mesh_in_data_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {mesh_in_data_tag, mesh_in_data};
  end

  // FILL DATA QUEUE
  // The queue's head moves into its own register together with its
  // requester and whether its FILL header has arrived, so that the output
  // arbiters start from flops.
  logic [7:0][133:0] beats;
  logic [2:0]        beat_write;
  logic [2:0]        beat_read;
  logic [3:0]        beat_count;
  logic              head_valid;
  logic [133:0]      head;
  logic              head_load;
  logic              head_clk;
  logic              head_seen;
  logic [7:0]        head_route;
  logic [3:0]        next_txn;

  for (genvar i = 0; i < 8; i++) begin : g_fill
    logic         beat_clk;
    logic [133:0] word;

    l2_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (in_data_valid && (beat_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= in_data;
    end

    assign beats[i] = word;
  end

  assign head_load = (beat_count != 4'd0) && (!head_valid || fill_data_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      beat_write <= 3'd0;
      beat_read  <= 3'd0;
      beat_count <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (in_data_valid) begin
        beat_write <= beat_write + 3'd1;
      end
      if (head_load) begin
        beat_read <= beat_read + 3'd1;
      end
      beat_count <= beat_count + 4'(in_data_valid) - 4'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (fill_data_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The pop arrives late, so the gate opens on a waiting beat and the pop
  // only selects between the next beat and the current head.
  l2_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (beat_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign next_txn = beats[beat_read][133:130];

  always_ff @(posedge head_clk) begin
    if (!head_valid || fill_data_pop) begin
      head       <= beats[beat_read];
      head_route <= 8'd1 << txn_requester[next_txn];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_seen <= txn_fill_seen[next_txn] || (fill_valid && (fill_txn == next_txn));
    end else if (fill_valid && (fill_txn == head[133:130])) begin
      head_seen <= 1'b1;
    end
  end

  assign fill_data_valid = head_valid && head_seen;
  assign fill_data_route = head_route;
  assign fill_data       = head[127:0];
  assign fill_data_txn   = head[133:130];
  assign fill_data_beat  = head[129:128];

  // Data credits: eight after ready rises, then one per beat that leaves the queue
  logic [3:0] data_owed;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      mesh_in_data_credit <= 1'b0;
    end else begin
      mesh_in_data_credit <= data_owed != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_owed <= 4'd0;
    end else begin
      if (!ready) begin
        data_owed <= 4'd0;
      end else begin
        data_owed <= data_owed + (was_ready ? 4'd0 : 4'd8) + 4'(head_load) - 4'(data_owed != 4'd0);
      end
    end
  end

  // ASSERTIONS
  a_snoop_room: assert property (@(posedge clk) disable iff (!rst_n)
    snoop_push |-> (snoop_count < 5'd16));
  a_fill_room: assert property (@(posedge clk) disable iff (!rst_n)
    in_data_valid |-> (beat_count < 4'd8));
  a_header_type: assert property (@(posedge clk) disable iff (!rst_n)
    in_header_valid |-> (fill_valid || snoop_push));
  a_head_seen: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> (head_seen == txn_fill_seen[head[133:130]]) &&
                   (head_route == (8'd1 << txn_requester[head[133:130]])));
  a_snoop_any: assert property (@(posedge clk) disable iff (!rst_n)
    snoop_any == (snoop_count != 5'd0));

  // The mesh may have 31 credits of each kind outstanding. Only a credit
  // that arrives on a full counter would wrap it.
  a_out_credits: assert property (@(posedge clk) disable iff (!rst_n)
    !(header_credit_seen && (header_credits == 5'd31)) && !(data_credit_seen && (data_credits == 5'd31)));

endmodule
