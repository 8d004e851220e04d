// Register-port requester with the four-phase handshake on reg_clk.
module l2_tb_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        rp_req,
  output logic        rp_write,
  output logic [7:0]  rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata,
  input  logic        rp_error
);

  import l2_tb_pkg::*;

  localparam int TIMEOUT = 64;   // reg_clk cycles for each phase

  bit busy;
  int accesses;
  int hold_cycles;   // reg_clk cycles that rp_req stays high after rp_ack

  initial begin
    rp_req = 0;
    rp_write = 0;
    rp_addr = '0;
    rp_wdata = '0;
    busy = 0;
    accesses = 0;
    hold_cycles = 0;
  end

  // One access. Returns timeout when a phase did not end, and gives up at
  // once when reg_rst_n falls, as the requester's own logic is reset too.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit timeout);
    int waited;
    timeout = 0;
    error = 0;
    read_data = '0;
    busy = 1;
    @(posedge reg_clk);
    rp_req <= 1;
    rp_write <= write;
    rp_addr <= address;
    rp_wdata <= data;

    // Acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!rp_ack && reg_rst_n && waited < TIMEOUT);
    if (!reg_rst_n) begin
      rp_req <= 0;
      busy = 0;
      timeout = 1;
      return;
    end
    if (!rp_ack) begin
      fail($sformatf("register port: no rp_ack for %s of %02x within %0d reg_clk cycles", write ? "write" : "read", address, TIMEOUT));
      rp_req <= 0;
      timeout = 1;
      busy = 0;
      return;
    end
    read_data = rp_rdata;
    error = rp_error;

    // A slow requester: rp_ack and the response must hold while rp_req does
    for (int held = 0; held < hold_cycles && reg_rst_n; held++) begin
      @(posedge reg_clk);
      if (!rp_ack || rp_rdata != read_data || rp_error != error)
        fail($sformatf("register port: the response to %02x changed while rp_req was held", address));
    end
    rp_req <= 0;

    // Release
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack && reg_rst_n && waited < TIMEOUT);
    if (rp_ack && reg_rst_n) begin
      fail($sformatf("register port: rp_ack stayed high after rp_req fell (address %02x)", address));
      timeout = 1;
    end
    accesses++;
    busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output bit error);
    bit timeout;
    access(0, address, '0, data, error, timeout);
    if (timeout) error = 1;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit timeout;
    access(1, address, data, ignored, error, timeout);
    if (timeout) error = 1;
  endtask

  // HELD REQUESTS
  // The request is raised and lowered apart, so that a test can hold it
  // across a reset of the register domain.
  task automatic raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    rp_req <= 1;
    rp_write <= write;
    rp_addr <= address;
    rp_wdata <= data;
  endtask

  task automatic lower();
    @(posedge reg_clk);
    rp_req <= 0;
  endtask

  // Waits up to limit reg_clk cycles for rp_ack to stand at level
  task automatic wait_ack(input bit level, input int limit, output bit seen);
    int waited;
    waited = 0;
    while (rp_ack !== level && waited < limit) begin
      @(posedge reg_clk);
      waited++;
    end
    seen = rp_ack === level;
  endtask

  // Rises of rp_ack, as the requester samples them
  int  ack_rises;
  bit  ack_before;

  always @(posedge reg_clk) begin
    if (armed && rp_ack && !ack_before) ack_rises++;
    ack_before <= rp_ack;
  end

  // HANDSHAKE PHASES
  logic        request_seen;
  logic        ack_seen;
  logic [31:0] data_seen;
  logic        error_seen;
  int          reset_edges;

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n) begin
      if (rp_ack && !ack_seen && !request_seen) fail("register port: rp_ack rose without rp_req");
      if (!rp_ack && ack_seen && request_seen) fail("register port: rp_ack fell while rp_req was still high");
      if (rp_ack && ack_seen && (rp_rdata != data_seen || rp_error != error_seen))
        fail("register port: rp_rdata or rp_error changed while rp_ack was high");
    end
    // The synchronous reset of the register side clears rp_ack one edge after reg_rst_n falls
    if (armed && !reg_rst_n && reset_edges >= 2 && rp_ack) fail("register port: rp_ack high while reg_rst_n is low");
    reset_edges <= reg_rst_n ? 0 : reset_edges + 1;
    request_seen <= rp_req;
    ack_seen <= rp_ack;
    data_seen <= rp_rdata;
    error_seen <= rp_error;
  end

endmodule
