// Lurio-L2 cluster top with eight slices, the crossbar, the ordering point and the mesh and register ports.
module l2_cluster (
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out,

  // CORE PORTS, PACKED BY SLICE
  output logic [7:0]    core_ready,
  input  logic [7:0]    core_req_valid,
  input  logic [511:0]  core_req,
  input  logic [1023:0] core_wdata,
  output logic [7:0]    core_req_credit,
  output logic [7:0]    core_rsp_valid,
  output logic [511:0]  core_rsp,
  output logic [1023:0] core_rdata,

  // MESH PORT
  output logic          mesh_ready,
  output logic          mesh_out_hdr_valid,
  output logic [63:0]   mesh_out_hdr,
  input  logic          mesh_out_hdr_credit,
  output logic          mesh_out_data_valid,
  output logic [127:0]  mesh_out_data,
  output logic [7:0]    mesh_out_data_tag,
  input  logic          mesh_out_data_credit,
  input  logic          mesh_in_hdr_valid,
  input  logic [63:0]   mesh_in_hdr,
  output logic          mesh_in_hdr_credit,
  input  logic          mesh_in_data_valid,
  input  logic [127:0]  mesh_in_data,
  input  logic [5:0]    mesh_in_data_tag,
  output logic          mesh_in_data_credit,

  // REGISTER PORT
  input  logic          rp_req,
  input  logic          rp_write,
  input  logic [7:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,
  output logic          rp_error
);

  // RESETS
  // Each synchronized reset is also the asynchronous input of the crossing
  // into the other clock domain, so it is flopped both ways by design.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic reg_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_seen_reg;
  logic reg_reset_seen_core;

  cl_reset u_reset (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .reg_rst_n_sync      (reg_rst_n_sync),
    .core_reset_seen_reg (core_reset_seen_reg),
    .reg_reset_seen_core (reg_reset_seen_core)
  );

  // One reset flop per slice, placed at the spine centre
  logic [7:0] slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {8{core_rst_n}};
  end

  // SLICE CROSSBAR SIGNALS
  logic [7:0]        xbar_ready;
  logic [7:0]        xbar_req_valid;
  logic [7:0][63:0]  xbar_req;
  logic [7:0]        xbar_ans_valid;
  logic [7:0][15:0]  xbar_ans;
  logic [7:0]        xbar_dout_valid;
  logic [7:0][127:0] xbar_dout;
  logic [7:0][11:0]  xbar_dout_tag;
  logic [7:0]        xbar_dout_credit;
  logic [7:0]        xbar_evt_valid;
  logic [7:0][63:0]  xbar_evt;
  logic [7:0]        xbar_evt_credit;
  logic [7:0]        xbar_din_valid;
  logic [7:0][127:0] xbar_din;
  logic [7:0][7:0]   xbar_din_tag;
  logic [7:0]        xbar_fill_credit;
  logic              xbar_miss_valid;
  logic [7:0]        xbar_miss_set;
  logic [7:0][1:0]   xbar_rx_mode;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  // SLICE STATUS REGISTERS
  logic [7:0]      slice_ready;
  logic [7:0][1:0] rx_mode;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready <= 8'd0;
    end else begin
      slice_ready <= xbar_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_mode <= xbar_rx_mode;
  end

  // REGISTER PORT
  logic [7:0]       port_cfg_valid;
  logic             port_cfg_write;
  logic [1:0]       port_cfg_addr;
  logic [31:0]      port_cfg_wdata;
  logic             mesh_all_ready;

  cl_reg_port u_reg_port (
    .reg_clk             (reg_clk),
    .reg_rst_n_sync      (reg_rst_n_sync),
    .core_reset_seen_reg (core_reset_seen_reg),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .reg_reset_seen_core (reg_reset_seen_core),
    .rp_req              (rp_req),
    .rp_write            (rp_write),
    .rp_addr             (rp_addr),
    .rp_wdata            (rp_wdata),
    .rp_ack              (rp_ack),
    .rp_rdata            (rp_rdata),
    .rp_error            (rp_error),
    .cfg_valid           (port_cfg_valid),
    .cfg_write           (port_cfg_write),
    .cfg_addr            (port_cfg_addr),
    .cfg_wdata           (port_cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .slice_ready         (slice_ready),
    .mesh_ready          (mesh_all_ready)
  );

  assign mesh_all_ready = mesh_ready;

  // Register accesses leave through registers at the centre. The answers
  // come straight from the slice pins into the register port's own input
  // registers, each slice's into its own, so the wire from the far slices
  // has a cycle of its own.
  logic [7:0]  cfg_valid;
  logic        cfg_write;
  logic [1:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 8'd0;
    end else begin
      cfg_valid <= port_cfg_valid;
    end
  end

  l2_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (port_cfg_valid != 8'd0),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= port_cfg_write;
    cfg_addr  <= port_cfg_addr;
    cfg_wdata <= port_cfg_wdata;
  end

  // ORDERING POINT
  logic [7:0]       fill_free;
  logic [7:0]       fill_take;
  logic [7:0][1:0]  fill_return;
  logic             snoop_valid;
  logic             snoop_share;
  logic [3:0]       snoop_id;
  logic [34:0]      snoop_line;
  logic             snoop_pop;
  logic             fill_valid;
  logic [3:0]       fill_txn;
  logic [1:0]       fill_state;
  logic             header_valid;
  logic [63:0]      header;
  logic             header_ready;
  logic [8:0]       last_beat_valid;
  logic [8:0][3:0]  last_beat_txn;
  logic [15:0]      txn_spill;
  logic [15:0]      txn_snoop;
  logic [15:0][3:0] txn_snoop_id;
  logic [15:0][2:0] txn_requester;
  logic [15:0]      txn_fill_seen;
  logic [15:0][1:0] txn_fill_state;
  logic [15:0]      txn_header_sent;

  cl_order u_order (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_ready     (slice_ready),
    .rx_mode         (rx_mode),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req        (xbar_req),
    .xbar_ans_valid  (xbar_ans_valid),
    .xbar_ans        (xbar_ans),
    .xbar_evt_credit (xbar_evt_credit),
    .xbar_evt_valid  (xbar_evt_valid),
    .xbar_evt        (xbar_evt),
    .xbar_miss_valid (xbar_miss_valid),
    .xbar_miss_set   (xbar_miss_set),
    .fill_free       (fill_free),
    .fill_take       (fill_take),
    .fill_return     (fill_return),
    .snoop_valid     (snoop_valid),
    .snoop_share     (snoop_share),
    .snoop_id        (snoop_id),
    .snoop_line      (snoop_line),
    .snoop_pop       (snoop_pop),
    .fill_valid      (fill_valid),
    .fill_txn        (fill_txn),
    .fill_state      (fill_state),
    .header_valid    (header_valid),
    .header          (header),
    .header_ready    (header_ready),
    .last_beat_valid (last_beat_valid),
    .last_beat_txn   (last_beat_txn),
    .txn_spill       (txn_spill),
    .txn_snoop       (txn_snoop),
    .txn_snoop_id    (txn_snoop_id),
    .txn_requester   (txn_requester),
    .txn_fill_seen   (txn_fill_seen),
    .txn_fill_state  (txn_fill_state),
    .txn_header_sent (txn_header_sent)
  );

  // CROSSBAR
  logic         fill_data_valid;
  logic [7:0]   fill_data_route;
  logic [127:0] fill_data;
  logic [3:0]   fill_data_txn;
  logic [1:0]   fill_data_beat;
  logic         fill_data_pop;
  logic         mesh_data_take;
  logic         mesh_data_valid;
  logic [127:0] mesh_data;
  logic [7:0]   mesh_data_tag;
  logic         mesh_data_ready;

  cl_xbar u_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slice_ready      (slice_ready),
    .xbar_dout_valid  (xbar_dout_valid),
    .xbar_dout        (xbar_dout),
    .xbar_dout_tag    (xbar_dout_tag),
    .xbar_dout_credit (xbar_dout_credit),
    .xbar_din_valid   (xbar_din_valid),
    .xbar_din         (xbar_din),
    .xbar_din_tag     (xbar_din_tag),
    .xbar_fill_credit (xbar_fill_credit),
    .fill_free        (fill_free),
    .fill_take        (fill_take),
    .fill_return      (fill_return),
    .txn_spill        (txn_spill),
    .txn_snoop        (txn_snoop),
    .txn_snoop_id     (txn_snoop_id),
    .txn_fill_state   (txn_fill_state),
    .txn_header_sent  (txn_header_sent),
    .last_beat_valid  (last_beat_valid),
    .last_beat_txn    (last_beat_txn),
    .fill_data_valid  (fill_data_valid),
    .fill_data_route  (fill_data_route),
    .fill_data        (fill_data),
    .fill_data_txn    (fill_data_txn),
    .fill_data_beat   (fill_data_beat),
    .fill_data_pop    (fill_data_pop),
    .mesh_data_take   (mesh_data_take),
    .mesh_data_valid  (mesh_data_valid),
    .mesh_data        (mesh_data),
    .mesh_data_tag    (mesh_data_tag),
    .mesh_data_ready  (mesh_data_ready)
  );

  // MESH PORT
  cl_mesh_port u_mesh_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .all_ready            (slice_ready == 8'hFF),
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
    .snoop_valid          (snoop_valid),
    .snoop_share          (snoop_share),
    .snoop_id             (snoop_id),
    .snoop_line           (snoop_line),
    .snoop_pop            (snoop_pop),
    .fill_valid           (fill_valid),
    .fill_txn             (fill_txn),
    .fill_state           (fill_state),
    .header_valid         (header_valid),
    .header               (header),
    .header_ready         (header_ready),
    .txn_requester        (txn_requester),
    .txn_fill_seen        (txn_fill_seen),
    .fill_data_valid      (fill_data_valid),
    .fill_data_route      (fill_data_route),
    .fill_data            (fill_data),
    .fill_data_txn        (fill_data_txn),
    .fill_data_beat       (fill_data_beat),
    .fill_data_pop        (fill_data_pop),
    .mesh_data_take       (mesh_data_take),
    .mesh_data_valid      (mesh_data_valid),
    .mesh_data            (mesh_data),
    .mesh_data_tag        (mesh_data_tag),
    .mesh_data_ready      (mesh_data_ready)
  );

  // SLICES
  l2_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .core_ready       (core_ready[0]),
    .core_req_valid   (core_req_valid[0]),
    .core_req         (core_req[63:0]),
    .core_wdata       (core_wdata[127:0]),
    .core_req_credit  (core_req_credit[0]),
    .core_rsp_valid   (core_rsp_valid[0]),
    .core_rsp         (core_rsp[63:0]),
    .core_rdata       (core_rdata[127:0]),
    .xbar_slice_id    (3'd0),
    .xbar_ready       (xbar_ready[0]),
    .xbar_req_valid   (xbar_req_valid[0]),
    .xbar_req         (xbar_req[0]),
    .xbar_ans_valid   (xbar_ans_valid[0]),
    .xbar_ans         (xbar_ans[0]),
    .xbar_dout_valid  (xbar_dout_valid[0]),
    .xbar_dout        (xbar_dout[0]),
    .xbar_dout_tag    (xbar_dout_tag[0]),
    .xbar_dout_credit (xbar_dout_credit[0]),
    .xbar_evt_valid   (xbar_evt_valid[0]),
    .xbar_evt         (xbar_evt[0]),
    .xbar_evt_credit  (xbar_evt_credit[0]),
    .xbar_din_valid   (xbar_din_valid[0]),
    .xbar_din         (xbar_din[0]),
    .xbar_din_tag     (xbar_din_tag[0]),
    .xbar_fill_credit (xbar_fill_credit[0]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0])
  );

  l2_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .core_ready       (core_ready[1]),
    .core_req_valid   (core_req_valid[1]),
    .core_req         (core_req[127:64]),
    .core_wdata       (core_wdata[255:128]),
    .core_req_credit  (core_req_credit[1]),
    .core_rsp_valid   (core_rsp_valid[1]),
    .core_rsp         (core_rsp[127:64]),
    .core_rdata       (core_rdata[255:128]),
    .xbar_slice_id    (3'd1),
    .xbar_ready       (xbar_ready[1]),
    .xbar_req_valid   (xbar_req_valid[1]),
    .xbar_req         (xbar_req[1]),
    .xbar_ans_valid   (xbar_ans_valid[1]),
    .xbar_ans         (xbar_ans[1]),
    .xbar_dout_valid  (xbar_dout_valid[1]),
    .xbar_dout        (xbar_dout[1]),
    .xbar_dout_tag    (xbar_dout_tag[1]),
    .xbar_dout_credit (xbar_dout_credit[1]),
    .xbar_evt_valid   (xbar_evt_valid[1]),
    .xbar_evt         (xbar_evt[1]),
    .xbar_evt_credit  (xbar_evt_credit[1]),
    .xbar_din_valid   (xbar_din_valid[1]),
    .xbar_din         (xbar_din[1]),
    .xbar_din_tag     (xbar_din_tag[1]),
    .xbar_fill_credit (xbar_fill_credit[1]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1])
  );

  l2_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .core_ready       (core_ready[2]),
    .core_req_valid   (core_req_valid[2]),
    .core_req         (core_req[191:128]),
    .core_wdata       (core_wdata[383:256]),
    .core_req_credit  (core_req_credit[2]),
    .core_rsp_valid   (core_rsp_valid[2]),
    .core_rsp         (core_rsp[191:128]),
    .core_rdata       (core_rdata[383:256]),
    .xbar_slice_id    (3'd2),
    .xbar_ready       (xbar_ready[2]),
    .xbar_req_valid   (xbar_req_valid[2]),
    .xbar_req         (xbar_req[2]),
    .xbar_ans_valid   (xbar_ans_valid[2]),
    .xbar_ans         (xbar_ans[2]),
    .xbar_dout_valid  (xbar_dout_valid[2]),
    .xbar_dout        (xbar_dout[2]),
    .xbar_dout_tag    (xbar_dout_tag[2]),
    .xbar_dout_credit (xbar_dout_credit[2]),
    .xbar_evt_valid   (xbar_evt_valid[2]),
    .xbar_evt         (xbar_evt[2]),
    .xbar_evt_credit  (xbar_evt_credit[2]),
    .xbar_din_valid   (xbar_din_valid[2]),
    .xbar_din         (xbar_din[2]),
    .xbar_din_tag     (xbar_din_tag[2]),
    .xbar_fill_credit (xbar_fill_credit[2]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2])
  );

  l2_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .core_ready       (core_ready[3]),
    .core_req_valid   (core_req_valid[3]),
    .core_req         (core_req[255:192]),
    .core_wdata       (core_wdata[511:384]),
    .core_req_credit  (core_req_credit[3]),
    .core_rsp_valid   (core_rsp_valid[3]),
    .core_rsp         (core_rsp[255:192]),
    .core_rdata       (core_rdata[511:384]),
    .xbar_slice_id    (3'd3),
    .xbar_ready       (xbar_ready[3]),
    .xbar_req_valid   (xbar_req_valid[3]),
    .xbar_req         (xbar_req[3]),
    .xbar_ans_valid   (xbar_ans_valid[3]),
    .xbar_ans         (xbar_ans[3]),
    .xbar_dout_valid  (xbar_dout_valid[3]),
    .xbar_dout        (xbar_dout[3]),
    .xbar_dout_tag    (xbar_dout_tag[3]),
    .xbar_dout_credit (xbar_dout_credit[3]),
    .xbar_evt_valid   (xbar_evt_valid[3]),
    .xbar_evt         (xbar_evt[3]),
    .xbar_evt_credit  (xbar_evt_credit[3]),
    .xbar_din_valid   (xbar_din_valid[3]),
    .xbar_din         (xbar_din[3]),
    .xbar_din_tag     (xbar_din_tag[3]),
    .xbar_fill_credit (xbar_fill_credit[3]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3])
  );

  l2_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .core_ready       (core_ready[4]),
    .core_req_valid   (core_req_valid[4]),
    .core_req         (core_req[319:256]),
    .core_wdata       (core_wdata[639:512]),
    .core_req_credit  (core_req_credit[4]),
    .core_rsp_valid   (core_rsp_valid[4]),
    .core_rsp         (core_rsp[319:256]),
    .core_rdata       (core_rdata[639:512]),
    .xbar_slice_id    (3'd4),
    .xbar_ready       (xbar_ready[4]),
    .xbar_req_valid   (xbar_req_valid[4]),
    .xbar_req         (xbar_req[4]),
    .xbar_ans_valid   (xbar_ans_valid[4]),
    .xbar_ans         (xbar_ans[4]),
    .xbar_dout_valid  (xbar_dout_valid[4]),
    .xbar_dout        (xbar_dout[4]),
    .xbar_dout_tag    (xbar_dout_tag[4]),
    .xbar_dout_credit (xbar_dout_credit[4]),
    .xbar_evt_valid   (xbar_evt_valid[4]),
    .xbar_evt         (xbar_evt[4]),
    .xbar_evt_credit  (xbar_evt_credit[4]),
    .xbar_din_valid   (xbar_din_valid[4]),
    .xbar_din         (xbar_din[4]),
    .xbar_din_tag     (xbar_din_tag[4]),
    .xbar_fill_credit (xbar_fill_credit[4]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[4]),
    .cfg_rdata        (cfg_rdata[4])
  );

  l2_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .core_ready       (core_ready[5]),
    .core_req_valid   (core_req_valid[5]),
    .core_req         (core_req[383:320]),
    .core_wdata       (core_wdata[767:640]),
    .core_req_credit  (core_req_credit[5]),
    .core_rsp_valid   (core_rsp_valid[5]),
    .core_rsp         (core_rsp[383:320]),
    .core_rdata       (core_rdata[767:640]),
    .xbar_slice_id    (3'd5),
    .xbar_ready       (xbar_ready[5]),
    .xbar_req_valid   (xbar_req_valid[5]),
    .xbar_req         (xbar_req[5]),
    .xbar_ans_valid   (xbar_ans_valid[5]),
    .xbar_ans         (xbar_ans[5]),
    .xbar_dout_valid  (xbar_dout_valid[5]),
    .xbar_dout        (xbar_dout[5]),
    .xbar_dout_tag    (xbar_dout_tag[5]),
    .xbar_dout_credit (xbar_dout_credit[5]),
    .xbar_evt_valid   (xbar_evt_valid[5]),
    .xbar_evt         (xbar_evt[5]),
    .xbar_evt_credit  (xbar_evt_credit[5]),
    .xbar_din_valid   (xbar_din_valid[5]),
    .xbar_din         (xbar_din[5]),
    .xbar_din_tag     (xbar_din_tag[5]),
    .xbar_fill_credit (xbar_fill_credit[5]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[5]),
    .cfg_rdata        (cfg_rdata[5])
  );

  l2_slice u_slice6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .core_ready       (core_ready[6]),
    .core_req_valid   (core_req_valid[6]),
    .core_req         (core_req[447:384]),
    .core_wdata       (core_wdata[895:768]),
    .core_req_credit  (core_req_credit[6]),
    .core_rsp_valid   (core_rsp_valid[6]),
    .core_rsp         (core_rsp[447:384]),
    .core_rdata       (core_rdata[895:768]),
    .xbar_slice_id    (3'd6),
    .xbar_ready       (xbar_ready[6]),
    .xbar_req_valid   (xbar_req_valid[6]),
    .xbar_req         (xbar_req[6]),
    .xbar_ans_valid   (xbar_ans_valid[6]),
    .xbar_ans         (xbar_ans[6]),
    .xbar_dout_valid  (xbar_dout_valid[6]),
    .xbar_dout        (xbar_dout[6]),
    .xbar_dout_tag    (xbar_dout_tag[6]),
    .xbar_dout_credit (xbar_dout_credit[6]),
    .xbar_evt_valid   (xbar_evt_valid[6]),
    .xbar_evt         (xbar_evt[6]),
    .xbar_evt_credit  (xbar_evt_credit[6]),
    .xbar_din_valid   (xbar_din_valid[6]),
    .xbar_din         (xbar_din[6]),
    .xbar_din_tag     (xbar_din_tag[6]),
    .xbar_fill_credit (xbar_fill_credit[6]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[6]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[6]),
    .cfg_rdata        (cfg_rdata[6])
  );

  l2_slice u_slice7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .core_ready       (core_ready[7]),
    .core_req_valid   (core_req_valid[7]),
    .core_req         (core_req[511:448]),
    .core_wdata       (core_wdata[1023:896]),
    .core_req_credit  (core_req_credit[7]),
    .core_rsp_valid   (core_rsp_valid[7]),
    .core_rsp         (core_rsp[511:448]),
    .core_rdata       (core_rdata[1023:896]),
    .xbar_slice_id    (3'd7),
    .xbar_ready       (xbar_ready[7]),
    .xbar_req_valid   (xbar_req_valid[7]),
    .xbar_req         (xbar_req[7]),
    .xbar_ans_valid   (xbar_ans_valid[7]),
    .xbar_ans         (xbar_ans[7]),
    .xbar_dout_valid  (xbar_dout_valid[7]),
    .xbar_dout        (xbar_dout[7]),
    .xbar_dout_tag    (xbar_dout_tag[7]),
    .xbar_dout_credit (xbar_dout_credit[7]),
    .xbar_evt_valid   (xbar_evt_valid[7]),
    .xbar_evt         (xbar_evt[7]),
    .xbar_evt_credit  (xbar_evt_credit[7]),
    .xbar_din_valid   (xbar_din_valid[7]),
    .xbar_din         (xbar_din[7]),
    .xbar_din_tag     (xbar_din_tag[7]),
    .xbar_fill_credit (xbar_fill_credit[7]),
    .xbar_miss_valid  (xbar_miss_valid),
    .xbar_miss_set    (xbar_miss_set),
    .xbar_rx_mode     (xbar_rx_mode[7]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[7]),
    .cfg_rdata        (cfg_rdata[7])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 36 are stitched after synthesis.
  assign scan_out[36:32] = 5'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in[36:32];

endmodule
