module elig_candidate
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int ENTRY_WIDTH = $clog2(CT_ENTRIES + 1),
  localparam int MERGE_WIDTH = $clog2(CT_CELLS + 1),
  localparam int RATE_WIDTH = $clog2(RATE_LIMIT + 1),
  localparam int TERM_WIDTH = NEED_WIDTH + 17,
  localparam int ENTRY_BASE_WIDTH = ENTRY_WIDTH + 1,
  localparam int MERGE_BASE_WIDTH = NEED_WIDTH + 2,
  localparam int RATE_BASE_WIDTH = RATE_WIDTH + 2
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            take,
  input  logic                            granted,
  input  logic                            head_valid,
  input  logic [15:0]                     head_desc,
  input  logic [7:0][2:0]                 ig_speed,
  input  logic [31:0][2:0]                eg_speed,
  input  logic [3:0][ENTRY_WIDTH-1:0]     entries_next,
  input  logic [3:0][MERGE_WIDTH-1:0]     merge_next,
  input  logic [3:0][RATE_WIDTH-1:0]      rate_next,
  output logic [4:0]                      head_port,
  output logic [NEED_WIDTH-1:0]           head_need,
  output logic [4:0]                      head_rate,
  output logic [NEED_WIDTH-1:0]           kept_need,
  output logic [4:0]                      kept_rate,
  output logic                            cand_valid,
  output logic [4:0]                      cand_port,
  output logic [31:0]                     cand_onehot,
  output logic [3:0]                      cand_slice,
  output logic [7:0]                      cand_len,
  output logic [NEED_WIDTH-1:0]           cand_need,
  output logic [4:0]                      cand_rate,
  output logic [2:0]                      cand_rate_code,
  output logic                            cand_speed_ok,
  output logic [ENTRY_BASE_WIDTH-1:0]     entry_base,
  output logic [MERGE_BASE_WIDTH-1:0]     merge_base,
  output logic [RATE_BASE_WIDTH-1:0]      rate_base
);

  logic [TERM_WIDTH-1:0]       head_terms;
  logic [TERM_WIDTH-1:0]       kept_terms;
  logic [2:0]                  cand_iport;
  logic [7:0]                  len;
  logic [2:0]                  rate_code;
  logic                        speed_ok;
  logic [7:0]                  unused_kept_len;
  logic [4:0]                  unused_kept_port;
  logic [2:0]                  kept_rate_code;
  logic                        kept_speed_ok;
  logic [3:0]                  slice;
  logic                        same_slice;
  logic                        charged;
  logic [ENTRY_WIDTH-1:0]      entries_kept;
  logic [ENTRY_WIDTH-1:0]      entries_loaded;
  logic [MERGE_WIDTH-1:0]      merge_kept;
  logic [MERGE_WIDTH-1:0]      merge_loaded;
  logic [RATE_WIDTH-1:0]       rate_kept;
  logic [RATE_WIDTH-1:0]       rate_loaded;
  logic [ENTRY_BASE_WIDTH-1:0] entry_base_kept;
  logic [ENTRY_BASE_WIDTH-1:0] entry_base_loaded;
  logic [ENTRY_BASE_WIDTH-1:0] entry_base_charged;
  logic [MERGE_BASE_WIDTH-1:0] merge_base_kept;
  logic [MERGE_BASE_WIDTH-1:0] merge_base_loaded;
  logic [MERGE_BASE_WIDTH-1:0] merge_base_charged;
  logic [RATE_BASE_WIDTH-1:0]  rate_base_kept;
  logic [RATE_BASE_WIDTH-1:0]  rate_base_loaded;
  logic [RATE_BASE_WIDTH-1:0]  rate_base_charged;

  // The terms are formed with this cycle's speeds, for the head as it loads and for the
  // waiting candidate from its own descriptor, so that a speed write reaches every
  // descriptor still to be decided.
  elig_terms u_head_terms (
    .desc     (head_desc),
    .ig_speed (ig_speed),
    .eg_speed (eg_speed),
    .terms    (head_terms)
  );

  elig_terms u_kept_terms (
    .desc     ({cand_len, cand_iport, cand_port}),
    .ig_speed (ig_speed),
    .eg_speed (eg_speed),
    .terms    (kept_terms)
  );

  assign {speed_ok, rate_code, head_need, len, head_port} = head_terms;
  assign {kept_speed_ok, kept_rate_code, kept_need, unused_kept_len, unused_kept_port} = kept_terms;
  assign slice = 4'd1 << head_port[4:3];
  assign head_rate = 5'd1 << rate_code;
  assign kept_rate = 5'd1 << kept_rate_code;

  // The register holds by recirculation, not by a clock gate, because its enable is
  // the claim stage's own late decision. Port and slice codes are one-hot and zero
  // while the register is empty.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_onehot <= '0;
      cand_slice <= '0;
    end else if (take) begin
      cand_valid <= head_valid;
      cand_onehot <= head_valid ? (32'd1 << head_port) : 32'd0;
      cand_slice <= head_valid ? slice : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cand_port <= head_port;
      cand_iport <= head_desc[7:5];
      cand_len <= len;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cand_need <= head_need;
      cand_rate <= head_rate;
      cand_rate_code <= rate_code;
      cand_speed_ok <= speed_ok;
    end else begin
      cand_need <= kept_need;
      cand_rate <= kept_rate;
      cand_rate_code <= kept_rate_code;
      cand_speed_ok <= kept_speed_ok;
    end
  end

  // next cycle's slice counts, for the candidate kept and for the one loaded
  always_comb begin
    entries_kept = '0;
    entries_loaded = '0;
    merge_kept = '0;
    merge_loaded = '0;
    rate_kept = '0;
    rate_loaded = '0;
    for (int s = 0; s < 4; s++) begin
      entries_kept = entries_kept | ({ENTRY_WIDTH{cand_slice[s]}} & entries_next[s]);
      entries_loaded = entries_loaded | ({ENTRY_WIDTH{slice[s]}} & entries_next[s]);
      merge_kept = merge_kept | ({MERGE_WIDTH{cand_slice[s]}} & merge_next[s]);
      merge_loaded = merge_loaded | ({MERGE_WIDTH{slice[s]}} & merge_next[s]);
      rate_kept = rate_kept | ({RATE_WIDTH{cand_slice[s]}} & rate_next[s]);
      rate_loaded = rate_loaded | ({RATE_WIDTH{slice[s]}} & rate_next[s]);
    end
  end

  // Room bases: the slice's counts less the candidate's own claim as the register will
  // hold it, and less this cycle's grant of the leaving candidate when the new one is
  // for the same slice, since that grant is still pending when the new one is judged.
  assign same_slice = |(cand_slice & slice);
  assign charged = granted && same_slice;

  assign entry_base_kept = ENTRY_BASE_WIDTH'(entries_kept) - ENTRY_BASE_WIDTH'(1);
  assign entry_base_loaded = ENTRY_BASE_WIDTH'(entries_loaded) - ENTRY_BASE_WIDTH'(1);
  assign entry_base_charged = ENTRY_BASE_WIDTH'(entries_loaded) - ENTRY_BASE_WIDTH'(2);
  assign merge_base_kept = MERGE_BASE_WIDTH'(merge_kept) - MERGE_BASE_WIDTH'(kept_need);
  assign merge_base_loaded = MERGE_BASE_WIDTH'(merge_loaded) - MERGE_BASE_WIDTH'(head_need);
  assign merge_base_charged = MERGE_BASE_WIDTH'(merge_loaded) - MERGE_BASE_WIDTH'(head_need)
                            - MERGE_BASE_WIDTH'(cand_need);
  assign rate_base_kept = RATE_BASE_WIDTH'(rate_kept) - RATE_BASE_WIDTH'(kept_rate);
  assign rate_base_loaded = RATE_BASE_WIDTH'(rate_loaded) - RATE_BASE_WIDTH'(head_rate);
  assign rate_base_charged = RATE_BASE_WIDTH'(rate_loaded) - RATE_BASE_WIDTH'(head_rate)
                           - RATE_BASE_WIDTH'(cand_rate);

  // the late decision only picks one of three bases
  always_ff @(posedge clk) begin
    if (!take) begin
      entry_base <= entry_base_kept;
      merge_base <= merge_base_kept;
      rate_base <= rate_base_kept;
    end else if (charged) begin
      entry_base <= entry_base_charged;
      merge_base <= merge_base_charged;
      rate_base <= rate_base_charged;
    end else begin
      entry_base <= entry_base_loaded;
      merge_base <= merge_base_loaded;
      rate_base <= rate_base_loaded;
    end
  end

endmodule
