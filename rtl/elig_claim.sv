module elig_claim
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int ENTRY_WIDTH = $clog2(CT_ENTRIES + 1),
  localparam int MERGE_WIDTH = $clog2(CT_CELLS + 1),
  localparam int RATE_WIDTH = $clog2(RATE_LIMIT + 1)
) (
  input  logic                            ct_enable,
  input  logic                            above_threshold,
  input  logic [3:0]                      cand_valid,
  input  logic [3:0][31:0]                cand_onehot,
  input  logic [3:0][3:0]                 cand_slice,
  input  logic [3:0][NEED_WIDTH-1:0]      cand_need,
  input  logic [3:0][4:0]                 cand_rate,
  input  logic [3:0]                      cand_speed_ok,
  input  logic [31:0]                     port_claim,
  input  logic [31:0]                     port_queued,
  input  logic [31:0][11:0]               sequence_base,
  input  logic [31:0][3:0]                sequence_pending,
  input  logic [3:0][ENTRY_WIDTH-1:0]     entries_free,
  input  logic [3:0][MERGE_WIDTH-1:0]     merge_free,
  input  logic [3:0][RATE_WIDTH-1:0]      rate_free,
  input  logic [3:0][3:0]                 pending_grant,
  input  logic [3:0][3:0][NEED_WIDTH-1:0] pending_need,
  input  logic [3:0][3:0][4:0]            pending_rate,
  input  logic [3:0][3:0]                 ahead_slice,
  input  logic [3:0][3:0]                 ahead_port,
  output logic [3:0]                      lead,
  output logic [3:0]                      decided,
  output logic [3:0]                      cut_through,
  output logic [3:0]                      store_forward,
  output logic [3:0][15:0]                decision
);

  localparam int MERGE_ROOM_WIDTH = NEED_WIDTH + 4;
  localparam int RATE_ROOM_WIDTH = 9;
  localparam int ENTRY_ROOM_WIDTH = ENTRY_WIDTH + 2;

  logic [3:0] entry_free;
  logic [3:0] refused;
  logic [3:0] yielded;
  logic [3:0] early_stored;

  // Later requests for a port wait while its first request waits for a table entry, and
  // are stored behind a decided one. The forms are flattened so that the late merge and
  // rate verdicts pass few gates.
  assign yielded = refused | entry_free;

  for (genvar q = 0; q < 4; q++) begin : g_candidate
    logic [3:0]                  slice;
    logic [3:0]                  ahead;
    logic [MERGE_WIDTH-1:0]      merge_own;
    logic [RATE_WIDTH-1:0]       rate_own;
    logic [ENTRY_WIDTH-1:0]      entries_own;
    logic [3:0]                  grant_own;
    logic [3:0][NEED_WIDTH-1:0]  need_own;
    logic [3:0][4:0]             rate_pending_own;
    logic [3:0][NEED_WIDTH-1:0]  ahead_need;
    logic [3:0][4:0]             ahead_rate;
    logic [MERGE_ROOM_WIDTH-1:0] merge_room;
    logic [RATE_ROOM_WIDTH-1:0]  rate_room;
    logic [ENTRY_ROOM_WIDTH-1:0] entry_room;
    logic                        merge_short;
    logic                        rate_short;
    logic                        speed_ok;
    logic                        held;
    logic                        queued;
    logic                        ahead_cut;
    logic                        ahead_stored;
    logic [2:0]                  pending_count;
    logic [2:0]                  reason;
    logic [31:0]                 onehot;
    logic [11:0]                 sequence_read;
    logic [3:0]                  pending_read;
    logic [3:0][11:0]            sequence_choice;
    logic [1:0]                  sequence_offset;
    logic [11:0]                 sequence_number;

    assign slice = cand_slice[q];
    assign ahead = ahead_port[q];
    assign onehot = cand_onehot[q];

    // slice state, with last cycle's grants still to come off
    assign merge_own = ({MERGE_WIDTH{slice[0]}} & merge_free[0])
                     | ({MERGE_WIDTH{slice[1]}} & merge_free[1])
                     | ({MERGE_WIDTH{slice[2]}} & merge_free[2])
                     | ({MERGE_WIDTH{slice[3]}} & merge_free[3]);
    assign rate_own = ({RATE_WIDTH{slice[0]}} & rate_free[0])
                    | ({RATE_WIDTH{slice[1]}} & rate_free[1])
                    | ({RATE_WIDTH{slice[2]}} & rate_free[2])
                    | ({RATE_WIDTH{slice[3]}} & rate_free[3]);
    assign entries_own = ({ENTRY_WIDTH{slice[0]}} & entries_free[0])
                       | ({ENTRY_WIDTH{slice[1]}} & entries_free[1])
                       | ({ENTRY_WIDTH{slice[2]}} & entries_free[2])
                       | ({ENTRY_WIDTH{slice[3]}} & entries_free[3]);
    assign grant_own = ({4{slice[0]}} & pending_grant[0]) | ({4{slice[1]}} & pending_grant[1])
                     | ({4{slice[2]}} & pending_grant[2]) | ({4{slice[3]}} & pending_grant[3]);

    for (genvar p = 0; p < 4; p++) begin : g_operand
      assign need_own[p] = ({NEED_WIDTH{slice[0]}} & pending_need[0][p])
                         | ({NEED_WIDTH{slice[1]}} & pending_need[1][p])
                         | ({NEED_WIDTH{slice[2]}} & pending_need[2][p])
                         | ({NEED_WIDTH{slice[3]}} & pending_need[3][p]);
      assign rate_pending_own[p] = ({5{slice[0]}} & pending_rate[0][p])
                                 | ({5{slice[1]}} & pending_rate[1][p])
                                 | ({5{slice[2]}} & pending_rate[2][p])
                                 | ({5{slice[3]}} & pending_rate[3][p]);
      assign ahead_need[p] = ahead_slice[q][p] ? cand_need[p] : '0;
      assign ahead_rate[p] = ahead_slice[q][p] ? cand_rate[p] : '0;
    end

    // Room left after the candidate, the higher-priority candidates of its slice and the
    // pending grants. Each is one signed sum, so only its sign bit is needed.
    assign merge_room = MERGE_ROOM_WIDTH'(merge_own) - MERGE_ROOM_WIDTH'(cand_need[q])
                      - MERGE_ROOM_WIDTH'(ahead_need[0]) - MERGE_ROOM_WIDTH'(ahead_need[1])
                      - MERGE_ROOM_WIDTH'(ahead_need[2]) - MERGE_ROOM_WIDTH'(ahead_need[3])
                      - MERGE_ROOM_WIDTH'(need_own[0]) - MERGE_ROOM_WIDTH'(need_own[1])
                      - MERGE_ROOM_WIDTH'(need_own[2]) - MERGE_ROOM_WIDTH'(need_own[3]);
    assign rate_room = RATE_ROOM_WIDTH'(rate_own) - RATE_ROOM_WIDTH'(cand_rate[q])
                     - RATE_ROOM_WIDTH'(ahead_rate[0]) - RATE_ROOM_WIDTH'(ahead_rate[1])
                     - RATE_ROOM_WIDTH'(ahead_rate[2]) - RATE_ROOM_WIDTH'(ahead_rate[3])
                     - RATE_ROOM_WIDTH'(rate_pending_own[0]) - RATE_ROOM_WIDTH'(rate_pending_own[1])
                     - RATE_ROOM_WIDTH'(rate_pending_own[2]) - RATE_ROOM_WIDTH'(rate_pending_own[3]);
    assign entry_room = ENTRY_ROOM_WIDTH'(entries_own) - ENTRY_ROOM_WIDTH'(1)
                      - ENTRY_ROOM_WIDTH'(ahead_slice[q][0]) - ENTRY_ROOM_WIDTH'(ahead_slice[q][1])
                      - ENTRY_ROOM_WIDTH'(ahead_slice[q][2]) - ENTRY_ROOM_WIDTH'(ahead_slice[q][3])
                      - ENTRY_ROOM_WIDTH'(grant_own[0]) - ENTRY_ROOM_WIDTH'(grant_own[1])
                      - ENTRY_ROOM_WIDTH'(grant_own[2]) - ENTRY_ROOM_WIDTH'(grant_own[3]);
    assign merge_short = merge_room[MERGE_ROOM_WIDTH-1];
    assign rate_short = rate_room[RATE_ROOM_WIDTH-1];
    assign entry_free[q] = !entry_room[ENTRY_ROOM_WIDTH-1];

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
    // judgement, and the late same-cycle offset only picks one of four sums.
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

    for (genvar step = 0; step < 4; step++) begin : g_step
      assign sequence_choice[step] = sequence_read + 12'(pending_count + 3'(step));
    end

    assign sequence_offset = 2'(ahead[0] && store_forward[0]) + 2'(ahead[1] && store_forward[1])
                           + 2'(ahead[2] && store_forward[2]) + 2'(ahead[3] && store_forward[3]);

    // An and-or pick rather than a multiplexer, which synthesis would fold back into
    // one adder behind the late offset.
    assign sequence_number = ({12{sequence_offset == 2'd0}} & sequence_choice[0])
                           | ({12{sequence_offset == 2'd1}} & sequence_choice[1])
                           | ({12{sequence_offset == 2'd2}} & sequence_choice[2])
                           | ({12{sequence_offset == 2'd3}} & sequence_choice[3]);
    assign decision[q] = cut_through[q] ? 16'd1 : {sequence_number, reason, 1'b0};
  end

endmodule
