// Mesh stop and home memory on the cluster's mesh port.
module l2_tb_mesh (
  input  logic         clk,
  input  logic         mesh_ready,
  input  logic         mesh_out_hdr_valid,
  input  logic [63:0]  mesh_out_hdr,
  output logic         mesh_out_hdr_credit,
  input  logic         mesh_out_data_valid,
  input  logic [127:0] mesh_out_data,
  input  logic [7:0]   mesh_out_data_tag,
  output logic         mesh_out_data_credit,
  output logic         mesh_in_hdr_valid,
  output logic [63:0]  mesh_in_hdr,
  input  logic         mesh_in_hdr_credit,
  output logic         mesh_in_data_valid,
  output logic [127:0] mesh_in_data,
  output logic [5:0]   mesh_in_data_tag,
  input  logic         mesh_in_data_credit,

  // Remote agent
  input  logic         snoop_request_valid,
  input  logic         snoop_request_share,
  input  logic [31:0]  snoop_request_line,
  output logic         snoop_request_taken,
  output logic         snoop_done_valid,
  output logic         snoop_done_share,
  output logic [31:0]  snoop_done_line,
  output logic [31:0]  snoop_done_start,
  output logic         read_seen_valid,
  output logic         read_seen_upgrade,
  output logic [31:0]  read_seen_line,
  output logic         writeback_seen_valid,
  output logic [31:0]  writeback_seen_line,
  output logic         fill_seen_valid,
  output logic [31:0]  fill_seen_line
);

  import l2_tb_pkg::*;

  localparam int READS = 32;

  bit ready_seen;

  // CREDITS
  int grant_header_due [$];
  int grant_data_due [$];
  int cluster_header_credits;   // granted by us, not yet used
  int cluster_data_credits;
  int header_credits;           // granted by the cluster, not yet used
  int data_credits;

  // READS FROM THE CLUSTER
  bit   read_valid [READS];
  int   read_kind [READS];
  int   read_txn [READS];
  int   read_line [READS];
  int   read_due [READS];

  // WRITE-BACKS FROM THE CLUSTER
  bit           writeback_valid [16];
  int           writeback_line [16];
  int           writeback_start [16];
  int           writeback_beats [16];
  logic [511:0] writeback_data [16];

  bit txn_busy [16];

  // Beats that came ahead of their header
  int           early_writeback_beats [16];
  int           early_writeback_start [16];
  logic [511:0] early_writeback_data [16];
  int           early_snoop_beats [16];

  // SNOOPS TO THE CLUSTER
  bit           snoop_valid [16];
  bit           snoop_share [16];
  bit           snoop_answered [16];
  bit           snoop_has_data [16];
  int           snoop_line [16];
  int           snoop_start [16];
  int           snoop_beats [16];
  logic [511:0] snoop_data [16];
  bit           home_busy [NLINES];
  int           release_line [$];
  int           release_cycle [$];

  // OUTBOUND QUEUES
  logic [63:0]  header_queue [$];
  logic [511:0] fill_queue [$];
  bit           fill_flag_queue [$];
  bit           fill_apart_queue [$];   // a scripted FILL whose beats are queued apart
  int           fill_line_queue [$];
  logic [127:0] beat_queue [$];
  logic [5:0]   beat_tag_queue [$];
  int           beat_line_queue [$];

  // FILLS UNDER WAY
  // A fill is under way from its header to its last beat. It is marked when
  // a FILL header of another state is sent in that time.
  bit           fill_under_way [16];
  logic [1:0]   fill_under_way_state [16];
  bit           fill_met_other [16];

  function automatic void discard();
    for (int entry = 0; entry < READS; entry++) read_valid[entry] = 0;
    for (int entry = 0; entry < 16; entry++) begin
      early_writeback_beats[entry] = 0;
      early_snoop_beats[entry] = 0;
      writeback_valid[entry] = 0;
      snoop_valid[entry] = 0;
      txn_busy[entry] = 0;
      fill_under_way[entry] = 0;
    end
    for (int line = 0; line < NLINES; line++) home_busy[line] = 0;
    release_line.delete();
    release_cycle.delete();
    header_queue.delete();
    fill_queue.delete();
    fill_flag_queue.delete();
    fill_apart_queue.delete();
    fill_line_queue.delete();
    beat_queue.delete();
    beat_tag_queue.delete();
    beat_line_queue.delete();
    grant_header_due.delete();
    grant_data_due.delete();
    cluster_header_credits = 0;
    cluster_data_credits = 0;
    header_credits = 0;
    data_credits = 0;
  endfunction

  initial begin
    discard();
    ready_seen = 0;
    mesh_out_hdr_credit = 0;
    mesh_out_data_credit = 0;
    mesh_in_hdr_valid = 0;
    mesh_in_hdr = '0;
    mesh_in_data_valid = 0;
    mesh_in_data = '0;
    mesh_in_data_tag = '0;
    snoop_request_taken = 0;
    snoop_done_valid = 0;
    read_seen_valid = 0;
    writeback_seen_valid = 0;
    fill_seen_valid = 0;
  end

  function automatic bit writeback_open_to(int line);
    for (int entry = 0; entry < 16; entry++)
      if (writeback_valid[entry] && writeback_line[entry] == line) return 1;
    return 0;
  endfunction


  // HEADERS FROM THE CLUSTER
  task automatic take_header();
    logic [2:0] kind;
    int txn;
    int line;
    kind = mesh_out_hdr[63:61];
    txn = int'(mesh_out_hdr[59:56]);
    line = line_index(mesh_out_hdr[34:0]);
    if (cluster_header_credits == 0) fail("mesh: header sent without a header credit");
    else cluster_header_credits--;
    grant_header_due.push_back(cycle + mesh_credit_delay);
    if (line < 0) begin
      fail($sformatf("mesh: header %016x names a line outside the bench's map", mesh_out_hdr));
      return;
    end
    trace(line, $sformatf("mesh received header %016x", mesh_out_hdr));

    case (kind)
      MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_UPGRADE: begin
        if (mesh_out_hdr[60] || mesh_out_hdr[55:35] != 0) fail($sformatf("mesh: read %016x has reserved bits set", mesh_out_hdr));
        if (txn_busy[txn]) fail($sformatf("mesh: read of line %0d reuses open transaction %0d", line, txn));
        if (writeback_open_to(line)) fail($sformatf("mesh: read of line %0d left before the write-back data of that line", line));
        txn_busy[txn] = 1;
        mesh_reads++;
        if (kind == MESH_UPGRADE) begin
          mesh_upgrades++;
          mesh_upgrades_of_line[line]++;
        end
        mesh_reads_of_line[line]++;
        miss_sets.push_back(line % 256);
        for (int entry = 0; entry < READS; entry++)
          if (!read_valid[entry]) begin
            read_valid[entry] = 1;
            read_kind[entry] = int'(kind);
            read_txn[entry] = txn;
            read_line[entry] = line;
            read_due[entry] = cycle + mesh_fill_latency + (mesh_fill_jitter > 0 ? int'($urandom % mesh_fill_jitter) : 0);
            break;
          end
        read_seen_valid <= 1;
        read_seen_upgrade <= (kind == MESH_UPGRADE);
        read_seen_line <= line;
      end

      MESH_WRITEBACK: begin
        if (mesh_out_hdr[60] || mesh_out_hdr[55:35] != 0) fail($sformatf("mesh: WRITEBACK %016x has reserved bits set", mesh_out_hdr));
        if (txn_busy[txn]) fail($sformatf("mesh: WRITEBACK of line %0d reuses open transaction %0d", line, txn));
        txn_busy[txn] = 1;
        writeback_valid[txn] = 1;
        writeback_line[txn] = line;
        writeback_start[txn] = early_writeback_beats[txn] > 0 ? early_writeback_start[txn] : cycle;
        writeback_beats[txn] = early_writeback_beats[txn];
        writeback_data[txn] = early_writeback_data[txn];
        early_writeback_beats[txn] = 0;
        mesh_writebacks++;
        if (home_busy[line]) mesh_writeback_snoops++;
        if (writeback_beats[txn] == 4) finish_writeback(txn);
        writeback_seen_valid <= 1;
        writeback_seen_line <= line;
      end

      MESH_SNOOP_ANSWER: begin
        if (mesh_out_hdr[60] || mesh_out_hdr[53:35] != 0) fail($sformatf("mesh: SNOOP_ANSWER %016x has reserved bits set", mesh_out_hdr));
        if (!snoop_valid[txn] || snoop_answered[txn] || snoop_line[txn] != line) begin
          fail($sformatf("mesh: SNOOP_ANSWER id %0d line %0d matches no open snoop", txn, line));
          return;
        end
        if (writeback_open_to(line)) fail($sformatf("mesh: SNOOP_ANSWER of line %0d left before the write-back data of that line", line));
        snoop_answered[txn] = 1;
        snoop_has_data[txn] = mesh_out_hdr[54];
        snoop_beats[txn] = early_snoop_beats[txn];
        if (early_snoop_beats[txn] > 0 && !mesh_out_hdr[54])
          fail($sformatf("mesh: SNOOP_ANSWER of line %0d carries no data, but its beats came ahead of it", line));
        early_snoop_beats[txn] = 0;
        if (mesh_out_hdr[55]) mesh_snoop_hits++;
        if (mesh_out_hdr[54]) mesh_snoop_data++;
        if (mesh_out_hdr[54] && !mesh_out_hdr[55]) fail($sformatf("mesh: SNOOP_ANSWER of line %0d carries data but did not hold the line", line));
      end

      default: fail($sformatf("mesh: header %016x has an unknown type", mesh_out_hdr));
    endcase
  endtask

  function automatic void finish_writeback(int id);
    void'(check_line("WRITEBACK data", writeback_line[id], writeback_data[id], writeback_start[id], cycle));
    set_memory_line(writeback_line[id], writeback_data[id]);
    writeback_valid[id] = 0;
    txn_busy[id] = 0;
  endfunction

  // DATA FROM THE CLUSTER
  task automatic take_data();
    int id;
    int beat;
    id = int'(mesh_out_data_tag[5:2]);
    beat = int'(mesh_out_data_tag[1:0]);
    if (cluster_data_credits == 0) fail("mesh: data beat sent without a data credit");
    else cluster_data_credits--;
    grant_data_due.push_back(cycle + mesh_credit_delay);
    if (mesh_out_data_tag[6]) fail($sformatf("mesh: data tag %02x has bit 6 set", mesh_out_data_tag));

    if (!mesh_out_data_tag[7]) begin
      if (!writeback_valid[id] && early_writeback_beats[id] == beat) begin
        if (beat == 0) begin
          fail_repeated("early write-back beat", $sformatf("mesh: write-back beat 0 of transaction %0d came ahead of its WRITEBACK header", id));
          early_writeback_start[id] = cycle;
        end
        early_writeback_data[id][128 * beat +: 128] = mesh_out_data;
        early_writeback_beats[id]++;
        return;
      end
      if (!writeback_valid[id] || writeback_beats[id] != beat) begin
        fail($sformatf("mesh: write-back beat %0d of transaction %0d matches no WRITEBACK", beat, id));
        return;
      end
      writeback_data[id][128 * beat +: 128] = mesh_out_data;
      trace(writeback_line[id], $sformatf("mesh received write-back beat %0d %032x", beat, mesh_out_data));
      writeback_beats[id]++;
      if (writeback_beats[id] == 4) finish_writeback(id);
    end else begin
      if (snoop_valid[id] && !snoop_answered[id] && early_snoop_beats[id] == beat) begin
        if (beat == 0)
          fail_repeated("early snoop answer beat", $sformatf("mesh: snoop answer beat 0 of snoop %0d (line %0d) came ahead of its SNOOP_ANSWER header",
                                                           id, snoop_line[id]));
        snoop_data[id][128 * beat +: 128] = mesh_out_data;
        early_snoop_beats[id]++;
        return;
      end
      if (!snoop_valid[id] || !snoop_answered[id] || !snoop_has_data[id] || snoop_beats[id] != beat) begin
        fail($sformatf("mesh: snoop answer beat %0d of snoop %0d (line %0d) matches no SNOOP_ANSWER", beat, id,
                       snoop_valid[id] ? snoop_line[id] : -1));
        return;
      end
      snoop_data[id][128 * beat +: 128] = mesh_out_data;
      trace(snoop_line[id], $sformatf("mesh received snoop answer beat %0d %032x", beat, mesh_out_data));
      snoop_beats[id]++;
    end
  endtask

  // SNOOP COMPLETION
  // The home applies the answer's data first, then the remote agent checks
  // the line and may write it. The line stays busy at the home until the
  // agent has written, which it does on the next edge.
  task automatic finish_snoops();
    snoop_done_valid <= 0;
    while (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
      home_busy[release_line.pop_front()] = 0;
      void'(release_cycle.pop_front());
    end
    for (int id = 0; id < 16; id++) begin
      if (!snoop_valid[id] || !snoop_answered[id] || (snoop_has_data[id] && snoop_beats[id] < 4)) continue;
      if (snoop_has_data[id]) set_memory_line(snoop_line[id], snoop_data[id]);
      snoop_valid[id] = 0;
      release_line.push_back(snoop_line[id]);
      release_cycle.push_back(cycle + 2);
      snoop_done_valid <= 1;
      snoop_done_share <= snoop_share[id];
      snoop_done_line <= snoop_line[id];
      snoop_done_start <= snoop_start[id];
      break;
    end
  endtask

  // FILL DECISION
  // A fill reads the home memory when its header is queued, and waits while
  // a remote snoop of the line is open.
  function automatic logic [1:0] fill_state(int kind);
    if (kind == int'(MESH_READ_SHARED)) return (($urandom % 100) < mesh_shared_pct) ? MESI_S : MESI_E;
    return (($urandom % 100) < mesh_modified_pct) ? MESI_M : MESI_E;
  endfunction

  task automatic decide_fill();
    logic [1:0] state;
    if (mesh_fill_hold) return;
    for (int entry = 0; entry < READS; entry++) begin
      if (!read_valid[entry] || cycle < read_due[entry] || home_busy[read_line[entry]]) continue;
      state = fill_state(read_kind[entry]);
      mesh_fill_state[read_line[entry]] = state;
      trace(read_line[entry], $sformatf("mesh queued FILL transaction %0d state %0d data %0128x", read_txn[entry], state,
                                        memory_line(read_line[entry])));
      header_queue.push_back({MESH_FILL, 1'b0, 4'(read_txn[entry]), state, 54'h0});
      fill_queue.push_back(memory_line(read_line[entry]));
      fill_flag_queue.push_back(1);
      fill_apart_queue.push_back(0);
      fill_line_queue.push_back(read_line[entry]);
      read_valid[entry] = 0;
      break;
    end
  endtask

  // Queues a snoop with the lowest free id, or returns 0 when none is free
  // or the line is busy at the home
  function automatic bit open_snoop(int line, bit share);
    int id;
    if (home_busy[line]) return 0;
    id = -1;
    for (int entry = 0; entry < 16; entry++)
      if (!snoop_valid[entry]) begin
        id = entry;
        break;
      end
    if (id < 0) return 0;
    trace(line, $sformatf("mesh queued %s id %0d", share ? "SNOOP_SHARE" : "SNOOP_INV", id));
    if (writeback_open_to(line)) mesh_writeback_snoops++;
    snoop_valid[id] = 1;
    snoop_share[id] = share;
    snoop_answered[id] = 0;
    snoop_line[id] = line;
    snoop_start[id] = cycle;
    home_busy[line] = 1;
    mesh_snoops++;
    header_queue.push_back({share ? MESH_SNOOP_SHARE : MESH_SNOOP_INV, 1'b0, 4'(id), 21'h0, line_address(line)});
    fill_queue.push_back('0);
    fill_flag_queue.push_back(0);
    fill_apart_queue.push_back(0);
    fill_line_queue.push_back(line);
    return 1;
  endfunction

  task automatic take_snoop_request();
    snoop_request_taken <= 0;
    if (!snoop_request_valid || snoop_request_taken) return;
    if (open_snoop(int'(snoop_request_line), snoop_request_share)) snoop_request_taken <= 1;
  endtask

  // SCRIPTED MESSAGES
  // A test may send the fills of open reads out of the model's own order, a
  // FILL header apart from its beats, and its beats ahead of the header.
  // These are queued behind whatever the model has queued already.

  // Transaction of the open read of a line whose FILL is not queued, or -1
  function automatic int open_read(int line);
    for (int entry = 0; entry < READS; entry++)
      if (read_valid[entry] && read_line[entry] == line) return read_txn[entry];
    return -1;
  endfunction

  function automatic void push_fill_header(int line);
    logic [1:0] state;
    for (int entry = 0; entry < READS; entry++)
      if (read_valid[entry] && read_line[entry] == line) begin
        trace(line, $sformatf("mesh queued FILL header of transaction %0d alone", read_txn[entry]));
        state = fill_state(read_kind[entry]);
        mesh_fill_state[line] = state;
        header_queue.push_back({MESH_FILL, 1'b0, 4'(read_txn[entry]), state, 54'h0});
        fill_queue.push_back('0);
        fill_flag_queue.push_back(1);
        fill_apart_queue.push_back(1);
        fill_line_queue.push_back(line);
        read_valid[entry] = 0;
        return;
      end
    fail($sformatf("mesh: a scripted FILL names line %0d, which has no open read", line));
  endfunction

  // The data is read from the home memory when the beats are queued
  function automatic void push_fill_beats(int txn, int line, int first, int count);
    logic [511:0] data;
    data = memory_line(line);
    for (int beat = first; beat < first + count; beat++) begin
      beat_queue.push_back(data[128 * beat +: 128]);
      beat_tag_queue.push_back({4'(txn), 2'(beat)});
      beat_line_queue.push_back(line);
    end
  endfunction

  // SENDING
  // A FILL whose beats are queued apart is not followed, since its beats
  // may go ahead of its header
  function automatic void fill_header_sent(int txn, logic [1:0] state, bit apart);
    for (int other = 0; other < 16; other++)
      if (fill_under_way[other] && fill_under_way_state[other] != state) fill_met_other[other] = 1;
    fill_under_way[txn] = !apart;
    fill_under_way_state[txn] = state;
    fill_met_other[txn] = 0;
  endfunction

  function automatic void last_beat_sent(int txn);
    if (fill_under_way[txn] && fill_met_other[txn]) mesh_fill_overlaps[txn]++;
    fill_under_way[txn] = 0;
  endfunction

  task automatic send();
    logic [63:0] header;
    logic [511:0] data;
    int line;
    int beat_line;
    logic [5:0] tag;
    bit apart;
    mesh_in_hdr_valid <= 0;
    mesh_in_data_valid <= 0;
    if (header_credits > 0 && header_queue.size() > 0) begin
      header = header_queue.pop_front();
      data = fill_queue.pop_front();
      line = fill_line_queue.pop_front();
      if (header[63:61] != MESH_FILL) trace(line_index(header[34:0]), $sformatf("mesh sent header %016x", header));
      apart = fill_apart_queue.pop_front();
      if (fill_flag_queue.pop_front()) begin
        fill_seen_valid <= 1;
        fill_seen_line <= line;
        txn_busy[header[59:56]] = 0;
        fill_header_sent(int'(header[59:56]), header[55:54], apart);
        for (int beat = 0; beat < 4 && !apart; beat++) begin
          beat_queue.push_back(data[128 * beat +: 128]);
          beat_tag_queue.push_back({header[59:56], 2'(beat)});
          beat_line_queue.push_back(line);
        end
      end
      if (mesh_first_inbound < 0) mesh_first_inbound = cycle;
      mesh_in_hdr_valid <= 1;
      mesh_in_hdr <= header;
      header_credits--;
    end
    if (data_credits > 0 && beat_queue.size() > 0) begin
      mesh_in_data_valid <= 1;
      mesh_in_data <= beat_queue.pop_front();
      tag = beat_tag_queue.pop_front();
      mesh_in_data_tag <= tag;
      beat_line = beat_line_queue.pop_front();
      if (tag[1:0] == 2'd3) begin
        mesh_fill_end[beat_line] = cycle;
        last_beat_sent(int'(tag[5:2]));
      end
      data_credits--;
    end
  endtask

  // Each model seeds its own generator, since a simulator may give every
  // instance of a module the same stream
  bit seeded;

  always @(posedge clk) begin
    if (!seeded) begin
      void'($urandom(run_seed * 16 + 9));
      seeded = 1;
    end
    read_seen_valid <= 0;
    writeback_seen_valid <= 0;
    fill_seen_valid <= 0;
    mesh_out_hdr_credit <= 0;
    mesh_out_data_credit <= 0;
    if (!armed) begin
      if (ready_seen) discard();
      ready_seen = 0;
      mesh_in_hdr_valid <= 0;
      mesh_in_data_valid <= 0;
      snoop_request_taken <= 0;
      snoop_done_valid <= 0;
    end else if (!mesh_ready) begin
      // Everything owed from before the reset is dropped
      if (ready_seen) discard();
      ready_seen = 0;
      if (mesh_out_hdr_valid || mesh_out_data_valid) fail("mesh: the cluster sent while mesh_ready is low");
      if (mesh_in_hdr_credit || mesh_in_data_credit) fail("mesh: the cluster granted a credit while mesh_ready is low");
      mesh_in_hdr_valid <= 0;
      mesh_in_data_valid <= 0;
      snoop_request_taken <= 0;
      snoop_done_valid <= 0;
    end else begin
      if (!ready_seen) begin
        mesh_ready_cycle = cycle;
        for (int count = 0; count < mesh_header_grant; count++) grant_header_due.push_back(cycle);
        for (int count = 0; count < mesh_data_grant; count++) grant_data_due.push_back(cycle);
      end
      ready_seen = 1;

      if (mesh_in_hdr_credit) header_credits++;
      if (mesh_in_data_credit) data_credits++;
      if (header_credits > 4) fail("mesh: the cluster granted more than four header credits");
      if (data_credits > 8) fail("mesh: the cluster granted more than eight data credits");

      if (mesh_out_hdr_valid) take_header();
      if (mesh_out_data_valid) take_data();

      if (grant_header_due.size() > 0 && grant_header_due[0] <= cycle) begin
        void'(grant_header_due.pop_front());
        mesh_out_hdr_credit <= 1;
        cluster_header_credits++;
      end
      if (grant_data_due.size() > 0 && grant_data_due[0] <= cycle && !mesh_data_hold) begin
        void'(grant_data_due.pop_front());
        mesh_out_data_credit <= 1;
        cluster_data_credits++;
      end

      finish_snoops();
      take_snoop_request();
      decide_fill();
      send();
    end
    for (int entry = 0; entry < 16; entry++) begin
      mesh_window_line[entry] = writeback_valid[entry] ? writeback_line[entry] : -1;
      mesh_window_start[entry] = writeback_start[entry];
      mesh_window_line[16 + entry] = snoop_valid[entry] ? snoop_line[entry] : -1;
      mesh_window_start[16 + entry] = snoop_start[entry];
    end
  end

endmodule
