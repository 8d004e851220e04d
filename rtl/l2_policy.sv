// Set-dueling policy unit that picks the slice's spill and receive modes.
module l2_policy
  import l2_leader_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] slice_id,
  input  logic       miss_valid, // cluster miss broadcast
  input  logic [7:0] miss_set,
  input  logic [7:0] victim_set,
  output logic       spill_mode, // a victim of victim_set may be spilled
  output logic [1:0] rx_mode,
  output logic [9:0] counter
);

  // MISS CLASSIFICATION
  logic miss_in_leader;
  logic count_up;
  logic count_down;

  assign miss_in_leader = miss_valid && (leader_slice(miss_set) == slice_id);
  assign count_up       = miss_in_leader && !leader_receives(miss_set) && (counter != 10'h3FF);
  assign count_down     = miss_in_leader && leader_receives(miss_set) && (counter != 10'h000);

  // SATURATING COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= 10'h1FF;
    end else if (count_up) begin
      counter <= counter + 10'd1;
    end else if (count_down) begin
      counter <= counter - 10'd1;
    end
  end

  // MODES
  logic victim_in_leader;

  assign victim_in_leader = leader_slice(victim_set) == slice_id;
  assign spill_mode       = victim_in_leader ? !leader_receives(victim_set) : !counter[9];
  assign rx_mode          = {1'b1, counter[9]};

endmodule
