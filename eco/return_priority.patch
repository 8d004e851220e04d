diff --git a/rtl/cl_out_arbiter.sv b/rtl/cl_out_arbiter.sv
index 7720e3b..15e7887 100644
--- a/rtl/cl_out_arbiter.sv
+++ b/rtl/cl_out_arbiter.sv
@@ -4,15 +4,17 @@ module cl_out_arbiter (
   input  logic       rst_n,
   input  logic [8:0] return_wait, // head beat of a probe hit or fill for this slice
   input  logic [8:0] spill_wait,  // head beat of an incoming spill for this slice
+  input  logic       credit_high, // two or more unreserved fill credits
   output logic [8:0] grant
 );
 
   // RETURN TURN
-  // Stepping B ORs a low-credit term into this net, so it must keep its name.
+  // Below two fill credits returning lines take every turn. The term is one
+  // OR gate on the net that stepping A kept for it.
   logic turn;
   (* keep *) logic return_turn;
 
-  assign return_turn = turn;
+  assign return_turn = turn || !credit_high;
 
   // CLASS CHOICE
   logic any_return;
diff --git a/rtl/cl_xbar.sv b/rtl/cl_xbar.sv
index 4aa4fa2..55cbc2f 100644
--- a/rtl/cl_xbar.sv
+++ b/rtl/cl_xbar.sv
@@ -179,6 +179,7 @@ module cl_xbar (
   logic [7:0]      din_valid;
   logic [7:0][7:0] din_tag;
   logic [7:0][7:0] source_tag;  // the return tag of every slice head
+  logic [7:0]      credit_high; // bit 1 of each fill-credit counter
 
   for (genvar s = 0; s < 8; s++) begin : g_source_tag
     assign source_tag[s] = head_tag[s][7:0];
@@ -197,6 +198,7 @@ module cl_xbar (
       .rst_n       (rst_n),
       .return_wait (return_wait[d]),
       .spill_wait  (spill_wait[d]),
+      .credit_high (credit_high[d]),
       .grant       (grant[d])
     );
 
@@ -368,6 +370,7 @@ module cl_xbar (
 
   for (genvar s = 0; s < 8; s++) begin : g_fill_sum
     assign fill_sum[s] = {1'b0, fill_count[s]} + {2'd0, fill_credit[s]} + {1'b0, fill_return[s]};
+    assign credit_high[s] = fill_count[s][1];
   end
 
   always_ff @(posedge clk) begin
@@ -393,6 +396,9 @@ module cl_xbar (
     a_fill_count: assert property (@(posedge clk) disable iff (!rst_n || !slice_ready[s])
       (fill_sum[s] <= 3'd3) && (!fill_take[s] || (fill_sum[s] != 3'd0)) &&
       (fill_free[s] == (fill_count[s] != 2'd0)));
+    a_return_first: assert property (@(posedge clk) disable iff (!rst_n)
+      ((fill_count[s] < 2'd2) && (return_wait[s] != 9'd0) && (spill_wait[s] != 9'd0)) |->
+      ((grant[s] & return_wait[s]) != 9'd0));
   end
 
 endmodule
