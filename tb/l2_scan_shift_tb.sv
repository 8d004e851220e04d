// Scan shift of a stitched netlist, printing every chain's input and output each cycle.
`timescale 1ns / 1ps

module l2_scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif

  // SHIFT CLOCK, 100 MHz
  // The tester stops the clock around each change of scan_en.
  logic tester_clk = 1'b0;
  logic clock_on = 1'b1;
  logic clk;

  always #5.0 tester_clk = ~tester_clk;

  assign clk = tester_clk && clock_on;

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

  // SCAN ENABLE TIMING
  // The shift constraints give scan_en three shift periods for setup from
  // the period in which it changes, and it may change up to 4 ns into that
  // period, so no clock edge may come sooner than 26 ns after a change.
  localparam int SCAN_ENABLE_CYCLES = 3;
  localparam realtime SCAN_ENABLE_SETTLE = SCAN_ENABLE_CYCLES * 10.0 - 4.0;

  realtime scan_en_changed = -1.0e6;

  always @(scan_en) begin
    if ($realtime > 0) scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    a_scan_en_settled: assert ($realtime - scan_en_changed >= SCAN_ENABLE_SETTLE)
      else $error("scan_en changed %0.1f ns before a clock edge, under %0.1f ns", $realtime - scan_en_changed,
                  SCAN_ENABLE_SETTLE);
  end

  // SHIFT
  // Each cycle scan_out is sampled before the next bit is driven, both at the
  // falling edge, so a chain of N flops shows bit t at sample t + N.
  int cycles = 64;
  int seed = 1;
  int scan_enable_gap = SCAN_ENABLE_CYCLES;  // shift periods from a change of scan_en to the next edge

  // One change of scan_en: the clock stops after the edge that ends the
  // present period, scan_en changes 1 ns into the next, and the clock runs
  // again scan_enable_gap periods after that edge.
  task automatic change_scan_enable(input logic value);
    @(negedge tester_clk);
    clock_on = 1'b0;
    @(posedge tester_clk);
    #1.0 scan_en = value;
    repeat (scan_enable_gap - 1) @(posedge tester_clk);
    @(negedge tester_clk);
    clock_on = 1'b1;
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("scan_enable_gap=%d", scan_enable_gap)) begin end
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

    // One capture edge and one shift edge after it, in the tester's timing
    change_scan_enable(1'b0);
    @(posedge clk);
    change_scan_enable(1'b1);
    @(posedge clk);
    @(negedge clk);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
