module elig_slice_credit
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int ENTRY_WIDTH = $clog2(CT_ENTRIES + 1),
  localparam int MERGE_WIDTH = $clog2(CT_CELLS + 1),
  localparam int RATE_WIDTH = $clog2(RATE_LIMIT + 1)
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [3:0]                 grant,
  input  logic [3:0][NEED_WIDTH-1:0] cand_need,
  input  logic [3:0][4:0]            cand_rate,
  input  logic                       arrive,
  input  logic [2:0]                 arrive_rate_code,
  input  logic                       leave,
  input  logic [NEED_WIDTH-1:0]      leave_need,
  output logic [ENTRY_WIDTH-1:0]     entries_next,
  output logic [MERGE_WIDTH-1:0]     merge_next,
  output logic [RATE_WIDTH-1:0]      rate_next
);

  logic [ENTRY_WIDTH-1:0]     entries_free;
  logic [MERGE_WIDTH-1:0]     merge_free;
  logic [RATE_WIDTH-1:0]      rate_free;
  logic [3:0]                 pending_grant;
  logic [3:0][NEED_WIDTH-1:0] pending_need;
  logic [3:0][4:0]            pending_rate;
  logic [ENTRY_WIDTH-1:0]     pending_entries;
  logic [MERGE_WIDTH-1:0]     pending_merge;
  logic [RATE_WIDTH-1:0]      pending_rate_sum;
  logic [NEED_WIDTH-1:0]      returned_need;
  logic [4:0]                 returned_rate;

  // This cycle's grants are held, masked, for one cycle and taken from the free counts
  // in the next, so the sums stay out of the claim loop. The candidate registers are
  // charged with the same grants as they load, so the claim stage still judges on the
  // exact state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_grant <= 4'd0;
      pending_need <= '0;
      pending_rate <= '0;
    end else begin
      pending_grant <= grant;
      for (int q = 0; q < 4; q++) begin
        pending_need[q] <= grant[q] ? cand_need[q] : '0;
        pending_rate[q] <= grant[q] ? cand_rate[q] : '0;
      end
    end
  end

  // Granted sums never exceed the free counts they come out of, so the narrow sums are exact.
  assign pending_entries = ENTRY_WIDTH'(pending_grant[0]) + ENTRY_WIDTH'(pending_grant[1])
                         + ENTRY_WIDTH'(pending_grant[2]) + ENTRY_WIDTH'(pending_grant[3]);
  assign pending_merge = MERGE_WIDTH'(pending_need[0]) + MERGE_WIDTH'(pending_need[1])
                       + MERGE_WIDTH'(pending_need[2]) + MERGE_WIDTH'(pending_need[3]);
  assign pending_rate_sum = RATE_WIDTH'(pending_rate[0]) + RATE_WIDTH'(pending_rate[1])
                          + RATE_WIDTH'(pending_rate[2]) + RATE_WIDTH'(pending_rate[3]);

  // returned by this cycle's notices
  assign returned_need = leave ? leave_need : '0;
  assign returned_rate = arrive ? (5'd1 << arrive_rate_code) : 5'd0;

  // the next counts are read ahead by the candidate registers
  assign entries_next = entries_free + ENTRY_WIDTH'(arrive) - pending_entries;
  assign merge_next = merge_free + MERGE_WIDTH'(returned_need) - pending_merge;
  assign rate_next = rate_free + RATE_WIDTH'(returned_rate) - pending_rate_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entries_free <= ENTRY_WIDTH'(CT_ENTRIES);
      merge_free <= MERGE_WIDTH'(CT_CELLS);
      rate_free <= RATE_WIDTH'(RATE_LIMIT);
    end else begin
      entries_free <= entries_next;
      merge_free <= merge_next;
      rate_free <= rate_next;
    end
  end

endmodule
