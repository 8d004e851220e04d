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
  // Only a byte written since the last reset has a history in the pool, and
  // any other byte holds its value from that reset.
  //
  // A history is pruned whenever it reaches PRUNE_AT writes, and it grows
  // past that while more of them are live. Overlapping stores stay live
  // until a store issued after them completes, so seven cores with four
  // requests each on one line, whose loads wait about 400 cycles, can keep
  // more than 16 writes of one byte live.
  localparam int PRUNE_AT = 16;

  typedef struct packed {
    logic [7:0] value;
    int         issue;
    int         done;
    int         store;   // serial of a core store, -1 for other writes
  } score_write_t;

  typedef score_write_t score_list_t [$];

  logic [7:0] memory [NBYTES];
  logic [7:0] score_start [NBYTES];   // value at the last reset
  int score_start_cycle;
  int score_slot [NBYTES];            // pool index of a written byte, else -1
  score_list_t score_pool [$];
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
    score_start = memory;
    score_start_cycle = now;
    for (int address = 0; address < NBYTES; address++) score_slot[address] = -1;
    score_pool.delete();
  endfunction

  function automatic void memory_reset();
    for (int line = 0; line < NLINES; line++)
      for (int index = 0; index < 64; index++)
        memory[line * 64 + index] = initial_byte(line, index);
    score_reset(0);
  endfunction

  function automatic bit killed(int slot, int entry, int start);
    for (int other = 0; other < score_pool[slot].size(); other++)
      if (other != entry && score_pool[slot][other].issue >= score_pool[slot][entry].done && score_pool[slot][other].done <= start)
        return 1;
    return 0;
  endfunction

  // A write killed at the horizon is dead for every open and later read.
  // Whatever kills a write also kills each write that it kills, so removing
  // killed writes one at a time keeps every live one.
  function automatic void prune(int address);
    int slot;
    int limit;
    int entry;
    slot = score_slot[address];
    limit = horizon(address / 64);
    entry = 0;
    while (entry < score_pool[slot].size())
      if (score_pool[slot].size() > 1 && killed(slot, entry, limit)) score_pool[slot].delete(entry);
      else entry++;
  endfunction

  // The first write of a byte since the reset opens its history with the
  // value from the reset
  function automatic void add_write(int address, logic [7:0] value, int issue, int done, int store);
    if (score_slot[address] < 0) begin
      score_slot[address] = score_pool.size();
      score_pool.push_back('{'{value: score_start[address], issue: score_start_cycle - 2, done: score_start_cycle - 1, store: -1}});
    end
    if (score_pool[score_slot[address]].size() >= PRUNE_AT) prune(address);
    score_pool[score_slot[address]].push_back('{value: value, issue: issue, done: done, store: store});
  endfunction

  function automatic int store_issued(int line, int chunk, logic [15:0] mask, logic [127:0] data, int now);
    store_serial++;
    for (int index = 0; index < 16; index++)
      if (mask[index]) add_write(line * 64 + chunk * 16 + index, data[8 * index +: 8], now, INF, store_serial);
    return store_serial;
  endfunction

  function automatic void store_done(int store, int line, int chunk, logic [15:0] mask, int now);
    int slot;
    for (int index = 0; index < 16; index++) begin
      slot = score_slot[line * 64 + chunk * 16 + index];
      if (!mask[index] || slot < 0) continue;
      for (int entry = 0; entry < score_pool[slot].size(); entry++)
        if (score_pool[slot][entry].store == store) score_pool[slot][entry].done = now;
    end
  endfunction

  function automatic void remote_write(int line, int index, logic [7:0] value, int now);
    memory[line * 64 + index] = value;
    add_write(line * 64 + index, value, now, now, -1);
  endfunction

  // Whether a read that started at start and returned at finish may see value
  function automatic bit allowed(int line, int index, logic [7:0] value, int start, int finish);
    int slot;
    slot = score_slot[line * 64 + index];
    if (slot < 0) return value == score_start[line * 64 + index];
    for (int entry = 0; entry < score_pool[slot].size(); entry++)
      if (score_pool[slot][entry].value == value && score_pool[slot][entry].issue < finish && !killed(slot, entry, start))
        return 1;
    return 0;
  endfunction

  // Latest cycle at which value stopped being allowed, or -1 if it never was
  function automatic int died_at(int line, int index, logic [7:0] value);
    int slot;
    int latest;
    int first;
    slot = score_slot[line * 64 + index];
    if (slot < 0) return (value == score_start[line * 64 + index]) ? INF : -1;
    latest = -1;
    for (int entry = 0; entry < score_pool[slot].size(); entry++) begin
      if (score_pool[slot][entry].value != value) continue;
      first = INF;
      for (int other = 0; other < score_pool[slot].size(); other++)
        if (other != entry && score_pool[slot][other].issue >= score_pool[slot][entry].done && score_pool[slot][other].done < first)
          first = score_pool[slot][other].done;
      if (first > latest) latest = first;
    end
    return latest;
  endfunction

  // Newest completed value, for messages
  function automatic logic [7:0] newest(int line, int index);
    int slot;
    int best;
    slot = score_slot[line * 64 + index];
    if (slot < 0) return score_start[line * 64 + index];
    best = 0;
    for (int entry = 1; entry < score_pool[slot].size(); entry++)
      if (score_pool[slot][entry].done != INF && score_pool[slot][entry].done >= score_pool[slot][best].done) best = entry;
    return score_pool[slot][best].value;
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
