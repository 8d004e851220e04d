// Cluster stand-in whose credit outputs come from a register that no reset clears.
module l2_cluster (
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out,

  // CORE PORTS, PACKED BY SLICE
  output logic [7:0]    core_ready,
  input  logic [7:0]    core_req_valid,
  input  logic [511:0]  core_req,
  input  logic [1023:0] core_wdata,
  output logic [7:0]    core_req_credit,
  output logic [7:0]    core_rsp_valid,
  output logic [511:0]  core_rsp,
  output logic [1023:0] core_rdata,

  // MESH PORT
  output logic          mesh_ready,
  output logic          mesh_out_hdr_valid,
  output logic [63:0]   mesh_out_hdr,
  input  logic          mesh_out_hdr_credit,
  output logic          mesh_out_data_valid,
  output logic [127:0]  mesh_out_data,
  output logic [7:0]    mesh_out_data_tag,
  input  logic          mesh_out_data_credit,
  input  logic          mesh_in_hdr_valid,
  input  logic [63:0]   mesh_in_hdr,
  output logic          mesh_in_hdr_credit,
  input  logic          mesh_in_data_valid,
  input  logic [127:0]  mesh_in_data,
  input  logic [5:0]    mesh_in_data_tag,
  output logic          mesh_in_data_credit,

  // REGISTER PORT
  input  logic          rp_req,
  input  logic          rp_write,
  input  logic [7:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,
  output logic          rp_error
);

  logic [8:0] sweep;
  logic       ack;
  logic [7:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else if (!sweep[8]) begin
      sweep <= sweep + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    credit <= credit;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= rp_req;
    end
  end

  assign core_ready          = {8{sweep[8]}};
  assign core_req_credit     = credit;
  assign core_rsp_valid      = '0;
  assign core_rsp            = 'x;
  assign core_rdata          = 'x;
  assign mesh_ready          = sweep[8];
  assign mesh_out_hdr_valid  = 1'b0;
  assign mesh_out_hdr        = 'x;
  assign mesh_out_data_valid = 1'b0;
  assign mesh_out_data       = 'x;
  assign mesh_out_data_tag   = '0;
  assign mesh_in_hdr_credit  = 1'b0;
  assign mesh_in_data_credit = 1'b0;
  assign rp_ack              = ack;
  assign rp_rdata            = 'x;
  assign rp_error            = 1'b0;
  assign scan_out            = 'x;

endmodule
