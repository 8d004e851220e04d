// Reset synchronizers of the cluster top and the crossing of each reset into the other clock domain.
module cl_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,          // clk domain
  output logic reg_rst_n_sync,      // reg_clk domain
  output logic core_reset_seen_reg, // core domain in reset, seen in reg_clk domain
  output logic reg_reset_seen_core  // register domain in reset, seen in clk domain
);

  // RESETS OF EACH DOMAIN
  l2_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  l2_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (reg_rst_n_sync)
  );

  // CORE RESET INTO REG_CLK
  // The reset synchronizer stretches a short core reset until reg_clk has
  // sampled it. Its output asserts asynchronously, so two plain flops follow
  // before any running logic reads it.
  logic core_reset_stretched_n;
  logic core_reset_reg_n;

  l2_reset_sync u_core_into_reg (
    .clk         (reg_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_stretched_n)
  );

  l2_sync u_core_into_reg_sync (
    .clk (reg_clk),
    .d   (core_reset_stretched_n),
    .q   (core_reset_reg_n)
  );

  assign core_reset_seen_reg = !core_reset_reg_n;

  // REGISTER RESET INTO CLK
  logic reg_reset_stretched_n;
  logic reg_reset_core_n;

  l2_reset_sync u_reg_into_core (
    .clk         (clk),
    .rst_n_async (reg_rst_n_sync),
    .test_mode   (test_mode),
    .rst_n_sync  (reg_reset_stretched_n)
  );

  l2_sync u_reg_into_core_sync (
    .clk (clk),
    .d   (reg_reset_stretched_n),
    .q   (reg_reset_core_n)
  );

  assign reg_reset_seen_core = !reg_reset_core_n;

endmodule
