package l2_tb_pkg;

  // ADDRESS MAP
  // The bench uses 8192 lines: line n has set n[7:0] and tag select n[12:8].
  // Bit 12 flips the top tag bit, so lines below 4096 keep their addresses.
  localparam int NLINES = 8192;
  localparam int NBYTES = NLINES * 64;
  localparam logic [22:0] TAG_HIGH = 23'h5A_3C1D;

  localparam int INF = 32'h7fff_ffff;

  // Response types on core_rsp[63:62]
  localparam logic [1:0] RSP_LOAD_DATA = 2'd1;
  localparam logic [1:0] RSP_STORE_ACK = 2'd2;
  localparam logic [1:0] RSP_INVAL = 2'd3;

  // Mesh header types
  localparam logic [2:0] MESH_READ_SHARED = 3'd1;
  localparam logic [2:0] MESH_READ_UNIQUE = 3'd2;
  localparam logic [2:0] MESH_UPGRADE = 3'd3;
  localparam logic [2:0] MESH_WRITEBACK = 3'd4;
  localparam logic [2:0] MESH_SNOOP_ANSWER = 3'd5;
  localparam logic [2:0] MESH_FILL = 3'd1;
  localparam logic [2:0] MESH_SNOOP_INV = 3'd2;
  localparam logic [2:0] MESH_SNOOP_SHARE = 3'd3;

  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // Core traffic modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_STREAM = 3;

  // An L1 copy may be read stale for this many cycles after the store that
  // made it stale completed, because INVAL is posted behind queued load data.
  // The bound is the bench's own and must cover the deepest response queue.
  localparam int INVAL_GRACE = 64;

  // A load open for longer than this is reported as lost
  localparam int LOAD_TIMEOUT = 4000;

  function automatic logic [34:0] line_address(int line);
    logic [3:0] select;
    select = line[11:8];
    return {TAG_HIGH ^ {line[12], 18'd0, select}, select, line[7:0]};
  endfunction

  // Bench line of a line address, or -1 outside the map
  function automatic int line_index(logic [34:0] address);
    logic [3:0] select;
    logic [22:0] high;
    select = address[11:8];
    high = address[34:12] ^ TAG_HIGH;
    if (high[21:0] != {18'd0, select}) return -1;
    return int'({high[22], select, address[7:0]});
  endfunction

  function automatic logic [7:0] initial_byte(int line, int index);
    logic [31:0] mix;
    mix = (line * 32'h9E37_79B1) ^ (index * 32'h85EB_CA6B) ^ 32'h5bd1_e995;
    mix = mix ^ (mix >> 13);
    return mix[7:0] ^ mix[23:16];
  endfunction

  // REPORTING
  int cycle;
  int errors;
  bit armed;
  int trace_line = -1;   // +trace_line=N prints every event on bench line N
  int run_seed = 1;

  function automatic void trace(int line, string message);
    if (line == trace_line) $display("TRACE cycle %0d line %0d: %s", cycle, line, message);
  endfunction

  int printed;
  int repeats [string];

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (printed == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  // A failure that can repeat every few cycles is printed three times
  function automatic void fail_repeated(string kind, string message);
    if (!repeats.exists(kind)) repeats[kind] = 0;
    repeats[kind]++;
    if (repeats[kind] <= 3) fail(message);
    else errors++;
    if (repeats[kind] == 3) $display("ERROR further errors of this kind (%s) are counted but not printed", kind);
  endfunction

  // CORE CONTROL
  typedef struct packed {
    logic         store;
    logic         wait_idle;   // hold until every earlier request has completed
    logic [15:0]  mask;
    logic [1:0]   chunk;
    logic [31:0]  line;
    logic [127:0] data;
  } core_command_t;

  int core_mode[8];
  int core_base[8];
  int core_count[8];
  int core_stride[8];
  int core_store_pct[8];
  int core_l1_pct[8];
  int core_rate_pct[8];
  int core_max_open[8];
  int core_full_mask_pct[8];
  core_command_t core_commands[8][$];

  // Each rise of this count makes every core list its open requests
  int open_reports;

  // CORE RESULTS
  int core_open[8];
  int core_oldest[8];
  int core_lines[8];
  int core_stores[8];
  int core_l1_reads[8];
  int core_invals[8];
  int core_last_latency[8];
  int core_last_answer[8];     // cycle of the first LOAD_DATA beat of the latest LOAD
  int core_ready_cycle[8];
  int core_first_request[8];

  // MESH CONTROL
  int mesh_fill_latency = 12;
  int mesh_fill_jitter = 0;
  int mesh_shared_pct = 0;
  int mesh_modified_pct = 0;
  int mesh_credit_delay = 0;
  int mesh_header_grant = 4;
  int mesh_data_grant = 8;
  bit mesh_data_hold = 0;   // outbound data credits are kept back while set
  bit mesh_fill_hold = 0;   // no FILL is queued while set, and reads stay open

  // MESH RESULTS
  int mesh_reads;
  int mesh_upgrades;
  int mesh_writebacks;
  int mesh_writeback_snoops;
  int mesh_snoops;
  int mesh_snoop_hits;
  int mesh_snoop_data;
  int mesh_reads_of_line[NLINES];
  int mesh_upgrades_of_line[NLINES];
  int mesh_fill_end[NLINES];   // cycle in which the last beat of the line's latest FILL was sent
  logic [1:0] mesh_fill_state[NLINES];   // state of the line's latest FILL
  int mesh_fill_overlaps[16];  // by transaction, fills that met a FILL header of another state before their last beat
  int mesh_ready_cycle;
  int mesh_first_inbound = -1;
  int miss_sets[$];

  // REMOTE AGENT CONTROL
  typedef struct packed {
    logic        share;
    logic [31:0] line;
  } snoop_command_t;

  int remote_rate_permille;
  int remote_share_pct = 50;
  int remote_base;
  int remote_count;
  int remote_read_cross_pct;
  int remote_writeback_cross_pct;
  int remote_fill_cross_pct;
  snoop_command_t remote_commands[$];
  int remote_checks;
  int remote_writes;
  int remote_crossings;

  // SCOREBOARD
  // Every byte keeps the writes that a load may still return. A write w is
  // dead for a load that starts at t0 when a write issued at or after w
  // completed has itself completed by t0. In-flight stores have done = INF.
  localparam int HISTORY = 16;

  logic [7:0] memory [NBYTES];
  byte unsigned score_count [NBYTES];
  logic [7:0] score_value [NBYTES][HISTORY];
  int score_issue [NBYTES][HISTORY];
  int score_done [NBYTES][HISTORY];
  int score_store [NBYTES][HISTORY];
  int store_serial;

  // Open read windows, which keep the writes they may return
  int core_window_line [8][16];
  int core_window_start [8][16];
  int mesh_window_line [32];
  int mesh_window_start [32];

  // Writes killed before this cycle can be forgotten for the line
  function automatic int horizon(int line);
    int oldest;
    oldest = cycle;
    for (int core = 0; core < 8; core++)
      for (int id = 0; id < 16; id++)
        if (core_window_line[core][id] == line && core_window_start[core][id] < oldest) oldest = core_window_start[core][id];
    for (int entry = 0; entry < 32; entry++)
      if (mesh_window_line[entry] == line && mesh_window_start[entry] < oldest) oldest = mesh_window_start[entry];
    return oldest - INVAL_GRACE;
  endfunction

  function automatic void score_reset(int now);
    for (int address = 0; address < NBYTES; address++) begin
      score_count[address] = 1;
      score_value[address][0] = memory[address];
      score_issue[address][0] = now - 2;
      score_done[address][0] = now - 1;
      score_store[address][0] = -1;
    end
  endfunction

  function automatic void memory_reset();
    for (int line = 0; line < NLINES; line++)
      for (int index = 0; index < 64; index++)
        memory[line * 64 + index] = initial_byte(line, index);
    score_reset(0);
  endfunction

  function automatic bit killed(int address, int entry, int start);
    for (int other = 0; other < score_count[address]; other++)
      if (other != entry && score_issue[address][other] >= score_done[address][entry] && score_done[address][other] <= start)
        return 1;
    return 0;
  endfunction

  function automatic void prune(int address);
    int kept;
    int limit;
    kept = 0;
    limit = horizon(address / 64);
    for (int entry = 0; entry < score_count[address]; entry++) begin
      if (!killed(address, entry, limit) || score_count[address] == 1) begin
        score_value[address][kept] = score_value[address][entry];
        score_issue[address][kept] = score_issue[address][entry];
        score_done[address][kept] = score_done[address][entry];
        score_store[address][kept] = score_store[address][entry];
        kept++;
      end
    end
    score_count[address] = byte'(kept);
  endfunction

  function automatic void add_write(int address, logic [7:0] value, int issue, int done, int store);
    int entry;
    if (score_count[address] == HISTORY) prune(address);
    if (score_count[address] == HISTORY) begin
      fail($sformatf("scoreboard history of byte %0d of line %0d is full", address % 64, address / 64));
      return;
    end
    entry = score_count[address];
    score_value[address][entry] = value;
    score_issue[address][entry] = issue;
    score_done[address][entry] = done;
    score_store[address][entry] = store;
    score_count[address]++;
  endfunction

  function automatic int store_issued(int line, int chunk, logic [15:0] mask, logic [127:0] data, int now);
    store_serial++;
    for (int index = 0; index < 16; index++)
      if (mask[index]) add_write(line * 64 + chunk * 16 + index, data[8 * index +: 8], now, INF, store_serial);
    return store_serial;
  endfunction

  function automatic void store_done(int store, int line, int chunk, logic [15:0] mask, int now);
    int address;
    for (int index = 0; index < 16; index++) begin
      if (!mask[index]) continue;
      address = line * 64 + chunk * 16 + index;
      for (int entry = 0; entry < score_count[address]; entry++)
        if (score_store[address][entry] == store) score_done[address][entry] = now;
    end
  endfunction

  function automatic void remote_write(int line, int index, logic [7:0] value, int now);
    memory[line * 64 + index] = value;
    add_write(line * 64 + index, value, now, now, -1);
  endfunction

  // Whether a read that started at start and returned at finish may see value
  function automatic bit allowed(int line, int index, logic [7:0] value, int start, int finish);
    int address;
    address = line * 64 + index;
    for (int entry = 0; entry < score_count[address]; entry++)
      if (score_value[address][entry] == value && score_issue[address][entry] < finish && !killed(address, entry, start))
        return 1;
    return 0;
  endfunction

  // Latest cycle at which value stopped being allowed, or -1 if it never was
  function automatic int died_at(int line, int index, logic [7:0] value);
    int address;
    int latest;
    int first;
    address = line * 64 + index;
    latest = -1;
    for (int entry = 0; entry < score_count[address]; entry++) begin
      if (score_value[address][entry] != value) continue;
      first = INF;
      for (int other = 0; other < score_count[address]; other++)
        if (other != entry && score_issue[address][other] >= score_done[address][entry] && score_done[address][other] < first)
          first = score_done[address][other];
      if (first > latest) latest = first;
    end
    return latest;
  endfunction

  // Newest completed value, for messages
  function automatic logic [7:0] newest(int line, int index);
    int address;
    int best;
    address = line * 64 + index;
    best = 0;
    for (int entry = 1; entry < score_count[address]; entry++)
      if (score_done[address][entry] != INF && score_done[address][entry] >= score_done[address][best]) best = entry;
    return score_value[address][best];
  endfunction

  // Checks a line against the coherence order and returns the number of bad bytes
  function automatic int check_line(string what, int line, logic [511:0] data, int start, int finish);
    int bad;
    bad = 0;
    for (int index = 0; index < 64; index++) begin
      if (!allowed(line, index, data[8 * index +: 8], start, finish)) begin
        if (bad == 0)
          fail($sformatf("%s: line %0d byte %0d is %02x, newest %02x (window %0d to %0d)",
                         what, line, index, data[8 * index +: 8], newest(line, index), start, finish));
        bad++;
      end
    end
    return bad;
  endfunction

  function automatic logic [511:0] memory_line(int line);
    logic [511:0] data;
    for (int index = 0; index < 64; index++) data[8 * index +: 8] = memory[line * 64 + index];
    return data;
  endfunction

  function automatic void set_memory_line(int line, logic [511:0] data);
    for (int index = 0; index < 64; index++) memory[line * 64 + index] = data[8 * index +: 8];
  endfunction

  // POLICY
  // Leader kind of a set in a slice: 0 follower, 1 spill leader, 2 receive
  // leader, from the reference model's table in tests/cases
  logic [1:0] leader_kind [8][256];

endpackage
