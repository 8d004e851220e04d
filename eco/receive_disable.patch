diff --git a/rtl/l2_slice.sv b/rtl/l2_slice.sv
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -583,6 +583,7 @@
   logic [7:0] victim_set;
   logic       spill_mode;
   logic       spill_en;
+  logic       rx_disable;
   logic [1:0] rx_mode;
   logic [9:0] policy_counter;
 
@@ -608,16 +609,19 @@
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
--- a/rtl/l2_slice_regs.sv
+++ b/rtl/l2_slice_regs.sv
@@ -9,6 +9,7 @@
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic        spill_en,
+  output logic        rx_disable,
   input  logic [9:0]  policy_counter,
   input  logic [1:0]  rx_mode,
   input  logic        ready
@@ -21,7 +22,8 @@
   logic       request_valid;
   logic       request_write;
   logic [1:0] request_addr;
-  logic       request_data; // CTRL holds bit 0 only
+  logic       request_data;       // CTRL bit 0
+  logic       request_rx_disable; // CTRL bit 1
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -32,9 +34,10 @@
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
@@ -46,12 +49,20 @@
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
@@ -68,9 +79,9 @@
     end
   end
 
-  // Bits [31:1] of a write are not stored
+  // Bits [31:2] of a write are not stored
   logic unused_wdata;
 
-  assign unused_wdata = ^cfg_wdata[31:1];
+  assign unused_wdata = ^cfg_wdata[31:2];
 
 endmodule
diff --git a/tb/l2_cluster_tb.sv b/tb/l2_cluster_tb.sv
--- a/tb/l2_cluster_tb.sv
+++ b/tb/l2_cluster_tb.sv
@@ -621,6 +621,8 @@
       fail($sformatf("spill: spilling did not reduce core 0's mesh reads (%0d of %0d with, %0d of %0d without)",
                      reads_on, requests_on, reads_off, requests_off));
     dropped_copy_spill();
+
+    receive_disable();
   endtask
 
   // Puts the followers of the given slices in receive mode, by one cluster
@@ -745,6 +747,95 @@
     wait_cycles(8);
   endtask
 
