// Scan shift of a stitched netlist, printing every chain's input and output each cycle.
`timescale 1ns / 1ps

module l2_scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif

  // SHIFT CLOCK, 100 MHz
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the scan ports are driven. In shift every scan flop takes its scan
  // input, so the functional inputs, left open, cannot reach a chain.
`ifdef SCAN_CLUSTER
  logic test_mode = 1'b1;

  l2_cluster dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (rst_n),
    .reg_rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  l2_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // SHIFT
  // Each cycle scan_out is sampled before the next bit is driven, both at the
  // falling edge, so a chain of N flops shows bit t at sample t + N.
  int cycles = 64;
  int seed = 1;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom, $urandom});
      $display("SHIFT %0d %b", cycle, scan_in);
      #1.0;
      $display("SAMPLE %0d %b", cycle, scan_out);
      @(posedge clk);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
