// Hardened L2 slice: core port, lookup pipeline, queues, policy unit, registers and the 18 macros.
module l2_slice #(
  parameter int RECV_LINES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // CORE PORT
  output logic         core_ready,
  input  logic         core_req_valid,
  input  logic [63:0]  core_req,
  input  logic [127:0] core_wdata,
  output logic         core_req_credit,
  output logic         core_rsp_valid,
  output logic [63:0]  core_rsp,
  output logic [127:0] core_rdata,

  // CROSSBAR PORT
  input  logic [2:0]   xbar_slice_id,
  output logic         xbar_ready,
  output logic         xbar_req_valid,
  output logic [63:0]  xbar_req,
  output logic         xbar_ans_valid,
  output logic [15:0]  xbar_ans,
  output logic         xbar_dout_valid,
  output logic [127:0] xbar_dout,
  output logic [11:0]  xbar_dout_tag,
  input  logic         xbar_dout_credit,
  input  logic         xbar_evt_valid,
  input  logic [63:0]  xbar_evt,
  output logic         xbar_evt_credit,
  input  logic         xbar_din_valid,
  input  logic [127:0] xbar_din,
  input  logic [7:0]   xbar_din_tag,
  output logic         xbar_fill_credit,
  input  logic         xbar_miss_valid,
  input  logic [7:0]   xbar_miss_set,
  output logic [1:0]   xbar_rx_mode,

  // SLICE REGISTERS
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow
  logic unused_scan_in;

  assign scan_out       = 4'd0;
  assign unused_scan_in = ^scan_in;

  // CROSSBAR INPUT REGISTERS
  logic         din_valid;
  logic [127:0] din;
  logic [7:0]   din_tag;
  logic         dout_credit;
  logic         miss_valid;
  logic [7:0]   miss_set;
  logic [2:0]   slice_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_valid   <= 1'b0;
      dout_credit <= 1'b0;
      miss_valid  <= 1'b0;
    end else begin
      din_valid   <= xbar_din_valid;
      dout_credit <= xbar_dout_credit;
      miss_valid  <= xbar_miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    din      <= xbar_din;
    din_tag  <= xbar_din_tag;
    miss_set <= xbar_miss_set;
    slice_id <= xbar_slice_id;
  end

  // MACRO PINS
  logic [1:0]              tag_ce;
  logic [1:0]              tag_we;
  logic [7:0]              tag_addr;
  logic [1:0][63:0]        tag_wdata;
  logic [1:0][63:0]        tag_rdata;
  logic [3:0][3:0]         data_ce;
  logic [3:0][3:0]         data_we;
  logic [7:0]              data_addr;
  logic [3:0][127:0]       data_wdata;
  logic [3:0][3:0][127:0]  data_rdata;

  // TAG MACROS
  l2_tag_ram u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  l2_tag_ram u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata[1]),
    .rdata (tag_rdata[1])
  );

  // DATA MACROS, QUARTER q OF WAY w
  l2_data_ram u_data_q0_w0 (
    .clk   (clk),
    .ce    (data_ce[0][0]),
    .we    (data_we[0][0]),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0][0])
  );

  l2_data_ram u_data_q0_w1 (
    .clk   (clk),
    .ce    (data_ce[1][0]),
    .we    (data_we[1][0]),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[1][0])
  );

  l2_data_ram u_data_q0_w2 (
    .clk   (clk),
    .ce    (data_ce[2][0]),
    .we    (data_we[2][0]),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[2][0])
  );

  l2_data_ram u_data_q0_w3 (
    .clk   (clk),
    .ce    (data_ce[3][0]),
    .we    (data_we[3][0]),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[3][0])
  );

  l2_data_ram u_data_q1_w0 (
    .clk   (clk),
    .ce    (data_ce[0][1]),
    .we    (data_we[0][1]),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[0][1])
  );

  l2_data_ram u_data_q1_w1 (
    .clk   (clk),
    .ce    (data_ce[1][1]),
    .we    (data_we[1][1]),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1][1])
  );

  l2_data_ram u_data_q1_w2 (
    .clk   (clk),
    .ce    (data_ce[2][1]),
    .we    (data_we[2][1]),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[2][1])
  );

  l2_data_ram u_data_q1_w3 (
    .clk   (clk),
    .ce    (data_ce[3][1]),
    .we    (data_we[3][1]),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[3][1])
  );

  l2_data_ram u_data_q2_w0 (
    .clk   (clk),
    .ce    (data_ce[0][2]),
    .we    (data_we[0][2]),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[0][2])
  );

  l2_data_ram u_data_q2_w1 (
    .clk   (clk),
    .ce    (data_ce[1][2]),
    .we    (data_we[1][2]),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[1][2])
  );

  l2_data_ram u_data_q2_w2 (
    .clk   (clk),
    .ce    (data_ce[2][2]),
    .we    (data_we[2][2]),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2][2])
  );

  l2_data_ram u_data_q2_w3 (
    .clk   (clk),
    .ce    (data_ce[3][2]),
    .we    (data_we[3][2]),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[3][2])
  );

  l2_data_ram u_data_q3_w0 (
    .clk   (clk),
    .ce    (data_ce[0][3]),
    .we    (data_we[0][3]),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[0][3])
  );

  l2_data_ram u_data_q3_w1 (
    .clk   (clk),
    .ce    (data_ce[1][3]),
    .we    (data_we[1][3]),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[1][3])
  );

  l2_data_ram u_data_q3_w2 (
    .clk   (clk),
    .ce    (data_ce[2][3]),
    .we    (data_we[2][3]),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[2][3])
  );

  l2_data_ram u_data_q3_w3 (
    .clk   (clk),
    .ce    (data_ce[3][3]),
    .we    (data_we[3][3]),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3][3])
  );

  // SWEEP AND READY
  logic ready;
  logic ready_rise;

  assign xbar_ready = ready;

  // CORE PORT
  logic         core_valid;
  logic         core_store;
  logic [3:0]   core_id;
  logic [15:0]  core_mask;
  logic [34:0]  core_line;
  logic [1:0]   core_chunk;
  logic [127:0] core_data;
  logic         core_pop;
  logic [3:0]   rsp_free;
  logic [1:0]   buffer_free;
  logic         rsp_inval_valid;
  logic [34:0]  rsp_inval_line;
  logic         rsp_done_valid;
  logic [1:0]   rsp_done_type;
  logic [3:0]   rsp_done_id;
  logic [34:0]  rsp_done_line;
  logic         buffer_load;
  logic [511:0] buffer_line;

  l2_core_port u_core_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ready           (ready),
    .core_ready      (core_ready),
    .core_req_valid  (core_req_valid),
    .core_req        (core_req),
    .core_wdata      (core_wdata),
    .core_req_credit (core_req_credit),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp        (core_rsp),
    .core_rdata      (core_rdata),
    .head_valid      (core_valid),
    .head_store      (core_store),
    .head_id         (core_id),
    .head_mask       (core_mask),
    .head_line       (core_line),
    .head_chunk      (core_chunk),
    .head_data       (core_data),
    .pop             (core_pop),
    .inval_valid     (rsp_inval_valid),
    .inval_line      (rsp_inval_line),
    .done_valid      (rsp_done_valid),
    .done_type       (rsp_done_type),
    .done_id         (rsp_done_id),
    .done_line       (rsp_done_line),
    .buffer_load     (buffer_load),
    .buffer_line     (buffer_line),
    .rsp_free        (rsp_free),
    .buffer_free     (buffer_free)
  );

  // EVENT QUEUE
  logic        in_valid;
  logic [2:0]  in_type;
  logic [3:0]  in_trans;
  logic [3:0]  in_target;
  logic [1:0]  in_index;
  logic [1:0]  in_state;
  logic [34:0] in_line;
  logic [1:0]  notice_entry;
  logic        event_valid;
  logic [2:0]  event_type;
  logic [3:0]  event_trans;
  logic [3:0]  event_requester;
  logic        event_unique;
  logic [1:0]  event_miss;
  logic [1:0]  event_entry;
  logic [34:0] event_line;
  logic        event_pop;
  logic        event_in_l2;
  logic        event_hold;

  l2_event_queue u_events (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready_rise     (ready_rise),
    .evt_valid      (xbar_evt_valid),
    .evt            (xbar_evt),
    .evt_credit     (xbar_evt_credit),
    .in_valid       (in_valid),
    .in_type        (in_type),
    .in_trans       (in_trans),
    .in_target      (in_target),
    .in_index       (in_index),
    .in_state       (in_state),
    .in_line        (in_line),
    .notice_entry   (notice_entry),
    .head_valid     (event_valid),
    .head_type      (event_type),
    .head_trans     (event_trans),
    .head_requester (event_requester),
    .head_unique    (event_unique),
    .head_miss      (event_miss),
    .head_entry     (event_entry),
    .head_line      (event_line),
    .pop            (event_pop),
    .skip           (event_in_l2),
    .hold           (event_hold)
  );

  // RECEIVE BUFFER
  logic [2:0][1:0]   recv_status;
  logic [2:0]        recv_spill;
  logic [2:0][34:0]  recv_line;
  logic [2:0][1:0]   recv_state;
  logic [2:0][1:0]   recv_miss;
  logic [2:0][3:0]   recv_dest;
  logic [2:0][3:0]   recv_trans;
  logic [2:0][511:0] recv_data;
  logic [2:0]        recv_own;
  logic              install_valid;
  logic [1:0]        install_entry;
  logic              recv_free;
  logic              recv_free_credit;
  logic              recv_send;
  logic              recv_notice_done;
  logic              spill_move;
  logic [1:0]        recv_entry;
  logic [3:0]        recv_act_dest;
  logic [3:0]        recv_act_trans;
  logic              recv_sent;
  logic [1:0]        recv_sent_entry;
  logic              move_valid;
  logic [1:0]        move_entry;
  logic [1:0]        move_beat;
  logic [1:0]        move_state;
  logic [127:0]      move_data;

  l2_receive_buffer #(
    .LINES (RECV_LINES)
  ) u_recv (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ready_rise      (ready_rise),
    .fill_credit     (xbar_fill_credit),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_trans        (in_trans),
    .in_index        (in_index),
    .in_state        (in_state),
    .in_line         (in_line),
    .notice_entry    (notice_entry),
    .din_valid       (din_valid),
    .din             (din),
    .din_tag         (din_tag),
    .move_valid      (move_valid),
    .move_entry      (move_entry),
    .move_beat       (move_beat),
    .move_state      (move_state),
    .move_data       (move_data),
    .status          (recv_status),
    .spill           (recv_spill),
    .line            (recv_line),
    .state           (recv_state),
    .miss            (recv_miss),
    .dest            (recv_dest),
    .trans           (recv_trans),
    .data            (recv_data),
    .own             (recv_own),
    .install_valid   (install_valid),
    .install_entry   (install_entry),
    .act_free        (recv_free),
    .act_free_credit (recv_free_credit),
    .act_send        (recv_send),
    .act_notice_done (recv_notice_done),
    .act_move        (spill_move),
    .act_entry       (recv_entry),
    .act_dest        (recv_act_dest),
    .act_trans       (recv_act_trans),
    .sent            (recv_sent),
    .sent_entry      (recv_sent_entry)
  );

  // MISS TABLE
  logic [3:0][1:0]   miss_status;
  logic [3:0]        miss_store;
  logic [3:0][3:0]   miss_id;
  logic [3:0][15:0]  miss_mask;
  logic [3:0][34:0]  miss_line;
  logic [3:0][1:0]   miss_chunk;
  logic [3:0][127:0] miss_data;
  logic              miss_has_free;
  logic              miss_alloc;
  logic              miss_free;
  logic              miss_retry;
  logic              miss_reprobe;
  logic [1:0]        miss_entry;
  logic              miss_upgrade;
  logic              miss_alloc_store;
  logic [3:0]        miss_alloc_id;
  logic [34:0]       miss_alloc_line;
  logic [1:0]        miss_alloc_chunk;
  logic [15:0]       miss_alloc_mask;
  logic [127:0]      miss_alloc_data;
  logic              probe_valid;
  logic [63:0]       probe_req;
  logic              probe_taken;

  l2_miss_table u_miss (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .status      (miss_status),
    .store       (miss_store),
    .id          (miss_id),
    .mask        (miss_mask),
    .line        (miss_line),
    .chunk       (miss_chunk),
    .data        (miss_data),
    .has_free    (miss_has_free),
    .act_alloc   (miss_alloc),
    .act_free    (miss_free),
    .act_retry   (miss_retry),
    .act_reprobe (miss_reprobe),
    .act_entry   (miss_entry),
    .act_upgrade (miss_upgrade),
    .alloc_store (miss_alloc_store),
    .alloc_id    (miss_alloc_id),
    .alloc_line  (miss_alloc_line),
    .alloc_chunk (miss_alloc_chunk),
    .alloc_mask  (miss_alloc_mask),
    .alloc_data  (miss_alloc_data),
    .req_valid   (probe_valid),
    .req         (probe_req),
    .req_taken   (probe_taken),
    .noticed     (in_valid && (in_type == 3'd2))
  );

  // SPILL QUEUE AND SENDER
  logic [2:0][1:0]  spill_status;
  logic [2:0][34:0] spill_line;
  logic [2:0][1:0]  spill_state;
  logic             spill_has_free;
  logic             spill_valid;
  logic [63:0]      spill_req;
  logic             spill_taken;
  logic [2:0]       spill_hold;
  logic             spill_drop;
  logic             spill_forget;
  logic             spill_send;
  logic [1:0]       spill_entry;
  logic [3:0]       spill_dest;
  logic [3:0]       spill_trans;
  logic [1:0]       spill_move_target;
  logic             spill_push;
  logic [34:0]      spill_push_line;
  logic [1:0]       spill_push_state;
  logic             spill_push_writeback;
  logic [511:0]     line_data;
  logic             outbound_load;
  logic [3:0]       outbound_dest;
  logic [3:0]       outbound_trans;
  logic [1:0]       outbound_state;
  logic             outbound_free;

  l2_spill_queue u_spill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (spill_push),
    .push_line       (spill_push_line),
    .push_state      (spill_push_state),
    .push_writeback  (spill_push_writeback),
    .line_data       (line_data),
    .has_free        (spill_has_free),
    .status          (spill_status),
    .line            (spill_line),
    .state           (spill_state),
    .req_valid       (spill_valid),
    .req             (spill_req),
    .req_taken       (spill_taken),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_trans        (in_trans),
    .in_target       (in_target),
    .in_index        (in_index),
    .hold            (spill_hold),
    .act_drop        (spill_drop),
    .act_forget      (spill_forget),
    .act_send        (spill_send),
    .act_move        (spill_move),
    .act_entry       (spill_entry),
    .act_dest        (spill_dest),
    .act_trans       (spill_trans),
    .act_target      (spill_move_target),
    .outbound_load   (outbound_load),
    .outbound_dest   (outbound_dest),
    .outbound_trans  (outbound_trans),
    .outbound_state  (outbound_state),
    .outbound_free   (outbound_free),
    .recv_status     (recv_status),
    .recv_dest       (recv_dest),
    .recv_trans      (recv_trans),
    .recv_state      (recv_state),
    .recv_data       (recv_data),
    .recv_sent       (recv_sent),
    .recv_sent_entry (recv_sent_entry),
    .din_busy        (din_valid),
    .move_valid      (move_valid),
    .move_entry      (move_entry),
    .move_beat       (move_beat),
    .move_state      (move_state),
    .move_data       (move_data),
    .dout_credit     (dout_credit),
    .dout_valid      (xbar_dout_valid),
    .dout            (xbar_dout),
    .dout_tag        (xbar_dout_tag)
  );

  // POLICY AND REGISTERS
  logic [7:0] victim_set;
  logic       spill_mode;
  logic       spill_en;
  logic [1:0] rx_mode;
  logic [9:0] policy_counter;

  l2_policy u_policy (
    .clk        (clk),
    .rst_n      (rst_n),
    .slice_id   (slice_id),
    .miss_valid (miss_valid),
    .miss_set   (miss_set),
    .victim_set (victim_set),
    .spill_mode (spill_mode),
    .rx_mode    (rx_mode),
    .counter    (policy_counter)
  );

  l2_slice_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .spill_en       (spill_en),
    .policy_counter (policy_counter),
    .rx_mode        (rx_mode),
    .ready          (ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rx_mode <= 2'd0;
    end else begin
      xbar_rx_mode <= rx_mode;
    end
  end

  // LOOKUP PIPELINE
  l2_lookup u_lookup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ready                (ready),
    .ready_rise           (ready_rise),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .data_rdata           (data_rdata),
    .core_valid           (core_valid),
    .core_store           (core_store),
    .core_id              (core_id),
    .core_mask            (core_mask),
    .core_line            (core_line),
    .core_chunk           (core_chunk),
    .core_data            (core_data),
    .core_pop             (core_pop),
    .rsp_free             (rsp_free),
    .buffer_free          (buffer_free),
    .rsp_inval_valid      (rsp_inval_valid),
    .rsp_inval_line       (rsp_inval_line),
    .rsp_done_valid       (rsp_done_valid),
    .rsp_done_type        (rsp_done_type),
    .rsp_done_id          (rsp_done_id),
    .rsp_done_line        (rsp_done_line),
    .buffer_load          (buffer_load),
    .buffer_line          (buffer_line),
    .event_valid          (event_valid),
    .event_type           (event_type),
    .event_trans          (event_trans),
    .event_requester      (event_requester),
    .event_unique         (event_unique),
    .event_miss           (event_miss),
    .event_entry          (event_entry),
    .event_line           (event_line),
    .event_pop            (event_pop),
    .event_in_l2          (event_in_l2),
    .event_hold           (event_hold),
    .miss_status          (miss_status),
    .miss_store           (miss_store),
    .miss_id              (miss_id),
    .miss_mask            (miss_mask),
    .miss_line            (miss_line),
    .miss_chunk           (miss_chunk),
    .miss_data            (miss_data),
    .miss_has_free        (miss_has_free),
    .miss_alloc           (miss_alloc),
    .miss_free            (miss_free),
    .miss_retry           (miss_retry),
    .miss_reprobe         (miss_reprobe),
    .miss_entry           (miss_entry),
    .miss_upgrade         (miss_upgrade),
    .miss_alloc_store     (miss_alloc_store),
    .miss_alloc_id        (miss_alloc_id),
    .miss_alloc_line      (miss_alloc_line),
    .miss_alloc_chunk     (miss_alloc_chunk),
    .miss_alloc_mask      (miss_alloc_mask),
    .miss_alloc_data      (miss_alloc_data),
    .install_valid        (install_valid),
    .install_entry        (install_entry),
    .recv_status          (recv_status),
    .recv_spill           (recv_spill),
    .recv_line            (recv_line),
    .recv_state           (recv_state),
    .recv_miss            (recv_miss),
    .recv_data            (recv_data),
    .recv_own             (recv_own),
    .recv_free            (recv_free),
    .recv_free_credit     (recv_free_credit),
    .recv_send            (recv_send),
    .recv_notice_done     (recv_notice_done),
    .recv_entry           (recv_entry),
    .recv_dest            (recv_act_dest),
    .recv_trans           (recv_act_trans),
    .spill_status         (spill_status),
    .spill_line           (spill_line),
    .spill_state          (spill_state),
    .spill_has_free       (spill_has_free),
    .outbound_free        (outbound_free),
    .spill_hold           (spill_hold),
    .spill_drop           (spill_drop),
    .spill_forget         (spill_forget),
    .spill_send           (spill_send),
    .spill_move           (spill_move),
    .spill_entry          (spill_entry),
    .spill_dest           (spill_dest),
    .spill_trans          (spill_trans),
    .spill_move_target    (spill_move_target),
    .spill_push           (spill_push),
    .spill_push_line      (spill_push_line),
    .spill_push_state     (spill_push_state),
    .spill_push_writeback (spill_push_writeback),
    .outbound_load        (outbound_load),
    .outbound_dest        (outbound_dest),
    .outbound_trans       (outbound_trans),
    .outbound_state       (outbound_state),
    .line_data            (line_data),
    .victim_set           (victim_set),
    .spill_mode           (spill_mode),
    .spill_en             (spill_en),
    .ans_valid            (xbar_ans_valid),
    .ans                  (xbar_ans)
  );

  // CROSSBAR REQUESTS
  // PROBE and SPILL share the request register and take turns when both wait.
  logic spill_turn;

  assign spill_taken = spill_valid && (spill_turn || !probe_valid);
  assign probe_taken = probe_valid && !spill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_turn     <= 1'b0;
      xbar_req_valid <= 1'b0;
    end else begin
      if (spill_taken || probe_taken) begin
        spill_turn <= probe_taken;
      end
      xbar_req_valid <= spill_taken || probe_taken;
    end
  end

  always_ff @(posedge clk) begin
    xbar_req <= spill_taken ? spill_req : (probe_taken ? probe_req : 64'd0);
  end

endmodule
