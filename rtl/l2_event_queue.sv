// Crossbar event input register and the in-order queue of events for the lookup pipeline.
module l2_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rise,

  // CROSSBAR
  input  logic        evt_valid,
  input  logic [63:0] evt,
  output logic        evt_credit,

  // CAPTURED EVENT
  output logic        in_valid,
  output logic [2:0]  in_type,
  output logic [3:0]  in_trans,
  output logic [3:0]  in_target,      // requester or destination
  output logic [1:0]  in_index,       // miss table or spill queue entry
  output logic [1:0]  in_state,
  output logic [34:0] in_line,
  input  logic [1:0]  notice_entry,   // receive-buffer entry taken by a NOTICE

  // QUEUE HEAD
  output logic        head_valid,
  output logic [2:0]  head_type,
  output logic [3:0]  head_trans,
  output logic [3:0]  head_requester,
  output logic        head_unique,
  output logic [1:0]  head_miss,
  output logic [1:0]  head_entry,
  output logic [34:0] head_line,
  input  logic        pop,
  input  logic        skip,           // the oldest event is in L2
  input  logic        hold            // the head waits for an own line to install
);

  localparam logic [2:0] EventProbe      = 3'd1;
  localparam logic [2:0] EventSnoopShare = 3'd4;

  // INPUT REGISTER
  logic in_unique;
  logic unused_event_bits;

  assign unused_event_bits = ^evt[47:35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_type   <= evt[63:61];
    in_trans  <= evt[60:57];
    in_target <= evt[56:53];
    in_unique <= evt[52];
    in_index  <= evt[51:50];
    in_state  <= evt[49:48];
    in_line   <= evt[34:0];
  end

  // INSTALL and SPILL_GO act at capture and never wait in the queue
  logic queued;
  logic taken_at_capture;

  assign queued           = in_valid && (in_type >= EventProbe) && (in_type <= EventSnoopShare);
  assign taken_at_capture = in_valid && !queued;

  // QUEUE
  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  trans;
    logic [3:0]  requester;
    logic        is_unique;
    logic [1:0]  miss;
    logic [1:0]  entry;
    logic [34:0] line;
  } queued_event_t;

  queued_event_t slots [4];
  queued_event_t incoming;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    count;
  queued_event_t head;

  assign incoming = '{kind: in_type, trans: in_trans, requester: in_target, is_unique: in_unique,
                      miss: in_index, entry: notice_entry, line: in_line};

  // A held head goes to the tail and keeps its credit. The move is decided a
  // cycle ahead, off the L0 path, and the head is not offered to L0 in the
  // cycle of the move.
  logic rotate_armed;
  logic rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_armed <= 1'b0;
    end else begin
      rotate_armed <= hold && !skip && (count >= 3'd2) && !rotate;
    end
  end

  assign rotate = rotate_armed && !queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (queued || rotate) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop || rotate) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, queued} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queued) begin
      slots[write_pointer] <= incoming;
    end else if (rotate) begin
      slots[write_pointer] <= head;
    end
  end

  // HEAD
  // L0 takes the oldest event, or the next one while the oldest is in L2. An
  // event from the input register goes straight to L0 when nothing older
  // waits. It is written into the queue as well and leaves it when popped.
  assign head           = (count == {2'd0, skip}) ? incoming : slots[read_pointer + {1'b0, skip}];
  assign head_valid     = ((count > {2'd0, skip}) || queued) && !rotate_armed;
  assign head_type      = head.kind;
  assign head_trans     = head.trans;
  assign head_requester = head.requester;
  assign head_unique    = head.is_unique;
  assign head_miss      = head.miss;
  assign head_entry     = head.entry;
  assign head_line      = head.line;

  // CREDITS
  // Four credits are granted after the sweep, then one for each event taken.
  logic [2:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'd0;
      evt_credit   <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (ready_rise ? 3'd4 : 3'd0) + {2'd0, taken_at_capture} + {2'd0, pop}
                      - {2'd0, credits_owed != 3'd0};
      evt_credit   <= credits_owed != 3'd0;
    end
  end

endmodule
