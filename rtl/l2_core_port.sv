// Core port of the slice: request queue with credits, in-order responses and load line buffers.
module l2_core_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,

  // CORE PINS
  output logic         core_ready,
  input  logic         core_req_valid,
  input  logic [63:0]  core_req,
  input  logic [127:0] core_wdata,
  output logic         core_req_credit,
  output logic         core_rsp_valid,
  output logic [63:0]  core_rsp,
  output logic [127:0] core_rdata,

  // REQUEST QUEUE HEAD
  output logic         head_valid,
  output logic         head_store,
  output logic [3:0]   head_id,
  output logic [15:0]  head_mask,
  output logic [34:0]  head_line,
  output logic [1:0]   head_chunk,
  output logic [127:0] head_data,
  input  logic         pop,

  // RESPONSES FROM L3
  input  logic         inval_valid,
  input  logic [34:0]  inval_line,
  input  logic         done_valid,
  input  logic [1:0]   done_type,
  input  logic [3:0]   done_id,
  input  logic [34:0]  done_line,
  input  logic         buffer_load,
  input  logic [511:0] buffer_line,
  output logic [3:0]   rsp_free,
  output logic [1:0]   buffer_free
);

  localparam logic [1:0] RspLoadData = 2'd1;
  localparam logic [1:0] RspInval    = 2'd3;

  // INPUT REGISTER
  logic         unused_request_bits;
  logic         in_valid;
  logic         in_store;
  logic [3:0]   in_id;
  logic [15:0]  in_mask;
  logic [36:0]  in_address;   // address bits [40:4]
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= core_req_valid;
    end
  end

  assign unused_request_bits = ^{core_req[62], core_req[41], core_req[3:0]};

  always_ff @(posedge clk) begin
    in_store   <= core_req[63];
    in_id      <= core_req[61:58];
    in_mask    <= core_req[57:42];
    in_address <= core_req[40:4];
    in_data    <= core_wdata;
  end

  // READY AND CREDITS
  logic [2:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready      <= 1'b0;
      credits_owed    <= 3'd0;
      core_req_credit <= 1'b0;
    end else begin
      core_ready      <= ready;
      credits_owed    <= credits_owed + ((ready && !core_ready) ? 3'd4 : 3'd0) + {2'd0, pop}
                         - {2'd0, credits_owed != 3'd0};
      core_req_credit <= credits_owed != 3'd0;
    end
  end

  // REQUEST QUEUE
  logic       accept;
  logic [1:0] request_write;
  logic [1:0] request_read;
  logic [2:0] request_count;

  assign accept = in_valid && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 2'd0;
      request_read  <= 2'd0;
      request_count <= 3'd0;
    end else begin
      if (accept) begin
        request_write <= request_write + 2'd1;
      end
      if (pop) begin
        request_read <= request_read + 2'd1;
      end
      request_count <= request_count + {2'd0, accept} - {2'd0, pop};
    end
  end

  logic [3:0]         slot_store;
  logic [3:0][3:0]    slot_id;
  logic [3:0][15:0]   slot_mask;
  logic [3:0][36:0]   slot_address;
  logic [3:0][127:0]  slot_data;

  generate
    for (genvar e = 0; e < 4; e++) begin : g_slot
      logic         slot_take;
      logic         slot_clk;
      logic [127:0] slot_store_data;

      assign slot_take = accept && (request_write == 2'(e));

      always_ff @(posedge clk) begin
        if (slot_take) begin
          slot_store[e]   <= in_store;
          slot_id[e]      <= in_id;
          slot_mask[e]    <= in_mask;
          slot_address[e] <= in_address;
        end
      end

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_take && in_store),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_store_data <= in_data;
      end

      assign slot_data[e] = slot_store_data;
    end
  endgenerate

  assign head_valid = request_count != 3'd0;
  assign head_store = slot_store[request_read];
  assign head_id    = slot_id[request_read];
  assign head_mask  = slot_mask[request_read];
  assign head_line  = slot_address[request_read][36:2];
  assign head_chunk = slot_address[request_read][1:0];
  assign head_data  = slot_data[request_read];

  // RESPONSE QUEUE
  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  id;
    logic [34:0] line;
  } response_t;

  response_t  responses [8];
  logic [2:0] response_write;
  logic [2:0] response_read;
  logic [3:0] response_count;
  logic       response_pop;
  response_t  inval_entry;
  response_t  done_entry;

  assign inval_entry = '{kind: RspInval, id: 4'd0, line: inval_line};
  assign done_entry  = '{kind: done_type, id: done_id, line: done_line};

  always_ff @(posedge clk) begin
    if (inval_valid) begin
      responses[response_write] <= inval_entry;
    end
    if (done_valid) begin
      responses[response_write + {2'd0, inval_valid}] <= done_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write <= 3'd0;
      response_read  <= 3'd0;
      response_count <= 4'd0;
    end else begin
      response_write <= response_write + {2'd0, inval_valid} + {2'd0, done_valid};
      if (response_pop) begin
        response_read <= response_read + 3'd1;
      end
      response_count <= response_count + {3'd0, inval_valid} + {3'd0, done_valid} - {3'd0, response_pop};
    end
  end

  assign rsp_free = 4'd8 - response_count;

  // LINE BUFFERS
  logic       buffer_write;
  logic       buffer_read;
  logic [1:0] buffer_count;
  logic [1:0][511:0] buffer_data;

  generate
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic         buffer_clk;
      logic [511:0] buffer_held;

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_load && (buffer_write == 1'(b))),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        buffer_held <= buffer_line;
      end

      assign buffer_data[b] = buffer_held;
    end
  endgenerate

  // OUTPUT STAGE
  response_t  head_response;
  logic [1:0] beat;
  logic       sending;
  logic       load_done;

  assign head_response = responses[response_read];
  assign sending       = response_count != 4'd0;
  assign load_done     = sending && (head_response.kind == RspLoadData) && (beat == 2'd3);
  assign response_pop  = sending && ((head_response.kind != RspLoadData) || (beat == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (sending && (head_response.kind == RspLoadData)) begin
        beat <= beat + 2'd1;
      end
      if (buffer_load) begin
        buffer_write <= !buffer_write;
      end
      if (load_done) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count + {1'b0, buffer_load} - {1'b0, load_done};
    end
  end

  assign buffer_free = 2'd2 - buffer_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
    end else begin
      core_rsp_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    core_rsp <= sending ? {head_response.kind, head_response.id, (head_response.kind == RspLoadData) ? beat : 2'd0,
                           15'd0, head_response.line, 6'd0} : 64'd0;
  end

  logic rdata_clk;

  l2_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (sending && (head_response.kind == RspLoadData)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= buffer_data[buffer_read][128*beat +: 128];
  end

endmodule
