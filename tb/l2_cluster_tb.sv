// Self-checking top-level testbench of the L2 cluster.
module l2_cluster_tb;

  import l2_tb_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 0.909;
  real reg_clk_period = 10.0;

  logic clk = 0;
  logic reg_clk = 0;
  // Both resets start high, so that power_on's first assignment is a falling
  // edge that the asynchronous resets of a gate netlist see at time 0.
  logic rst_n = 1;
  logic reg_rst_n = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  // The register clock starts out of phase with clk and drifts against it
  initial begin
    #0.3;
    forever begin
      #(reg_clk_period / 2.0) reg_clk = 1;
      #(reg_clk_period / 2.0) reg_clk = 0;
    end
  end

  // PORTS
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  logic [7:0]    core_ready;
  logic [7:0]    core_req_valid;
  logic [511:0]  core_req;
  logic [1023:0] core_wdata;
  logic [7:0]    core_req_credit;
  logic [7:0]    core_rsp_valid;
  logic [511:0]  core_rsp;
  logic [1023:0] core_rdata;

  logic          mesh_ready;
  logic          mesh_out_hdr_valid;
  logic [63:0]   mesh_out_hdr;
  logic          mesh_out_hdr_credit;
  logic          mesh_out_data_valid;
  logic [127:0]  mesh_out_data;
  logic [7:0]    mesh_out_data_tag;
  logic          mesh_out_data_credit;
  logic          mesh_in_hdr_valid;
  logic [63:0]   mesh_in_hdr;
  logic          mesh_in_hdr_credit;
  logic          mesh_in_data_valid;
  logic [127:0]  mesh_in_data;
  logic [5:0]    mesh_in_data_tag;
  logic          mesh_in_data_credit;

  logic          rp_req;
  logic          rp_write;
  logic [7:0]    rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic          rp_error;

  l2_cluster dut (
    .clk                  (clk),
    .reg_clk              (reg_clk),
    .rst_n                (rst_n),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .core_ready           (core_ready),
    .core_req_valid       (core_req_valid),
    .core_req             (core_req),
    .core_wdata           (core_wdata),
    .core_req_credit      (core_req_credit),
    .core_rsp_valid       (core_rsp_valid),
    .core_rsp             (core_rsp),
    .core_rdata           (core_rdata),
    .mesh_ready           (mesh_ready),
    .mesh_out_hdr_valid   (mesh_out_hdr_valid),
    .mesh_out_hdr         (mesh_out_hdr),
    .mesh_out_hdr_credit  (mesh_out_hdr_credit),
    .mesh_out_data_valid  (mesh_out_data_valid),
    .mesh_out_data        (mesh_out_data),
    .mesh_out_data_tag    (mesh_out_data_tag),
    .mesh_out_data_credit (mesh_out_data_credit),
    .mesh_in_hdr_valid    (mesh_in_hdr_valid),
    .mesh_in_hdr          (mesh_in_hdr),
    .mesh_in_hdr_credit   (mesh_in_hdr_credit),
    .mesh_in_data_valid   (mesh_in_data_valid),
    .mesh_in_data         (mesh_in_data),
    .mesh_in_data_tag     (mesh_in_data_tag),
    .mesh_in_data_credit  (mesh_in_data_credit),
    .rp_req               (rp_req),
    .rp_write             (rp_write),
    .rp_addr              (rp_addr),
    .rp_wdata             (rp_wdata),
    .rp_ack               (rp_ack),
    .rp_rdata             (rp_rdata),
    .rp_error             (rp_error)
  );

  // CORES
  for (genvar core = 0; core < 8; core++) begin : g_core
    l2_tb_core #(.INDEX(core)) u_core (
      .clk             (clk),
      .core_ready      (core_ready[core]),
      .core_req_valid  (core_req_valid[core]),
      .core_req        (core_req[64 * core +: 64]),
      .core_wdata      (core_wdata[128 * core +: 128]),
      .core_req_credit (core_req_credit[core]),
      .core_rsp_valid  (core_rsp_valid[core]),
      .core_rsp        (core_rsp[64 * core +: 64]),
      .core_rdata      (core_rdata[128 * core +: 128])
    );
  end

  // MESH AND REMOTE CLUSTER
  logic        snoop_request_valid;
  logic        snoop_request_share;
  logic [31:0] snoop_request_line;
  logic        snoop_request_taken;
  logic        snoop_done_valid;
  logic        snoop_done_share;
  logic [31:0] snoop_done_line;
  logic [31:0] snoop_done_start;
  logic        read_seen_valid;
  logic        read_seen_upgrade;
  logic [31:0] read_seen_line;
  logic        writeback_seen_valid;
  logic [31:0] writeback_seen_line;
  logic        fill_seen_valid;
  logic [31:0] fill_seen_line;

  l2_tb_mesh u_mesh (
    .clk                  (clk),
    .mesh_ready           (mesh_ready),
    .mesh_out_hdr_valid   (mesh_out_hdr_valid),
    .mesh_out_hdr         (mesh_out_hdr),
    .mesh_out_hdr_credit  (mesh_out_hdr_credit),
    .mesh_out_data_valid  (mesh_out_data_valid),
    .mesh_out_data        (mesh_out_data),
    .mesh_out_data_tag    (mesh_out_data_tag),
    .mesh_out_data_credit (mesh_out_data_credit),
    .mesh_in_hdr_valid    (mesh_in_hdr_valid),
    .mesh_in_hdr          (mesh_in_hdr),
    .mesh_in_hdr_credit   (mesh_in_hdr_credit),
    .mesh_in_data_valid   (mesh_in_data_valid),
    .mesh_in_data         (mesh_in_data),
    .mesh_in_data_tag     (mesh_in_data_tag),
    .mesh_in_data_credit  (mesh_in_data_credit),
    .snoop_request_valid  (snoop_request_valid),
    .snoop_request_share  (snoop_request_share),
    .snoop_request_line   (snoop_request_line),
    .snoop_request_taken  (snoop_request_taken),
    .snoop_done_valid     (snoop_done_valid),
    .snoop_done_share     (snoop_done_share),
    .snoop_done_line      (snoop_done_line),
    .snoop_done_start     (snoop_done_start),
    .read_seen_valid      (read_seen_valid),
    .read_seen_upgrade    (read_seen_upgrade),
    .read_seen_line       (read_seen_line),
    .writeback_seen_valid (writeback_seen_valid),
    .writeback_seen_line  (writeback_seen_line),
    .fill_seen_valid      (fill_seen_valid),
    .fill_seen_line       (fill_seen_line)
  );

  l2_tb_remote u_remote (
    .clk                  (clk),
    .snoop_request_valid  (snoop_request_valid),
    .snoop_request_share  (snoop_request_share),
    .snoop_request_line   (snoop_request_line),
    .snoop_request_taken  (snoop_request_taken),
    .snoop_done_valid     (snoop_done_valid),
    .snoop_done_share     (snoop_done_share),
    .snoop_done_line      (snoop_done_line),
    .snoop_done_start     (snoop_done_start),
    .read_seen_valid      (read_seen_valid),
    .read_seen_upgrade    (read_seen_upgrade),
    .read_seen_line       (read_seen_line),
    .writeback_seen_valid (writeback_seen_valid),
    .writeback_seen_line  (writeback_seen_line),
    .fill_seen_valid      (fill_seen_valid),
    .fill_seen_line       (fill_seen_line)
  );

  // REGISTER PORT AND PORT RULES
  l2_tb_regs u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .rp_error  (rp_error)
  );

  l2_tb_port_check u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_ready          (core_ready),
    .core_req_valid      (core_req_valid),
    .core_req_credit     (core_req_credit),
    .core_rsp_valid      (core_rsp_valid),
    .mesh_ready          (mesh_ready),
    .mesh_out_hdr_valid  (mesh_out_hdr_valid),
    .mesh_out_hdr        (mesh_out_hdr),
    .mesh_out_data_valid (mesh_out_data_valid),
    .mesh_out_data_tag   (mesh_out_data_tag),
    .mesh_in_hdr_valid   (mesh_in_hdr_valid),
    .mesh_in_hdr         (mesh_in_hdr),
    .mesh_in_hdr_credit  (mesh_in_hdr_credit),
    .mesh_in_data_valid  (mesh_in_data_valid),
    .mesh_in_data_credit (mesh_in_data_credit)
  );

  // CYCLE COUNT
  always @(posedge clk) cycle <= cycle + 1;

  // HELPERS
  int watchdog_cycles = 200000;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (!(core_ready == 8'hff && mesh_ready) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) fail($sformatf("%s: the cluster did not become ready within 2000 cycles", what));
  endtask

  // Stops random and streaming traffic. Directed commands still issue.
  function automatic void set_idle();
    for (int core = 0; core < 8; core++) core_mode[core] = MODE_DIRECTED;
    remote_count = 0;
    remote_read_cross_pct = 0;
    remote_writeback_cross_pct = 0;
    remote_fill_cross_pct = 0;
  endfunction

  function automatic bit quiet();
    for (int core = 0; core < 8; core++)
      if (core_open[core] != 0 || core_commands[core].size() != 0) return 0;
    return 1;
  endfunction

  // Waits until every core has no open request and no directed command left
  task automatic drain(string what, int limit = 20000);
    int waited;
    set_idle();
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) fail($sformatf("%s: requests still open after %0d cycles", what, limit));
    wait_cycles(40);
  endtask

  task automatic wait_commands(int core, string what, int limit = 20000);
    int waited;
    waited = 0;
    while ((core_open[core] != 0 || core_commands[core].size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) fail($sformatf("%s: core %0d still busy after %0d cycles", what, core, limit));
  endtask

  function automatic void load(int core, int line, bit wait_idle = 0);
    core_command_t command;
    command = '0;
    command.line = line;
    command.wait_idle = wait_idle;
    core_commands[core].push_back(command);
    core_mode[core] = MODE_DIRECTED;
  endfunction

  function automatic void store(int core, int line, int chunk, logic [15:0] mask, bit wait_idle = 0);
    core_command_t command;
    command = '0;
    command.store = 1;
    command.line = line;
    command.chunk = 2'(chunk);
    command.mask = mask;
    command.data = {$urandom, $urandom, $urandom, $urandom};
    command.wait_idle = wait_idle;
    core_commands[core].push_back(command);
    core_mode[core] = MODE_DIRECTED;
  endfunction

  function automatic void random_traffic(int core, int base, int count, int stride, int store_pct, int l1_pct,
                                         int rate_pct, int max_open);
    core_base[core] = base;
    core_count[core] = count;
    core_stride[core] = stride;
    core_store_pct[core] = store_pct;
    core_l1_pct[core] = l1_pct;
    core_rate_pct[core] = rate_pct;
    core_max_open[core] = max_open;
    core_full_mask_pct[core] = 30;
    core_mode[core] = MODE_RANDOM;
  endfunction

  function automatic void remote_snoops(int base, int count, int rate_permille, int share_pct);
    remote_base = base;
    remote_count = count;
    remote_rate_permille = rate_permille;
    remote_share_pct = share_pct;
  endfunction

  // Register access with an expected value under a mask
  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, bit error_expected, string what);
    logic [31:0] data;
    bit error;
    u_regs.read(address, data, error);
    if (error != error_expected)
      fail($sformatf("register %02x (%s): rp_error is %0d, expected %0d", address, what, error, error_expected));
    else if (!error && (data & mask) != (expected & mask))
      fail($sformatf("register %02x (%s): read %08x, expected %08x under mask %08x", address, what, data, expected, mask));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, bit error_expected, string what);
    bit error;
    u_regs.write(address, data, error);
    if (error != error_expected)
      fail($sformatf("register %02x (%s): write rp_error is %0d, expected %0d", address, what, error, error_expected));
  endtask

  task automatic set_spill(int slice, bit enable);
    write_register(8'(slice * 16), {31'h0, enable}, 0, "CTRL");
  endtask

  // Reads a slice's STATUS and checks that the receive mode follows the counter
  task automatic slice_status(int slice, output int counter, output int mode);
    logic [31:0] data;
    bit error;
    u_regs.read(8'(slice * 16 + 1), data, error);
    counter = int'(data[9:0]);
    mode = int'(data[11:10]);
    if (error) fail($sformatf("slice %0d STATUS read ended with rp_error", slice));
    else begin
      if (data[31:13] != 0) fail($sformatf("slice %0d STATUS %08x has unused bits set", slice, data));
      if (!data[12]) fail($sformatf("slice %0d STATUS shows the slice not ready", slice));
      if (data[10] != data[9]) fail($sformatf("slice %0d STATUS %08x: follower receive mode differs from the counter's top bit", slice, data));
      if (!data[11]) fail($sformatf("slice %0d STATUS %08x: receive-leader sets are disabled", slice, data));
    end
  endtask

  // Expected policy counter from the cluster misses seen at the mesh port
  function automatic int expected_counter(int slice);
    int counter;
    counter = 'h1ff;
    foreach (miss_sets[entry]) begin
      if (leader_kind[slice][miss_sets[entry]] == 2'd1 && counter < 1023) counter++;
      if (leader_kind[slice][miss_sets[entry]] == 2'd2 && counter > 0) counter--;
    end
    return counter;
  endfunction

  task automatic check_policy(string what);
    int counter;
    int mode;
    for (int slice = 0; slice < 8; slice++) begin
      slice_status(slice, counter, mode);
      $display("INFO %s: slice %0d policy counter %0d, rx_mode %0d", what, slice, counter, mode);
      if (counter != expected_counter(slice))
        fail($sformatf("%s: slice %0d policy counter %0d, expected %0d from %0d cluster misses",
                       what, slice, counter, expected_counter(slice), miss_sets.size()));
    end
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    armed = 0;
    rst_n = 0;
    reg_rst_n = 0;
    wait_cycles(12);
    memory_reset();
    miss_sets.delete();
    fresh_select = '{default: 15};
    armed = 1;
    wait_cycles(4);
    #0.2 reg_rst_n = 1;
    wait_cycles(3);
    #0.3 rst_n = 1;
    wait_ready("power-on reset");
  endtask

  // Core-domain reset alone. The scoreboard falls back to the home memory,
  // since the cluster's data is lost with its tags.
  task automatic core_reset(int length);
    #0.37 rst_n = 0;
    wait_cycles(length);
    score_reset(cycle);
    miss_sets.delete();
    #0.21 rst_n = 1;
  endtask

  // WORKLOAD
  // Every core streams local hits over its own 256 lines, one in each set.
  task automatic test_workload();
    int earlier [8];
    int after [8];
    int reads;
    int slowest;
    int window;
    power_on();
    for (int core = 0; core < 8; core++)
      for (int line = 0; line < 256; line++) load(core, core * 256 + line);
    drain("workload warm-up");

    for (int core = 0; core < 8; core++) begin
      core_base[core] = core * 256;
      core_count[core] = 256;
      core_stride[core] = 1;
      core_store_pct[core] = 0;
      core_max_open[core] = 16;
      core_mode[core] = MODE_STREAM;
    end
    wait_cycles(200);
    window = 2000;
    reads = mesh_reads;
    for (int core = 0; core < 8; core++) earlier[core] = core_lines[core];
    wait_cycles(window);
    slowest = 0;
    for (int core = 0; core < 8; core++) begin
      after[core] = core_lines[core] - earlier[core];
      if (after[core] == 0) fail($sformatf("workload: core %0d returned no line in %0d cycles", core, window));
      else if (window * 100 / after[core] > slowest) slowest = window * 100 / after[core];
    end
    if (mesh_reads != reads) fail($sformatf("workload: %0d reads went to the mesh while the cores streamed local hits", mesh_reads - reads));
    $display("FIGURE line_return_cycles %0d.%02d", slowest / 100, slowest % 100);
    drain("workload");
  endtask

  // PROBE ROUND TRIP AND REMOTE-HIT RETURN
  // The round trip is counted between the requester's crossbar registers,
  // which the pins do not show. The bench takes the remote-hit latency less
  // the local-hit latency of the same line, both from the core request to
  // the first LOAD_DATA beat, and less the requester's own part of that
  // difference: one cycle from the miss's L3 to the PROBE register, three
  // for beats 1 to 3, and three for the install to fill its entry, win L0
  // and reach L3. This is a derived figure, good to about a cycle.
  localparam int INSTALL_CYCLES = 7;

  task automatic test_probe();
    int local_hit;
    int remote_hit;
    int mesh_miss;
    int lines;
    int start;
    int invals;
    int reads;
    int earlier;
    power_on();
    for (int line = 0; line < 220; line++) load(1, 256 + line);
    drain("probe warm-up");

    load(1, 256 + 5, 1);
    drain("local hit");
    local_hit = core_last_latency[1];

    reads = mesh_reads;
    invals = core_invals[1];
    load(0, 256 + 5, 1);
    drain("remote hit");
    remote_hit = core_last_latency[0];
    if (mesh_reads != reads) fail("probe: a remote hit went to the mesh");
    if (core_invals[1] == invals) fail("probe: the slice that gave up the line sent its core no INVAL");

    load(0, 7 * 256 + 3, 1);
    drain("mesh miss");
    mesh_miss = core_last_latency[0];
    $display("INFO probe: local hit %0d, remote hit %0d, mesh miss %0d cycles to the first beat", local_hit, remote_hit, mesh_miss);
    $display("FIGURE probe_round_trip_cycles %0d", remote_hit - local_hit - INSTALL_CYCLES);

    // Remote-hit stream from slice 1 to core 0
    lines = 200;
    reads = mesh_reads;
    invals = core_invals[1];
    core_max_open[0] = 16;
    earlier = core_lines[0];
    for (int line = 0; line < lines; line++) load(0, 256 + 10 + line);
    while (core_lines[0] < earlier + 10) @(posedge clk);
    start = cycle;
    wait_commands(0, "remote stream");
    $display("FIGURE remote_return_cycles %0d.%02d", (cycle - start) / (lines - 10), ((cycle - start) * 100 / (lines - 10)) % 100);
    if (mesh_reads != reads) fail($sformatf("probe: %0d remote hits of the stream went to the mesh", mesh_reads - reads));
    if (core_invals[1] - invals < lines) fail($sformatf("probe: slice 1 gave up %0d lines but sent %0d INVALs", lines, core_invals[1] - invals));
    drain("probe");
  endtask

  // MISSES, FILLS, WRITE-BACKS, PARTIAL STORES AND UPGRADES
  task automatic test_mesh();
    int upgrades;
    power_on();
    for (int slice = 0; slice < 8; slice++) set_spill(slice, 0);

    // Store to a shared line asks for ownership
    mesh_shared_pct = 100;
    upgrades = mesh_upgrades;
    for (int line = 0; line < 8; line++) begin
      load(2, 3000 + line, 1);
      store(2, 3000 + line, line % 4, 16'h00f0 << (line % 8), 1);
      load(2, 3000 + line, 1);
    end
    drain("upgrade");
    if (mesh_upgrades - upgrades != 8) fail($sformatf("mesh: 8 stores to shared lines gave %0d UPGRADEs", mesh_upgrades - upgrades));

    // Partial stores over shared lines, and twelve lines in one set for
    // each of cores 4 to 7, whose dirty victims are written back
    mesh_shared_pct = 40;
    mesh_modified_pct = 20;
    mesh_fill_jitter = 8;
    for (int core = 0; core < 4; core++) random_traffic(core, 0, 1024, 1, 50, 30, 50, 8);
    for (int core = 4; core < 8; core++) random_traffic(core, 1024 + 8 * core, 12, 256, 50, 30, 50, 8);
    wait_cycles(5000);
    drain("misses without spills");
    if (mesh_writebacks == 0) fail("mesh: no victim was written back");

    // The same with spills
    for (int slice = 0; slice < 8; slice++) set_spill(slice, 1);
    for (int core = 0; core < 8; core++)
      random_traffic(core, 0, 2048, 1, 40, 30, 50, 8);
    wait_cycles(4000);
    drain("misses with spills");
  endtask

  // SPILL AND RECEIVE
  // Core 0 sweeps 80 KB over and over, so every line is a victim before it
  // comes round again, while the other cores work on 2 KB each. Spilling
  // must bring down the share of core 0's second sweep that goes to the mesh.
  localparam int SWEEP_LINES = 1280;
  localparam int SWEEP_MEASURED = 384;

  task automatic spill_phase(string what, output int requests, output int reads);
    int start;
    int first_requests;
    int first_reads;
    start = core_lines[0] + core_stores[0];
    core_base[0] = 0;
    core_count[0] = SWEEP_LINES;
    core_stride[0] = 1;
    core_store_pct[0] = 20;
    core_max_open[0] = 16;
    core_mode[0] = MODE_STREAM;
    for (int core = 1; core < 8; core++) random_traffic(core, 2048 + core * 32, 32, 1, 20, 0, 10, 4);
    while (core_lines[0] + core_stores[0] < start + SWEEP_LINES) @(posedge clk);
    first_requests = core_lines[0] + core_stores[0];
    first_reads = 0;
    for (int line = 0; line < SWEEP_LINES; line++) first_reads += mesh_reads_of_line[line];
    while (core_lines[0] + core_stores[0] < first_requests + SWEEP_MEASURED) @(posedge clk);
    requests = core_lines[0] + core_stores[0] - first_requests;
    reads = -first_reads;
    for (int line = 0; line < SWEEP_LINES; line++) reads += mesh_reads_of_line[line];
    drain(what);
    $display("INFO %s: of %0d requests of core 0's second sweep, %0d reached the mesh", what, requests, reads);
  endtask

  // The reference model's short case: 48 cluster misses at given set
  // indices, one at a time from reset, then every slice's STATUS
  task automatic policy_case();
    logic [7:0] sets [48];
    logic [11:0] expected [8];
    int next_select [256];
    logic [31:0] data;
    bit error;
    $readmemh("tests/cases/policy_short_sets.memh", sets);
    $readmemh("tests/cases/policy_short_expect.memh", expected);
    for (int set = 0; set < 256; set++) next_select[set] = 15;
    for (int miss = 0; miss < 48; miss++) begin
      load(1, next_select[sets[miss]] * 256 + sets[miss], 1);
      next_select[sets[miss]]--;
    end
    drain("policy case");
    if (miss_sets.size() != 48) fail($sformatf("spill: the policy case made %0d cluster misses, not 48", miss_sets.size()));
    for (int slice = 0; slice < 8; slice++) begin
      u_regs.read(8'(slice * 16 + 1), data, error);
      if (error || data[11:0] != expected[slice])
        fail($sformatf("spill: after the policy case slice %0d STATUS is %03x, the reference model gives %03x", slice, data[11:0], expected[slice]));
    end
  endtask

  task automatic test_spill();
    int requests_on;
    int reads_on;
    int requests_off;
    int reads_off;
    power_on();
    check_policy("after reset");
    policy_case();
    spill_phase("spill enabled", requests_on, reads_on);
    check_policy("spill enabled");

    power_on();
    set_spill(0, 0);
    spill_phase("spill disabled in slice 0", requests_off, reads_off);
    check_policy("spill disabled in slice 0");
    if (requests_on == 0 || requests_off == 0) fail("spill: core 0 made no requests");
    else if (reads_on * requests_off >= reads_off * requests_on)
      fail($sformatf("spill: spilling did not reduce core 0's mesh reads (%0d of %0d with, %0d of %0d without)",
                     reads_on, requests_on, reads_off, requests_off));
    dropped_copy_spill();
  endtask

  // Puts the followers of the given slices in receive mode, by one cluster
  // miss in a spill-leader set of each, which moves its counter from 0x1FF
  // to 0x200
  task automatic make_receivers(logic [7:0] slices);
    for (int slice = 0; slice < 8; slice++) begin
      if (!slices[slice]) continue;
      for (int set = 0; set < 256; set++)
        if (leader_kind[slice][set] == 2'd1) begin
          load(1, 15 * 256 + set, 1);
          break;
        end
    end
    wait_commands(1, "receive mode");
  endtask

  // Cluster miss in a leader set of the given kind (1 spill, 2 receive) of a
  // slice. The line comes from the top of the set's tag selects, which the
  // directed phases leave unused.
  int fresh_select [256];

  task automatic leader_miss(int slice, logic [1:0] kind, int core);
    for (int set = 0; set < 256; set++)
      if (leader_kind[slice][set] == kind && fresh_select[set] > 11) begin
        load(core, fresh_select[set] * 256 + set, 1);
        fresh_select[set]--;
        wait_commands(core, "leader miss");
        return;
      end
    fail($sformatf("no unused leader set of kind %0d left in slice %0d", kind, slice));
  endtask

  // Checks through STATUS that exactly the given slices have receiving followers
  task automatic expect_receivers(logic [7:0] slices, logic [7:0] ignored, string what);
    int counter;
    int mode;
    for (int slice = 0; slice < 8; slice++) begin
      if (ignored[slice]) continue;
      slice_status(slice, counter, mode);
      if (mode[0] != slices[slice])
        fail($sformatf("%s: slice %0d has rx_mode %0d with counter %03x", what, slice, mode, counter));
    end
  endtask

  // The n-th spill-leader set of a slice
  function automatic int spill_leader(int slice, int n);
    int found;
    found = 0;
    for (int set = 0; set < 256; set++)
      if (leader_kind[slice][set] == 2'd1) begin
        if (found == n) return set;
        found++;
      end
    return -1;
  endfunction

  // SINGLE RECEIVER
  // Each slice in turn is the only one whose followers receive. Slice 0
  // spills a dirty victim of one of its spill-leader sets, which must land
  // in that slice and come back from it without a mesh read.
  task automatic single_receiver();
    int set;
    int other;
    int writebacks;
    int reads;
    for (int receiver = 1; receiver < 8; receiver++) begin
      leader_miss(receiver, 2'd1, receiver);
      expect_receivers(8'(1 << receiver), 8'h01, "single receiver");
      set = spill_leader(0, receiver);
      for (int way = 0; way < 4; way++) store(0, set + 256 * way, way, 16'hffff, 1);
      for (int way = 1; way < 4; way++) load(0, set + 256 * way, 1);
      wait_commands(0, "single receiver set-up");
      writebacks = mesh_writebacks;
      load(0, set + 256 * 4, 1);
      wait_commands(0, "single receiver spill");
      wait_cycles(40);
      if (mesh_writebacks != writebacks)
        fail($sformatf("receiver: slice 0 wrote its victim of set %0d back although slice %0d receives it", set, receiver));
      other = (receiver == 7) ? 1 : receiver + 1;
      reads = mesh_reads;
      for (int way = 0; way < 4; way++) load(other, set + 256 * way);
      wait_commands(other, "single receiver check");
      if (mesh_reads != reads)
        fail($sformatf("receiver: %0d lines of set %0d went to the mesh after slice 0 spilled into slice %0d",
                       mesh_reads - reads, set, receiver));
      leader_miss(receiver, 2'd2, receiver);
    end
    check_policy("single receiver");

    // Three dirty victims of slice 0 at once, so that every spill queue
    // entry carries a spill to slice 1 and none of them is written back
    leader_miss(1, 2'd1, 1);
    for (int victim = 0; victim < 3; victim++) begin
      set = spill_leader(0, 8 + victim);
      for (int way = 0; way < 4; way++) store(0, set + 256 * way, way, 16'hffff, 1);
      for (int way = 1; way < 4; way++) load(0, set + 256 * way, 1);
    end
    wait_commands(0, "three victims set-up");
    writebacks = mesh_writebacks;
    for (int victim = 0; victim < 3; victim++) load(0, spill_leader(0, 8 + victim) + 256 * 4);
    wait_commands(0, "three victims");
    wait_cycles(40);
    if (mesh_writebacks != writebacks)
      fail($sformatf("receiver: %0d of slice 0's three spills to slice 1 were written back", mesh_writebacks - writebacks));
    reads = mesh_reads;
    for (int victim = 0; victim < 3; victim++)
      for (int way = 0; way < 5; way++) load(2, spill_leader(0, 8 + victim) + 256 * way);
    wait_commands(2, "three victims check");
    if (mesh_reads != reads) fail($sformatf("receiver: %0d lines went to the mesh after three spills into slice 1", mesh_reads - reads));
    leader_miss(1, 2'd2, 1);
  endtask

  // Moves the policy counters by leader-set misses until only the given
  // slices have receiving followers, leaving out the ignored ones
  task automatic only_receivers(logic [7:0] slices, logic [7:0] ignored);
    for (int slice = 0; slice < 8; slice++) begin
      if (ignored[slice]) continue;
      while (slices[slice] && expected_counter(slice) < 'h200 && errors == 0) leader_miss(slice, 2'd1, slice);
      while (!slices[slice] && expected_counter(slice) >= 'h200 && errors == 0) leader_miss(slice, 2'd2, slice);
    end
    wait_cycles(8);
  endtask

  // MISS AGAINST AN INCOMING SPILL
  // Slice 4 alone receives, and its core loads the victim that another
  // slice is spilling to it. Depending on the offset, the probe takes the
  // line from the spiller's queue, or the NOTICE finds it in slice 4's own
  // receive buffer or arrays and the top settles the probe without data.
  // In odd trials slice 4's set is full of dirty lines and a second miss of
  // slice 4 in the set fills at about the time the spilled line arrives, so
  // the spilled line can be installed and evicted again, and wait behind
  // another write-back in slice 4's spill queue, before the NOTICE.
  task automatic miss_against_spill();
    int spiller;
    int set;
    int reads;
    int reader;
    power_on();
    for (int trial = 0; trial < 56; trial++) begin
      spiller = (trial % 7 < 4) ? trial % 7 : trial % 7 + 1;
      set = spill_leader(spiller, 8 + trial / 7);
      reader = (spiller == 3) ? 2 : 3;
      only_receivers(8'h10, 8'h00);
      if (trial % 2 == 1) begin
        for (int way = 5; way < 9; way++) store(4, set + 256 * way, way % 4, 16'hffff, 1);
        wait_commands(4, "miss against a spill set-up");
      end
      for (int way = 0; way < 4; way++) store(spiller, set + 256 * way, way, 16'hffff, 1);
      for (int way = 1; way < 4; way++) load(spiller, set + 256 * way, 1);
      wait_commands(spiller, "miss against a spill set-up");
      reads = mesh_reads_of_line[set + 256 * 4];
      load(spiller, set + 256 * 4);
      if (trial % 2 == 1) begin
        wait_cycles(trial / 2);
        load(4, set + 256 * 9);
      end
      while (mesh_reads_of_line[set + 256 * 4] == reads) @(posedge clk);
      wait_cycles(trial % 2 == 0 ? trial / 2 : 20 + (trial / 2) % 6);
      load(4, set);
      for (int core = 4; core < 8; core++) wait_commands(core, "miss against a spill");
      wait_commands(spiller, "miss against a spill");
      for (int way = 0; way < 5; way++) load(reader, set + 256 * way);
      wait_commands(reader, "miss against a spill check");
    end
    drain("miss against a spill");
  endtask

  // CLEAN VICTIM WITH NO RECEIVER
  // Right after reset no follower set receives, so a clean victim of a
  // spill-leader set gets SPILL_GO with destination 15 and is dropped. It
  // is not written back, and the next load of it goes to the mesh.
  task automatic clean_drop();
    int set;
    int writebacks;
    int reads;
    power_on();
    for (int slice = 1; slice < 8; slice++) begin
      only_receivers(8'h00, 8'h00);
      set = spill_leader(slice, 1);
      for (int way = 0; way < 4; way++) load(slice, set + 256 * way, 1);
      for (int way = 1; way < 4; way++) load(slice, set + 256 * way, 1);
      wait_commands(slice, "clean drop set-up");
      writebacks = mesh_writebacks;
      load(slice, set + 256 * 4, 1);
      wait_commands(slice, "clean drop");
      wait_cycles(30);
      if (mesh_writebacks != writebacks) fail($sformatf("clean drop: slice %0d wrote back a clean victim of set %0d", slice, set));
      reads = mesh_reads;
      for (int way = 0; way < 5; way++) load(0, set + 256 * way, 1);
      wait_commands(0, "clean drop check");
      if (mesh_reads - reads != 1)
        fail($sformatf("clean drop: %0d of the five lines of set %0d went to the mesh after one was dropped", mesh_reads - reads, set));
    end
  endtask

  // SHARED SPILL AGAINST A STORE
  // Slice 0 spills a clean shared victim to slice 4 while another core
  // stores to that line. A unique probe that meets the spill queue drops the
  // shared copy and answers miss; when the SPILL is already at the top, its
  // beats carry state I and slice 4 installs nothing. Wherever the probe
  // finds the line, it drops the cluster's only copy, so the store asks the
  // mesh by UPGRADE. Every trial takes a set that is still empty, so the
  // victim is the first line loaded, and the offset moves the store across
  // the victim's way from the arrays through the spill queue to slice 4.
  task automatic shared_spill_against_store();
    int set;
    int victim;
    int reads;
    int upgrades;
    int writer;
    power_on();
    mesh_shared_pct = 100;
    leader_miss(4, 2'd1, 4);
    for (int trial = 0; trial < 16; trial++) begin
      set = spill_leader(0, trial);
      victim = set;
      writer = (trial % 3 == 0) ? 2 : (trial % 3 == 1) ? 5 : 7;
      only_receivers(8'h10, 8'h01);
      for (int way = 0; way < 4; way++) load(0, set + 256 * way, 1);
      for (int way = 1; way < 4; way++) load(0, set + 256 * way, 1);
      wait_commands(0, "shared spill set-up");
      reads = mesh_reads_of_line[set + 256 * 4];
      load(0, set + 256 * 4);
      while (mesh_reads_of_line[set + 256 * 4] == reads) @(posedge clk);
      wait_cycles(6 + trial);
      upgrades = mesh_upgrades;
      store(writer, victim, trial % 4, 16'h0ff0);
      wait_commands(writer, "shared spill against a store");
      wait_commands(0, "shared spill against a store");
      if (mesh_upgrades - upgrades != 1)
        fail($sformatf("receiver: the store to shared line %0d, whose only copy slice 0 was spilling, gave %0d UPGRADEs",
                       victim, mesh_upgrades - upgrades));
      wait_cycles(20);
      reads = mesh_reads_of_line[victim];
      load(1, victim, 1);
      wait_commands(1, "shared spill against a store check");
      if (mesh_reads_of_line[victim] != reads)
        fail($sformatf("receiver: line %0d went to the mesh although core %0d had stored to it", victim, writer));
    end
    mesh_shared_pct = 0;
    drain("shared spill against a store");
  endtask

  // BUSY RECEIVER
  // Slice 3 receives while its core streams local hits, and the other cores
  // miss on lines of their own, so that slice 3's event queue fills with
  // their probes while their spills keep coming to it. No two cores share
  // a line here.
  task automatic busy_receiver();
    power_on();
    for (int line = 0; line < 256; line++) load(3, 3 * 256 + line);
    wait_commands(3, "busy receiver warm-up");
    only_receivers(8'h08, 8'h00);
    for (int miss = 0; miss < 8; miss++) leader_miss(3, 2'd1, 3);
    core_base[3] = 3 * 256;
    core_count[3] = 256;
    core_stride[3] = 1;
    core_store_pct[3] = 0;
    core_max_open[3] = 16;
    core_mode[3] = MODE_STREAM;
    for (int core = 0; core < 8; core++)
      if (core != 3) random_traffic(core, 1024 + 384 * (core < 3 ? core : core - 1), 384, 1, 40, 0, 100, 8);
    wait_cycles(3000);
    drain("busy receiver");
  endtask

  // SPILLS INTO ONE RECEIVER
  // Every core works on sixteen lines of one set while a single slice
  // receives it, so that slice takes a spill stream from the seven others
  // and probes for lines that are on their way to it.
  task automatic spill_storm(int receiver, int length);
    int set;
    power_on();
    leader_miss(receiver, 2'd1, receiver);
    set = spill_leader((receiver + 1) % 8, 0);
    for (int core = 0; core < 8; core++) random_traffic(core, set, 16, 256, 50, 0, 60, 4);
    wait_cycles(length);
    drain("spill storm");
  endtask

  // ONE LINE FROM SEVEN CORES
  // Most probes meet the line while it waits in the previous requester's
  // receive buffer, and every miss must still finish.
  task automatic hot_line(int line, int stores);
    power_on();
    for (int core = 1; core < 8; core++) random_traffic(core, line, 1, 1, stores, 0, 100, 4);
    wait_cycles(3000);
    drain("one line from seven cores");
  endtask

  // The storms run first, so that the directed phases do not move their
  // timing. The phases can be run apart (+phase=storm, with +receiver=N for
  // one storm, or +phase=directed) while a failing one is examined.
  task automatic test_receiver();
    string phase;
    int first;
    int last;
    if (!$value$plusargs("phase=%s", phase)) phase = "all";
    if (!$value$plusargs("receiver=%d", first)) first = -1;
    if (phase == "all" || phase == "storm") begin
      last = (first < 0) ? 7 : first;
      for (int receiver = (first < 0) ? 0 : first; receiver <= last; receiver++) spill_storm(receiver, 1500);
    end
    if (phase == "all" || phase == "directed") begin
      hot_line(5, 0);
      hot_line(6, 30);
      clean_drop();
      power_on();
      single_receiver();
      miss_against_spill();
      shared_spill_against_store();
      busy_receiver();
    end
  endtask

  // PIPELINE AND ORDERING HAZARDS
  // Exact cycle alignment inside the cluster cannot be forced from the pins,
  // so every case is swept over request offsets.
  task automatic test_races();
    int set;
    int trial;
    int reads;
    int earlier;
    power_on();
    make_receivers(8'hfe);
    check_policy("receivers");

    // Probes from every other core against the spill and install of a dirty
    // victim of slice 0, idle and then with busy output arbiters. A probe
    // from the receiver's own core is a spill into a slice with an open miss.
    set = 16;
    reads = 0;
    for (trial = 0; trial < 24; trial++) begin
      while (leader_kind[0][set] != 2'd0) set++;
      if (trial == 12)
        for (int core = 5; core < 8; core++) random_traffic(core, 2048 + (core - 5) * 512, 512, 1, 30, 0, 80, 8);
      for (int way = 0; way < 4; way++) store(0, set + 256 * way, way, 16'hffff, 1);
      wait_commands(0, "race set-up");
      earlier = 0;
      for (int way = 0; way < 4; way++) earlier += mesh_reads_of_line[set + 256 * way];
      load(0, set + 256 * 4);
      wait_cycles(10 + trial % 12);
      for (int core = 1; core < (trial < 12 ? 8 : 5); core++) begin
        if (core % 2 == 0) store(core, set + 256 * (core % 4), core % 4, 16'h00ff);
        else load(core, set + 256 * (core % 4));
        wait_cycles(1);
      end
      for (int core = 0; core < (trial < 12 ? 8 : 5); core++) wait_commands(core, "race");
      for (int way = 0; way < 4; way++) reads += mesh_reads_of_line[set + 256 * way];
      reads -= earlier;
      set++;
    end
    drain("spill and probe");
    $display("INFO races: the probes of %0d victim races caused %0d mesh reads", trial, reads);

    // Back-to-back LOAD, STORE and LOAD to one set, with a probe from another core
    for (int trial = 0; trial < 16; trial++) begin
      set = 64 + trial;
      load(0, set, 1);
      load(0, set + 256);
      store(0, set, trial % 4, 16'h3c3c);
      load(0, set + 512);
      store(0, set + 256, (trial + 1) % 4, 16'hc3c3);
      load(0, set);
      wait_cycles(trial % 8);
      load(1, set);
      store(1, set + 256, 2, 16'h0001);
      wait_commands(0, "same set");
      wait_commands(1, "same set");
    end
    drain("same set");
    protocol_cases();
    dirty_victim_reload();
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS
  // Each sequence is swept over the offset between its two requests, so
  // that one of the trials meets the cycle that the model found.
  task automatic protocol_cases();
    int line;
    int set;

    // Entry taken at event capture, and install after the NOTICE answer.
    // Slice 1 stores to a line and misses, and slice 2 loads it while the
    // fill waits in slice 1's receive buffer. In the second half cores 6
    // and 7 miss all the time, so slice 2's event queue holds their probes
    // ahead of its NOTICE.
    for (int trial = 0; trial < 32; trial++) begin
      line = 1536 + trial;
      if (trial == 16)
        for (int core = 6; core < 8; core++) random_traffic(core, (core - 6) * 256, 256, 1, 20, 0, 100, 4);
      store(1, line, trial % 4, 16'hffff);
      wait_cycles(trial % 16 + 4);
      load(2, line);
      wait_commands(1, "fill taken from the receive buffer");
      wait_cycles(30);
      load(4, line, 1);
      wait_commands(4, "fill taken from the receive buffer check");
    end
    drain("fill taken from the receive buffer");

    // Returned line met by another slice's probe before its install. Both
    // slices store. Slice 1 installs its fill first, or probes again if the
    // probe came before all four beats, and both stores must finish.
    for (int trial = 0; trial < 24; trial++) begin
      line = 1792 + trial;
      store(1, line, 0, 16'h00ff);
      wait_cycles(trial + 2);
      store(0, line, 0, 16'hff00);
      wait_commands(1, "stolen fill");
      wait_commands(0, "stolen fill");
      load(5, line, 1);
      wait_commands(5, "stolen fill check");
    end
    drain("stolen fill");

    // Same-set probe and install one cycle apart. Slice 3 holds two lines
    // of the set, fills a third, and another core takes the first line
    // and writes it. Slice 3 must not see its old copy again.
    for (int trial = 0; trial < 32; trial++) begin
      set = 96 + trial;
      load(3, 1024 + set, 1);
      load(3, 1280 + set, 1);
      wait_commands(3, "probe against install set-up");
      load(3, 3584 + set);
      wait_cycles(trial);
      store(5, 1024 + set, 1, 16'hf00f);
      wait_commands(3, "probe against install");
      wait_commands(5, "probe against install");
      load(3, 1024 + set, 1);
      wait_commands(3, "probe against install check");
    end
    drain("probe against install");
  endtask

  // MESH SNOOPS
  task automatic test_snoop();
    int line;
    int upgrades;
    int crossings;
    int writebacks;
    int reads;
    power_on();

    // Random snoops under core traffic
    mesh_shared_pct = 30;
    for (int core = 0; core < 8; core++) random_traffic(core, 0, 512, 1, 40, 30, 40, 8);
    remote_snoops(0, 512, 30, 50);
    wait_cycles(5000);
    drain("random snoops");

    // Crossing upgrade and snoop: the home orders the snoop first
    mesh_shared_pct = 100;
    upgrades = mesh_upgrades;
    crossings = remote_crossings;
    for (int trial = 0; trial < 8; trial++) begin
      line = 1024 + trial;
      load(3, line, 1);
      wait_commands(3, "crossing set-up");
      remote_read_cross_pct = 100;
      store(3, line, trial % 4, 16'h5555, 1);
      wait_commands(3, "crossing upgrade");
      remote_read_cross_pct = 0;
      load(3, line, 1);
      wait_commands(3, "crossing check");
    end

    if (mesh_upgrades - upgrades != 8 || remote_crossings - crossings != 8)
      fail($sformatf("snoop: 8 crossing upgrades gave %0d UPGRADEs and %0d snoops", mesh_upgrades - upgrades, remote_crossings - crossings));

    // Snoop right behind the fill of the cluster's own read: the home
    // ordered the read first, so the snoop must find the filled line
    mesh_shared_pct = 0;
    for (int trial = 0; trial < 8; trial++) begin
      line = 1200 + trial;
      remote_fill_cross_pct = 100;
      if (trial % 2 == 0) load(7, line, 1);
      else store(7, line, trial % 4, 16'h0ff0, 1);
      wait_commands(7, "snoop behind a fill");
      remote_fill_cross_pct = 0;
      wait_cycles(60);
      load(6, line, 1);
      wait_commands(6, "snoop behind a fill check");
    end
    mesh_shared_pct = 100;

    // Snoop while the store to a shared line is on its way
    for (int trial = 0; trial < 12; trial++) begin
      line = 1100 + trial;
      load(4, line, 1);
      wait_commands(4, "snoop set-up");
      store(4, line, 0, 16'hff00, 1);
      wait_cycles(trial);
      remote_commands.push_back('{share: 0, line: line});
      wait_commands(4, "snoop against upgrade");
      wait_cycles(40);
      load(4, line, 1);
      wait_commands(4, "snoop check");
    end

    // Snoop against the cluster's own write-back of the line, in every
    // slice, so that some snoops find the victim still in the spill queue
    mesh_shared_pct = 0;
    writebacks = mesh_writebacks;
    for (int slice = 0; slice < 8; slice++) set_spill(slice, 0);
    for (int slice = 0; slice < 8; slice++)
      for (int trial = 0; trial < 12; trial++) begin
        line = 2048 + 12 * slice + trial;
        for (int way = 0; way < 4; way++) store(slice, line + 256 * way, way, 16'hffff, 1);
        wait_commands(slice, "write-back set-up");
        remote_writeback_cross_pct = (trial % 2 == 0) ? 100 : 0;
        reads = mesh_reads_of_line[line + 256 * 4];
        load(slice, line + 256 * 4);
        while (mesh_reads_of_line[line + 256 * 4] == reads) @(posedge clk);
        wait_cycles(18 + 2 * trial);
        for (int way = 0; way < 4; way++) remote_commands.push_back('{share: trial % 3 == 0, line: line + 256 * way});
        wait_commands(slice, "write-back");
        wait_cycles(60);
        for (int way = 0; way < 5; way++) load((slice + 1) % 8, line + 256 * way);
        wait_commands((slice + 1) % 8, "write-back check");
      end
    drain("snoop and write-back");
    $display("INFO snoop: %0d write-backs, %0d of them met by a snoop of the line", mesh_writebacks - writebacks, mesh_writeback_snoops);
    if (mesh_writeback_snoops == 0) fail("snoop: no snoop met a write-back of its line");

    clean_victim_snoops();
    held_installs();
  endtask

  task automatic wait_snoop_done(int checks, string what);
    int waited;
    waited = 0;
    while (remote_checks == checks && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (remote_checks == checks) fail($sformatf("%s: the snoop did not complete within 2000 cycles", what));
  endtask

  // CLEAN VICTIM AGAINST A SNOOP
  // A clean victim of a spill-leader set waits in the spill queue until its
  // SPILL is ordered, and a snoop that is ordered first drops it there. The
  // offset moves the snoop from the arrays through the spill queue to after
  // the drop at the top. No answer may carry data, and after SNOOP_INV the
  // next load of the line must come from the mesh with the remote write.
  task automatic clean_victim_snoops();
    int slice;
    int set;
    int checks;
    int answers_with_data;
    int reads;
    bit share;
    power_on();
    mesh_shared_pct = 0;
    for (int trial = 0; trial < 16; trial++) begin
      slice = (trial % 2 == 0) ? 1 : 6;
      set = spill_leader(slice, trial / 2);
      share = trial % 4 == 3;
      for (int way = 0; way < 4; way++) load(slice, set + 256 * way, 1);
      for (int way = 1; way < 4; way++) load(slice, set + 256 * way, 1);
      wait_commands(slice, "clean victim set-up");
      checks = remote_checks;
      answers_with_data = mesh_snoop_data;
      reads = mesh_reads_of_line[set + 256 * 4];
      load(slice, set + 256 * 4);
      while (mesh_reads_of_line[set + 256 * 4] == reads) @(posedge clk);
      wait_cycles(8 + trial);
      remote_commands.push_back('{share: share, line: set});
      wait_commands(slice, "clean victim against a snoop");
      wait_snoop_done(checks, "clean victim against a snoop");
      if (mesh_snoop_data != answers_with_data)
        fail($sformatf("snoop: the answer for clean line %0d of slice %0d carried data", set, slice));
      wait_cycles(10);
      reads = mesh_reads_of_line[set];
      load((slice + 1) % 8, set, 1);
      wait_commands((slice + 1) % 8, "clean victim check");
      if (!share && mesh_reads_of_line[set] != reads + 1)
        fail($sformatf("snoop: line %0d took %0d mesh reads after SNOOP_INV, so a copy stayed in the cluster",
                       set, mesh_reads_of_line[set] - reads));
    end
    drain("clean victim against a snoop");
  endtask

  // HELD INSTALLS
  // The mesh keeps back its write-back data credits, so slice 2's dirty
  // victims fill its spill queue and its installs wait for a free entry.
  // Slice 0 then spills two clean shared lines to slice 2, where both wait
  // full in the receive buffer. A store from core 5 takes the first by a
  // unique probe, which drops the shared copy, so the store asks the mesh by
  // UPGRADE. A snoop takes the second, and its answer holds the line
  // without data. The backed-up victims then drain.
  task automatic held_installs();
    int first;
    int second;
    int upgrades;
    int hits;
    int answers_with_data;
    int checks;
    int reads;
    power_on();
    mesh_shared_pct = 100;
    only_receivers(8'h04, 8'h00);
    set_spill(2, 0);
    for (int victim = 0; victim < 2; victim++) begin
      for (int way = 0; way < 4; way++) load(0, spill_leader(0, victim) + 256 * way, 1);
      for (int way = 1; way < 4; way++) load(0, spill_leader(0, victim) + 256 * way, 1);
      for (int way = 0; way < 4; way++) store(2, spill_leader(2, victim) + 256 * way, way, 16'hffff, 1);
    end
    wait_commands(0, "held installs set-up");
    wait_commands(2, "held installs set-up");

    mesh_data_hold = 1;
    for (int victim = 0; victim < 2; victim++)
      for (int way = 4; way < 8; way++) load(2, spill_leader(2, victim) + 256 * way, 1);
    wait_cycles(400);
    $display("INFO held installs: core 2 has %0d requests open with the write-back data held", core_open[2]);

    first = spill_leader(0, 0);
    second = spill_leader(0, 1);
    load(0, first + 256 * 4);
    load(0, second + 256 * 4);
    wait_commands(0, "held installs spills");
    wait_cycles(40);
    upgrades = mesh_upgrades;
    hits = mesh_snoop_hits;
    answers_with_data = mesh_snoop_data;
    checks = remote_checks;
    store(5, first, 1, 16'hf00f);
    remote_commands.push_back('{share: 0, line: second});
    wait_commands(5, "held installs store");
    wait_snoop_done(checks, "held installs snoop");
    if (mesh_upgrades - upgrades != 1)
      fail($sformatf("snoop: the store to line %0d, held shared in slice 2, gave %0d UPGRADEs", first, mesh_upgrades - upgrades));
    if (mesh_snoop_hits - hits != 1 || mesh_snoop_data != answers_with_data)
      fail($sformatf("snoop: the snoop of clean line %0d, held in slice 2, gave %0d hits and %0d answers with data",
                     second, mesh_snoop_hits - hits, mesh_snoop_data - answers_with_data));

    mesh_data_hold = 0;
    wait_commands(2, "held installs drain");
    set_spill(2, 1);
    reads = mesh_reads_of_line[first];
    load(6, first, 1);
    wait_commands(6, "held installs check");
    if (mesh_reads_of_line[first] != reads) fail($sformatf("snoop: line %0d went to the mesh although core 5 had stored to it", first));
    reads = mesh_reads_of_line[second];
    load(6, second, 1);
    wait_commands(6, "held installs check");
    if (mesh_reads_of_line[second] != reads + 1)
      fail($sformatf("snoop: line %0d took %0d mesh reads after SNOOP_INV", second, mesh_reads_of_line[second] - reads));
    mesh_shared_pct = 0;
    drain("held installs");
  endtask

  // REGISTER PORT
  task automatic test_regs();
    power_on();
    for (int core = 0; core < 8; core++) random_traffic(core, core * 128, 128, 1, 30, 20, 30, 4);

    // Every register of every target
    for (int slice = 0; slice < 8; slice++) begin
      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL after reset");
      expect_register(8'(slice * 16 + 1), 32'h1000, 32'hffff_f000, 0, "STATUS");
      for (int register = 2; register < 16; register++)
        expect_register(8'(slice * 16 + register), 32'h0, 32'hffff_ffff, 0, "unused slice register");
    end
    expect_register(8'h80, 32'h4C32_0001, 32'hffff_ffff, 0, "ID");
    expect_register(8'h81, 32'h0000_01ff, 32'hffff_ffff, 0, "top STATUS");
    for (int register = 2; register < 16; register++)
      expect_register(8'(8'h80 + register), 32'h0, 32'hffff_ffff, 0, "unused top register");

    // Writes: CTRL keeps bit 0 only, read-only and unused registers ignore writes
    for (int slice = 0; slice < 8; slice++) begin
      write_register(8'(slice * 16), 32'hffff_ffff, 0, "CTRL");
      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL keeps bit 0 only");
      write_register(8'(slice * 16), 32'hffff_fffe, 0, "CTRL");
      expect_register(8'(slice * 16), 32'h0, 32'hffff_ffff, 0, "CTRL cleared");
      write_register(8'(slice * 16), 32'h1, 0, "CTRL");
      expect_register(8'(slice * 16), 32'h1, 32'hffff_ffff, 0, "CTRL set");
      write_register(8'(slice * 16 + 1), 32'hffff_ffff, 0, "STATUS");
      expect_register(8'(slice * 16 + 1), 32'h1000, 32'hffff_f000, 0, "STATUS ignores writes");
      write_register(8'(slice * 16 + 7), 32'hffff_ffff, 0, "unused slice register");
      expect_register(8'(slice * 16 + 7), 32'h0, 32'hffff_ffff, 0, "unused slice register ignores writes");
    end
    write_register(8'h80, 32'h0, 0, "ID");
    expect_register(8'h80, 32'h4C32_0001, 32'hffff_ffff, 0, "ID ignores writes");
    write_register(8'h81, 32'h0, 0, "top STATUS");
    expect_register(8'h81, 32'h0000_01ff, 32'hffff_ffff, 0, "top STATUS ignores writes");
    write_register(8'h8f, 32'hffff_ffff, 0, "unused top register");
    expect_register(8'h8f, 32'h0, 32'hffff_ffff, 0, "unused top register ignores writes");

    // A requester that holds rp_req for a while after rp_ack
    u_regs.hold_cycles = 3;
    expect_register(8'h80, 32'h4C32_0001, 32'hffff_ffff, 0, "ID with rp_req held");
    write_register(8'h30, 32'h0, 0, "CTRL with rp_req held");
    expect_register(8'h30, 32'h0, 32'hffff_ffff, 0, "CTRL with rp_req held");
    write_register(8'h30, 32'h1, 0, "CTRL");
    u_regs.hold_cycles = 0;

    // Invalid targets
    for (int target = 9; target < 16; target++) begin
      expect_register(8'(target * 16), 32'h0, 32'h0, 1, "invalid target");
      write_register(8'(target * 16 + 3), 32'h1234_5678, 1, "invalid target");
    end
    drain("register port");
  endtask

  // RESETS OF ONE DOMAIN ALONE
  task automatic test_reset();
    logic [31:0] data;
    bit error;
    int ready_cycle;
    power_on();

    // rst_n alone in mid-traffic, with register accesses across it
    for (int core = 0; core < 8; core++) random_traffic(core, 0, 1024, 1, 40, 30, 60, 8);
    remote_snoops(0, 1024, 20, 50);
    wait_cycles(1500);
    fork
      core_reset(60);
      begin
        // A pending access ends with rp_error or with true data, and a new
        // one is refused at once
        u_regs.read(8'h31, data, error);
        if (!error && (data[31:11] != 21'h3 || data[10] != data[9]))
          fail($sformatf("reset: slice 3 STATUS read %08x across the start of the core reset", data));
        u_regs.read(8'h80, data, error);
        if (!error) fail("reset: a register access during the core reset ended without rp_error");
      end
    join
    set_idle();
    for (int core = 0; core < 8; core++) begin
      core_first_request[core] = -1;
      load(core, 100 + core);
      store(core, 200 + core, core % 4, 16'hffff);
    end
    remote_commands.push_back('{share: 0, line: 300});
    mesh_first_inbound = -1;

    // First register cycle after rst_n rises: an error or the right value,
    // then STATUS during the tag sweep
    u_regs.read(8'h80, data, error);
    if (!error && data != 32'h4C32_0001) fail($sformatf("reset: ID read %08x right after rst_n rose", data));
    u_regs.read(8'h21, data, error);
    if (!error && !data[12] && data[11:0] != 12'h9ff) fail($sformatf("reset: slice 2 STATUS read %08x during the sweep", data));
    wait_ready("core reset");
    wait_cycles(20);
    for (int core = 0; core < 8; core++)
      if (core_first_request[core] < 0) fail($sformatf("reset: core %0d sent nothing after ready rose", core));
      else $display("INFO reset: core %0d ready at %0d, first request at %0d", core, core_ready_cycle[core], core_first_request[core]);
    $display("INFO reset: mesh ready at %0d, first inbound header at %0d", mesh_ready_cycle, mesh_first_inbound);
    drain("after core reset");

    // reg_rst_n alone during a register transfer, with core traffic running
    for (int core = 0; core < 8; core++) random_traffic(core, 0, 1024, 1, 40, 30, 60, 8);
    wait_cycles(500);
    fork
      u_regs.read(8'h51, data, error);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #1.3 reg_rst_n = 0;
        repeat (3) @(posedge reg_clk);
        #2.1 reg_rst_n = 1;
      end
    join
    if (core_ready != 8'hff || !mesh_ready) fail("reset: reg_rst_n disturbed the core domain");
    expect_register(8'h80, 32'h4C32_0001, 32'hffff_ffff, 0, "first access after reg_rst_n");
    expect_register(8'h51, 32'h1000, 32'hffff_f000, 0, "slice STATUS after reg_rst_n");

    // reg_rst_n alone with no transfer open, then a write
    #3.3 reg_rst_n = 0;
    repeat (2) @(posedge reg_clk);
    #4.4 reg_rst_n = 1;
    write_register(8'h20, 32'h0, 0, "first write after reg_rst_n");
    expect_register(8'h20, 32'h0, 32'hffff_ffff, 0, "CTRL after reg_rst_n");
    write_register(8'h20, 32'h1, 0, "CTRL");
    if (core_ready != 8'hff || !mesh_ready) fail("reset: reg_rst_n disturbed the core domain");
    drain("after register reset");

    // A second rst_n, short, while the sweep of the first would still run.
    // CTRL returns to its reset value.
    set_spill(4, 0);
    core_reset(3);
    wait_cycles(100);
    core_reset(2);
    ready_cycle = cycle;
    wait_ready("short core resets");
    if (cycle - ready_cycle < 256) fail("reset: ready rose before the tag sweep could finish");
    for (int core = 0; core < 8; core++) load(core, 400 + core);
    drain("after short resets");
    expect_register(8'h40, 32'h1, 32'hffff_ffff, 0, "CTRL after rst_n");

    // rst_n with the reset synchronizers bypassed, as in scan test
    test_mode = 1;
    core_reset(4);
    wait_ready("core reset in test mode");
    for (int core = 0; core < 8; core++) load(core, 600 + core);
    drain("after a core reset in test mode");
    expect_register(8'h80, 32'h4C32_0001, 32'hffff_ffff, 0, "ID in test mode");
    test_mode = 0;
  endtask

  // STRESS
  // Every core misses into lines that other slices hold, and spills go to
  // slices in receive mode, so the receive buffers stay full, while the
  // mesh is slow and snoops the same lines. Seed 3 works on 96 hot lines.
  task automatic test_stress(int seed);
    power_on();
    make_receivers(seed == 2 ? 8'h55 : 8'hff);
    mesh_fill_latency = 20;
    mesh_fill_jitter = 30;
    mesh_shared_pct = 30;
    mesh_modified_pct = 30;
    mesh_credit_delay = seed;
    for (int core = 0; core < 8; core++)
      random_traffic(core, (seed == 2) ? 0 : 1, (seed == 3) ? 96 : 768, (seed == 3) ? 3 : 1, 30 + 10 * seed, 30, 100, 12);
    remote_snoops(0, 800, 10 * seed, 40);
    remote_read_cross_pct = 5;
    remote_writeback_cross_pct = 20;
    remote_fill_cross_pct = 2;
    wait_cycles(8000);
    for (int slice = 0; slice < 8; slice += 2) set_spill(slice, seed % 2);
    wait_cycles(8000);
    drain("stress");
  endtask

  // SNOOPS AHEAD OF FILLS
  // The mesh sends snoops with the inbound header credits while the fills
  // it owes are still to come. Every read must get its FILL and every snoop
  // its SNOOP_ANSWER. A cluster that keeps the credits hangs, which is
  // reported here, and the next power-on clears it.
  localparam int ANSWER_CYCLES = 2000;

  task automatic wait_answers(int snoops, int checks, string what);
    int waited;
    int loads;
    waited = 0;
    while ((!quiet() || remote_checks - checks < snoops) && waited < ANSWER_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (quiet() && remote_checks - checks >= snoops) return;
    loads = 0;
    for (int core = 0; core < 8; core++) loads += core_open[core];
    fail($sformatf("%s: hang, %0d loads and %0d of %0d snoops unanswered after %0d cycles (mesh holds %0d inbound header and %0d data credits, %0d headers and %0d beats queued)",
                   what, loads, snoops - (remote_checks - checks), snoops, ANSWER_CYCLES, u_mesh.header_credits,
                   u_mesh.data_credits, u_mesh.header_queue.size(), u_mesh.beat_queue.size()));
  endtask

  task automatic wait_reads(int reads, int count, string what);
    int waited;
    waited = 0;
    while (mesh_reads - reads < count && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (mesh_reads - reads < count) fail($sformatf("%s: %0d of %0d reads reached the mesh", what, mesh_reads - reads, count));
  endtask

  // Sixteen misses take every transaction entry that probes may hold, and
  // four snoops of other lines come before any FILL. The snoops go once no
  // further read has reached the mesh for 100 cycles.
  task automatic snoops_before_fills();
    string what;
    int reads;
    int checks;
    what = "mesh: four snoops ahead of sixteen fills";
    power_on();
    mesh_fill_hold = 1;
    reads = mesh_reads;
    for (int core = 0; core < 8; core++)
      for (int miss = 0; miss < 2; miss++) load(core, 512 + 2 * core + miss);
    wait_reads(reads, 15, what);
    begin
      int settled;
      int seen;
      settled = 0;
      seen = mesh_reads;
      while (settled < 100) begin
        @(posedge clk);
        settled = mesh_reads == seen ? settled + 1 : 0;
        seen = mesh_reads;
      end
    end
    checks = remote_checks;
    for (int snoop = 0; snoop < 4; snoop++)
      if (!u_mesh.open_snoop(1088 + snoop, snoop % 2)) fail($sformatf("%s: snoop %0d not queued", what, snoop));
    mesh_fill_hold = 0;
    wait_answers(4, checks, what);
  endtask

  // The FILL header of the first of four reads goes alone. Beats of the
  // three other fills come ahead of their headers and take every data
  // credit, then four snoops take the header credits, the first of them
  // of the line whose beats are still to come.
  task automatic early_beats_before_snoop();
    string what;
    int line [4];
    int txn [4];
    int reads;
    int checks;
    what = "mesh: early fill beats and a snoop of a line whose beats wait";
    power_on();
    mesh_fill_hold = 1;
    reads = mesh_reads;
    for (int read = 0; read < 4; read++) begin
      line[read] = 768 + 20 + read;
      load(read, line[read]);
    end
    wait_reads(reads, 4, what);
    for (int read = 0; read < 4; read++) txn[read] = u_mesh.open_read(line[read]);
    checks = remote_checks;

    u_mesh.push_fill_header(line[0]);
    for (int read = 1; read < 4; read++) u_mesh.push_fill_beats(txn[read], line[read], 0, 4);
    if (!u_mesh.open_snoop(line[0], 0)) fail($sformatf("%s: snoop of line %0d not queued", what, line[0]));
    for (int snoop = 0; snoop < 3; snoop++)
      if (!u_mesh.open_snoop(1104 + snoop, snoop % 2)) fail($sformatf("%s: snoop %0d not queued", what, snoop + 1));
    for (int read = 1; read < 4; read++) u_mesh.push_fill_header(line[read]);
    u_mesh.push_fill_beats(txn[0], line[0], 0, 4);
    mesh_fill_hold = 0;
    wait_answers(4, checks, what);
  endtask

  // OUTBOUND CREDITS AT THE LIMIT
  // The mesh may have 31 credits of each outbound kind outstanding. It
  // grants them one a cycle with no traffic to use them, and then the
  // cluster misses, writes back and answers snoops with that many out.
  task automatic full_outbound_credits();
    int writebacks;
    int answers;
    for (int trial = 0; trial < 2; trial++) begin
      mesh_header_grant = (trial == 0) ? 31 : 30;
      mesh_data_grant = (trial == 0) ? 8 : 31;
      power_on();
      wait_cycles(50);
      if (u_mesh.cluster_header_credits != mesh_header_grant || u_mesh.cluster_data_credits != mesh_data_grant)
        fail($sformatf("mesh: %0d header and %0d data credits outstanding, %0d and %0d granted", u_mesh.cluster_header_credits,
                       u_mesh.cluster_data_credits, mesh_header_grant, mesh_data_grant));
      writebacks = mesh_writebacks;
      answers = mesh_snoop_data;
      for (int core = 0; core < 8; core++) random_traffic(core, 1024 + 8 * core, 12, 256, 60, 0, 60, 8);
      remote_snoops(1024, 1024, 30, 30);
      wait_cycles(1000);
      drain($sformatf("mesh with %0d header and %0d data credits", mesh_header_grant, mesh_data_grant));
      $display("INFO mesh with %0d header and %0d data credits: %0d write-backs, %0d snoop answers with data",
               mesh_header_grant, mesh_data_grant, mesh_writebacks - writebacks, mesh_snoop_data - answers);
      if (mesh_writebacks == writebacks) fail("mesh: no write-back used the outbound data credits");
    end
    mesh_header_grant = 4;
    mesh_data_grant = 8;
  endtask

  task automatic mesh_credit_cases();
    snoops_before_fills();
    early_beats_before_snoop();
    full_outbound_credits();
  endtask

  // FILL STATES OF OVERLAPPING READS
  // Every core loads sixteen lines of its own at once, so up to fifteen
  // probes wait for the mesh, and FILL headers of S and E arrive while the
  // beats of earlier fills are still on their way. A store to each line
  // then shows the state that its requester took from its own FILL: a
  // shared copy asks UPGRADE and an exclusive one asks nothing. A probe
  // needs a second free entry, so fills only ever name entries 0 to 14, and
  // each of them must see a fill that met a FILL header of the other state
  // before its last beat.
  localparam int OVERLAP_LINES = 16;

  function automatic int overlap_line(int core, int step);
    return 2048 + 256 * core + 16 * step;
  endfunction

  task automatic overlapping_fill_states();
    string what;
    string counts;
    int line;
    int reads [8][OVERLAP_LINES];
    int upgrades [8][OVERLAP_LINES];
    bit shared [8][OVERLAP_LINES];
    int shared_lines;
    what = "mesh: fill states of overlapping reads";
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 8;
    mesh_shared_pct = 50;
    mesh_modified_pct = 0;
    mesh_fill_overlaps = '{default: 0};

    // Loads
    for (int step = 0; step < OVERLAP_LINES; step++)
      for (int core = 0; core < 8; core++) begin
        reads[core][step] = mesh_reads_of_line[overlap_line(core, step)];
        load(core, overlap_line(core, step));
      end
    drain(what);

    // Stores
    shared_lines = 0;
    for (int core = 0; core < 8; core++)
      for (int step = 0; step < OVERLAP_LINES; step++) begin
        line = overlap_line(core, step);
        if (mesh_reads_of_line[line] - reads[core][step] != 1)
          fail($sformatf("%s: core %0d's LOAD of line %0d gave %0d mesh reads", what, core, line,
                         mesh_reads_of_line[line] - reads[core][step]));
        shared[core][step] = mesh_fill_state[line] == MESI_S;
        shared_lines += int'(shared[core][step]);
        reads[core][step] = mesh_reads_of_line[line];
        upgrades[core][step] = mesh_upgrades_of_line[line];
        store(core, line, step % 4, 16'hffff);
      end
    drain(what);

    // States taken
    for (int core = 0; core < 8; core++)
      for (int step = 0; step < OVERLAP_LINES; step++) begin
        line = overlap_line(core, step);
        if (mesh_reads_of_line[line] - reads[core][step] != int'(shared[core][step]) ||
            mesh_upgrades_of_line[line] - upgrades[core][step] != int'(shared[core][step]))
          fail($sformatf("%s: the store of core %0d to line %0d, filled %s, gave %0d mesh reads, %0d of them UPGRADE",
                         what, core, line, shared[core][step] ? "S" : "E", mesh_reads_of_line[line] - reads[core][step],
                         mesh_upgrades_of_line[line] - upgrades[core][step]));
      end

    // Overlaps by table entry
    counts = "";
    for (int txn = 0; txn < 16; txn++) counts = {counts, $sformatf(" %0d", mesh_fill_overlaps[txn])};
    $display("INFO %s: %0d of %0d lines filled S; fills that met another state, by transaction:%s", what, shared_lines,
             8 * OVERLAP_LINES, counts);
    for (int txn = 0; txn < 15; txn++)
      if (mesh_fill_overlaps[txn] == 0)
        fail($sformatf("%s: no fill of transaction %0d met a FILL header of another state before its last beat", what, txn));
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
  endtask

  // INSTALLS UNDER AN EVENT STORM
  // Events may hold back the install of a slice's own fill for at most
  // three cycles, counting their slots, their set interlock, their L3 write
  // and the response room they take. Cores 0 to 6 miss on fresh lines of
  // sets 0 to 127 while the mesh snoops lines of those sets that no slice
  // holds, so that slice 7 receives PROBEs and snoops in runs of up to four.
  // Core 7 meanwhile misses on fresh lines of sets 128 to 255, one at a
  // time, and the spacing steps through seven values so that its installs
  // meet the runs at every offset. No install evicts a line, so it waits
  // for nothing but events. From the fill's last beat at the mesh pins to
  // the first LOAD_DATA beat, each miss may take at most its quiet figure
  // and three cycles.
  localparam int INSTALL_YIELD = 3;

  function automatic bit cores_busy(int first, int last);
    for (int core = first; core <= last; core++)
      if (core_open[core] != 0 || core_commands[core].size() != 0) return 1;
    return 0;
  endfunction

  task automatic installs_under_events();
    string what;
    int line;
    int issued;
    int quiet;
    int misses;
    int delay;
    int delayed;
    int worst;
    int first_cycle;
    what = "installs under an event storm";
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    first_cycle = cycle;

    // Quiet figure
    quiet = 0;
    for (int set = 128; set < 136; set++) begin
      line = set_line(set, 20);
      issued = cycle;
      load(7, line, 1);
      wait_commands(7, what);
      if (mesh_fill_end[line] <= issued) fail($sformatf("%s: core 7's quiet LOAD of line %0d had no fill from the mesh", what, line));
      else if (core_last_answer[7] - mesh_fill_end[line] > quiet) quiet = core_last_answer[7] - mesh_fill_end[line];
    end

    // Storm
    for (int core = 0; core < 7; core++)
      for (int miss = 0; miss < 16; miss++) load(core, set_line((7 * miss + core) % 128, 8 + core));
    for (int set = 0; set < 128; set++) remote_commands.push_back('{share: 1'b0, line: set_line(set, 16)});

    // Misses of core 7
    misses = 0;
    delayed = 0;
    worst = 0;
    while ((cores_busy(0, 6) || remote_commands.size() != 0) && misses < 120) begin
      line = set_line(136 + misses, 21);
      issued = cycle;
      load(7, line, 1);
      wait_commands(7, what);
      misses++;
      if (mesh_fill_end[line] <= issued) begin
        fail($sformatf("%s: core 7's LOAD of line %0d had no fill from the mesh", what, line));
        continue;
      end
      delay = core_last_answer[7] - mesh_fill_end[line] - quiet;
      if (delay > worst) worst = delay;
      if (delay > 0) delayed++;
      if (delay > INSTALL_YIELD)
        fail($sformatf("%s: core 7's miss on line %0d was answered %0d cycles after the fill's last beat, %0d over its quiet figure of %0d, so its install waited behind events for more than %0d cycles",
                       what, line, core_last_answer[7] - mesh_fill_end[line], delay, quiet, INSTALL_YIELD));
      wait_cycles(misses % 7);
    end
    $display("INFO %s: %0d cycles, quiet figure %0d, %0d misses of core 7, %0d delayed, worst delay %0d", what,
             cycle - first_cycle, quiet, misses, delayed, worst);
    if (delayed == 0) fail($sformatf("%s: no install of core 7 met an event", what));
    drain(what);
  endtask

  task automatic fill_cases();
    overlapping_fill_states();
    installs_under_events();
  endtask

  // REGISTER REQUEST HELD THROUGH A REGISTER RESET
  // A request still high when reg_rst_n rises is ignored until it has been
  // seen low, whether or not it was acknowledged before the reset, so
  // rp_ack must not rise while it stays high. A request raised right after
  // the reset, with rp_req low during it, is served.
  localparam int HELD_CYCLES = 16;

  task automatic register_reset(int length);
    #1.7 reg_rst_n = 0;
    repeat (length) @(posedge reg_clk);
    #2.1 reg_rst_n = 1;
  endtask

  task automatic held_request_resets();
    bit seen;
    bit acknowledged;
    int rises;
    string what;
    power_on();

    // Trial 0 is acknowledged before the reset, the others are reset 0 to 2
    // reg_clk cycles after the request rose
    for (int trial = 0; trial < 4; trial++) begin
      u_regs.raise(1, 8'h10, 32'h0);
      if (trial == 0) u_regs.wait_ack(1, 64, seen);
      else repeat (trial - 1) @(posedge reg_clk);
      acknowledged = rp_ack;
      what = acknowledged ? "acknowledged" : $sformatf("reset %0d reg_clk cycles after rp_req rose", trial - 1);
      register_reset(2);
      rises = u_regs.ack_rises;
      repeat (HELD_CYCLES) @(posedge reg_clk);
      if (u_regs.ack_rises != rises)
        fail($sformatf("reset: write of slice 1 CTRL (%s) held through reg_rst_n: rp_ack rose %0d times with rp_req still high",
                       what, u_regs.ack_rises - rises));
      u_regs.lower();
      u_regs.wait_ack(0, 64, seen);
      if (!seen) fail($sformatf("reset: rp_ack stayed high after the held write (%s) was lowered", what));
      if (trial == 0) expect_register(8'h10, 32'h0, 32'hffff_ffff, 0, "CTRL after a write held through reg_rst_n");
      write_register(8'h10, 32'h1, 0, "CTRL");
    end

    // rp_req low through the reset and raised 0 to 2 reg_clk cycles after it
    for (int delay = 0; delay < 3; delay++) begin
      register_reset(2);
      repeat (delay) @(posedge reg_clk);
      u_regs.raise(1, 8'h10, {31'h0, delay[0]});
      u_regs.wait_ack(1, 64, seen);
      if (!seen) fail($sformatf("reset: write of slice 1 CTRL raised %0d reg_clk cycles after reg_rst_n rose was not acknowledged", delay));
      u_regs.lower();
      u_regs.wait_ack(0, 64, seen);
      expect_register(8'h10, {31'h0, delay[0]}, 32'hffff_ffff, 0, "CTRL written right after reg_rst_n");
    end
    write_register(8'h10, 32'h1, 0, "CTRL");
    if (core_ready != 8'hff || !mesh_ready) fail("reset: reg_rst_n disturbed the core domain");
  endtask

  // HELD EVENTS AND MOVING LINES
  // Waits until every core is idle. Fails, and has every core list its open
  // requests, when none of them completes for limit cycles.
  task automatic watch_progress(string what, int length, int limit, output bit stalled);
    int done;
    int last;
    int still;
    stalled = 0;
    last = -1;
    still = 0;
    for (int waited = 0; waited < length && !quiet(); waited++) begin
      @(posedge clk);
      done = 0;
      for (int core = 0; core < 8; core++) done += core_lines[core] + core_stores[core];
      if (done != last) begin
        last = done;
        still = 0;
      end else if (++still == limit) begin
        fail($sformatf("%s: no core request completed for %0d cycles, open requests follow", what, limit));
        open_reports++;
        wait_cycles(2);
        stalled = 1;
        return;
      end
    end
    if (!quiet()) fail($sformatf("%s: requests still open after %0d cycles", what, length));
  endtask

  task automatic wait_mesh_read(int line, int reads, string what);
    int waited;
    waited = 0;
    while (mesh_reads_of_line[line] == reads && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 500) fail($sformatf("%s: line %0d was not read from the mesh within 500 cycles", what, line));
  endtask

  // SPILL HELD BEHIND A DROPPED SHARED COPY
  // Slice 0 evicts a clean shared line into its spill queue, and core 1's
  // store to that line is ordered first, so its unique probe drops the copy
  // there without withdrawing the SPILL. The SPILL then waits at the top
  // behind the store, which the mesh answers late, while two dirty victims
  // fill the rest of slice 0's spill queue. Core 0 loads a line whose fill
  // cannot install for want of a spill-queue entry, core 2 loads the same
  // line, and three mesh snoops follow core 2's probe into slice 0. The
  // store is swept across the eviction. Every request and snoop must
  // complete.
  task automatic dropped_copy_spill();
    int set;
    int shared_line;
    int fill_line;
    int reads;
    int checks;
    bit stalled;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    for (int trial = 0; trial < 8; trial++) begin
      set = spill_leader(0, trial);
      shared_line = set;
      fill_line = set + 256 * 7;

      // One clean shared line, oldest in the set, and three dirty ones
      mesh_shared_pct = 100;
      load(0, shared_line, 1);
      wait_commands(0, "dropped copy set-up");
      mesh_shared_pct = 0;
      for (int way = 1; way < 4; way++) store(0, set + 256 * way, way, 16'hffff, 1);
      wait_commands(0, "dropped copy set-up");

      // Eviction of the shared line against the store
      reads = mesh_reads_of_line[set + 256 * 4];
      store(0, set + 256 * 4, 0, 16'hffff);
      wait_mesh_read(set + 256 * 4, reads, "dropped copy");
      wait_cycles(8 + 2 * trial);
      mesh_fill_latency = 200;
      reads = mesh_reads_of_line[shared_line];
      store(1, shared_line, 1, 16'hffff);
      wait_mesh_read(shared_line, reads, "dropped copy");
      mesh_fill_latency = 12;

      // Two dirty victims, then an own fill that another core probes
      store(0, set + 256 * 5, 1, 16'hffff);
      store(0, set + 256 * 6, 2, 16'hffff);
      wait_cycles(60);
      reads = mesh_reads_of_line[fill_line];
      load(0, fill_line);
      wait_cycles(2);
      load(2, fill_line);
      wait_mesh_read(fill_line, reads, "dropped copy");

      // Snoops once the probe has reached slice 0
      wait_cycles(40);
      checks = remote_checks;
      for (int line = 8; line < 11; line++) remote_commands.push_back('{share: line == 9, line: set + 256 * line});
      watch_progress($sformatf("dropped copy trial %0d", trial), 4000, 1500, stalled);
      if (stalled) return;
      wait_snoop_count(checks + 3, $sformatf("dropped copy trial %0d", trial));
    end
    drain("dropped copy");
  endtask

  task automatic wait_snoop_count(int checks, string what);
    int waited;
    waited = 0;
    while (remote_checks < checks && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (remote_checks < checks) fail($sformatf("%s: %0d snoops still open after 1000 cycles", what, checks - remote_checks));
  endtask

  // DIRTY VICTIM LOADED BY ITS RECEIVER
  // Five slices each hold four lines of one receive-leader set of a
  // receiver slice, which holds four dirty lines of its own there. Their
  // cores store to a fifth line in one cycle, so their victims spill into
  // the receiver, and the oldest line of the first spiller, X, is dirty.
  // The receiver's core loads X while the spills arrive, and a sixth core
  // loads or stores X a little later. The receiver can find X in its own
  // spill queue and move it back just as the sixth core's probe arrives.
  // X must end up in one copy that holds every store: a seventh core loads
  // it and stores to it, and the receiver and the sixth core load it again.
  // Each set needs 29 lines, so the upper half of the bench's map is used.
  function automatic int set_line(int set, int select);
    return set + 256 * (select % 16) + 4096 * (select / 16);
  endfunction

  task automatic dirty_victim_reload();
    int receiver;
    int sixth;
    int seventh;
    int spillers [5];
    int set;
    int found;
    int x;
    int receiver_delay;
    int sixth_delay;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    for (int trial = 0; trial < 24; trial++) begin
      receiver = trial % 8;
      sixth = (receiver + 1) % 8;
      seventh = (receiver + 2) % 8;
      for (int spiller = 0; spiller < 5; spiller++) spillers[spiller] = (receiver + 3 + spiller) % 8;
      set = -1;
      found = 0;
      for (int candidate = 0; candidate < 256; candidate++)
        if (leader_kind[receiver][candidate] == 2'd2) begin
          if (found == trial / 8) set = candidate;
          found++;
        end
      x = set_line(set, 0);
      receiver_delay = 40 + trial % 6;
      sixth_delay = 10 + 2 * (trial / 6);

      // Full sets, each with its oldest line dirty
      for (int way = 0; way < 4; way++) store(receiver, set_line(set, 25 + way), way, 16'hffff, 1);
      for (int spiller = 0; spiller < 5; spiller++) begin
        store(spillers[spiller], set_line(set, 4 * spiller), spiller % 4, 16'hffff, 1);
        for (int way = 1; way < 4; way++) load(spillers[spiller], set_line(set, 4 * spiller + way), 1);
      end
      wait_commands(receiver, "dirty victim set-up");
      for (int spiller = 0; spiller < 5; spiller++) wait_commands(spillers[spiller], "dirty victim set-up");

      // Five victims, the receiver's load and the sixth core's request
      for (int spiller = 0; spiller < 5; spiller++) store(spillers[spiller], set_line(set, 20 + spiller), 1, 16'hffff);
      wait_cycles(receiver_delay);
      load(receiver, x);
      wait_cycles(sixth_delay);
      if (trial % 2 == 0) load(sixth, x);
      else store(sixth, x, 2, 16'h0ff0);
      for (int core = 0; core < 8; core++) wait_commands(core, $sformatf("dirty victim trial %0d", trial));

      // One copy with every store
      load(seventh, x, 1);
      store(seventh, x, 3, 16'hffff, 1);
      wait_commands(seventh, "dirty victim check");
      load(receiver, x, 1);
      wait_commands(receiver, "dirty victim check");
      load(sixth, x, 1);
      wait_commands(sixth, "dirty victim check");
    end
    drain("dirty victim");
  endtask

  // REPLACEMENT AND REQUEST KINDS
  // Lines of set 240 and 241, which the probe run leaves empty in slice 0
  int inval_lines [8][$];

  always @(posedge clk)
    for (int core = 0; core < 8; core++)
      if (armed && core_ready[core] && core_rsp_valid[core] && core_rsp[64 * core + 62 +: 2] == RSP_INVAL)
        inval_lines[core].push_back(line_index(core_rsp[64 * core + 6 +: 35]));

  task automatic expect_one_inval(int core, int line, int limit, string what);
    int waited;
    waited = 0;
    while (inval_lines[core].size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (inval_lines[core].size() != 1)
      fail($sformatf("%s: core %0d got %0d INVALs, expected one for line %0d", what, core, inval_lines[core].size(), line));
    else if (inval_lines[core][0] != line)
      fail($sformatf("%s: core %0d got an INVAL of line %0d, expected line %0d", what, core, inval_lines[core][0], line));
    inval_lines[core].delete();
  endtask

  // Four fills at priority 2 take ways 0 to 3, and a store hit brings way 0
  // to priority 0. The fifth line must evict way 1, the lowest way at the
  // highest priority, and age ways 2 and 3 to priority 3, so the sixth
  // line evicts way 2. Way 0 stays.
  task automatic victim_after_store_hit();
    int reads;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    for (int way = 0; way < 4; way++) load(0, set_line(240, way), 1);
    wait_commands(0, "replacement set-up");
    store(0, set_line(240, 0), 1, 16'hffff, 1);
    wait_commands(0, "replacement store hit");
    wait_cycles(20);
    inval_lines[0].delete();

    load(0, set_line(240, 4), 1);
    wait_commands(0, "replacement fifth line");
    expect_one_inval(0, set_line(240, 1), 200, "replacement fifth line");
    load(0, set_line(240, 5), 1);
    wait_commands(0, "replacement sixth line");
    expect_one_inval(0, set_line(240, 2), 200, "replacement sixth line");

    reads = mesh_reads;
    load(0, set_line(240, 0), 1);
    wait_commands(0, "replacement reload");
    wait_cycles(40);
    if (mesh_reads != reads || inval_lines[0].size() != 0)
      fail($sformatf("replacement: reloading the stored line gave %0d mesh reads and %0d INVALs, expected a local hit",
                     mesh_reads - reads, inval_lines[0].size()));
    inval_lines[0].delete();
    drain("replacement");
  endtask

  // A store miss asks READ_UNIQUE, and a store hit on S gives up the copy
  // and asks UPGRADE. Both go out through the first miss entry.
  task automatic store_request_kinds();
    int reads;
    int upgrades;
    mesh_shared_pct = 0;
    reads = mesh_reads;
    upgrades = mesh_upgrades;
    store(0, set_line(241, 0), 2, 16'h0ff0, 1);
    wait_commands(0, "store miss");
    if (mesh_reads - reads != 1 || mesh_upgrades != upgrades)
      fail($sformatf("store miss: %0d reads and %0d UPGRADEs went to the mesh, expected one READ_UNIQUE",
                     mesh_reads - reads, mesh_upgrades - upgrades));

    mesh_shared_pct = 100;
    load(0, set_line(241, 1), 1);
    wait_commands(0, "shared load");
    wait_cycles(20);
    inval_lines[0].delete();
    reads = mesh_reads;
    upgrades = mesh_upgrades;
    store(0, set_line(241, 1), 0, 16'h00ff, 1);
    wait_commands(0, "store to shared");
    if (mesh_reads - reads != 1 || mesh_upgrades - upgrades != 1)
      fail($sformatf("store to shared: %0d reads and %0d UPGRADEs went to the mesh, expected one UPGRADE",
                     mesh_reads - reads, mesh_upgrades - upgrades));
    expect_one_inval(0, set_line(241, 1), 200, "store to shared");
    mesh_shared_pct = 0;
    drain("store request kinds");
  endtask

  // PROBE DURING A MOVE FROM THE OWN SPILL QUEUE
  // Trials of the dirty-victim case above, with the receiver's sender held.
  // Before each trial the receiver writes back four dirty lines while the
  // mesh keeps back its data credits, so the last of them waits in its
  // spill queue with the sender. A line that the receiver's NOTICE finds in
  // its own spill queue then waits in the receive buffer for the sender
  // until the credits return, so the sixth core's probe of X can reach the
  // receiver during that move. The probe must wait for the install, and X
  // must still end up in one copy that holds every store.
  task automatic probe_during_move();
    int receiver;
    int sixth;
    int seventh;
    int spillers [5];
    int set;
    int found;
    int x;
    int stall_sets [$];
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    for (int trial = 10; trial < 16; trial++) begin
      receiver = trial % 8;
      sixth = (receiver + 1) % 8;
      seventh = (receiver + 2) % 8;
      for (int spiller = 0; spiller < 5; spiller++) spillers[spiller] = (receiver + 3 + spiller) % 8;
      set = -1;
      found = 0;
      stall_sets.delete();
      for (int candidate = 0; candidate < 256; candidate++)
        if (leader_kind[receiver][candidate] == 2'd2) begin
          if (found == 1) set = candidate;
          if (found >= 4 && stall_sets.size() < 4) stall_sets.push_back(candidate);
          found++;
        end
      x = set_line(set, 0);

      // Full sets, each with its oldest line dirty
      for (int way = 0; way < 4; way++) store(receiver, set_line(set, 25 + way), way, 16'hffff, 1);
      for (int spiller = 0; spiller < 5; spiller++) begin
        store(spillers[spiller], set_line(set, 4 * spiller), spiller % 4, 16'hffff, 1);
        for (int way = 1; way < 4; way++) load(spillers[spiller], set_line(set, 4 * spiller + way), 1);
      end
      foreach (stall_sets[entry])
        for (int way = 0; way < 4; way++) store(receiver, set_line(stall_sets[entry], way), way, 16'hffff);
      wait_commands(receiver, "probe during a move set-up");
      for (int spiller = 0; spiller < 5; spiller++) wait_commands(spillers[spiller], "probe during a move set-up");

      // Receiver's sender held behind its write-backs
      mesh_data_hold = 1;
      foreach (stall_sets[entry]) load(receiver, set_line(stall_sets[entry], 4), 1);
      wait_commands(receiver, "probe during a move write-backs");

      // Five victims, the receiver's load and the sixth core's request
      for (int spiller = 0; spiller < 5; spiller++) store(spillers[spiller], set_line(set, 20 + spiller), 1, 16'hffff);
      wait_cycles(40 + trial % 6);
      load(receiver, x);
      wait_cycles(10 + 2 * (trial / 6));
      if (trial % 2 == 0) load(sixth, x);
      else store(sixth, x, 2, 16'h0ff0);
      wait_cycles(150);
      mesh_data_hold = 0;
      for (int core = 0; core < 8; core++) wait_commands(core, $sformatf("probe during a move trial %0d", trial));

      // One copy with every store
      load(seventh, x, 1);
      store(seventh, x, 3, 16'hffff, 1);
      wait_commands(seventh, "probe during a move check");
      load(receiver, x, 1);
      wait_commands(receiver, "probe during a move check");
      load(sixth, x, 1);
      wait_commands(sixth, "probe during a move check");
    end
    drain("probe during a move");
  endtask

  // MISS TABLE DEPTH
  // The mesh holds every fill, so four load misses of core 0 take the four
  // miss entries and only three of them reach the mesh, one for each fill
  // credit. A load that hits behind them must still complete, while a fifth
  // miss waits for a free entry. All five complete once the fills go.
  task automatic hit_behind_four_misses();
    int reads;
    int done;
    int waited;
    mesh_shared_pct = 0;
    load(0, set_line(242, 0), 1);
    wait_commands(0, "hit behind four misses set-up");

    mesh_fill_hold = 1;
    reads = mesh_reads;
    done = core_lines[0];
    for (int miss = 0; miss < 4; miss++) load(0, set_line(243 + miss, 0));
    load(0, set_line(242, 0));
    load(0, set_line(247, 0));
    waited = 0;
    while (core_lines[0] == done && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    if (core_lines[0] - done != 1)
      fail($sformatf("miss table: with four misses open and the fills held, core 0 completed %0d loads, expected the one hit",
                     core_lines[0] - done));
    if (mesh_reads - reads != 3)
      fail($sformatf("miss table: five misses sent %0d reads while the fills were held, expected one for each of three fill credits",
                     mesh_reads - reads));

    mesh_fill_hold = 0;
    wait_commands(0, "hit behind four misses");
    if (core_lines[0] - done != 6) fail($sformatf("miss table: %0d of six loads completed", core_lines[0] - done));
    drain("hit behind four misses");
  endtask

  // REQUEST BEHIND AN INCOMING SPILL
  // Slice 0 alone receives, and writes its own dirty victims back while the
  // mesh keeps back its data credits, until two own fills must wait in the
  // receive buffer for a spill-queue entry. Slice 3 then spills a clean line
  // into slice 0, where it takes the last entry and waits for its install
  // too. Core 0 loads that line and then a line that it holds. The first
  // load waits while its line is in the receive buffer, and the hit behind
  // it waits at the head of the queue, so neither may complete before the
  // data credits return. The line must then come from slice 0, not from the
  // mesh.
  task automatic request_behind_spill();
    int dirty_sets [$];
    int hit_line;
    int spill_set;
    int spilled;
    int reads;
    int done;
    int waited;
    bit held;
    power_on();
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    only_receivers(8'h01, 8'h00);
    set_spill(0, 0);

    // Sets that lead another slice's receive mode, so that misses there
    // make no other slice a receiver
    for (int set = 0; set < 256 && dirty_sets.size() < 13; set++)
      for (int slice = 1; slice < 8; slice++)
        if (leader_kind[slice][set] == 2'd2) dirty_sets.push_back(set);
    hit_line = set_line(dirty_sets.pop_back(), 0);
    foreach (dirty_sets[entry])
      for (int way = 0; way < 4; way++) store(0, set_line(dirty_sets[entry], way), way, 16'hffff);
    load(0, hit_line);
    wait_commands(0, "request behind a spill set-up");

    // Dirty victims until two installs wait
    mesh_data_hold = 1;
    held = 0;
    foreach (dirty_sets[entry]) begin
      load(0, set_line(dirty_sets[entry], 4));
      waited = 0;
      while ((core_open[0] != 0 || core_commands[0].size() != 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (core_open[0] != 0) begin
        $display("INFO request behind a spill: the install of the dirty victim %0d waits", entry + 1);
        held = entry + 1 < dirty_sets.size();
        if (held) load(0, set_line(dirty_sets[entry + 1], 4));
        wait_cycles(200);
        break;
      end
    end
    if (!held) fail("request behind a spill: no install of slice 0 waited with the write-back data credits held");

    // Clean victim of slice 3, oldest in its set
    spill_set = spill_leader(3, 0);
    spilled = set_line(spill_set, 0);
    for (int way = 0; way < 4; way++) load(3, set_line(spill_set, way), 1);
    for (int way = 1; way < 4; way++) load(3, set_line(spill_set, way), 1);
    load(3, set_line(spill_set, 4), 1);
    wait_commands(3, "request behind a spill");
    wait_cycles(60);

    reads = mesh_reads_of_line[spilled];
    done = core_lines[0] + core_stores[0];
    load(0, spilled);
    load(0, hit_line);
    wait_cycles(300);
    if (core_lines[0] + core_stores[0] != done)
      fail($sformatf("request behind a spill: core 0 completed %0d requests while line %0d waited in its receive buffer ahead of them",
                     core_lines[0] + core_stores[0] - done, spilled));

    mesh_data_hold = 0;
    wait_commands(0, "request behind a spill");
    if (mesh_reads_of_line[spilled] != reads)
      fail($sformatf("request behind a spill: line %0d went to the mesh although it waited in slice 0", spilled));
    set_spill(0, 1);
    drain("request behind a spill");
  endtask

  // ROUND TRIP FROM EVERY SLICE
  // The round-trip limit holds for every pair of slices, so each slice in
  // turn holds lines that the slice before it loads. A probe is an event, and
  // L0 takes events ahead of core requests, while a local hit that changes no
  // tag takes only its own L0 slot. The limit must therefore also hold while
  // the holder's core streams such hits. Those probes start at four offsets
  // from one of the stream's lines, to meet every slot of its 4-cycle period.
  localparam int ROUND_TRIP_LIMIT = 10;

  task automatic round_trip_each_slice();
    int requester;
    int local_hit;
    int trip;
    int quiet_worst;
    int stream_worst;
    int returned;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;

    // Five probe lines and eight stream lines in each slice, the stream
    // lines hit once so that later hits change no tag
    for (int holder = 0; holder < 8; holder++) begin
      for (int probe = 0; probe < 5; probe++) load(holder, set_line(160 + 5 * holder + probe, 0));
      for (int line = 0; line < 8; line++) load(holder, set_line(64 + line, 1 + holder));
      for (int line = 0; line < 8; line++) load(holder, set_line(64 + line, 1 + holder));
    end
    drain("round trip set-up");

    quiet_worst = 0;
    stream_worst = 0;
    for (int holder = 0; holder < 8; holder++) begin
      requester = (holder + 7) % 8;
      load(holder, set_line(160 + 5 * holder, 0), 1);
      wait_commands(holder, "round trip local hit");
      local_hit = core_last_latency[holder];
      wait_cycles(20);
      load(requester, set_line(160 + 5 * holder, 0), 1);
      wait_commands(requester, "round trip");
      trip = core_last_latency[requester] - local_hit - INSTALL_CYCLES;
      if (trip > quiet_worst) quiet_worst = trip;
      if (trip > ROUND_TRIP_LIMIT)
        fail($sformatf("round trip: a probe of slice %0d that hit slice %0d took %0d cycles (remote hit %0d, local hit %0d), over the limit of %0d",
                       requester, holder, trip, core_last_latency[requester], local_hit, ROUND_TRIP_LIMIT));
      wait_cycles(20);

      core_base[holder] = set_line(64, 1 + holder);
      core_count[holder] = 8;
      core_stride[holder] = 1;
      core_store_pct[holder] = 0;
      core_max_open[holder] = 16;
      core_mode[holder] = MODE_STREAM;
      wait_cycles(40);
      for (int offset = 0; offset < 4; offset++) begin
        returned = core_lines[holder];
        while (core_lines[holder] == returned) @(posedge clk);
        wait_cycles(offset);
        load(requester, set_line(160 + 5 * holder + 1 + offset, 0), 1);
        wait_commands(requester, "round trip beside a hit stream");
        trip = core_last_latency[requester] - local_hit - INSTALL_CYCLES;
        if (trip > stream_worst) stream_worst = trip;
        if (trip > ROUND_TRIP_LIMIT)
          fail($sformatf("round trip: a probe of slice %0d that hit slice %0d while core %0d streamed hits took %0d cycles (remote hit %0d, local hit %0d), over the limit of %0d",
                         requester, holder, holder, trip, core_last_latency[requester], local_hit, ROUND_TRIP_LIMIT));
      end
      core_mode[holder] = MODE_DIRECTED;
      wait_commands(holder, "round trip hit stream");
      wait_cycles(20);
    end
    $display("INFO round trip: worst %0d cycles from an idle slice, %0d beside a hit stream", quiet_worst, stream_worst);
    drain("round trip");
  endtask

  // MOVE FROM THE LAST SPILL-QUEUE ENTRY
  // The dirty-victim case of the move check above, with slice 4 as the
  // receiver. The receiver first writes back six dirty lines while the mesh
  // keeps back its data credits, so that every spill-queue entry has sent a
  // line to the mesh. In the trial four write-backs are held again, X lands
  // in the last entry, and the receiver's NOTICE finds it there and moves it
  // into the receiver's own receive buffer. The load of X starts 41 cycles
  // after the five victims, inside the window of 39 to 44 cycles in which a
  // sweep of that delay put the NOTICE on X in the last entry. The load must
  // complete with X's data, and X must end up in one copy that holds every
  // store.
  task automatic move_from_last_entry();
    int receiver;
    int seventh;
    int spillers [5];
    int set;
    int found;
    int x;
    int stall_sets [$];
    int write_backs [$];
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    receiver = 4;
    seventh = (receiver + 2) % 8;
    for (int spiller = 0; spiller < 5; spiller++) spillers[spiller] = (receiver + 3 + spiller) % 8;

    // Receive-leader sets of the receiver: X's set, four stall sets and six
    // write-back sets
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++)
      if (leader_kind[receiver][candidate] == 2'd2) begin
        if (found == 1) set = candidate;
        if (found >= 5 && found < 9) stall_sets.push_back(candidate);
        if (found >= 10) write_backs.push_back(candidate);
        found++;
      end
    x = set_line(set, 0);

    // Every entry sends a write-back
    foreach (write_backs[entry])
      for (int way = 0; way < 4; way++) store(receiver, set_line(write_backs[entry], 8 + way), way, 16'hffff);
    wait_commands(receiver, "move from the last entry set-up");
    mesh_data_hold = 1;
    foreach (write_backs[entry]) load(receiver, set_line(write_backs[entry], 12), 1);
    wait_cycles(300);
    mesh_data_hold = 0;
    drain("move from the last entry write-backs");

    // Full sets, each with its oldest line dirty
    for (int way = 0; way < 4; way++) store(receiver, set_line(set, 25 + way), way, 16'hffff, 1);
    for (int spiller = 0; spiller < 5; spiller++) begin
      store(spillers[spiller], set_line(set, 4 * spiller), spiller % 4, 16'hffff, 1);
      for (int way = 1; way < 4; way++) load(spillers[spiller], set_line(set, 4 * spiller + way), 1);
    end
    foreach (stall_sets[entry])
      for (int way = 0; way < 4; way++) store(receiver, set_line(stall_sets[entry], way), way, 16'hffff);
    wait_commands(receiver, "move from the last entry set-up");
    for (int spiller = 0; spiller < 5; spiller++) wait_commands(spillers[spiller], "move from the last entry set-up");

    // Receiver's sender held behind its write-backs
    mesh_data_hold = 1;
    foreach (stall_sets[entry]) load(receiver, set_line(stall_sets[entry], 4), 1);
    wait_commands(receiver, "move from the last entry write-backs");

    // Five victims and the receiver's load
    for (int spiller = 0; spiller < 5; spiller++) store(spillers[spiller], set_line(set, 20 + spiller), 1, 16'hffff);
    wait_cycles(41);
    load(receiver, x);
    wait_cycles(150);
    mesh_data_hold = 0;
    for (int core = 0; core < 8; core++) wait_commands(core, "move from the last entry");

    // One copy with every store
    load(seventh, x, 1);
    store(seventh, x, 3, 16'hffff, 1);
    wait_commands(seventh, "move from the last entry check");
    load(receiver, x, 1);
    wait_commands(receiver, "move from the last entry check");
    drain("move from the last entry");
  endtask

  // RECEIVER OUT OF EVENT CREDITS
  // Slice 0 receives, with its own spills off, and two of its own fills wait
  // for spill-queue entries while the mesh keeps back its data credits. Cores
  // 5 and 6 load those lines, so their PROBEs wait in slice 0's event queue
  // and keep two of its four event credits. Four cores then miss on fresh
  // lines, whose PROBEs take the other two, while slice 3 spills a clean
  // victim into the last receive-buffer entry of slice 0, and a burst of
  // misses from five cores follows. The spill must wait for an event credit of
  // slice 0, so that its event queue never overflows, and every load must
  // complete once the data credits return.
  localparam int CREDIT_RELEASE_CYCLES = 1500;

  task automatic receiver_out_of_credits();
    int sets [$];
    int dirty_sets [$];
    int stream_sets [$];
    int stream_cores [4] = '{1, 2, 4, 7};
    int burst_cores [5] = '{1, 2, 3, 4, 7};
    int spill_set;
    int waiting [$];
    int waited;
    power_on();
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    only_receivers(8'h01, 8'h00);
    set_spill(0, 0);

    // Receive-leader sets of slices 1 to 7, whose misses make no new receiver
    for (int set = 0; set < 256; set++)
      for (int slice = 1; slice < 8; slice++)
        if (leader_kind[slice][set] == 2'd2) sets.push_back(set);
    for (int entry = 0; entry < 12; entry++) dirty_sets.push_back(sets[entry]);
    for (int entry = 12; entry < 20; entry++) stream_sets.push_back(sets[entry]);

    // Dirty sets in slice 0 and a full clean set in slice 3
    foreach (dirty_sets[entry])
      for (int way = 0; way < 4; way++) store(0, set_line(dirty_sets[entry], way), way, 16'hffff);
    spill_set = spill_leader(3, 0);
    for (int way = 0; way < 4; way++) load(3, set_line(spill_set, way), 1);
    for (int way = 1; way < 4; way++) load(3, set_line(spill_set, way), 1);
    wait_commands(0, "receiver out of credits set-up");
    wait_commands(3, "receiver out of credits set-up");

    // Dirty victims until two own fills wait
    mesh_data_hold = 1;
    foreach (dirty_sets[entry]) begin
      load(0, set_line(dirty_sets[entry], 4));
      waited = 0;
      while ((core_open[0] != 0 || core_commands[0].size() != 0) && waited < 150) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 150) waiting.push_back(set_line(dirty_sets[entry], 4));
      if (waiting.size() == 2) break;
    end
    if (waiting.size() != 2) begin
      fail("receiver out of credits: no fill of slice 0 waited with the write-back data credits held");
      mesh_data_hold = 0;
      return;
    end
    wait_cycles(60);

    // Held PROBEs of the waiting lines
    load(5, waiting[0]);
    load(6, waiting[1]);
    wait_cycles(60);

    // Stream of misses with the spill, then the burst
    load(3, set_line(spill_set, 4));
    for (int miss = 0; miss < 8; miss++)
      foreach (stream_cores[index]) load(stream_cores[index], set_line(stream_sets[miss], 8 + stream_cores[index]));
    wait_cycles(250);
    foreach (burst_cores[index]) load(burst_cores[index], set_line(stream_sets[index], 1));
    wait_cycles(100);

    mesh_data_hold = 0;
    waited = 0;
    while (!quiet() && waited < CREDIT_RELEASE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    for (int core = 0; core < 8; core++)
      if (core_open[core] != 0 || core_commands[core].size() != 0)
        fail($sformatf("receiver out of credits: core %0d has %0d requests open %0d cycles after the data credits returned",
                       core, core_open[core] + core_commands[core].size(), CREDIT_RELEASE_CYCLES));
    if (errors != 0) return;
    set_spill(0, 1);
    drain("receiver out of credits");
  endtask

  // CORE REQUESTS UNDER AN EVENT STORM
  // L0 takes an event ahead of a waiting core request, but events may hold
  // the request back for at most three cycles, counting their slots, their
  // set interlock, their L3 write and the response room they take. Cores 0
  // to 6 miss on fresh lines while the mesh snoops lines that no slice holds.
  // Together they keep the ordering point busy, so that slice 7 receives
  // PROBEs and snoops in runs of up to four, as many as its event credits.
  // Core 7 meanwhile loads lines that it holds, one at a time, in sets that
  // no event uses, and the spacing steps through seven values so that the
  // loads meet the runs at every offset. No load may take longer than its
  // quiet latency and three cycles.
  localparam int STORM_YIELD = 3;

  function automatic bit storm_running();
    if (remote_commands.size() != 0) return 1;
    for (int core = 0; core < 7; core++)
      if (core_open[core] != 0 || core_commands[core].size() != 0) return 1;
    return 0;
  endfunction

  task automatic event_storm();
    int quiet;
    int delay;
    int worst;
    int loads;
    int at_limit;
    int line;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;

    // Core 7's lines, hit once so that later hits change no tag
    for (int set = 128; set < 136; set++) load(7, set_line(set, 7));
    for (int set = 128; set < 136; set++) load(7, set_line(set, 7));
    wait_commands(7, "event storm set-up");

    // Quiet latency
    quiet = 0;
    for (int set = 128; set < 136; set++) begin
      load(7, set_line(set, 7), 1);
      wait_commands(7, "event storm quiet hits");
      if (core_last_latency[7] > quiet) quiet = core_last_latency[7];
    end

    // Misses and snoops in sets 0 to 127
    for (int core = 0; core < 7; core++)
      for (int miss = 0; miss < 16; miss++) load(core, set_line((7 * miss + core) % 128, 8 + core));
    for (int set = 0; set < 128; set++) remote_commands.push_back({1'b0, 32'(set_line(set, 16))});

    // Lone hits of core 7
    worst = 0;
    loads = 0;
    at_limit = 0;
    while (storm_running()) begin
      line = set_line(128 + loads % 8, 7);
      load(7, line, 1);
      wait_commands(7, "event storm hits");
      loads++;
      delay = core_last_latency[7] - quiet;
      if (delay > worst) worst = delay;
      if (delay == STORM_YIELD) at_limit++;
      if (delay > STORM_YIELD)
        fail($sformatf("event storm: a LOAD hit of core 7 (line %0d) took %0d cycles, %0d over its quiet latency of %0d, so events held it back for more than %0d cycles",
                       line, core_last_latency[7], delay, quiet, STORM_YIELD));
      wait_cycles(loads % 7);
    end
    $display("INFO event storm: %0d LOAD hits of core 7, quiet latency %0d cycles, worst delay %0d, %0d delayed by %0d",
             loads, quiet, worst, at_limit, STORM_YIELD);
    drain("event storm");
  endtask

  // CORE REQUESTS AND INSTALLS BEHIND EVENTS OF THEIR SET
  // Events may hold back the install, retry or core request that would start
  // next for at most three cycles, and their set interlock, L3 write and
  // response room count as theirs. Every event here is in set 33, so each
  // one also holds the waiting op's set for two cycles after its slot. Core
  // 0 loads a line that its slice holds, one load at a time, and each load
  // must return within its quiet latency and three cycles. Cores 1 to 5 load
  // five lines each in turn, so that every load misses everywhere and every
  // fill evicts a line. Their slices do not spill, so the victims are
  // dropped and an install waits for nothing but events. From the fill's
  // last beat at the mesh pins to its first LOAD_DATA beat, a miss may then
  // take at most its quiet figure and three cycles. These lines, core 0's
  // line and six snoop lines are all 32 lines of the set in the bench's
  // map. The storms are snoops of lines that no slice holds, which the
  // ordering point takes close to its limit of one every three cycles, then
  // the misses of cores 1 to 5, issued in rounds so that their PROBEs reach
  // slice 0 in runs, and then both together.
  localparam int SAME_SET = 33;
  localparam int SAME_SET_YIELD = 3;
  localparam int SAME_SET_LOADS = 24;
  localparam int SAME_SET_HANG = 400;   // a wait this long ends the storm

  int same_set_steps [8];

  function automatic int same_set_line(int core, int step);
    return set_line(SAME_SET, 1 + 5 * (core - 1) + step % 5);
  endfunction

  task automatic same_set_storm(string what, bit snoops, bit misses, int quiet_hit, int quiet_fill);
    int hit_line;
    int line;
    int issued;
    int next_load;
    int loads;
    int delay;
    int hits_delayed;
    int worst_hit;
    int fills;
    int fills_delayed;
    int worst_fill;
    int worst_miss;
    int start [8];
    int fill_end [8];
    int checked [8];
    bit late [8];
    bit hit_late;
    bit round;
    bit hung;
    int snoop_count;
    int first_cycle;
    int snoops_before;
    int reads_before;
    hit_line = set_line(SAME_SET, 0);
    for (int core = 1; core <= 5; core++) begin
      start[core] = -1;
      checked[core] = 0;
    end
    issued = -1;
    next_load = cycle;
    loads = 0;
    hits_delayed = 0;
    worst_hit = 0;
    fills = 0;
    fills_delayed = 0;
    worst_fill = 0;
    worst_miss = 0;
    round = 0;
    hung = 0;
    snoop_count = 0;
    first_cycle = cycle;
    snoops_before = mesh_snoops;
    reads_before = mesh_reads;

    while ((issued >= 0 || loads < SAME_SET_LOADS || round) && !hung) begin
      @(posedge clk);

      // Snoops of lines that no slice holds
      if (snoops && loads < SAME_SET_LOADS && remote_commands.size() < 2) begin
        remote_commands.push_back('{share: snoop_count[0], line: set_line(SAME_SET, 26 + snoop_count % 6)});
        snoop_count++;
      end

      // Lone hits of core 0. The core issues a load in the cycle of its
      // command or in the next, so two cycles past the bound it has missed it.
      if (issued < 0 && loads < SAME_SET_LOADS && cycle >= next_load) begin
        load(0, hit_line, 1);
        issued = cycle;
        hit_late = 0;
      end else if (issued >= 0 && core_last_answer[0] > issued) begin
        delay = core_last_latency[0] - quiet_hit;
        if (delay > worst_hit) worst_hit = delay;
        if (delay > 0) hits_delayed++;
        if (delay > SAME_SET_YIELD && !hit_late)
          fail($sformatf("%s: a LOAD hit of core 0 (line %0d, set %0d) took %0d cycles, %0d over its quiet latency of %0d, so events held it back for more than %0d cycles",
                         what, hit_line, SAME_SET, core_last_latency[0], delay, quiet_hit, SAME_SET_YIELD));
        loads++;
        issued = -1;
        next_load = cycle + 12 + loads % 8;
      end else if (issued >= 0 && cycle - issued == quiet_hit + SAME_SET_YIELD + 2) begin
        fail($sformatf("%s: a LOAD hit of core 0 (line %0d, set %0d) was not answered within %0d cycles, its quiet latency and %0d",
                       what, hit_line, SAME_SET, quiet_hit + SAME_SET_YIELD, SAME_SET_YIELD));
        hit_late = 1;
      end else if (issued >= 0 && cycle - issued == SAME_SET_HANG) begin
        fail($sformatf("%s: a LOAD hit of core 0 (line %0d, set %0d) was still not answered after %0d cycles",
                       what, hit_line, SAME_SET, SAME_SET_HANG));
        hung = 1;
      end

      // Rounds of misses of cores 1 to 5
      if (misses && !round && loads < SAME_SET_LOADS) begin
        for (int core = 1; core <= 5; core++) begin
          load(core, same_set_line(core, same_set_steps[core]), 1);
          start[core] = cycle;
          fill_end[core] = -1;
          late[core] = 0;
        end
        round = 1;
      end else if (round) begin
        round = 0;
        for (int core = 1; core <= 5; core++) begin
          if (start[core] < 0) continue;
          line = same_set_line(core, same_set_steps[core]);
          if (fill_end[core] < 0 && mesh_fill_end[line] > start[core]) fill_end[core] = mesh_fill_end[line];
          if (core_last_answer[core] > start[core]) begin
            if (fill_end[core] < 0) begin
              fail($sformatf("%s: core %0d's LOAD of line %0d was answered without a fill from the mesh", what, core, line));
            end else begin
              delay = core_last_answer[core] - fill_end[core] - quiet_fill;
              if (delay > worst_fill) worst_fill = delay;
              if (delay > 0) fills_delayed++;
              if (delay > SAME_SET_YIELD && !late[core])
                fail($sformatf("%s: core %0d's miss on line %0d (set %0d) was answered %0d cycles after the fill's last beat, %0d over its quiet figure of %0d, so its install waited behind events for more than %0d cycles",
                               what, core, line, SAME_SET, core_last_answer[core] - fill_end[core], delay, quiet_fill, SAME_SET_YIELD));
              checked[core]++;
              fills++;
            end
            if (core_last_latency[core] > worst_miss) worst_miss = core_last_latency[core];
            same_set_steps[core]++;
            start[core] = -1;
          end else begin
            round = 1;
            if (fill_end[core] >= 0 && cycle - fill_end[core] == quiet_fill + SAME_SET_YIELD + 1) begin
              fail($sformatf("%s: core %0d's miss on line %0d (set %0d) was not answered within %0d cycles of the fill's last beat, its quiet figure and %0d",
                             what, core, line, SAME_SET, quiet_fill + SAME_SET_YIELD, SAME_SET_YIELD));
              late[core] = 1;
            end else if (fill_end[core] >= 0 && cycle - fill_end[core] == SAME_SET_HANG) begin
              fail($sformatf("%s: core %0d's miss on line %0d (set %0d) was still not answered %0d cycles after the fill's last beat",
                             what, core, line, SAME_SET, SAME_SET_HANG));
              hung = 1;
            end else if (fill_end[core] < 0 && cycle - start[core] == LOAD_TIMEOUT) begin
              fail($sformatf("%s: core %0d's miss on line %0d (set %0d) had no fill after %0d cycles", what, core, line, SAME_SET, LOAD_TIMEOUT));
              hung = 1;
            end
          end
        end
      end
    end

    $display("INFO %s: %0d cycles, %0d snoops, %0d mesh reads; %0d LOAD hits of core 0, quiet latency %0d, %0d delayed, worst delay %0d; %0d misses, worst latency %0d, fill to data quiet %0d, %0d delayed, worst delay %0d",
             what, cycle - first_cycle, mesh_snoops - snoops_before, mesh_reads - reads_before, loads, quiet_hit, hits_delayed,
             worst_hit, fills, worst_miss, quiet_fill, fills_delayed, worst_fill);
    if (hung) begin
      open_reports++;
    end else begin
      if (hits_delayed == 0) fail($sformatf("%s: no LOAD hit of core 0 met an event", what));
      if (misses && snoops && fills_delayed == 0) fail($sformatf("%s: no install of cores 1 to 5 met an event", what));
      for (int core = 1; core <= 5 && misses; core++)
        if (checked[core] < 2) fail($sformatf("%s: only %0d misses of core %0d were answered in the storm", what, checked[core], core));
    end
    drain(what);
  endtask

  task automatic same_set_events();
    int hit_line;
    int line;
    int quiet_hit;
    int quiet_fill;
    int issued;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;

    // Core 0's line, hit once so that later hits change no tag, and four
    // lines of each missing core, which evict nothing yet
    hit_line = set_line(SAME_SET, 0);
    load(0, hit_line, 1);
    load(0, hit_line, 1);
    for (int core = 1; core <= 5; core++)
      for (int step = 0; step < 4; step++) load(core, same_set_line(core, step), 1);
    for (int core = 1; core <= 5; core++) set_spill(core, 0);
    drain("same-set set-up");

    // Quiet latency of a hit, and of a fill from its last beat
    quiet_hit = 0;
    for (int trial = 0; trial < 4; trial++) begin
      load(0, hit_line, 1);
      wait_commands(0, "same-set quiet hits");
      if (core_last_latency[0] > quiet_hit) quiet_hit = core_last_latency[0];
    end
    quiet_fill = 0;
    for (int core = 1; core <= 5; core++) begin
      line = same_set_line(core, 4);
      issued = cycle;
      load(core, line, 1);
      wait_commands(core, "same-set quiet misses");
      if (mesh_fill_end[line] <= issued) fail($sformatf("same-set quiet misses: core %0d's LOAD of line %0d had no fill from the mesh", core, line));
      else if (core_last_answer[core] - mesh_fill_end[line] > quiet_fill) quiet_fill = core_last_answer[core] - mesh_fill_end[line];
      same_set_steps[core] = 5;
    end

    same_set_storm("same-set snoops", 1, 0, quiet_hit, quiet_fill);
    same_set_storm("same-set probes", 0, 1, quiet_hit, quiet_fill);
    same_set_storm("same-set snoops and probes", 1, 1, quiet_hit, quiet_fill);
  endtask

  // RETRY BEHIND EVENTS OF ITS SET
  // A miss whose NOTICE finds its line in the slice looks up again as a
  // retry, which events may hold back for at most three cycles like any
  // waiting op. Slice 0 misses first on a dirty line that slice 5 writes back
  // while the mesh keeps back its data credits, so that PROBE waits at the
  // ordering point, and then on a line of slice 3, whose PROBE waits for the
  // first NOTICE. Slice 3 meanwhile spills that line into slice 0, the only
  // receiver. When the bench grants four data credits, the second NOTICE
  // finds the spilled line in slice 0 and the miss retries. The quiet figure
  // runs from the first granted credit to the retry's first LOAD_DATA beat.
  // In the other trials the mesh snoops, at offsets around the retry's start,
  // a clean line that slice 0 holds in the retry's set and then a line that
  // no slice holds in another set. The first snoop's INVAL leaves the
  // pipeline at the same stage as LOAD_DATA, so it marks at core 0's pins the
  // L0 slot that the snoop took. Where that INVAL comes no earlier than the
  // quiet answer, the snoops were ordered after the NOTICE, the retry became
  // ready as in the quiet trial, and its answer may come at most three cycles
  // after the quiet figure. Where it comes exactly then, the snoop took the
  // retry's first cycle, and its set interlock and tag write hold the retry
  // for the other two while the second snoop waits. At least one trial must
  // meet that case. Earlier INVALs show a snoop ahead of the NOTICE, which
  // the rule does not bound.
  localparam int RETRY_SPILLER = 3;
  localparam int RETRY_WRITER = 5;
  localparam int RETRY_YIELD = 3;
  localparam int RETRY_FIRST_OFFSET = 13;
  localparam int RETRY_OFFSETS = 7;
  localparam int RETRY_LIMIT = 300;

  function automatic int retry_receive_set(int slice, int n);
    int found;
    found = 0;
    for (int set = 0; set < 256; set++)
      if (leader_kind[slice][set] == 2'd2) begin
        if (found == n) return set;
        found++;
      end
    return -1;
  endfunction

  // Cycles from the grant to the retry's answer and to the held line's
  // INVAL at core 0, or -1. No snoop goes with a negative offset.
  task automatic retry_trial(int trial, int offset, output int answer, output int inval);
    int set;
    int written_set;
    int spilled;
    int held;
    int written;
    int other;
    int writebacks;
    int reads;
    int checks;
    int start;
    int waited;
    logic [1:0] kind;
    int line;
    set = spill_leader(RETRY_SPILLER, trial);
    written_set = retry_receive_set(RETRY_WRITER, trial);
    spilled = set_line(set, 0);
    held = set_line(set, 8);
    written = set_line(written_set, 0);
    other = set_line((set + 1) % 256, 14);
    answer = -1;
    inval = -1;

    // Held line, and full sets with the victims oldest
    load(0, held, 1);
    for (int way = 0; way < 4; way++) load(RETRY_SPILLER, set_line(set, way), 1);
    for (int way = 1; way < 4; way++) load(RETRY_SPILLER, set_line(set, way), 1);
    store(RETRY_WRITER, written, 0, 16'hffff, 1);
    for (int way = 1; way < 4; way++) load(RETRY_WRITER, set_line(written_set, way), 1);
    wait_commands(0, "retry set-up");
    wait_commands(RETRY_SPILLER, "retry set-up");
    wait_commands(RETRY_WRITER, "retry set-up");

    // Write-back held for data credits
    writebacks = mesh_writebacks;
    load(RETRY_WRITER, set_line(written_set, 4), 1);
    waited = 0;
    while (mesh_writebacks == writebacks && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (mesh_writebacks == writebacks) begin
      fail($sformatf("retry behind events: slice %0d sent no WRITEBACK of line %0d", RETRY_WRITER, written));
      return;
    end

    // Two misses of core 0, then the spill
    load(0, written);
    load(0, spilled);
    wait_cycles(30);
    reads = mesh_reads_of_line[spilled];
    load(RETRY_SPILLER, set_line(set, 4), 1);
    wait_commands(RETRY_SPILLER, "retry spill");
    wait_cycles(40);

    // Grant and snoops, timed from the falling edge so that the models see
    // them at a known rising edge. Four credits carry the held write-back
    // alone.
    checks = remote_checks;
    @(negedge clk);
    mesh_data_hold = 0;
    start = cycle;
    for (int step = 1; step < RETRY_LIMIT && (answer < 0 || (offset >= 0 && inval < 0)); step++) begin
      @(negedge clk);
      if (step == 4) mesh_data_hold = 1;
      if (step == offset) begin
        remote_commands.push_back('{share: 1'b0, line: held});
        remote_commands.push_back('{share: 1'b0, line: other});
      end
      if (core_rsp_valid[0]) begin
        kind = core_rsp[63:62];
        line = line_index(core_rsp[40:6]);
        if (kind == RSP_INVAL && line == held && inval < 0) inval = cycle - start;
        if (kind == RSP_LOAD_DATA && core_rsp[57:56] == 2'd0 && line == spilled && answer < 0) answer = cycle - start;
      end
    end
    if (answer < 0) fail($sformatf("retry behind events: core 0's miss on line %0d was not answered within %0d cycles of the grant", spilled, RETRY_LIMIT));
    if (offset >= 0 && inval < 0) fail($sformatf("retry behind events: core 0 had no INVAL of line %0d within %0d cycles of the grant", held, RETRY_LIMIT));

    wait_commands(0, "retry behind events");
    if (offset >= 0) begin
      wait_snoop_done(checks, "retry behind events");
      wait_snoop_done(checks + 1, "retry behind events");
    end
    if (mesh_reads_of_line[spilled] != reads)
      fail($sformatf("retry behind events: core 0's miss on line %0d went to the mesh, so its NOTICE did not find the spilled line", spilled));
  endtask

  task automatic retry_behind_events();
    int quiet;
    int answer;
    int inval;
    int delay;
    int worst;
    int met;
    int ahead;
    int first_cycle;
    mesh_data_hold = 1;
    power_on();
    mesh_fill_latency = 12;
    mesh_fill_jitter = 0;
    mesh_shared_pct = 0;
    mesh_modified_pct = 0;
    only_receivers(8'h01, 8'h00);
    set_spill(RETRY_WRITER, 0);
    first_cycle = cycle;

    retry_trial(0, -1, quiet, inval);
    worst = 0;
    met = 0;
    ahead = 0;
    for (int trial = 0; trial < RETRY_OFFSETS; trial++) begin
      retry_trial(trial + 1, RETRY_FIRST_OFFSET + trial, answer, inval);
      if (answer < 0 || inval < 0 || quiet < 0) continue;
      if (inval < quiet) begin
        ahead++;
        continue;
      end
      if (inval == quiet) met++;
      delay = answer - quiet;
      if (delay > worst) worst = delay;
      if (delay > RETRY_YIELD)
        fail($sformatf("retry behind events: with snoops from cycle %0d after the grant, a retry of core 0 answered %0d cycles after the grant, %0d over its quiet figure of %0d, so events held it back for more than %0d cycles",
                       RETRY_FIRST_OFFSET + trial, answer, delay, quiet, RETRY_YIELD));
    end
    $display("INFO retry behind events: %0d cycles, quiet figure %0d, %0d trials with snoops, %0d met the retry in its first cycle, %0d had a snoop ahead of the NOTICE, worst delay %0d",
             cycle - first_cycle, quiet, RETRY_OFFSETS, met, ahead, worst);
    if (met == 0) fail("retry behind events: no snoop took the retry's first cycle, so the bound was not tested");

    mesh_data_hold = 0;
    set_spill(RETRY_WRITER, 1);
    drain("retry behind events");
  endtask

  // RUN
  string test;
  int seed;
  logic [3:0] leader_table [256];

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("trace_line=%d", trace_line)) $display("INFO tracing line %0d", trace_line);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_seed = seed;
    void'($urandom(seed));
    // Leader sets from the reference model: bit 3 receive leader, bits 2:0 the slice
    $readmemh("tests/cases/leader_sets.memh", leader_table);
    for (int set = 0; set < 256; set++) begin
      for (int slice = 0; slice < 8; slice++) leader_kind[slice][set] = 2'd0;
      leader_kind[leader_table[set][2:0]][set] = leader_table[set][3] ? 2'd2 : 2'd1;
    end
    core_mode = '{default: MODE_IDLE};
    core_max_open = '{default: 8};
    core_stride = '{default: 1};
    core_count = '{default: 1};
    core_first_request = '{default: -1};
    fresh_select = '{default: 15};
    set_idle();

    case (test)
      "workload": begin
        test_workload();
        event_storm();
        same_set_events();
        retry_behind_events();
      end
      "probe": begin
        test_probe();
        victim_after_store_hit();
        store_request_kinds();
        hit_behind_four_misses();
        request_behind_spill();
        round_trip_each_slice();
        receiver_out_of_credits();
      end
      "mesh": begin
        test_mesh();
        mesh_credit_cases();
        fill_cases();
      end
      "spill":    test_spill();
      "races": begin
        test_races();
        probe_during_move();
        move_from_last_entry();
      end
      "snoop":    test_snoop();
      "regs":     test_regs();
      "reset": begin
        test_reset();
        held_request_resets();
      end
      "stress":   test_stress(seed);
      "receiver": test_receiver();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    $display("INFO %s: %0d cycles, %0d mesh reads, %0d upgrades, %0d write-backs, %0d snoops (%0d hit, %0d with data), %0d remote writes",
             test, cycle, mesh_reads, mesh_upgrades, mesh_writebacks, mesh_snoops, mesh_snoop_hits, mesh_snoop_data, remote_writes);
    for (int core = 0; core < 8; core++)
      $display("INFO core %0d: %0d lines, %0d stores, %0d L1 reads, %0d INVALs", core, core_lines[core], core_stores[core],
               core_l1_reads[core], core_invals[core]);
    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish();
    end
  end

endmodule
