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
diff --git a/tb/cl_out_arbiter_tb.sv b/tb/cl_out_arbiter_tb.sv
new file mode 100644
index 0000000..95bd9f2
--- /dev/null
+++ b/tb/cl_out_arbiter_tb.sv
@@ -0,0 +1,178 @@
+// Unit testbench of one crossbar output arbiter, below two fill credits and from two on.
+module cl_out_arbiter_tb;
+
+  // CLOCK AND RESET
+  logic clk = 0;
+  logic rst_n = 0;
+
+  always #0.4545 clk = ~clk;
+
+  // ARBITER
+  // Source 8 is the mesh fill queue, which sends no spills.
+  logic [8:0] return_wait = '0;
+  logic [8:0] spill_wait = '0;
+  logic       credit_high = 0;
+  logic [8:0] grant;
+
+  cl_out_arbiter dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .return_wait (return_wait),
+    .spill_wait  (spill_wait),
+    .credit_high (credit_high),
+    .grant       (grant)
+  );
+
+  // REFERENCE MODEL
+  // One waiting class is granted. When both wait, returning lines win below
+  // two fill credits, and otherwise the turn decides and then passes to the
+  // other class. The turn starts with returning lines, and each class is
+  // served round robin from the source after its last grant.
+  int   errors = 0;
+  int   cycle = 0;
+  logic model_turn;
+  int   return_next;
+  int   spill_next;
+  int   contested_low = 0;  // both classes waiting, below two credits
+  int   contested_high = 0; // both classes waiting, two credits or more
+  int   spills_high = 0;    // spills granted in contested_high cycles
+
+  function automatic int round_robin(logic [8:0] waiting, int next);
+    for (int step = 0; step < 9; step++) begin
+      if (waiting[(next + step) % 9]) return (next + step) % 9;
+    end
+    return -1;
+  endfunction
+
+  always @(posedge clk) begin
+    logic       returns_now;
+    logic       take_return;
+    logic       take_spill;
+    int         source;
+    logic [8:0] expected;
+
+    cycle++;
+    if (!rst_n) begin
+      model_turn  = 1'b1;
+      return_next = 0;
+      spill_next  = 0;
+    end else begin
+      returns_now = model_turn || !credit_high;
+      take_return = (return_wait != 0) && (returns_now || (spill_wait == 0));
+      take_spill  = (spill_wait != 0) && !take_return;
+      source      = take_return ? round_robin(return_wait, return_next) : round_robin(spill_wait, spill_next);
+      expected    = (take_return || take_spill) ? 9'(1) << source : 9'd0;
+      if (grant !== expected) begin
+        errors++;
+        $display("ERROR cycle %0d: returns %03x spills %03x credit_high %0d, grant %03x, expected %03x",
+                 cycle, return_wait, spill_wait, credit_high, grant, expected);
+      end
+
+      if ((return_wait != 0) && (spill_wait != 0)) begin
+        if (credit_high) begin
+          contested_high++;
+          if (take_spill) spills_high++;
+        end else begin
+          contested_low++;
+          if (!take_return) begin
+            errors++;
+            $display("ERROR cycle %0d: a spill won against a returning line below two credits", cycle);
+          end
+        end
+        model_turn = take_spill;
+      end else begin
+        model_turn = returns_now;
+      end
+      if (take_return) return_next = (source + 1) % 9;
+      if (take_spill) spill_next = (source + 1) % 9;
+    end
+  end
+
+  // STIMULUS
+  // Inputs change half a cycle after the edge, as the crossbar's registers do.
+  task automatic step(logic [8:0] returns, logic [8:0] spills, logic high);
+    @(negedge clk);
+    return_wait = returns;
+    spill_wait  = spills & 9'h0ff;
+    credit_high = high;
+  endtask
+
+  task automatic random_traffic(int cycles, int wait_pct, int high_pct);
+    logic [8:0] returns;
+    logic [8:0] spills;
+    for (int n = 0; n < cycles; n++) begin
+      for (int source = 0; source < 9; source++) begin
+        returns[source] = ($urandom % 100) < wait_pct;
+        spills[source]  = ($urandom % 100) < wait_pct;
+      end
+      step(returns, spills, ($urandom % 100) < high_pct);
+    end
+  endtask
+
+  // Every source of both classes waits: the classes alternate from two
+  // credits on, starting with returning lines, and below two only returning
+  // lines are granted.
+  task automatic both_classes(logic high, int cycles);
+    int spills_before;
+    int contested_before;
+    spills_before    = spills_high;
+    contested_before = contested_high + contested_low;
+    for (int n = 0; n < cycles; n++) step(9'h1ff, 9'h0ff, high);
+    @(negedge clk);
+    if (high && (spills_high - spills_before) * 2 != cycles) begin
+      errors++;
+      $display("ERROR %0d spills in %0d contested cycles with two credits, expected every second one",
+               spills_high - spills_before, cycles);
+    end
+    if (!high && spills_high != spills_before) begin
+      errors++;
+      $display("ERROR spills won below two credits");
+    end
+  endtask
+
+  initial begin
+    int seed;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+
+    repeat (3) @(negedge clk);
+    rst_n = 1;
+    both_classes(1, 20);
+    both_classes(0, 20);
+    both_classes(1, 20);
+
+    // Reset in mid-traffic, then both classes in the first cycle after it,
+    // which the turn gives to returning lines from source 0
+    random_traffic(2000, 40, 50);
+    @(negedge clk);
+    rst_n = 0;
+    random_traffic(3, 40, 50);
+    step(9'h1ff, 9'h0fe, 1);
+    rst_n = 1;
+    #0.1;
+    if (grant !== 9'h001) begin
+      errors++;
+      $display("ERROR first cycle after reset: grant %03x, expected the returning line of source 0", grant);
+    end
+
+    random_traffic(2000, 40, 50);
+    random_traffic(2000, 80, 20);
+    random_traffic(2000, 80, 80);
+    step(9'd0, 9'd0, 0);
+
+    $display("INFO %0d contested cycles below two credits, %0d from two on, %0d of them to spills",
+             contested_low, contested_high, spills_high);
+    if (contested_low < 100 || contested_high < 100) begin
+      errors++;
+      $display("ERROR too few contested cycles");
+    end
+    if (errors == 0) begin
+      $display("ARBITER PASS");
+    end else begin
+      $display("ARBITER FAIL: %0d errors", errors);
+      $error("ARBITER FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/l2_cluster_tb.sv b/tb/l2_cluster_tb.sv
index a164a0f..d40acb4 100644
--- a/tb/l2_cluster_tb.sv
+++ b/tb/l2_cluster_tb.sv
@@ -898,6 +898,44 @@ module l2_cluster_tb;
     drain("spill storm");
   endtask
 
+  // RETURNING LINES AGAINST SPILLS
+  // Slices 1 and 6 hold the lines that core 2 loads, while every other core
+  // works on eight lines of a receive-leader set of slice 2, which no other
+  // slice receives. Returning lines and spills then wait for slice 2's
+  // output arbiter at once, and the crossbar asserts that the returning
+  // line takes the beat. Core 2 keeps two loads open, so that a fill credit
+  // is left for the spills. A core reset comes in mid-traffic, and every
+  // core sends a load in the first cycle that allows it.
+  task automatic returns_against_spills();
+    int lines;
+    int spillers;
+    power_on();
+    for (int line = 0; line < 400; line++) load((line % 2 == 0) ? 1 : 6, 2048 + line);
+    drain("returns against spills warm-up");
+    only_receivers(8'h00, 8'h00);
+    spillers = 0;
+    for (int set = 0; set < 256; set++)
+      if (leader_kind[2][set] == 2'd2 && spillers < 7) begin
+        random_traffic((spillers < 2) ? spillers : spillers + 1, set, 8, 256, 50, 0, 100, 4);
+        spillers++;
+      end
+    random_traffic(2, 2048, 400, 1, 0, 0, 100, 2);
+    lines = core_lines[2];
+    wait_cycles(1500);
+    $display("INFO returns against spills: core 2 took %0d lines in 1500 cycles", core_lines[2] - lines);
+    core_reset(30);
+    set_idle();
+    for (int core = 0; core < 8; core++) begin
+      core_first_request[core] = -1;
+      load(core, 1024 + core);
+    end
+    wait_ready("returns against spills");
+    wait_cycles(20);
+    for (int core = 0; core < 8; core++)
+      if (core_first_request[core] < 0) fail($sformatf("returns against spills: core %0d sent nothing after ready rose", core));
+    drain("returns against spills");
+  endtask
+
   // ONE LINE FROM SEVEN CORES
   // Most probes meet the line while it waits in the previous requester's
   // receive buffer, and every miss must still finish.
@@ -920,6 +958,7 @@ module l2_cluster_tb;
     if (phase == "all" || phase == "storm") begin
       last = (first < 0) ? 7 : first;
       for (int receiver = (first < 0) ? 0 : first; receiver <= last; receiver++) spill_storm(receiver, 1500);
+      returns_against_spills();
     end
     if (phase == "all" || phase == "directed") begin
       hot_line(5, 0);
