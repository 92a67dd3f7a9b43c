module miter
  import cta_pkg::*;
(
  input logic            clk,
  input logic            reset_n,
  input logic [3:0]      hit,
  input logic [3:0]      lead,
  input logic [3:0]      cut_through,
  input logic [3:0]      store_forward,
  input logic [3:0][6:0] cand_need,
  input logic [3:0][2:0] cand_rate_code,
  input logic            leave_ct,
  input logic            leave_saf
);

  logic        gated_claim, open_claim;
  logic        gated_busy, open_busy;
  logic [11:0] gated_base, open_base;
  logic [3:0]  gated_pending, open_pending;
  logic [6:0]  gated_need, open_need;
  logic [2:0]  gated_rate, open_rate;
  logic [12:0] gated_count, open_count;
  logic [2:0]  gated_pending_count, open_pending_count;
  logic [13:0] outstanding;
  logic        reset_seen = 1'b0;

  elig_port_gated u_gated (
    .clk, .reset_n, .scan_en(1'b0), .hit, .lead, .cut_through, .store_forward, .cand_need, .cand_rate_code,
    .leave_ct, .leave_saf, .claim(gated_claim), .busy(gated_busy), .sequence_base(gated_base),
    .sequence_pending(gated_pending), .need(gated_need), .rate_code(gated_rate), .saf_count_o(gated_count),
    .pending_count_o(gated_pending_count)
  );

  elig_port_open u_open (
    .clk, .reset_n, .scan_en(1'b0), .hit, .lead, .cut_through, .store_forward, .cand_need, .cand_rate_code,
    .leave_ct, .leave_saf, .claim(open_claim), .busy(open_busy), .sequence_base(open_base),
    .sequence_pending(open_pending), .need(open_need), .rate_code(open_rate), .saf_count_o(open_count),
    .pending_count_o(open_pending_count)
  );

  assign outstanding = 14'(gated_count) + 14'(gated_pending_count);

  always @(posedge clk) reset_seen <= reset_seen || !reset_n;

  always @(*) begin
    if (!reset_seen) assume (!reset_n);

    // the partition's interface: a store-and-forward leave is for a counted packet, and at most 4,096 are out
`ifndef FREE_LEAVES
    if (reset_n && leave_saf) assume (outstanding != 14'd0);
`endif
    if (reset_n) assume (outstanding + 14'($countones(hit & store_forward)) <= 14'd4096);

    if (reset_seen) begin
      assert (gated_claim == open_claim && gated_busy == open_busy);
      assert (gated_base == open_base && gated_pending == open_pending && gated_count == open_count);
      assert (outstanding <= 14'd4096);
      assert (gated_busy == (gated_count != 13'd0 || gated_pending != 4'd0));
`ifdef IDLE_COVER
      cover (reset_n && gated_count == 13'd2 && !(|hit) && !leave_ct && !leave_saf);
`endif
    end
  end

endmodule
