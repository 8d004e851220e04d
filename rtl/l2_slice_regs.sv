// Slice configuration and status registers on the cfg_ bus.
module l2_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        spill_en,
  input  logic [9:0]  policy_counter,
  input  logic [1:0]  rx_mode,
  input  logic        ready
);

  localparam logic [1:0] AddrCtrl   = 2'd0;
  localparam logic [1:0] AddrStatus = 2'd1;

  // INPUT REGISTER
  logic       request_valid;
  logic       request_write;
  logic [1:0] request_addr;
  logic       request_data; // CTRL holds bit 0 only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_data  <= cfg_wdata[0];
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_en <= 1'b1;
    end else if (request_valid && request_write && (request_addr == AddrCtrl)) begin
      spill_en <= request_data;
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      AddrCtrl:   read_value = {31'd0, spill_en};
      AddrStatus: read_value = {19'd0, ready, rx_mode, policy_counter};
      default:    read_value = 32'd0;
    endcase
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_value : 32'd0;
    end
  end

  // Bits [31:1] of a write are not stored
  logic unused_wdata;

  assign unused_wdata = ^cfg_wdata[31:1];

endmodule
