// Core model with a store-through L1 on one core port of the cluster.
module l2_tb_core #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         core_ready,
  output logic         core_req_valid,
  output logic [63:0]  core_req,
  output logic [127:0] core_wdata,
  input  logic         core_req_credit,
  input  logic         core_rsp_valid,
  input  logic [63:0]  core_rsp,
  input  logic [127:0] core_rdata
);

  import l2_tb_pkg::*;

  // OPEN REQUESTS
  // The request id is the slot number.
  logic        open_valid [16];
  logic        open_store [16];
  int          open_line [16];
  int          open_chunk [16];
  logic [15:0] open_mask [16];
  int          open_issue [16];
  int          open_serial [16];
  int          open_store_id [16];
  int          open_count;
  int          request_serial;
  int          credits;
  bit          ready_seen;

  // LOAD DATA BURST
  bit           burst_active;
  int           burst_id;
  int           burst_next;
  logic [511:0] burst_data;

  // L1
  bit           l1_valid [NLINES];
  logic [511:0] l1_data [NLINES];
  int           l1_in_set [256];
  int           stale_line [$];
  int           stale_deadline [$];

  int stream_next;

  function automatic void l1_drop(int line);
    if (l1_valid[line]) begin
      l1_valid[line] = 0;
      l1_in_set[line % 256]--;
    end
  endfunction

  function automatic void abandon();
    for (int id = 0; id < 16; id++) open_valid[id] = 0;
    for (int line = 0; line < NLINES; line++) l1_valid[line] = 0;
    for (int set = 0; set < 256; set++) l1_in_set[set] = 0;
    open_count = 0;
    credits = 0;
    burst_active = 0;
    stale_line.delete();
    stale_deadline.delete();
  endfunction

  initial begin
    abandon();
    core_req_valid = 0;
    core_req = '0;
    core_wdata = '0;
    request_serial = 0;
    ready_seen = 0;
    stream_next = 0;
  end

  function automatic int oldest_open_load();
    int oldest;
    oldest = INF;
    for (int id = 0; id < 16; id++)
      if (open_valid[id] && !open_store[id] && open_issue[id] < oldest) oldest = open_issue[id];
    return oldest;
  endfunction

  // Completion order of one line
  function automatic void check_line_order(int id);
    for (int other = 0; other < 16; other++)
      if (other != id && open_valid[other] && open_line[other] == open_line[id] && open_serial[other] < open_serial[id])
        fail($sformatf("core %0d: request %0d to line %0d completed ahead of earlier request %0d",
                       INDEX, id, open_line[id], other));
  endfunction

  function automatic bit store_open_to(int line);
    for (int id = 0; id < 16; id++)
      if (open_valid[id] && open_store[id] && open_line[id] == line) return 1;
    return 0;
  endfunction

  // RESPONSES
  function automatic void take_response();
    logic [1:0] kind;
    int id;
    int chunk;
    int line;
    kind = core_rsp[63:62];
    id = int'(core_rsp[61:58]);
    chunk = int'(core_rsp[57:56]);
    line = line_index(core_rsp[40:6]);
    if (core_rsp[55:41] != 0 || core_rsp[5:0] != 0)
      fail($sformatf("core %0d: response %016x has reserved bits set", INDEX, core_rsp));
    if (burst_active && !(kind == RSP_LOAD_DATA && id == burst_id && chunk == burst_next)) begin
      fail($sformatf("core %0d: LOAD_DATA beat %0d of request %0d did not follow in the next cycle", INDEX, burst_next, burst_id));
      burst_active = 0;
    end
    if (line < 0) begin
      fail($sformatf("core %0d: response %016x names a line outside the bench's map", INDEX, core_rsp));
      return;
    end

    trace(line, $sformatf("core %0d response type %0d id %0d chunk %0d data %032x", INDEX, kind, id, chunk, core_rdata));
    case (kind)
      RSP_LOAD_DATA: begin
        if (!open_valid[id] || open_store[id] || open_line[id] != line) begin
          fail($sformatf("core %0d: LOAD_DATA for id %0d line %0d matches no open LOAD", INDEX, id, line));
          return;
        end
        if (!burst_active) begin
          if (chunk != 0) fail($sformatf("core %0d: LOAD_DATA of id %0d starts with chunk %0d", INDEX, id, chunk));
          check_line_order(id);
          burst_active = 1;
          burst_id = id;
          burst_next = chunk;
          core_last_latency[INDEX] = cycle - open_issue[id];
          core_last_answer[INDEX] = cycle;
        end
        burst_data[128 * chunk +: 128] = core_rdata;
        for (int index = 0; index < 16; index++)
          if (!allowed(line, 16 * chunk + index, core_rdata[8 * index +: 8], open_issue[id], cycle)) begin
            fail($sformatf("core %0d: LOAD line %0d byte %0d returned %02x, newest %02x (issued %0d)", INDEX, line,
                           16 * chunk + index, core_rdata[8 * index +: 8], newest(line, 16 * chunk + index), open_issue[id]));
            break;
          end
        burst_next = chunk + 1;
        if (chunk == 3) begin
          burst_active = 0;
          open_valid[id] = 0;
          open_count--;
          core_lines[INDEX]++;
          if (core_l1_pct[INDEX] > 0 && !store_open_to(line)) begin
            if (!l1_valid[line]) l1_in_set[line % 256]++;
            l1_valid[line] = 1;
            l1_data[line] = burst_data;
            if (l1_in_set[line % 256] > 4)
              fail($sformatf("core %0d: L1 holds %0d lines of set %0d, more than the slice's four ways (an INVAL is missing)",
                             INDEX, l1_in_set[line % 256], line % 256));
          end
        end
      end

      RSP_STORE_ACK: begin
        if (chunk != 0) fail($sformatf("core %0d: STORE_ACK %016x has a chunk index", INDEX, core_rsp));
        if (!open_valid[id] || !open_store[id] || open_line[id] != line) begin
          fail($sformatf("core %0d: STORE_ACK for id %0d line %0d matches no open STORE", INDEX, id, line));
          return;
        end
        check_line_order(id);
        store_done(open_store_id[id], line, open_chunk[id], open_mask[id], cycle);
        open_valid[id] = 0;
        open_count--;
        core_stores[INDEX]++;
      end

      RSP_INVAL: begin
        if (core_rsp[61:56] != 0) fail($sformatf("core %0d: INVAL %016x has an id or chunk", INDEX, core_rsp));
        core_invals[INDEX]++;
        l1_drop(line);
        for (int entry = stale_line.size() - 1; entry >= 0; entry--)
          if (stale_line[entry] == line) begin
            stale_line.delete(entry);
            stale_deadline.delete(entry);
          end
      end

      default: fail($sformatf("core %0d: response %016x has type 0", INDEX, core_rsp));
    endcase
  endfunction

  // L1 READ
  // A stale byte is allowed only until INVAL_GRACE cycles after it died, and
  // only if an INVAL for the line arrives by then.
  function automatic void l1_read(int line);
    int dead;
    core_l1_reads[INDEX]++;
    trace(line, $sformatf("core %0d L1 read %0128x", INDEX, l1_data[line]));
    for (int index = 0; index < 64; index++) begin
      if (allowed(line, index, l1_data[line][8 * index +: 8], cycle, cycle)) continue;
      dead = died_at(line, index, l1_data[line][8 * index +: 8]);
      if (dead < 0 || cycle > dead + INVAL_GRACE) begin
        fail($sformatf("core %0d: L1 copy of line %0d byte %0d is %02x, newest %02x, and no INVAL came (stale since %0d)",
                       INDEX, line, index, l1_data[line][8 * index +: 8], newest(line, index), dead));
        l1_drop(line);
      end else begin
        stale_line.push_back(line);
        stale_deadline.push_back(dead + INVAL_GRACE);
      end
      break;
    end
  endfunction

  // REQUEST CHOICE
  function automatic bit next_command(output core_command_t command);
    int line;
    int random;
    command = '0;
    case (core_mode[INDEX])
      MODE_DIRECTED: begin
        if (core_commands[INDEX].size() == 0) return 0;
        if (core_commands[INDEX][0].wait_idle && open_count != 0) return 0;
        command = core_commands[INDEX].pop_front();
        return 1;
      end
      MODE_STREAM: begin
        command.line = core_base[INDEX] + stream_next * core_stride[INDEX];
        stream_next = (stream_next + 1) % core_count[INDEX];
        if (($urandom % 100) < core_store_pct[INDEX]) begin
          command.store = 1;
          command.chunk = 2'($urandom);
          command.mask = 16'($urandom) | 16'h0101;
          command.data = {$urandom, $urandom, $urandom, $urandom};
        end
        return 1;
      end
      MODE_RANDOM: begin
        if (($urandom % 100) >= core_rate_pct[INDEX]) return 0;
        line = core_base[INDEX] + ($urandom % core_count[INDEX]) * core_stride[INDEX];
        command.line = line;
        random = $urandom % 100;
        if (random < core_store_pct[INDEX]) begin
          command.store = 1;
          command.chunk = 2'($urandom);
          command.mask = (($urandom % 100) < core_full_mask_pct[INDEX]) ? 16'hffff : 16'($urandom | 1 << ($urandom % 16));
          command.data = {$urandom, $urandom, $urandom, $urandom};
        end
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int free_id();
    for (int id = 0; id < 16; id++)
      if (!open_valid[id]) return id;
    return -1;
  endfunction

  core_command_t held;
  bit            holding;

  task automatic issue();
    core_command_t command;
    int id;
    int line;
    core_req_valid <= 0;
    if (!holding) begin
      if (open_count >= core_max_open[INDEX]) return;
      if (!next_command(command)) return;
      line = int'(command.line);
      if (core_mode[INDEX] == MODE_RANDOM && !command.store && l1_valid[line] && ($urandom % 100) < core_l1_pct[INDEX]) begin
        l1_read(line);
        return;
      end
      held = command;
      holding = 1;
    end
    if (credits == 0 || open_count >= 16) return;
    id = free_id();
    line = int'(held.line);
    if (line < 0 || line >= NLINES) begin
      fail($sformatf("core %0d: the bench asked for line %0d, outside its map", INDEX, line));
      holding = 0;
      return;
    end
    holding = 0;
    open_valid[id] = 1;
    open_store[id] = held.store;
    open_line[id] = line;
    open_chunk[id] = held.store ? int'(held.chunk) : 0;
    open_mask[id] = held.store ? held.mask : 16'h0;
    open_issue[id] = cycle;
    open_serial[id] = ++request_serial;
    open_count++;
    credits--;
    if (core_first_request[INDEX] < 0) core_first_request[INDEX] = cycle;
    trace(line, $sformatf("core %0d %s id %0d chunk %0d mask %04x data %032x", INDEX, held.store ? "STORE" : "LOAD", id,
                          held.chunk, held.mask, held.data));
    if (held.store) begin
      l1_drop(line);
      open_store_id[id] = store_issued(line, int'(held.chunk), held.mask, held.data, cycle);
      core_req <= {1'b1, 1'b0, 4'(id), held.mask, 1'b0, line_address(line), held.chunk, 4'h0};
      core_wdata <= held.data;
    end else begin
      core_req <= {1'b0, 1'b0, 4'(id), 16'h0, 1'b0, line_address(line), 6'h0};
      core_wdata <= {$urandom, $urandom, $urandom, $urandom};
    end
    core_req_valid <= 1;
  endtask

  // PORT RULES
  // Each model seeds its own generator, since a simulator may give every
  // instance of a module the same stream
  bit seeded;

  always @(posedge clk) begin
    if (!seeded) begin
      void'($urandom(run_seed * 16 + INDEX + 1));
      seeded = 1;
    end
    if (!armed) begin
      if (ready_seen || credits != 0) abandon();
      core_req_valid <= 0;
      ready_seen = 0;
      holding = 0;
    end else if (!core_ready) begin
      if (ready_seen) abandon();
      ready_seen = 0;
      holding = 0;
      if (core_req_credit) fail($sformatf("core %0d: request credit while core_ready is low", INDEX));
      if (core_rsp_valid) fail($sformatf("core %0d: response while core_ready is low", INDEX));
      core_req_valid <= 0;
    end else begin
      if (!ready_seen) core_ready_cycle[INDEX] = cycle;
      ready_seen = 1;
      if (core_rsp_valid) take_response();
      else if (burst_active) begin
        fail($sformatf("core %0d: LOAD_DATA beat %0d of request %0d did not follow in the next cycle", INDEX, burst_next, burst_id));
        burst_active = 0;
      end
      if (core_req_credit) begin
        credits++;
        if (credits > 4) fail($sformatf("core %0d: more than four request credits", INDEX));
      end
      for (int entry = stale_line.size() - 1; entry >= 0; entry--)
        if (cycle > stale_deadline[entry]) begin
          fail($sformatf("core %0d: read a stale L1 copy of line %0d and no INVAL came within %0d cycles",
                         INDEX, stale_line[entry], INVAL_GRACE));
          l1_drop(stale_line[entry]);
          stale_line.delete(entry);
          stale_deadline.delete(entry);
        end
      issue();
    end
    core_open[INDEX] = open_count + (holding ? 1 : 0);
    core_oldest[INDEX] = oldest_open_load();
    for (int id = 0; id < 16; id++) begin
      core_window_line[INDEX][id] = (open_valid[id] && !open_store[id]) ? open_line[id] : -1;
      core_window_start[INDEX][id] = open_issue[id];
    end
    if (ready_seen && core_oldest[INDEX] != INF && cycle - core_oldest[INDEX] == LOAD_TIMEOUT)
      for (int id = 0; id < 16; id++)
        if (open_valid[id] && !open_store[id] && open_issue[id] == core_oldest[INDEX])
          fail_repeated("load timeout", $sformatf("core %0d: LOAD id %0d of line %0d has been open for %0d cycles", INDEX, id,
                                                  open_line[id], LOAD_TIMEOUT));
  end

  // OPEN REQUEST LIST
  int reports_seen;

  always @(posedge clk) begin
    if (reports_seen != open_reports) begin
      reports_seen = open_reports;
      for (int id = 0; id < 16; id++)
        if (open_valid[id])
          $display("STUCK core %0d: %s id %0d of line %0d (set %0d) open for %0d cycles", INDEX, open_store[id] ? "STORE" : "LOAD",
                   id, open_line[id], open_line[id] % 256, cycle - open_issue[id]);
      if (holding) $display("STUCK core %0d: request to line %0d waits for a request credit", INDEX, int'(held.line));
    end
  end

endmodule
