module elig_order
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2)
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [3:0]                    decided,
  input  logic [3:0]                    cut_through,
  input  logic [3:0]                    take,
  input  logic [3:0]                    cand_valid,
  input  logic [3:0][4:0]               cand_port,
  input  logic [3:0][NEED_WIDTH-1:0]    cand_need,
  input  logic [3:0][4:0]               cand_rate,
  input  logic [3:0][NEED_WIDTH-1:0]    kept_need,
  input  logic [3:0][4:0]               kept_rate,
  input  logic [3:0]                    head_valid,
  input  logic [3:0][4:0]               head_port,
  input  logic [3:0][NEED_WIDTH-1:0]    head_need,
  input  logic [3:0][4:0]               head_rate,
  output logic [3:0][3:0]               ahead_port,
  output logic [3:0][3:0][1:0]          pair_entries,
  output logic [3:0][3:0][NEED_WIDTH:0] pair_need,
  output logic [3:0][3:0][5:0]          pair_rate
);

  function automatic logic [3:0] served_first(input int p, input int q);
    served_first = '0;
    for (int step = 1; step <= (p - q + 4) % 4; step++) begin
      served_first[(q + step) % 4] = 1'b1;
    end
  endfunction

  logic [3:0]                 rotation;
  logic [3:0]                 rotation_next;
  logic                       advance;
  logic [3:0][NEED_WIDTH:0]   need_both;
  logic [3:0][5:0]            rate_both;

  // rotation pointer, one-hot
  assign advance = |decided;
  assign rotation_next = {rotation[2:0], rotation[3]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 4'b0001;
    end else if (advance) begin
      rotation <= rotation_next;
    end
  end

  // the leaving candidate's pending grant and the new one's claim, for one operand
  for (genvar p = 0; p < 4; p++) begin : g_both
    assign need_both[p] = (NEED_WIDTH + 1)'(cand_need[p]) + (NEED_WIDTH + 1)'(head_need[p]);
    assign rate_both[p] = 6'(cand_rate[p]) + 6'(head_rate[p]);
  end

  // Pair relations and operands of the next cycle's candidates, kept in registers so
  // that the claim stage starts from them. Each is formed for the four ways the two
  // candidate registers can load and for both rotations, and the late decisions only
  // pick one. Candidate q is charged for p with p's grant of this cycle when that is
  // for q's next slice, and with p's next claim when p is ahead of q in that slice. A
  // waiting p's next claim is the one re-formed with this cycle's speeds.
  for (genvar q = 0; q < 4; q++) begin : g_candidate
    for (genvar p = 0; p < 4; p++) begin : g_other
      if (p == q) begin : g_self
        assign ahead_port[q][p] = 1'b0;
        assign pair_entries[q][p] = '0;
        assign pair_need[q][p] = '0;
        assign pair_rate[q][p] = '0;
      end else begin : g_pair
        // p is served before q while the pointer lies after q, up to p going round
        localparam logic [3:0] SERVED_FIRST = served_first(p, q);

        logic [3:0]              same_slice;
        logic [3:0]              same_port;
        logic                    higher;
        logic                    higher_next;
        logic [1:0]              choice;
        logic                    higher_chosen;
        logic                    ahead_kept;
        logic                    ahead_loaded;
        logic                    grant_chosen;
        logic                    pick_both;
        logic                    pick_grant;
        logic                    pick_kept;
        logic                    pick_head;
        logic                    port_q;
        logic [1:0]              entries_q;
        logic [NEED_WIDTH:0]     need_q;
        logic [5:0]              rate_q;

        // index bit 1 selects the head of pipeline p, bit 0 the head of pipeline q
        assign same_slice[0] = cand_valid[p] && cand_valid[q] && (cand_port[p][4:3] == cand_port[q][4:3]);
        assign same_slice[1] = cand_valid[p] && head_valid[q] && (cand_port[p][4:3] == head_port[q][4:3]);
        assign same_slice[2] = head_valid[p] && cand_valid[q] && (head_port[p][4:3] == cand_port[q][4:3]);
        assign same_slice[3] = head_valid[p] && head_valid[q] && (head_port[p][4:3] == head_port[q][4:3]);
        assign same_port[0] = same_slice[0] && (cand_port[p][2:0] == cand_port[q][2:0]);
        assign same_port[1] = same_slice[1] && (cand_port[p][2:0] == head_port[q][2:0]);
        assign same_port[2] = same_slice[2] && (head_port[p][2:0] == cand_port[q][2:0]);
        assign same_port[3] = same_slice[3] && (head_port[p][2:0] == head_port[q][2:0]);

        assign higher = |(rotation & SERVED_FIRST);
        assign higher_next = |(rotation_next & SERVED_FIRST);

        assign choice = {take[p], take[q]};
        assign higher_chosen = advance ? higher_next : higher;

        // one pick of four operands, zero for none, and a grant implies a take
        assign ahead_kept = higher_chosen && same_slice[{1'b0, take[q]}];
        assign ahead_loaded = higher_chosen && same_slice[{1'b1, take[q]}];
        assign grant_chosen = cut_through[p] && same_slice[{1'b0, take[q]}];
        assign pick_both = grant_chosen && ahead_loaded;
        assign pick_grant = grant_chosen && !ahead_loaded;
        assign pick_kept = !take[p] && ahead_kept;
        assign pick_head = take[p] && ahead_loaded && !grant_chosen;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            port_q <= 1'b0;
            entries_q <= '0;
            need_q <= '0;
            rate_q <= '0;
          end else begin
            port_q <= higher_chosen && same_port[choice];
            entries_q <= {pick_both, pick_grant || pick_kept || pick_head};
            need_q <= ({(NEED_WIDTH + 1){pick_both}} & need_both[p])
                    | ({(NEED_WIDTH + 1){pick_grant}} & (NEED_WIDTH + 1)'(cand_need[p]))
                    | ({(NEED_WIDTH + 1){pick_kept}} & (NEED_WIDTH + 1)'(kept_need[p]))
                    | ({(NEED_WIDTH + 1){pick_head}} & (NEED_WIDTH + 1)'(head_need[p]));
            rate_q <= ({6{pick_both}} & rate_both[p]) | ({6{pick_grant}} & 6'(cand_rate[p]))
                    | ({6{pick_kept}} & 6'(kept_rate[p])) | ({6{pick_head}} & 6'(head_rate[p]));
          end
        end

        assign ahead_port[q][p] = port_q;
        assign pair_entries[q][p] = entries_q;
        assign pair_need[q][p] = need_q;
        assign pair_rate[q][p] = rate_q;
      end
    end
  end

endmodule
