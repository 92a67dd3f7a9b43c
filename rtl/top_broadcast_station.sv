module top_broadcast_station (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
  logic [3:0]      first;
  logic            open;
  logic [1:0]      winner;
  logic [511:0]    select_data;
  logic [31:0]     select_sb;
  logic            cell_clk;

  for (genvar pipeline = 0; pipeline < 4; pipeline++) begin : g_grant
    for (genvar other = 0; other < 4; other++) begin : g_ahead
      assign ahead[pipeline][other] = (2'(other) - pointer) < (2'(pipeline) - pointer);
    end

    assign hungry[pipeline] = head_request[pipeline] & |(head_port[pipeline] & ct_hungry);
    assign hungry_first[pipeline] = hungry[pipeline] & ~|(hungry & ahead[pipeline]);
    assign request_first[pipeline] = head_request[pipeline] & ~|(head_request & ahead[pipeline]);
  end

  // The output register takes a new cell while it is empty or its cell leaves this cycle. Its data is
  // selected by the rotation alone, so that ct_ready reaches only the gate's enable.
  assign first = (|hungry) ? hungry_first : request_first;
  assign open = !ct_valid || ct_ready;
  assign grant = {4{open}} & first;

  // the pointer moves past the granted pipeline
  assign winner = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (|grant) begin
      pointer <= winner + 2'd1;
    end
  end

  always_comb begin
    select_data = '0;
    select_sb = '0;
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      select_data = select_data | (head_data[pipeline] & {512{first[pipeline]}});
      select_sb = select_sb | (head_sb[pipeline] & {32{first[pipeline]}});
    end
  end

  // output register
  cta_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (open),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    ct_data <= select_data;
    ct_sb <= select_sb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_valid <= 1'b0;
    end else if (open) begin
      ct_valid <= |first;
    end
  end

endmodule
