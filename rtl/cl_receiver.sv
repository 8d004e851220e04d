// Receiver selection for spills, round robin over the slices that receive the set.
module cl_receiver
  import l2_leader_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][1:0] rx_mode,     // registered xbar_rx_mode of every slice
  input  logic [7:0][7:0] spill_set,   // set of the line in each SPILL slot
  input  logic [7:0]      spill_pick,  // one-hot, the slot chosen this cycle
  input  logic [7:0]      credit_free, // slice has an unreserved fill credit
  input  logic            take,        // the chosen spill is ordered to the receiver
  output logic            found,
  output logic [2:0]      receiver,
  output logic [7:0]      receiver_select
);

  // RECEIVING SLICES PER SLOT
  // The mask is registered, so a SPILL slot is eligible from its second cycle.
  logic [7:0][7:0] receives;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 8; r++) begin
        if (r == s) begin
          receives[s][r] <= 1'b0;
        end else if (leader_slice(spill_set[s]) == 3'(r)) begin
          receives[s][r] <= leader_receives(spill_set[s]) && rx_mode[r][1];
        end else begin
          receives[s][r] <= rx_mode[r][0];
        end
      end
    end
  end

  // ROUND ROBIN AFTER THE LAST RECEIVER
  logic [2:0] last;
  logic [7:0] candidates;
  logic [7:0] above;

  always_comb begin
    candidates = 8'd0;
    for (int s = 0; s < 8; s++) begin
      if (spill_pick[s]) begin
        candidates = candidates | receives[s];
      end
    end
    candidates = candidates & credit_free;
  end

  assign above           = candidates & ~((8'd2 << last) - 8'd1);
  assign receiver_select = (above != 8'd0) ? (above & (~above + 8'd1)) : (candidates & (~candidates + 8'd1));
  assign found           = candidates != 8'd0;

  always_comb begin
    receiver = 3'd0;
    for (int r = 0; r < 8; r++) begin
      if (receiver_select[r]) begin
        receiver = 3'(r);
      end
    end
  end

  // The first search starts at slice 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd7;
    end else if (take) begin
      last <= receiver;
    end
  end

endmodule
