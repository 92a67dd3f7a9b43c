module elig_terms
  import cta_pkg::*;
#(
  localparam int NEED_WIDTH = $clog2(CT_CELLS + 2),
  localparam int TERM_WIDTH = NEED_WIDTH + 17
) (
  input  logic [15:0]           desc,
  input  logic [7:0][2:0]       ig_speed,
  input  logic [31:0][2:0]      eg_speed,
  output logic [TERM_WIDTH-1:0] terms
);

  localparam logic [NEED_WIDTH-1:0] NEED_CLIP = '1;

  logic [4:0]                 port;
  logic [7:0]                 len;
  logic [NEED_WIDTH-1:0]      need;
  logic [2:0]                 rate_code;
  logic                       speed_ok;
  logic [2:0]                 ig_code;
  logic [2:0]                 eg_code;
  logic [2:0]                 ig_effective;
  logic [2:0]                 eg_effective;
  logic [4:0]                 shift;
  logic [4:0][NEED_WIDTH-1:0] need_by_shift;

  assign port = desc[4:0];
  assign len = desc[15:8];

  // speed codes 5 to 7 act as 400 Gb/s
  assign ig_code = ig_speed[desc[7:5]];
  assign eg_code = eg_speed[port];
  assign ig_effective = (ig_code > 3'd4) ? 3'd4 : ig_code;
  assign eg_effective = (eg_code > 3'd4) ? 3'd4 : eg_code;
  assign speed_ok = (ig_effective >= eg_effective);
  assign rate_code = ig_effective;

  // The shift is one-hot so that only a pick follows the 32-way speed read, and the
  // needs for every shift are formed beside it. A slower ingress gets a shift of zero,
  // and so the bare two cells, because it is still charged to its slice.
  assign shift = speed_ok ? (5'd1 << (ig_effective - eg_effective)) : 5'd1;

  // needs above the merge credits are clipped, which changes no comparison
  for (genvar distance = 0; distance < 5; distance++) begin : g_need
    logic [8:0] full;

    assign full = {1'b0, len} - {1'b0, len >> distance} + 9'd2;
    assign need_by_shift[distance] = (full > 9'(NEED_CLIP)) ? NEED_CLIP : full[NEED_WIDTH-1:0];
  end

  always_comb begin
    need = '0;
    for (int distance = 0; distance < 5; distance++) begin
      need = need | ({NEED_WIDTH{shift[distance]}} & need_by_shift[distance]);
    end
  end

  // the same layout is unpacked at the candidate register
  assign terms = {speed_ok, rate_code, need, len, port};

endmodule
