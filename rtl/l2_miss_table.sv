// Miss table of the slice's open misses and their PROBE requests.
module l2_miss_table (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ENTRIES
  output logic [3:0][1:0]     status,
  output logic [3:0]          store,
  output logic [3:0][3:0]     id,
  output logic [3:0][15:0]    mask,
  output logic [3:0][34:0]    line,
  output logic [3:0][1:0]     chunk,
  output logic [3:0][127:0]   data,
  output logic                has_free,

  // PIPELINE ACTIONS
  input  logic                act_alloc,
  input  logic                act_free,
  input  logic                act_retry,
  input  logic                act_reprobe,
  input  logic [1:0]          act_entry,
  input  logic                act_upgrade,
  input  logic                alloc_store,
  input  logic [3:0]          alloc_id,
  input  logic [34:0]         alloc_line,
  input  logic [1:0]          alloc_chunk,
  input  logic [15:0]         alloc_mask,
  input  logic [127:0]        alloc_data,

  // PROBE REQUEST
  output logic                req_valid,
  output logic [63:0]         req,
  input  logic                req_taken,
  input  logic                noticed         // a NOTICE was captured
);

  localparam logic [1:0] Free      = 2'd0;
  localparam logic [1:0] NeedProbe = 2'd1;
  localparam logic [1:0] Waiting   = 2'd2;
  localparam logic [1:0] Retry     = 2'd3;

  logic [3:0] upgrade;
  logic       outstanding;   // a PROBE at the top not yet noticed

  // FREE ENTRY
  logic [1:0] free_entry;

  always_comb begin
    has_free   = 1'b0;
    free_entry = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (status[m] == Free) begin
        has_free   = 1'b1;
        free_entry = 2'(m);
      end
    end
  end

  // PROBE REQUEST
  // The search starts after the entry that sent the last PROBE, so that no
  // entry waits behind others that keep missing.
  logic [1:0] probe_entry;
  logic [1:0] probe_last;

  always_comb begin
    req_valid   = 1'b0;
    probe_entry = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (status[probe_last + 2'(step)] == NeedProbe) begin
        req_valid   = !outstanding;
        probe_entry = probe_last + 2'(step);
      end
    end
  end

  assign req = {3'd1, store[probe_entry], upgrade[probe_entry], 5'd0, probe_entry, 17'd0, line[probe_entry]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      probe_last  <= 2'd3;
    end else if (req_valid && req_taken) begin
      outstanding <= 1'b1;
      probe_last  <= probe_entry;
    end else if (noticed) begin
      outstanding <= 1'b0;
    end
  end

  // ENTRIES
  generate
    for (genvar m = 0; m < 4; m++) begin : g_entry
      logic         entry_alloc;
      logic         entry_act;
      logic [1:0]   entry_status;
      logic         entry_store;
      logic         entry_upgrade;
      logic [3:0]   entry_id;
      logic [15:0]  entry_mask;
      logic [34:0]  entry_line;
      logic [1:0]   entry_chunk;
      logic         entry_clk;
      logic [127:0] entry_data;

      assign entry_alloc = act_alloc && (free_entry == 2'(m));
      assign entry_act   = act_entry == 2'(m);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_status <= Free;
        end else begin
          if (entry_alloc || (entry_act && act_reprobe)) begin
            entry_status <= NeedProbe;
          end
          if (req_valid && req_taken && (probe_entry == 2'(m))) begin
            entry_status <= Waiting;
          end
          if (entry_act && act_retry) begin
            entry_status <= Retry;
          end
          if (entry_act && act_free) begin
            entry_status <= Free;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (entry_alloc) begin
          entry_store <= alloc_store;
          entry_id    <= alloc_id;
          entry_mask  <= alloc_mask;
          entry_line  <= alloc_line;
          entry_chunk <= alloc_chunk;
        end
        if (entry_alloc || (entry_act && act_reprobe)) begin
          entry_upgrade <= act_upgrade;
        end
      end

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_alloc),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= alloc_data;
      end

      assign status[m]  = entry_status;
      assign store[m]   = entry_store;
      assign upgrade[m] = entry_upgrade;
      assign id[m]      = entry_id;
      assign mask[m]    = entry_mask;
      assign line[m]    = entry_line;
      assign chunk[m]   = entry_chunk;
      assign data[m]    = entry_data;
    end
  endgenerate

endmodule
