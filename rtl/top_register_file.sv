module top_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic [3:0]  decision_valid,
  input  logic [3:0]  decision_ct,

  output logic        cfg_ct_enable,
  output logic [18:0] cfg_threshold,
  output logic [95:0] cfg_ig_speed,
  output logic [95:0] cfg_eg_speed
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] THRESHOLD = 4'd1;
  localparam logic [3:0] IG_SPEED0 = 4'd2;
  localparam logic [3:0] IG_SPEED1 = 4'd3;
  localparam logic [3:0] IG_SPEED2 = 4'd4;
  localparam logic [3:0] IG_SPEED3 = 4'd5;
  localparam logic [3:0] EG_SPEED0 = 4'd6;
  localparam logic [3:0] EG_SPEED1 = 4'd7;
  localparam logic [3:0] EG_SPEED2 = 4'd8;
  localparam logic [3:0] EG_SPEED3 = 4'd9;
  localparam logic [3:0] CT_COUNT = 4'd10;
  localparam logic [3:0] SAF_COUNT = 4'd11;

  localparam logic [23:0] SPEED_RESET = {8{3'd1}};

  logic        request_sync;
  logic        request_seen;
  logic        serve;
  logic [11:0] word_write;
  logic [9:0]  word_clock;
  logic [23:0] speed_codes;
  logic [31:0] register_value;
  logic [2:0]  ct_decisions;
  logic [2:0]  saf_decisions;
  logic [31:0] ct_count;
  logic [31:0] saf_count;

  function automatic logic [31:0] speed_nibbles(input logic [23:0] codes);
    logic [31:0] nibbles;
    for (int port = 0; port < 8; port++) begin
      nibbles[4*port +: 4] = {1'b0, codes[3*port +: 3]};
    end
    return nibbles;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // core half of the crossing
  cta_sync u_request_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // the fabric reset clears the synchronizer at once, so one more stage keeps that edge off the write enables
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    acknowledge <= request_seen;
  end

  assign serve = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= register_value;
    end
  end

  // writes
  for (genvar word = 0; word < 12; word++) begin : g_word_write
    assign word_write[word] = serve & request_write & (request_index == word);
  end

  for (genvar port = 0; port < 8; port++) begin : g_speed_codes
    assign speed_codes[3*port +: 3] = request_data[4*port +: 3];
  end

  // configuration words, clock gated and loaded with their reset values during reset
  for (genvar word = 0; word < 10; word++) begin : g_word_gate
    cta_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_write[word] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clock[word])
    );
  end

  always_ff @(posedge word_clock[CTRL]) begin
    cfg_ct_enable <= rst_n ? request_data[0] : 1'b1;
  end

  always_ff @(posedge word_clock[THRESHOLD]) begin
    cfg_threshold <= rst_n ? request_data[18:0] : 19'h7FFFF;
  end

  for (genvar group = 0; group < 4; group++) begin : g_speed
    logic [23:0] ig_word;
    logic [23:0] eg_word;

    always_ff @(posedge word_clock[IG_SPEED0 + group]) begin
      ig_word <= rst_n ? speed_codes : SPEED_RESET;
    end

    always_ff @(posedge word_clock[EG_SPEED0 + group]) begin
      eg_word <= rst_n ? speed_codes : SPEED_RESET;
    end

    assign cfg_ig_speed[24*group +: 24] = ig_word;
    assign cfg_eg_speed[24*group +: 24] = eg_word;
  end

  // decision counters, a clearing write wins over the increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_decisions <= 3'd0;
      saf_decisions <= 3'd0;
    end else begin
      ct_decisions <= ones(decision_valid & decision_ct);
      saf_decisions <= ones(decision_valid & ~decision_ct);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || word_write[CT_COUNT]) begin
      ct_count <= 32'd0;
    end else begin
      ct_count <= ct_count + 32'(ct_decisions);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || word_write[SAF_COUNT]) begin
      saf_count <= 32'd0;
    end else begin
      saf_count <= saf_count + 32'(saf_decisions);
    end
  end

  // reads, the slave never forwards an index above STATUS
  always_comb begin
    case (request_index)
      CTRL: register_value = {31'd0, cfg_ct_enable};
      THRESHOLD: register_value = {13'd0, cfg_threshold};
      IG_SPEED0: register_value = speed_nibbles(cfg_ig_speed[23:0]);
      IG_SPEED1: register_value = speed_nibbles(cfg_ig_speed[47:24]);
      IG_SPEED2: register_value = speed_nibbles(cfg_ig_speed[71:48]);
      IG_SPEED3: register_value = speed_nibbles(cfg_ig_speed[95:72]);
      EG_SPEED0: register_value = speed_nibbles(cfg_eg_speed[23:0]);
      EG_SPEED1: register_value = speed_nibbles(cfg_eg_speed[47:24]);
      EG_SPEED2: register_value = speed_nibbles(cfg_eg_speed[71:48]);
      EG_SPEED3: register_value = speed_nibbles(cfg_eg_speed[95:72]);
      CT_COUNT: register_value = ct_count;
      SAF_COUNT: register_value = saf_count;
      default: register_value = 32'd1;
    endcase
  end

endmodule
