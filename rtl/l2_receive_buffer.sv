// Receive buffer for lines arriving from the crossbar, both returning fills and incoming spills.
module l2_receive_buffer #(
  parameter int LINES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ready_rise,
  output logic                fill_credit,

  // CAPTURED EVENT
  input  logic                in_valid,
  input  logic [2:0]          in_type,
  input  logic [3:0]          in_trans,
  input  logic [1:0]          in_index,
  input  logic [1:0]          in_state,
  input  logic [34:0]         in_line,
  output logic [1:0]          notice_entry,

  // CROSSBAR DATA, FROM THE INPUT REGISTER
  input  logic                din_valid,
  input  logic [127:0]        din,
  input  logic [7:0]          din_tag,

  // LOCAL MOVE FROM THE SPILL QUEUE
  input  logic                move_valid,
  input  logic [1:0]          move_entry,
  input  logic [1:0]          move_beat,
  input  logic [1:0]          move_state,
  input  logic [127:0]        move_data,

  // ENTRIES
  output logic [2:0][1:0]     status,
  output logic [2:0]          spill,
  output logic [2:0][34:0]    line,
  output logic [2:0][1:0]     state,
  output logic [2:0][1:0]     miss,
  output logic [2:0][3:0]     dest,
  output logic [2:0][3:0]     trans,
  output logic [2:0][511:0]   data,
  output logic [2:0]          own,            // the line of the slice's own miss is here
  output logic                install_valid,
  output logic [1:0]          install_entry,

  // PIPELINE ACTIONS
  input  logic                act_free,
  input  logic                act_free_credit,
  input  logic                act_send,
  input  logic                act_notice_done,
  input  logic                act_move,
  input  logic [1:0]          act_entry,
  input  logic [3:0]          act_dest,
  input  logic [3:0]          act_trans,

  // SENDER
  input  logic                sent,
  input  logic [1:0]          sent_entry
);

  localparam logic [2:0] EventNotice  = 3'd2;
  localparam logic [2:0] EventInstall = 3'd5;

  localparam logic [1:0] Free = 2'd0;
  localparam logic [1:0] Wait = 2'd1;
  localparam logic [1:0] Full = 2'd2;
  localparam logic [1:0] Send = 2'd3;

  // ALLOCATION AT CAPTURE
  logic allocate;
  logic found;

  assign allocate = in_valid && ((in_type == EventNotice) || (in_type == EventInstall));

  always_comb begin
    found        = 1'b0;
    notice_entry = 2'd0;
    for (int r = LINES - 1; r >= 0; r--) begin
      if (status[r] == Free) begin
        found        = 1'b1;
        notice_entry = 2'(r);
      end
    end
  end

  // BEAT WRITES
  logic [LINES-1:0] din_hit;
  logic [1:0]       write_beat;
  logic [127:0]     write_data;
  logic [LINES-1:0] write_entry;

  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      din_hit[r] = din_valid && (status[r] == Wait) && (trans[r] == din_tag[7:4]);
    end
  end

  // The spill queue moves a line only in cycles without a crossbar beat
  assign write_beat = move_valid ? move_beat : din_tag[3:2];
  assign write_data = move_valid ? move_data : din;

  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      write_entry[r] = din_hit[r] || (move_valid && (move_entry == 2'(r)));
    end
  end

  // ENTRY CONTROL
  logic [2:0]      installable;
  logic [1:0]      credits_freed;

  always_comb begin
    credits_freed = 2'd0;
    if (act_free_credit) begin
      credits_freed = credits_freed + 2'd1;
    end
    if (sent) begin
      credits_freed = credits_freed + 2'd1;
    end
  end

  generate
    for (genvar r = 0; r < 3; r++) begin : g_entry
      if (r < LINES) begin : g_used
        logic [1:0]  entry_status;
        logic        entry_noticed;
        logic        entry_moving;
        logic [2:0]  entry_beats;
        logic        entry_spill;
        logic [34:0] entry_line;
        logic [1:0]  entry_miss;
        logic [3:0]  entry_trans;
        logic [1:0]  entry_state;
        logic [3:0]  entry_dest;
        logic        taken;

        assign taken = allocate && found && (notice_entry == 2'(r));

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            entry_status  <= Free;
            entry_noticed <= 1'b0;
            entry_moving  <= 1'b0;
            entry_beats   <= 3'd0;
          end else begin
            if (taken) begin
              entry_status  <= Wait;
              entry_noticed <= 1'b0;
              entry_moving  <= 1'b0;
              entry_beats   <= 3'd0;
            end else if (write_entry[r]) begin
              entry_beats <= entry_beats + 3'd1;
              if (entry_beats == 3'd3) begin
                entry_status <= Full;
              end
            end
            if (act_notice_done && (act_entry == 2'(r))) begin
              entry_noticed <= 1'b1;
            end
            if (act_move && (act_entry == 2'(r))) begin
              entry_moving <= 1'b1;
            end
            if ((act_free || act_free_credit) && (act_entry == 2'(r))) begin
              entry_status <= Free;
            end
            if (act_send && (act_entry == 2'(r))) begin
              entry_status <= Send;
            end
            if (sent && (sent_entry == 2'(r))) begin
              entry_status <= Free;
            end
          end
        end

        always_ff @(posedge clk) begin
          if (taken) begin
            entry_spill <= in_type == EventInstall;
            entry_line  <= in_line;
            entry_miss  <= in_index;
            entry_trans <= in_trans;
            entry_state <= in_state;
          end else begin
            if (write_entry[r]) begin
              entry_state <= move_valid ? move_state : din_tag[1:0];
            end
            if (act_send && (act_entry == 2'(r))) begin
              entry_trans <= act_trans;
            end
          end
          if (act_send && (act_entry == 2'(r))) begin
            entry_dest <= act_dest;
          end
        end

        assign status[r]      = entry_status;
        assign spill[r]       = entry_spill;
        assign line[r]        = entry_line;
        assign miss[r]        = entry_miss;
        assign trans[r]       = entry_trans;
        assign state[r]       = entry_state;
        assign dest[r]        = entry_dest;
        assign own[r]         = !entry_spill && ((entry_status == Full) || ((entry_status == Wait) && entry_moving));
        // An entry counts as full while its last beat is being written, so
        // that the lookup's registered pick sees it a cycle earlier. A fill
        // that waits longer can be taken by the next probe of its line.
        assign installable[r] = ((entry_status == Full) || ((entry_status == Wait) && (entry_beats == 3'd3) && write_entry[r]))
                                && (entry_spill || entry_noticed);

        // LINE STORAGE, ONE GATE PER QUARTER
        for (genvar q = 0; q < 4; q++) begin : g_quarter
          logic         quarter_clk;
          logic [127:0] quarter_data;

          l2_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_entry[r] && (write_beat == 2'(q))),
            .test_enable (scan_en),
            .gated_clk   (quarter_clk)
          );

          always_ff @(posedge quarter_clk) begin
            quarter_data <= write_data;
          end

          assign data[r][128*q +: 128] = quarter_data;
        end
      end else begin : g_unused
        // Slots at and above LINES read as free
        assign status[r]      = Free;
        assign spill[r]       = 1'b0;
        assign line[r]        = '0;
        assign miss[r]        = 2'd0;
        assign trans[r]       = 4'd0;
        assign state[r]       = 2'd0;
        assign dest[r]        = 4'd0;
        assign data[r]        = '0;
        assign own[r]         = 1'b0;
        assign installable[r] = 1'b0;
      end
    end
  endgenerate

  // The search starts after the entry installed last
  logic [1:0] install_last;

  always_comb begin
    install_valid = 1'b0;
    install_entry = 2'd0;
    for (int step = LINES; step >= 1; step--) begin
      if (installable[2'(unsigned'((int'(install_last) + step) % LINES))]) begin
        install_valid = 1'b1;
        install_entry = 2'(unsigned'((int'(install_last) + step) % LINES));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_last <= 2'(LINES - 1);
    end else if (act_free_credit) begin
      install_last <= act_entry;
    end
  end

  // FILL CREDITS
  // RECV_LINES credits are granted after the sweep, then one for each entry
  // that frees with a credit, at most one pulse a cycle.
  logic [2:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'd0;
      fill_credit  <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (ready_rise ? 3'(LINES) : 3'd0) + {1'b0, credits_freed}
                      - {2'd0, credits_owed != 3'd0};
      fill_credit  <= credits_owed != 3'd0;
    end
  end

endmodule
