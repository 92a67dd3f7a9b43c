module elig_port
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2)
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [3:0]                 hit,
  input  logic [3:0]                 lead,
  input  logic [3:0]                 cut_through,
  input  logic [3:0]                 store_forward,
  input  logic [3:0][NEED_WIDTH-1:0] cand_need,
  input  logic [3:0][2:0]            cand_rate_code,
  input  logic                       leave_ct,
  input  logic                       leave_saf,
  output logic                       claim,
  output logic                       busy,
  output logic [11:0]                sequence_base,
  output logic [3:0]                 sequence_pending,
  output logic [NEED_WIDTH-1:0]      need,
  output logic [2:0]                 rate_code
);

  logic [12:0]           saf_count;
  logic [2:0]            pending_count;
  logic [4:0]            count_low;
  logic [9:0]            count_down;
  logic [9:0]            count_up;
  logic [9:0]            count_high;
  logic [12:0]           settled_count;
  logic [3:0]            sequence_low;
  logic [8:0]            sequence_up;
  logic [8:0]            sequence_high;
  logic [11:0]           settled_sequence;
  logic                  count_many;
  logic                  count_one;
  logic                  settled_busy;
  logic                  touched;
  logic                  open;
  logic [3:0]            first;
  logic [NEED_WIDTH-1:0] first_need;
  logic [2:0]            first_rate_code;
  logic                  state_clk;
  logic                  packet_clk;

  // This cycle's store-and-forward decisions are only recorded, one bit per pipeline,
  // and added to the count and the sequence number in the next cycle, which keeps the
  // adders out of the claim loop. The busy flag and the sequence read include them.
  assign pending_count = 3'(sequence_pending[0]) + 3'(sequence_pending[1])
                       + 3'(sequence_pending[2]) + 3'(sequence_pending[3]);

  // The count has one bit more than the sequence number, since all 4,096 numbers can
  // be in use at once.
  // The small change enters the low three bits, and the upper bits only pick a
  // precomputed neighbour with an and-or, which synthesis does not fold back into one
  // adder behind the carry.
  assign count_low = {2'b0, saf_count[2:0]} + {2'b0, pending_count} - {4'b0, leave_saf};
  assign count_down = saf_count[12:3] - 10'd1;
  assign count_up = saf_count[12:3] + 10'd1;
  assign count_high = ({10{count_low[4]}} & count_down)
                    | ({10{!count_low[4] && count_low[3]}} & count_up)
                    | ({10{!count_low[4] && !count_low[3]}} & saf_count[12:3]);
  assign settled_count = {count_high, count_low[2:0]};
  assign sequence_low = {1'b0, sequence_base[2:0]} + {1'b0, pending_count};
  assign sequence_up = sequence_base[11:3] + 9'd1;
  assign sequence_high = ({9{sequence_low[3]}} & sequence_up) | ({9{!sequence_low[3]}} & sequence_base[11:3]);
  assign settled_sequence = {sequence_high, sequence_low[2:0]};

  // The busy flag follows the settled count without waiting for its adder. A leave
  // never finds the count at zero, so one packet left over is enough.
  assign count_many = (saf_count > 13'd1) || (pending_count > 3'd1)
                    || ((saf_count != 13'd0) && (pending_count != 3'd0));
  assign count_one = ((saf_count == 13'd1) && (pending_count == 3'd0))
                   || ((saf_count == 13'd0) && (pending_count == 3'd1));
  assign settled_busy = count_many || (count_one && !leave_saf);

  // clocked only when a candidate, a leave notice or a pending decision names the port
  assign touched = (|hit) || leave_ct || leave_saf || (|sequence_pending) || !reset_n;

  cta_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (touched),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n) begin
      claim <= 1'b0;
      busy <= 1'b0;
      saf_count <= 13'd0;
      sequence_base <= 12'd0;
      sequence_pending <= 4'd0;
    end else begin
      claim <= (claim && !leave_ct) || (|(hit & cut_through));
      busy <= (|(hit & store_forward)) || settled_busy;
      saf_count <= settled_count;
      sequence_base <= settled_sequence;
      sequence_pending <= hit & store_forward;
    end
  end

  // The open packet's need and rate are dead while the port is unclaimed, so they are
  // loaded from the port's first candidate in every such cycle. Only that candidate can
  // cut through, and the enable does not wait for the decision.
  assign open = !claim && (|hit);
  assign first = hit & lead;

  always_comb begin
    first_need = '0;
    first_rate_code = '0;
    for (int q = 0; q < 4; q++) begin
      first_need = first_need | ({NEED_WIDTH{first[q]}} & cand_need[q]);
      first_rate_code = first_rate_code | ({3{first[q]}} & cand_rate_code[q]);
    end
  end

  cta_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (open),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    need <= first_need;
    rate_code <= first_rate_code;
  end

endmodule
