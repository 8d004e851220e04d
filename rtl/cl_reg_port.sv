// Register port of the cluster, crossing from reg_clk into clk by a four-phase handshake.
module cl_reg_port (
  // register domain
  input  logic         reg_clk,
  input  logic         reg_rst_n_sync,
  input  logic         core_reset_seen_reg,
  // core domain
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         reg_reset_seen_core,
  // register port pins
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  output logic         rp_error,
  // slice register bus
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [1:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_ack,
  input  logic [255:0] cfg_rdata,
  // status
  input  logic [7:0]   slice_ready,
  input  logic         mesh_ready
);

  localparam logic [3:0]  TargetTop      = 4'd8;
  localparam logic [31:0] IdValue        = 32'h4C32_0001;
  localparam logic [3:0]  RegisterId     = 4'd0;
  localparam logic [3:0]  RegisterStatus = 4'd1;

  // Crossing nets. held_* and response_data stay still while the
  // handshake level that guards them is high, so they need no synchronizer.
  logic        request_level;  // reg_clk
  logic        request_core;   // clk
  logic        ack_level;      // clk
  logic        ack_reg;        // reg_clk
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] response_data;

  l2_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_core)
  );

  l2_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_reg)
  );

  // REGISTER SIDE

  typedef enum logic [1:0] {
    RegIdle,
    RegWait,
    RegDone
  } reg_state_t;

  reg_state_t reg_state;
  logic       bad_target;
  logic       reset_last;         // register domain in reset at the last edge
  logic       request_low_seen;   // rp_req low at an edge of the last reset or since
  logic       request_new;

  assign bad_target  = rp_addr[7:4] > TargetTop;
  assign request_new = rp_req && request_low_seen;

  // NEW REQUEST AFTER A RESET
  // A request that is high at every edge of a register reset was raised
  // before it and may already have been served, so it is ignored until
  // rp_req falls. The flag starts afresh at the first edge of each reset.
  always_ff @(posedge reg_clk) begin
    reset_last <= !reg_rst_n_sync;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      request_low_seen <= (request_low_seen && reset_last) || !rp_req;
    end else if (!rp_req) begin
      request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      reg_state     <= RegIdle;
      request_level <= 1'b0;
      rp_ack        <= 1'b0;
      rp_error      <= 1'b0;
      rp_rdata      <= 32'd0;
    end else begin
      case (reg_state)
        RegIdle: begin
          if (request_new && (bad_target || core_reset_seen_reg)) begin
            reg_state <= RegDone;
            rp_ack    <= 1'b1;
            rp_error  <= 1'b1;
          end else if (request_new && !ack_reg) begin
            reg_state     <= RegWait;
            request_level <= 1'b1;
          end
        end

        // A core reset wins over an acknowledge seen in the same cycle
        RegWait: begin
          if (core_reset_seen_reg) begin
            reg_state     <= RegDone;
            request_level <= 1'b0;
            rp_ack        <= 1'b1;
            rp_error      <= 1'b1;
          end else if (ack_reg) begin
            reg_state     <= RegDone;
            request_level <= 1'b0;
            rp_ack        <= 1'b1;
            rp_rdata      <= response_data;
          end
        end

        RegDone: begin
          if (!rp_req) begin
            reg_state <= RegIdle;
            rp_ack    <= 1'b0;
            rp_error  <= 1'b0;
            rp_rdata  <= 32'd0;
          end
        end

        default: begin
          reg_state <= RegIdle;
        end
      endcase
    end
  end

  // Address and data held for the core side
  always_ff @(posedge reg_clk) begin
    if (reg_state == RegIdle) begin
      held_write <= rp_write;
      held_addr  <= rp_addr;
      held_wdata <= rp_wdata;
    end
  end

  // CORE SIDE

  typedef enum logic [1:0] {
    CoreIdle,
    CoreSlice,
    CoreAck
  } core_state_t;

  core_state_t core_state;
  logic        armed;        // request seen low since the last access or reset
  logic        accept;
  logic [3:0]  target;
  logic [3:0]  register_index;
  logic        slice_target;
  logic        slice_register;

  assign target         = held_addr[7:4];
  assign register_index = held_addr[3:0];
  assign slice_target   = !target[3];
  assign slice_register = register_index[3:2] == 2'b00;
  assign accept         = (core_state == CoreIdle) && request_core && armed && !reg_reset_seen_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (reg_reset_seen_core || accept) begin
      armed <= 1'b0;
    end else if (!request_core) begin
      armed <= 1'b1;
    end
  end

  // SLICE BUS INPUT REGISTER
  logic [7:0]   slice_ack;
  logic [255:0] slice_rdata;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ack <= 8'd0;
    end else begin
      slice_ack <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    slice_rdata <= cfg_rdata;
  end

  // TOP REGISTERS
  logic [31:0] top_read;

  always_comb begin
    case (register_index)
      RegisterId:     top_read = IdValue;
      RegisterStatus: top_read = {23'd0, mesh_ready, slice_ready};
      default:        top_read = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // The slice number is kept on this side because a reset of the register
  // domain alone can change held_addr while a slice access is in flight.
  logic [2:0] access_slice;
  logic       slice_answered;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_slice <= target[2:0];
    end
  end

  assign slice_answered = slice_ack[access_slice];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CoreIdle;
      ack_level  <= 1'b0;
      cfg_valid  <= 8'd0;
    end else begin
      cfg_valid <= 8'd0;
      case (core_state)
        CoreIdle: begin
          if (accept && slice_target && slice_register) begin
            core_state             <= CoreSlice;
            cfg_valid[target[2:0]] <= 1'b1;
          end else if (accept) begin
            core_state <= CoreAck;
            ack_level  <= 1'b1;
          end
        end

        CoreSlice: begin
          if (slice_answered) begin
            core_state <= CoreAck;
            ack_level  <= 1'b1;
          end
        end

        CoreAck: begin
          if (!request_core || reg_reset_seen_core) begin
            core_state <= CoreIdle;
            ack_level  <= 1'b0;
          end
        end

        default: begin
          core_state <= CoreIdle;
        end
      endcase
    end
  end

  // Outgoing access fields
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_write <= held_write;
      cfg_addr  <= register_index[1:0];
      cfg_wdata <= held_wdata;
    end
  end

  // The response is not reset, so a read acknowledged just before a core
  // reset still carries its data when the register side samples it.
  always_ff @(posedge clk) begin
    if (accept && !(slice_target && slice_register)) begin
      response_data <= (slice_target || held_write) ? 32'd0 : top_read;
    end else if (core_state == CoreSlice && slice_answered) begin
      response_data <= slice_rdata[32 * access_slice +: 32];
    end
  end

endmodule
