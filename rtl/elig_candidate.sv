module elig_candidate
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int TERM_WIDTH = NEED_WIDTH + 17
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  take,
  input  logic                  head_valid,
  input  logic [TERM_WIDTH-1:0] head_terms,
  output logic                  cand_valid,
  output logic [4:0]            cand_port,
  output logic [31:0]           cand_onehot,
  output logic [3:0]            cand_slice,
  output logic [7:0]            cand_len,
  output logic [NEED_WIDTH-1:0] cand_need,
  output logic [4:0]            cand_rate,
  output logic [2:0]            cand_rate_code,
  output logic                  cand_speed_ok
);

  logic [4:0]            port;
  logic [7:0]            len;
  logic [NEED_WIDTH-1:0] need;
  logic [2:0]            rate_code;
  logic                  speed_ok;
  logic                  load;
  logic                  gated_clk;

  assign {speed_ok, rate_code, need, len, port} = head_terms;

  // candidate register
  assign load = take || !reset_n;

  cta_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // port and slice codes are one-hot and zero while the register is empty
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_onehot <= '0;
      cand_slice <= '0;
    end else begin
      cand_valid <= head_valid;
      cand_onehot <= head_valid ? (32'd1 << port) : 32'd0;
      cand_slice <= head_valid ? (4'd1 << port[4:3]) : 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    cand_port <= port;
    cand_len <= len;
    cand_need <= need;
    cand_rate <= 5'd1 << rate_code;
    cand_rate_code <= rate_code;
    cand_speed_ok <= speed_ok;
  end

endmodule
