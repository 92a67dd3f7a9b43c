module elig_claim
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int ENTRY_WIDTH = $clog2(CT_ENTRIES + 1),
  localparam int RATE_WIDTH = $clog2(RATE_LIMIT + 1),
  localparam int ENTRY_BASE_WIDTH = ENTRY_WIDTH + 1,
  localparam int MERGE_BASE_WIDTH = NEED_WIDTH + 2,
  localparam int RATE_BASE_WIDTH = RATE_WIDTH + 2
) (
  input  logic                              ct_enable,
  input  logic                              above_threshold,
  input  logic [3:0]                        cand_valid,
  input  logic [3:0][31:0]                  cand_onehot,
  input  logic [3:0]                        cand_speed_ok,
  input  logic [31:0]                       port_claim,
  input  logic [31:0]                       port_queued,
  input  logic [31:0][11:0]                 sequence_base,
  input  logic [31:0][3:0]                  sequence_pending,
  input  logic [3:0][ENTRY_BASE_WIDTH-1:0]  entry_base,
  input  logic [3:0][MERGE_BASE_WIDTH-1:0]  merge_base,
  input  logic [3:0][RATE_BASE_WIDTH-1:0]   rate_base,
  input  logic [3:0][3:0][1:0]              pair_entries,
  input  logic [3:0][3:0][NEED_WIDTH:0]     pair_need,
  input  logic [3:0][3:0][5:0]              pair_rate,
  input  logic [3:0][3:0]                   ahead_port,
  output logic [3:0]                        lead,
  output logic [3:0]                        decided,
  output logic [3:0]                        cut_through,
  output logic [3:0]                        store_forward,
  output logic [3:0][15:0]                  decision
);

  localparam int ENTRY_ROOM_WIDTH = ENTRY_WIDTH + 2;
  localparam int MERGE_ROOM_WIDTH = NEED_WIDTH + 4;
  localparam int RATE_ROOM_WIDTH = RATE_WIDTH + 4;

  logic [3:0] entry_free;
  logic [3:0] refused;
  logic [3:0] yielded;
  logic [3:0] early_stored;

  // Later requests for a port wait while its first request waits for a table entry, and
  // are stored behind a decided one. The forms are flattened so that the late merge and
  // rate verdicts pass few gates.
  assign yielded = refused | entry_free;

  for (genvar q = 0; q < 4; q++) begin : g_candidate
    logic [3:0]                  ahead;
    logic [31:0]                 onehot;
    logic [ENTRY_ROOM_WIDTH-1:0] entry_room;
    logic [MERGE_ROOM_WIDTH-1:0] merge_room;
    logic [RATE_ROOM_WIDTH-1:0]  rate_room;
    logic                        merge_short;
    logic                        rate_short;
    logic                        speed_ok;
    logic                        held;
    logic                        queued;
    logic                        ahead_cut;
    logic                        ahead_stored;
    logic [2:0]                  reason;
    logic [11:0]                 sequence_read;
    logic [3:0]                  pending_read;
    logic [2:0]                  pending_count;
    logic [8:0]                  sequence_up;
    logic [3:0][3:0]             sequence_low;
    logic [3:0]                  low_chosen;
    logic [3:0]                  ahead_stored_each;
    logic [1:0]                  offset_count;
    logic [3:0]                  offset;
    logic [11:0]                 sequence_number;

    assign ahead = ahead_port[q];
    assign onehot = cand_onehot[q];

    // Room left after the candidate, the higher-priority candidates of its slice and the
    // pending grants, from bases and pair operands that were formed as the registers
    // loaded. Each is one signed sum, so only its sign bit is needed.
    assign entry_room = ENTRY_ROOM_WIDTH'(signed'(entry_base[q]))
                      - ENTRY_ROOM_WIDTH'(pair_entries[q][0]) - ENTRY_ROOM_WIDTH'(pair_entries[q][1])
                      - ENTRY_ROOM_WIDTH'(pair_entries[q][2]) - ENTRY_ROOM_WIDTH'(pair_entries[q][3]);
    assign merge_room = MERGE_ROOM_WIDTH'(signed'(merge_base[q]))
                      - MERGE_ROOM_WIDTH'(pair_need[q][0]) - MERGE_ROOM_WIDTH'(pair_need[q][1])
                      - MERGE_ROOM_WIDTH'(pair_need[q][2]) - MERGE_ROOM_WIDTH'(pair_need[q][3]);
    assign rate_room = RATE_ROOM_WIDTH'(signed'(rate_base[q]))
                     - RATE_ROOM_WIDTH'(pair_rate[q][0]) - RATE_ROOM_WIDTH'(pair_rate[q][1])
                     - RATE_ROOM_WIDTH'(pair_rate[q][2]) - RATE_ROOM_WIDTH'(pair_rate[q][3]);
    assign entry_free[q] = !entry_room[ENTRY_ROOM_WIDTH-1];
    assign merge_short = merge_room[MERGE_ROOM_WIDTH-1];
    assign rate_short = rate_room[RATE_ROOM_WIDTH-1];

    // port state
    assign speed_ok = cand_speed_ok[q];
    assign held = |(onehot & port_claim);
    assign queued = |(onehot & port_queued);

    // judgement
    assign lead[q] = !(|ahead);
    assign refused[q] = !ct_enable || !speed_ok || queued || above_threshold || held
                      || merge_short || rate_short;
    assign early_stored[q] = !lead[q] && (entry_free[q] || (|(ahead & entry_free)));
    assign decided[q] = cand_valid[q] && (yielded[q] || (|(ahead & yielded)));
    assign cut_through[q] = cand_valid[q] && lead[q] && !refused[q] && entry_free[q];
    assign store_forward[q] = cand_valid[q] && (refused[q] || (|(ahead & refused)) || early_stored[q]);
    assign ahead_cut = |(ahead & lead & entry_free & ~refused);
    assign ahead_stored = (|(ahead & refused)) || (|(ahead & early_stored));

    // first failed condition in the order of the reason table
    always_comb begin
      if (!ct_enable) begin
        reason = REASON_DISABLED;
      end else if (!speed_ok) begin
        reason = REASON_SPEED;
      end else if (queued || ahead_stored) begin
        reason = REASON_QUEUED;
      end else if (above_threshold) begin
        reason = REASON_THRESHOLD;
      end else if (held || ahead_cut) begin
        reason = REASON_HELD;
      end else if (merge_short) begin
        reason = REASON_MERGE;
      end else if (rate_short) begin
        reason = REASON_RATE;
      end else begin
        reason = REASON_NONE;
      end
    end

    // The port's sequence number and its pending decisions are read beside the
    // judgement, and the late same-cycle offset only picks one of four low sums.
    always_comb begin
      sequence_read = '0;
      pending_read = '0;
      for (int port = 0; port < 32; port++) begin
        sequence_read = sequence_read | ({12{onehot[port]}} & sequence_base[port]);
        pending_read = pending_read | ({4{onehot[port]}} & sequence_pending[port]);
      end
    end

    assign pending_count = 3'(pending_read[0]) + 3'(pending_read[1]) + 3'(pending_read[2])
                         + 3'(pending_read[3]);

    // the small sums enter the low three bits, and their carry picks the upper bits
    assign sequence_up = sequence_read[11:3] + 9'd1;

    for (genvar step = 0; step < 4; step++) begin : g_step
      assign sequence_low[step] = {1'b0, sequence_read[2:0]} + 4'(pending_count) + 4'(step);
    end

    // The offset counts the higher-priority stores of the same cycle, and is formed
    // one-hot so that it picks a sum directly.
    assign ahead_stored_each = ahead & store_forward;

    assign offset_count = 2'(ahead_stored_each[0]) + 2'(ahead_stored_each[1]) + 2'(ahead_stored_each[2])
                        + 2'(ahead_stored_each[3]);
    assign offset = 4'd1 << offset_count;

    always_comb begin
      low_chosen = '0;
      for (int step = 0; step < 4; step++) begin
        low_chosen = low_chosen | ({4{offset[step]}} & sequence_low[step]);
      end
    end

    assign sequence_number = {low_chosen[3] ? sequence_up : sequence_read[11:3], low_chosen[2:0]};

    // the word is zero without a decision
    assign decision[q] = {{12{store_forward[q]}} & sequence_number, {3{store_forward[q]}} & reason,
                          cut_through[q]};
  end

endmodule
