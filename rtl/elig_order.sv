module elig_order (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0]      decided,
  input  logic [3:0]      take,
  input  logic [3:0]      cand_valid,
  input  logic [3:0][4:0] cand_port,
  input  logic [3:0]      head_valid,
  input  logic [3:0][4:0] head_port,
  output logic [3:0][3:0] ahead_slice,
  output logic [3:0][3:0] ahead_port
);

  logic [1:0]      rotation;
  logic [1:0]      rotation_next;
  logic            advance;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] rank_next;

  // rotation pointer
  assign advance = |decided;
  assign rotation_next = rotation + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 2'd0;
    end else if (advance) begin
      rotation <= rotation_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rank
    assign rank[p] = 2'(p) - rotation;
    assign rank_next[p] = 2'(p) - rotation_next;
  end

  // Pair relations of the next cycle's candidates, kept in registers so that the claim
  // stage starts from them. Each is formed for the four ways the two candidate registers
  // can load and for both rotations, and the late decisions only pick one.
  for (genvar q = 0; q < 4; q++) begin : g_candidate
    for (genvar p = 0; p < 4; p++) begin : g_other
      if (p == q) begin : g_self
        assign ahead_slice[q][p] = 1'b0;
        assign ahead_port[q][p] = 1'b0;
      end else begin : g_pair
        logic [3:0] same_slice;
        logic [3:0] same_port;
        logic       higher;
        logic       higher_next;
        logic [1:0] choice;
        logic       higher_chosen;
        logic       slice_q;
        logic       port_q;

        // index bit 1 selects the head of pipeline p, bit 0 the head of pipeline q
        assign same_slice[0] = cand_valid[p] && cand_valid[q] && (cand_port[p][4:3] == cand_port[q][4:3]);
        assign same_slice[1] = cand_valid[p] && head_valid[q] && (cand_port[p][4:3] == head_port[q][4:3]);
        assign same_slice[2] = head_valid[p] && cand_valid[q] && (head_port[p][4:3] == cand_port[q][4:3]);
        assign same_slice[3] = head_valid[p] && head_valid[q] && (head_port[p][4:3] == head_port[q][4:3]);
        assign same_port[0] = same_slice[0] && (cand_port[p][2:0] == cand_port[q][2:0]);
        assign same_port[1] = same_slice[1] && (cand_port[p][2:0] == head_port[q][2:0]);
        assign same_port[2] = same_slice[2] && (head_port[p][2:0] == cand_port[q][2:0]);
        assign same_port[3] = same_slice[3] && (head_port[p][2:0] == head_port[q][2:0]);
        assign higher = (rank[p] < rank[q]);
        assign higher_next = (rank_next[p] < rank_next[q]);

        assign choice = {take[p], take[q]};
        assign higher_chosen = advance ? higher_next : higher;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            slice_q <= 1'b0;
            port_q <= 1'b0;
          end else begin
            slice_q <= higher_chosen && same_slice[choice];
            port_q <= higher_chosen && same_port[choice];
          end
        end

        assign ahead_slice[q][p] = slice_q;
        assign ahead_port[q][p] = port_q;
      end
    end
  end

endmodule
