// Reset synchronizer with asynchronous assertion and synchronous release.
module l2_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
