// Second cluster behind the mesh, which snoops lines away and writes them.
module l2_tb_remote (
  input  logic        clk,
  output logic        snoop_request_valid,
  output logic        snoop_request_share,
  output logic [31:0] snoop_request_line,
  input  logic        snoop_request_taken,
  input  logic        snoop_done_valid,
  input  logic        snoop_done_share,
  input  logic [31:0] snoop_done_line,
  input  logic [31:0] snoop_done_start,
  input  logic        read_seen_valid,
  input  logic        read_seen_upgrade,
  input  logic [31:0] read_seen_line,
  input  logic        writeback_seen_valid,
  input  logic [31:0] writeback_seen_line,
  input  logic        fill_seen_valid,
  input  logic [31:0] fill_seen_line
);

  import l2_tb_pkg::*;

  initial begin
    snoop_request_valid = 0;
    snoop_request_share = 0;
    snoop_request_line = '0;
  end

  // OWNERSHIP AND WRITES
  // After SNOOP_INV the remote cluster owns the line and writes part of one chunk.
  task automatic complete(int line, bit share, int start);
    int chunk;
    logic [15:0] mask;
    void'(check_line(share ? "remote read after SNOOP_SHARE" : "remote read after SNOOP_INV", line, memory_line(line), start, cycle));
    remote_checks++;
    if (share) return;
    chunk = int'($urandom % 4);
    mask = 16'($urandom) | 16'h0001;
    for (int index = 0; index < 16; index++)
      if (mask[index]) remote_write(line, 16 * chunk + index, 8'($urandom), cycle);
    trace(line, $sformatf("remote wrote chunk %0d mask %04x, line now %0128x", chunk, mask, memory_line(line)));
    remote_writes++;
  endtask

  // REQUESTS
  task automatic request(int line, bit share);
    snoop_request_valid <= 1;
    snoop_request_share <= share;
    snoop_request_line <= line;
  endtask

  // Each model seeds its own generator, since a simulator may give every
  // instance of a module the same stream
  bit seeded;

  always @(posedge clk) begin
    if (!seeded) begin
      void'($urandom(run_seed * 16 + 10));
      seeded = 1;
    end
    if (!armed) begin
      snoop_request_valid <= 0;
    end else begin
      if (snoop_done_valid) complete(int'(snoop_done_line), snoop_done_share, int'(snoop_done_start));
      if (snoop_request_valid && snoop_request_taken) snoop_request_valid <= 0;
      if (!snoop_request_valid || snoop_request_taken) begin
        if (read_seen_valid && ($urandom % 100) < remote_read_cross_pct) begin
          request(int'(read_seen_line), 0);
          remote_crossings++;
        end else if (fill_seen_valid && ($urandom % 100) < remote_fill_cross_pct) begin
          request(int'(fill_seen_line), 0);
          remote_crossings++;
        end else if (writeback_seen_valid && ($urandom % 100) < remote_writeback_cross_pct) begin
          request(int'(writeback_seen_line), ($urandom % 100) < remote_share_pct);
          remote_crossings++;
        end
        else if (remote_commands.size() > 0) begin
          snoop_command_t command;
          command = remote_commands.pop_front();
          request(int'(command.line), command.share);
        end else if (remote_count > 0 && ($urandom % 1000) < remote_rate_permille)
          request(remote_base + int'($urandom % remote_count), ($urandom % 100) < remote_share_pct);
      end
    end
  end

endmodule