+  // RECEIVE DISABLE
+  // Another slice spills a dirty victim of a set that only the receiver
+  // receives. It must land in the receiver, or be written back to the mesh
+  // while CTRL bit 1 of the receiver is set.
+  task automatic spill_to(int receiver, int set, bit lands, string what);
+    int spiller;
+    int prober;
+    int writebacks;
+    int reads;
+    spiller = (receiver == 0) ? 1 : 0;
+    prober = (receiver == 3) ? 2 : 3;
+    only_receivers(8'(1 << receiver), 8'h00);
+    for (int way = 0; way < 4; way++) store(spiller, set + 256 * way, way, 16'hffff, 1);
+    for (int way = 1; way < 4; way++) load(spiller, set + 256 * way, 1);
+    wait_commands(spiller, what);
+    writebacks = mesh_writebacks;
+    load(spiller, set + 256 * 4, 1);
+    wait_commands(spiller, what);
+    wait_cycles(40);
+    reads = mesh_reads_of_line[set];
+    load(prober, set, 1);
+    wait_commands(prober, what);
+    if (lands && (mesh_writebacks != writebacks || mesh_reads_of_line[set] != reads))
+      fail($sformatf("%s: the victim of set %0d went to the mesh instead of slice %0d", what, set, receiver));
+    if (!lands && (mesh_writebacks - writebacks != 1 || mesh_reads_of_line[set] - reads != 1))
+      fail($sformatf("%s: the victim of set %0d gave %0d write-backs and %0d reads, not one of each",
+                     what, set, mesh_writebacks - writebacks, mesh_reads_of_line[set] - reads));
+  endtask
+
+  // The n-th receive-leader set of a slice
+  function automatic int receive_leader(int slice, int n);
+    int found;
+    found = 0;
+    for (int set = 0; set < 256; set++)
+      if (leader_kind[slice][set] == 2'd2) begin
+        if (found == n) return set;
+        found++;
+      end
+    return -1;
+  endfunction
+
+  // With CTRL bit 1 set, slice 5 receives neither in its follower sets nor
+  // in its receive-leader sets, and clearing the bit or a core reset gives
+  // it back its receive mode. Every spill is ordered after the write's
+  // rp_ack. The reset comes in mid-traffic, and each core sends a load and
+  // the register port an access in the first cycle that allows them.
+  task automatic receive_disable();
+    logic [31:0] data;
+    bit error;
+    power_on();
+    write_register(8'h50, 32'h3, 0, "CTRL");
+    expect_register(8'h50, 32'h3, 32'hffff_ffff, 0, "CTRL with receive disabled");
+    for (int n = 0; n < 3; n++) begin
+      spill_to(5, spill_leader(0, n), 0, "receive disabled, follower set");
+      spill_to(5, receive_leader(5, n), 0, "receive disabled, receive-leader set");
+    end
+    write_register(8'h50, 32'h1, 0, "CTRL");
+    spill_to(5, spill_leader(0, 3), 1, "receive enabled, follower set");
+    spill_to(5, receive_leader(5, 3), 1, "receive enabled, receive-leader set");
+
+    // Every other slice once, in one of its own receive-leader sets
+    for (int slice = 0; slice < 8; slice++) begin
+      if (slice == 5) continue;
+      write_register(8'(slice * 16), 32'h3, 0, "CTRL");
+      spill_to(slice, receive_leader(slice, 0), 0,
+               $sformatf("slice %0d receive disabled, receive-leader set", slice));
+      write_register(8'(slice * 16), 32'h1, 0, "CTRL");
+    end
+
+    write_register(8'h50, 32'h3, 0, "CTRL");
+    for (int core = 0; core < 8; core++) random_traffic(core, 2048 + 128 * core, 128, 1, 40, 20, 60, 8);
+    wait_cycles(800);
+    core_reset(40);
+    set_idle();
+    for (int core = 0; core < 8; core++) begin
+      core_first_request[core] = -1;
+      load(core, 3072 + core);
+    end
+    u_regs.read(8'h50, data, error);
+    if (!error && data != 32'h1) fail($sformatf("receive disable: slice 5 CTRL read %08x right after rst_n rose", data));
+    wait_ready("receive disable reset");
+    wait_cycles(20);
+    for (int core = 0; core < 8; core++)
+      if (core_first_request[core] < 0) fail($sformatf("receive disable: core %0d sent nothing after ready rose", core));
+    drain("receive disable reset");
+    expect_register(8'h50, 32'h1, 32'hffff_ffff, 0, "CTRL after rst_n");
+    spill_to(5, receive_leader(5, 4), 1, "receive-leader set after rst_n");
+  endtask
+
   // MISS AGAINST AN INCOMING SPILL
   // Slice 4 alone receives, and its core loads the victim that another
   // slice is spilling to it. Depending on the offset, the probe takes the
@@ -1331,14 +1422,14 @@
     for (int register = 2; register < 16; register++)
       expect_register(8'(8'h80 + register), 32'h0, 32'hffff_ffff, 0, "unused top register");
 
-    // Writes: CTRL keeps bit 0 only, read-only and unused registers ignore writes
+    // Writes: CTRL keeps bits 1 and 0 only, read-only and unused registers ignore writes
     for (int slice = 0; slice < 8; slice++) begin
       write_register(8'(slice * 16), 32'hffff_ffff, 0, "CTRL");
-      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL keeps bit 0 only");
+      expect_register(8'(slice * 16), 32'h3, 32'hffff_ffff, 0, "CTRL keeps bits 1 and 0 only");
       write_register(8'(slice * 16), 32'hffff_fffe, 0, "CTRL");
-      expect_register(8'(slice * 16), 32'h0, 32'hffff_ffff, 0, "CTRL cleared");
+      expect_register(8'(slice * 16), 32'h2, 32'hffff_ffff, 0, "CTRL bit 0 cleared");
       write_register(8'(slice * 16), 32'h1, 0, "CTRL");
-      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL set");
+      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL bit 1 cleared");
       write_register(8'(slice * 16 + 1), 32'hffff_ffff, 0, "STATUS");
       expect_register(8'(slice * 16 + 1), 32'h1000, 32'hffff_f000, 0, "STATUS ignores writes");
       write_register(8'(slice * 16 + 7), 32'hffff_ffff, 0, "unused slice register");
@@ -1442,7 +1533,7 @@
 
     // A second rst_n, short, while the sweep of the first would still run.
     // CTRL returns to its reset value.
-    set_spill(4, 0);
+    write_register(8'h40, 32'h2, 0, "CTRL");
     core_reset(3);
     wait_cycles(100);
     core_reset(2);
