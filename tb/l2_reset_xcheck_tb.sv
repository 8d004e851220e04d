// Four-state reset check of the cluster: no control output is unknown after reset.
`timescale 1ns / 1ps

module l2_reset_xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #0.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // INPUTS, ALL KNOWN
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [7:0]    core_req_valid = '0;
  logic [511:0]  core_req = '0;
  logic [1023:0] core_wdata = '0;
  logic          mesh_out_hdr_credit = 1'b0;
  logic          mesh_out_data_credit = 1'b0;
  logic          mesh_in_hdr_valid = 1'b0;
  logic [63:0]   mesh_in_hdr = '0;
  logic          mesh_in_data_valid = 1'b0;
  logic [127:0]  mesh_in_data = '0;
  logic [5:0]    mesh_in_data_tag = '0;
  logic          rp_req = 1'b0;
  logic          rp_write = 1'b0;
  logic [7:0]    rp_addr = '0;
  logic [31:0]   rp_wdata = '0;

  // OUTPUTS
  logic [36:0]   scan_out;
  logic [7:0]    core_ready;
  logic [7:0]    core_req_credit;
  logic [7:0]    core_rsp_valid;
  logic [511:0]  core_rsp;
  logic [1023:0] core_rdata;
  logic          mesh_ready;
  logic          mesh_out_hdr_valid;
  logic [63:0]   mesh_out_hdr;
  logic          mesh_out_data_valid;
  logic [127:0]  mesh_out_data;
  logic [7:0]    mesh_out_data_tag;
  logic          mesh_in_hdr_credit;
  logic          mesh_in_data_credit;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic          rp_error;

  l2_cluster dut (
    .clk                  (clk),
    .reg_clk              (reg_clk),
    .rst_n                (rst_n),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .core_ready           (core_ready),
    .core_req_valid       (core_req_valid),
    .core_req             (core_req),
    .core_wdata           (core_wdata),
    .core_req_credit      (core_req_credit),
    .core_rsp_valid       (core_rsp_valid),
    .core_rsp             (core_rsp),
    .core_rdata           (core_rdata),
    .mesh_ready           (mesh_ready),
    .mesh_out_hdr_valid   (mesh_out_hdr_valid),
    .mesh_out_hdr         (mesh_out_hdr),
    .mesh_out_hdr_credit  (mesh_out_hdr_credit),
    .mesh_out_data_valid  (mesh_out_data_valid),
    .mesh_out_data        (mesh_out_data),
    .mesh_out_data_tag    (mesh_out_data_tag),
    .mesh_out_data_credit (mesh_out_data_credit),
    .mesh_in_hdr_valid    (mesh_in_hdr_valid),
    .mesh_in_hdr          (mesh_in_hdr),
    .mesh_in_hdr_credit   (mesh_in_hdr_credit),
    .mesh_in_data_valid   (mesh_in_data_valid),
    .mesh_in_data         (mesh_in_data),
    .mesh_in_data_tag     (mesh_in_data_tag),
    .mesh_in_data_credit  (mesh_in_data_credit),
    .rp_req               (rp_req),
    .rp_write             (rp_write),
    .rp_addr              (rp_addr),
    .rp_wdata             (rp_wdata),
    .rp_ack               (rp_ack),
    .rp_rdata             (rp_rdata),
    .rp_error             (rp_error)
  );

  // CONTROL OUTPUTS
  // Data buses are left out (core_rdata, mesh_out_data, rp_rdata), and so are
  // the header fields of core_rsp and mesh_out_hdr while their valid is low.
  // mesh_out_data_tag belongs to the data beat, so it is checked only with
  // mesh_out_data_valid, and the cycles in which it is unknown without a beat
  // are counted and printed. scan_out is left out, because outside shift it
  // shows the last flop of each chain, which can be a data register that no
  // reset clears.
  int faults = 0;
  int idle_tag_unknown = 0;

  task automatic expect_known(input string name, input logic [1023:0] value, input int width, input int cycle);
    logic [1023:0] mask;
    mask = (width == 1024) ? '1 : ((1024'(1) << width) - 1);
    if ($isunknown(value & mask)) begin
      faults++;
      if (faults <= 20) begin
        $error("XCHECK cycle %0d: %s is unknown (%b)", cycle, name, value[63:0]);
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    expect_known("core_ready", core_ready, 8, cycle);
    expect_known("core_req_credit", core_req_credit, 8, cycle);
    expect_known("core_rsp_valid", core_rsp_valid, 8, cycle);
    for (int slice = 0; slice < 8; slice++) begin
      if (core_rsp_valid[slice] === 1'b1) begin
        expect_known($sformatf("core_rsp[%0d]", slice), core_rsp[64 * slice +: 64], 64, cycle);
      end
    end
    expect_known("mesh_ready", mesh_ready, 1, cycle);
    expect_known("mesh_out_hdr_valid", mesh_out_hdr_valid, 1, cycle);
    if (mesh_out_hdr_valid === 1'b1) begin
      expect_known("mesh_out_hdr", mesh_out_hdr, 64, cycle);
    end
    expect_known("mesh_out_data_valid", mesh_out_data_valid, 1, cycle);
    if (mesh_out_data_valid === 1'b1) begin
      expect_known("mesh_out_data_tag", mesh_out_data_tag, 8, cycle);
    end else if ($isunknown(mesh_out_data_tag)) begin
      idle_tag_unknown++;
    end
    expect_known("mesh_in_hdr_credit", mesh_in_hdr_credit, 1, cycle);
    expect_known("mesh_in_data_credit", mesh_in_data_credit, 1, cycle);
    expect_known("rp_ack", rp_ack, 1, cycle);
    expect_known("rp_error", rp_error, 1, cycle);
  endtask

  // RESET AND CHECK
  // Both resets are held for four register clock periods, so that every
  // synchronous reset in both domains has been clocked many times.
  int cycles = 600;
  int ready_cycle = -1;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (ready_cycle < 0 && core_ready === 8'hff && mesh_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    // The tag sweep must have ended inside the window, or it was not seen.
    if (ready_cycle < 0) begin
      faults++;
      $error("XCHECK core_ready and mesh_ready did not all rise in %0d cycles", cycles);
    end
    $display("XCHECK cycles %0d ready %0d unknown %0d", cycles, ready_cycle, faults);
    $display("XCHECK note: mesh_out_data_tag unknown without a beat in %0d cycles", idle_tag_unknown);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
