module top_broadcast_station (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          head_request,
  input  logic [3:0][7:0]     head_port,
  input  logic [3:0][511:0]   head_data,
  input  logic [3:0][31:0]    head_sb,
  output logic [3:0]          grant,

  input  logic                ct_ready,
  input  logic [7:0]          ct_hungry,
  output logic                ct_valid,
  output logic [511:0]        ct_data,
  output logic [31:0]         ct_sb
);

  logic [1:0]      pointer;
  // pipelines served before each one, from the rotation pointer
  logic [3:0][3:0] ahead;
  logic [3:0]      hungry;
  logic [3:0]      hungry_first;
  logic [3:0]      request_first;
  logic [1:0]      winner;

  // ct_ready and ct_hungry arrive late from the slice, everything else is registered here
  for (genvar pipeline = 0; pipeline < 4; pipeline++) begin : g_grant
    for (genvar other = 0; other < 4; other++) begin : g_ahead
      assign ahead[pipeline][other] = (2'(other) - pointer) < (2'(pipeline) - pointer);
    end

    assign hungry[pipeline] = head_request[pipeline] & |(head_port[pipeline] & ct_hungry);
    assign hungry_first[pipeline] = hungry[pipeline] & ~|(hungry & ahead[pipeline]);
    assign request_first[pipeline] = head_request[pipeline] & ~|(head_request & ahead[pipeline]);
  end

  assign grant = {4{ct_ready}} & ((|hungry) ? hungry_first : request_first);

  // the pointer moves past the granted pipeline
  assign winner = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (|grant) begin
      pointer <= winner + 2'd1;
    end
  end

  // select straight into the landing register
  assign ct_valid = |grant;

  always_comb begin
    ct_data = '0;
    ct_sb = '0;
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      ct_data = ct_data | (head_data[pipeline] & {512{grant[pipeline]}});
      ct_sb = ct_sb | (head_sb[pipeline] & {32{grant[pipeline]}});
    end
  end

endmodule
