module cta_elig
  import cta_pkg::*;
(
  input  logic [3:0]   desc_valid,
  input  logic [19:0]  desc_port,
  input  logic [11:0]  desc_iport,
  input  logic [31:0]  desc_len,
  output logic [3:0]   dec_valid,
  output logic [63:0]  dec_data,
  output logic [15:0]  dn_valid,
  output logic [47:0]  dn_port,
  output logic [15:0]  dn_ct,
  output logic [127:0] dn_len,
  input  logic [3:0]   rel_arrive_valid,
  input  logic [11:0]  rel_arrive_port,
  input  logic [3:0]   rel_leave_valid,
  input  logic [11:0]  rel_leave_port,
  input  logic [3:0]   rel_leave_ct,
  input  logic [31:0]  bst_queued,
  input  logic [18:0]  bst_occupancy,
  input  logic         cfg_ct_enable,
  input  logic [18:0]  cfg_threshold,
  input  logic [95:0]  cfg_ig_speed,
  input  logic [95:0]  cfg_eg_speed,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2);
  localparam int ENTRY_WIDTH = $clog2(CT_ENTRIES + 1);
  localparam int MERGE_WIDTH = $clog2(CT_CELLS + 1);
  localparam int RATE_WIDTH = $clog2(RATE_LIMIT + 1);
  localparam int ENTRY_BASE_WIDTH = ENTRY_WIDTH + 1;
  localparam int MERGE_BASE_WIDTH = NEED_WIDTH + 2;
  localparam int RATE_BASE_WIDTH = RATE_WIDTH + 2;

  logic                             reset_n;
  logic [3:0]                       desc_valid_q;
  logic [3:0][15:0]                 desc_q;
  logic [3:0]                       arrive_valid_q;
  logic [3:0][2:0]                  arrive_port_q;
  logic [3:0]                       leave_valid_q;
  logic [3:0][2:0]                  leave_port_q;
  logic [3:0]                       leave_ct_q;
  logic [31:0]                      bst_queued_q;
  logic [18:0]                      bst_occupancy_q;
  logic                             ct_enable_q;
  logic [18:0]                      threshold_q;
  logic [3:0][7:0][2:0]             ig_speed_q;
  logic [31:0][2:0]                 eg_speed_q;
  logic                             above_threshold;

  logic [3:0]                       head_valid;
  logic [3:0][15:0]                 head_desc;
  logic [3:0]                       take;
  logic [3:0]                       cand_valid;
  logic [3:0][4:0]                  cand_port;
  logic [3:0][31:0]                 cand_onehot;
  logic [3:0][3:0]                  cand_slice;
  logic [3:0][7:0]                  cand_len;
  logic [3:0][NEED_WIDTH-1:0]       cand_need;
  logic [3:0][4:0]                  cand_rate;
  logic [3:0][2:0]                  cand_rate_code;
  logic [3:0]                       cand_speed_ok;
  logic [3:0][ENTRY_BASE_WIDTH-1:0] entry_base;
  logic [3:0][MERGE_BASE_WIDTH-1:0] merge_base;
  logic [3:0][RATE_BASE_WIDTH-1:0]  rate_base;

  logic [3:0][4:0]                  head_port;
  logic [3:0][NEED_WIDTH-1:0]       head_need;
  logic [3:0][4:0]                  head_rate;
  logic [3:0][NEED_WIDTH-1:0]       kept_need;
  logic [3:0][4:0]                  kept_rate;
  logic [3:0][3:0]                  ahead_port;
  logic [3:0][3:0][1:0]             pair_entries;
  logic [3:0][3:0][NEED_WIDTH:0]    pair_need;
  logic [3:0][3:0][5:0]             pair_rate;
  logic [3:0]                       lead;
  logic [3:0]                       cut_through;
  logic [3:0]                       store_forward;
  logic [3:0]                       decided;
  logic [3:0][15:0]                 decision;

  logic [31:0]                      port_claim;
  logic [31:0]                      port_busy;
  logic [31:0]                      port_queued;
  logic [31:0][11:0]                sequence_base;
  logic [31:0][3:0]                 sequence_pending;
  logic [31:0][NEED_WIDTH-1:0]      port_need;
  logic [31:0][2:0]                 port_rate_code;
  logic [3:0][ENTRY_WIDTH-1:0]      entries_next;
  logic [3:0][MERGE_WIDTH-1:0]      merge_next;
  logic [3:0][RATE_WIDTH-1:0]       rate_next;

  logic [3:0]                       unused_scan_in;

  // boundary reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid_q <= '0;
      arrive_valid_q <= '0;
      leave_valid_q <= '0;
    end else begin
      desc_valid_q <= desc_valid;
      arrive_valid_q <= rel_arrive_valid;
      leave_valid_q <= rel_leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      desc_q[p] <= {desc_len[8*p +: 8], desc_iport[3*p +: 3], desc_port[5*p +: 5]};
    end
    arrive_port_q <= rel_arrive_port;
    leave_port_q <= rel_leave_port;
    leave_ct_q <= rel_leave_ct;
    bst_queued_q <= bst_queued;
    bst_occupancy_q <= bst_occupancy;
    ct_enable_q <= cfg_ct_enable;
    threshold_q <= cfg_threshold;
    ig_speed_q <= cfg_ig_speed;
    eg_speed_q <= cfg_eg_speed;
  end

  // occupancy compare, one cycle behind the buffer state
  always_ff @(posedge clk) begin
    above_threshold <= (bst_occupancy_q >= threshold_q);
  end

  // descriptor queues, condition terms and candidate registers
  for (genvar p = 0; p < 4; p++) begin : g_pipeline
    elig_queue u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_valid   (desc_valid_q[p]),
      .in_desc    (desc_q[p]),
      .take       (take[p]),
      .head_valid (head_valid[p]),
      .head_desc  (head_desc[p])
    );

    elig_candidate u_candidate (
      .clk            (clk),
      .reset_n        (reset_n),
      .take           (take[p]),
      .granted        (cut_through[p]),
      .head_valid     (head_valid[p]),
      .head_desc      (head_desc[p]),
      .ig_speed       (ig_speed_q[p]),
      .eg_speed       (eg_speed_q),
      .entries_next   (entries_next),
      .merge_next     (merge_next),
      .rate_next      (rate_next),
      .head_port      (head_port[p]),
      .head_need      (head_need[p]),
      .head_rate      (head_rate[p]),
      .kept_need      (kept_need[p]),
      .kept_rate      (kept_rate[p]),
      .cand_valid     (cand_valid[p]),
      .cand_port      (cand_port[p]),
      .cand_onehot    (cand_onehot[p]),
      .cand_slice     (cand_slice[p]),
      .cand_len       (cand_len[p]),
      .cand_need      (cand_need[p]),
      .cand_rate      (cand_rate[p]),
      .cand_rate_code (cand_rate_code[p]),
      .cand_speed_ok  (cand_speed_ok[p]),
      .entry_base     (entry_base[p]),
      .merge_base     (merge_base[p]),
      .rate_base      (rate_base[p])
    );
  end

  assign take = ~cand_valid | decided;

  // claim stage
  assign port_queued = port_busy | bst_queued_q;

  elig_order u_order (
    .clk          (clk),
    .reset_n      (reset_n),
    .decided      (decided),
    .cut_through  (cut_through),
    .take         (take),
    .cand_valid   (cand_valid),
    .cand_port    (cand_port),
    .cand_need    (cand_need),
    .cand_rate    (cand_rate),
    .kept_need    (kept_need),
    .kept_rate    (kept_rate),
    .head_valid   (head_valid),
    .head_port    (head_port),
    .head_need    (head_need),
    .head_rate    (head_rate),
    .ahead_port   (ahead_port),
    .pair_entries (pair_entries),
    .pair_need    (pair_need),
    .pair_rate    (pair_rate)
  );

  elig_claim u_claim (
    .ct_enable        (ct_enable_q),
    .above_threshold  (above_threshold),
    .cand_valid       (cand_valid),
    .cand_onehot      (cand_onehot),
    .cand_speed_ok    (cand_speed_ok),
    .port_claim       (port_claim),
    .port_queued      (port_queued),
    .sequence_base    (sequence_base),
    .sequence_pending (sequence_pending),
    .entry_base       (entry_base),
    .merge_base       (merge_base),
    .rate_base        (rate_base),
    .pair_entries     (pair_entries),
    .pair_need        (pair_need),
    .pair_rate        (pair_rate),
    .ahead_port       (ahead_port),
    .lead             (lead),
    .decided          (decided),
    .cut_through      (cut_through),
    .store_forward    (store_forward),
    .decision         (decision)
  );

  // per-port state
  for (genvar port = 0; port < 32; port++) begin : g_port
    logic [3:0] hit;
    logic       leave_here;

    for (genvar q = 0; q < 4; q++) begin : g_hit
      assign hit[q] = cand_onehot[q][port];
    end

    assign leave_here = leave_valid_q[port / 8] && (leave_port_q[port / 8] == 3'(port % 8));

    elig_port u_port (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .hit              (hit),
      .lead             (lead),
      .cut_through      (cut_through),
      .store_forward    (store_forward),
      .cand_need        (cand_need),
      .cand_rate_code   (cand_rate_code),
      .leave_ct         (leave_here && leave_ct_q[port / 8]),
      .leave_saf        (leave_here && !leave_ct_q[port / 8]),
      .claim            (port_claim[port]),
      .busy             (port_busy[port]),
      .sequence_base    (sequence_base[port]),
      .sequence_pending (sequence_pending[port]),
      .need             (port_need[port]),
      .rate_code        (port_rate_code[port])
    );
  end

  // per-slice credits
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0] grant;

    for (genvar q = 0; q < 4; q++) begin : g_grant
      assign grant[q] = cut_through[q] && cand_slice[q][s];
    end

    elig_slice_credit u_credit (
      .clk              (clk),
      .reset_n          (reset_n),
      .grant            (grant),
      .cand_need        (cand_need),
      .cand_rate        (cand_rate),
      .arrive           (arrive_valid_q[s]),
      .arrive_rate_code (port_rate_code[{2'(s), arrive_port_q[s]}]),
      .leave            (leave_valid_q[s] && leave_ct_q[s]),
      .leave_need       (port_need[{2'(s), leave_port_q[s]}]),
      .entries_next     (entries_next[s]),
      .merge_next       (merge_next[s]),
      .rate_next        (rate_next[s])
    );
  end

  // decision and notice registers
  for (genvar p = 0; p < 4; p++) begin : g_decision
    logic        valid_q;
    logic [15:0] data_q;
    logic [3:0]  lane_valid_q;
    logic [2:0]  port_q;
    logic [7:0]  len_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        lane_valid_q <= 4'd0;
      end else begin
        valid_q <= decided[p];
        lane_valid_q <= decided[p] ? cand_slice[p] : 4'd0;
      end
    end

    // data fields are zero without a decision, so nothing unknown leaves after reset
    always_ff @(posedge clk) begin
      data_q <= decision[p];
      port_q <= decided[p] ? cand_port[p][2:0] : 3'd0;
      len_q <= decided[p] ? cand_len[p] : 8'd0;
    end

    assign dec_valid[p] = valid_q;
    assign dec_data[16*p +: 16] = data_q;

    // The four lanes of a pipeline share its port, kind and length registers, since only
    // the lane of the port's slice is valid.
    for (genvar s = 0; s < 4; s++) begin : g_lane
      assign dn_valid[4*s + p] = lane_valid_q[s];
      assign dn_port[3*(4*s + p) +: 3] = port_q;
      assign dn_ct[4*s + p] = data_q[0];
      assign dn_len[8*(4*s + p) +: 8] = len_q;
    end
  end

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

endmodule
