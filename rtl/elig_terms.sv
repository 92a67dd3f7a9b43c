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
  logic [4:0]                 eg_onehot;
  logic [4:0]                 slower;
  logic [4:0][NEED_WIDTH-1:0] need_by_shift;
  logic [4:0][NEED_WIDTH-1:0] need_by_egress;

  assign port = desc[4:0];
  assign len = desc[15:8];

  // speed codes 5 to 7 act as 400 Gb/s
  assign ig_code = ig_speed[desc[7:5]];
  assign eg_code = eg_speed[port];
  assign ig_effective = (ig_code > 3'd4) ? 3'd4 : ig_code;
  assign eg_onehot = eg_code[2] ? 5'b10000 : (5'd1 << eg_code[1:0]);
  assign rate_code = ig_effective;

  // needs above the merge credits are clipped, which changes no comparison
  for (genvar distance = 0; distance < 5; distance++) begin : g_need
    logic [8:0] full;

    assign full = {1'b0, len} - {1'b0, len >> distance} + 9'd2;
    assign need_by_shift[distance] = (full > 9'(NEED_CLIP)) ? NEED_CLIP : full[NEED_WIDTH-1:0];
  end

  // The need and the speed check are formed for every egress speed beside the 32-way
  // speed read, which is then followed by a one-hot pick only. A slower ingress gets a
  // shift of zero, and so the bare two cells, because it is still charged to its slice.
  for (genvar egress = 0; egress < 5; egress++) begin : g_egress
    if (egress == 0) begin : g_slowest
      assign slower[egress] = 1'b0;
    end else begin : g_faster
      assign slower[egress] = (ig_effective < 3'(egress));
    end
    assign need_by_egress[egress] = slower[egress] ? need_by_shift[0] : need_by_shift[ig_effective - 3'(egress)];
  end

  always_comb begin
    need = '0;
    for (int egress = 0; egress < 5; egress++) begin
      need = need | ({NEED_WIDTH{eg_onehot[egress]}} & need_by_egress[egress]);
    end
  end

  assign speed_ok = !(|(eg_onehot & slower));

  // the same layout is unpacked at the candidate register
  assign terms = {speed_ok, rate_code, need, len, port};

endmodule
