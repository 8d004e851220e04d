// Output arbiter of one destination slice between returning lines and incoming spills.
module cl_out_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] return_wait, // head beat of a probe hit or fill for this slice
  input  logic [8:0] spill_wait,  // head beat of an incoming spill for this slice
  output logic [8:0] grant
);

  // RETURN TURN
  // Stepping B ORs a low-credit term into this net, so it must keep its name.
  logic turn;
  (* keep *) logic return_turn;

  assign return_turn = turn;

  // CLASS CHOICE
  logic any_return;
  logic any_spill;
  logic take_return;
  logic take_spill;

  assign any_return  = |return_wait;
  assign any_spill   = |spill_wait;
  assign take_return = any_return && (return_turn || !any_spill);
  assign take_spill  = any_spill && (!return_turn || !any_return);

  // The turn holds through return_turn, so that every load of the turn,
  // the register's own feedback included, sees the same net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b1;
    end else begin
      turn <= (any_return && any_spill) ? take_spill : return_turn;
    end
  end

  // ROUND ROBIN WITHIN EACH CLASS
  logic [3:0] return_next; // first source to consider
  logic [3:0] spill_next;
  logic [8:0] return_pick;
  logic [8:0] spill_pick;

  always_comb begin
    logic [8:0] above;

    above       = return_wait & ~((9'd1 << return_next) - 9'd1);
    return_pick = (above != 9'd0) ? (above & (~above + 9'd1)) : (return_wait & (~return_wait + 9'd1));
    above       = spill_wait & ~((9'd1 << spill_next) - 9'd1);
    spill_pick  = (above != 9'd0) ? (above & (~above + 9'd1)) : (spill_wait & (~spill_wait + 9'd1));
  end

  assign grant = take_return ? return_pick : (take_spill ? spill_pick : 9'd0);

  // POINTERS
  function automatic logic [3:0] after(input logic [8:0] one_hot);
    logic [3:0] index;

    index = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (one_hot[i]) begin
        index = 4'(i);
      end
    end
    return (index == 4'd8) ? 4'd0 : index + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_next <= 4'd0;
      spill_next  <= 4'd0;
    end else begin
      if (take_return) begin
        return_next <= after(return_pick);
      end
      if (take_spill) begin
        spill_next <= after(spill_pick);
      end
    end
  end

endmodule
