diff --git a/rtl/l2_slice.sv b/rtl/l2_slice.sv
index f691dd1..e5aa3c1 100644
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -578,6 +578,7 @@ module l2_slice #(
   logic [7:0] victim_set;
   logic       spill_mode;
   logic       spill_en;
+  logic       rx_disable;
   logic [1:0] rx_mode;
   logic [9:0] policy_counter;
 
@@ -603,16 +604,19 @@ module l2_slice #(
     .cfg_ack        (cfg_ack),
     .cfg_rdata      (cfg_rdata),
     .spill_en       (spill_en),
+    .rx_disable     (rx_disable),
     .policy_counter (policy_counter),
     .rx_mode        (rx_mode),
     .ready          (ready)
   );
 
+  // CTRL bit 1 keeps both receive modes off at the output register alone,
+  // so STATUS still shows the policy unit's choice.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       xbar_rx_mode <= 2'd0;
     end else begin
-      xbar_rx_mode <= rx_mode;
+      xbar_rx_mode <= rx_disable ? 2'd0 : rx_mode;
     end
   end
 
diff --git a/rtl/l2_slice_regs.sv b/rtl/l2_slice_regs.sv
index 59c2635..4cda6b9 100644
--- a/rtl/l2_slice_regs.sv
+++ b/rtl/l2_slice_regs.sv
@@ -9,6 +9,7 @@ module l2_slice_regs (
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic        spill_en,
+  output logic        rx_disable,
   input  logic [9:0]  policy_counter,
   input  logic [1:0]  rx_mode,
   input  logic        ready
@@ -21,7 +22,8 @@ module l2_slice_regs (
   logic       request_valid;
   logic       request_write;
   logic [1:0] request_addr;
-  logic       request_data; // CTRL holds bit 0 only
+  logic       request_data;       // CTRL bit 0
+  logic       request_rx_disable; // CTRL bit 1
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -32,9 +34,10 @@ module l2_slice_regs (
   end
 
   always_ff @(posedge clk) begin
-    request_write <= cfg_write;
-    request_addr  <= cfg_addr;
-    request_data  <= cfg_wdata[0];
+    request_write      <= cfg_write;
+    request_addr       <= cfg_addr;
+    request_data       <= cfg_wdata[0];
+    request_rx_disable <= cfg_wdata[1];
   end
 
   // CTRL
@@ -46,12 +49,20 @@ module l2_slice_regs (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rx_disable <= 1'b0;
+    end else if (request_valid && request_write && (request_addr == AddrCtrl)) begin
+      rx_disable <= request_rx_disable;
+    end
+  end
+
   // READ MUX
   logic [31:0] read_value;
 
   always_comb begin
     case (request_addr)
-      AddrCtrl:   read_value = {31'd0, spill_en};
+      AddrCtrl:   read_value = {30'd0, rx_disable, spill_en};
       AddrStatus: read_value = {19'd0, ready, rx_mode, policy_counter};
       default:    read_value = 32'd0;
     endcase
@@ -68,9 +79,9 @@ module l2_slice_regs (
     end
   end
 
-  // Bits [31:1] of a write are not stored
+  // Bits [31:2] of a write are not stored
   logic unused_wdata;
 
-  assign unused_wdata = ^cfg_wdata[31:1];
+  assign unused_wdata = ^cfg_wdata[31:2];
 
 endmodule
