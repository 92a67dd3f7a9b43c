module slice_release
  import cta_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [23:0]      speed,
  input  logic [7:0][4:0]  window,
  input  logic             fill_stalled,
  input  logic             credit_return,
  input  logic [7:0]       ct_opened,
  input  logic [15:0]      write_select,
  input  logic [15:0][7:0] cell_count,
  input  logic [15:0][6:0] head_address,
  input  logic [15:0]      head_last,
  input  logic [7:0][5:0]  whole_packets,
  output logic             read_valid,
  output logic [6:0]       read_address,
  output logic [15:0]      read_select,
  output logic             read_last,
  output logic [2:0]       read_port,
  output logic             read_ct,
  output logic [7:0]       needy,
  output logic [7:0]       hungry
);

  localparam int CREDIT_BITS = $clog2(EG_CREDITS + 1);

  // allowance is kept in 96ths of a cell, one cell per cycle being 480 Gb/s
  localparam logic [8:0] CELL_ALLOWANCE = 9'd96;
  localparam logic [8:0] ALLOWANCE_CAP = 9'd192;

  logic [7:0]             request;
  logic [2:0]             pointer;
  logic [7:0]             ct_current;
  logic [7:0]             saf_started;
  logic [7:0][7:0]        allowance;
  logic [CREDIT_BITS-1:0] credits;

  logic                   grant_valid;
  logic [2:0]             grant_index;
  logic [7:0]             grant;

  logic [7:0][8:0]        earned;
  logic [7:0][8:0]        reach;
  logic [7:0][7:0]        allowance_held;
  logic [7:0][7:0]        allowance_sent;
  logic [7:0][6:0]        current_head;
  logic [7:0]             current_last;
  logic [7:0]             start_now;
  logic [7:0]             start_again;
  logic [7:0]             ready_held;
  logic [7:0]             ready_sent;
  logic [7:0]             ready_next;
  logic [7:0][2:0]        rank;
  logic                   credits_short;
  logic [7:0]             outranked;
  logic                   credit_next;

  // egress credits left after this cycle
  assign credit_next = 32'(credits) + 32'(credit_return) - 32'(grant_valid) != 0;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [7:0] ct_count;
      logic [7:0] saf_count;
      logic [8:0] earning;
      logic       ct_written;
      logic       saf_written;
      logic       held_cell;
      logic       sent_cell;

      ct_count = cell_count[port];
      saf_count = cell_count[8 + port];
      ct_written = write_select[port];
      saf_written = write_select[8 + port];

      // pacing, 2**e * 5 ninety-sixths per cycle
      case (speed[3*port +: 3])
        3'd0:    earning = 9'd5;
        3'd1:    earning = 9'd10;
        3'd2:    earning = 9'd20;
        3'd3:    earning = 9'd40;
        default: earning = 9'd80;
      endcase
      earned[port] = 9'(allowance[port]) + earning;
      reach[port] = earned[port] + earning;
      allowance_held[port] = (earned[port] > ALLOWANCE_CAP) ? 8'(ALLOWANCE_CAP) : 8'(earned[port]);

      // a speed lowered under a ready port can leave it short of a cell once
      allowance_sent[port] = (earned[port] < CELL_ALLOWANCE) ? 8'd0 : 8'(earned[port] - CELL_ALLOWANCE);

      // the open cut-through packet goes first
      current_head[port] = ct_current[port] ? head_address[port] : head_address[8 + port];
      current_last[port] = ct_current[port] ? head_last[port] : head_last[8 + port];

      // a store-and-forward packet starts with its lead or all of its cells
      start_now[port] = !ct_current[port] && !saf_started[port]
                      && (saf_count >= 8'(window[port]) || whole_packets[port] != 6'd0
                          || (fill_stalled && saf_count != 8'd0));
      start_again[port] = saf_count > 8'(window[port]) || whole_packets[port] > 6'd1;

      // ready next cycle on that cycle's earning, with and without a cell sent now
      if (ct_current[port]) begin
        held_cell = ct_count != 8'd0 || ct_written;
        sent_cell = !current_last[port] && (ct_count > 8'd1 || ct_written);
      end else begin
        held_cell = (saf_started[port] || start_now[port]) && (saf_count != 8'd0 || saf_written);
        sent_cell = current_last[port] ? start_again[port] : (saf_count > 8'd1 || saf_written);
      end
      ready_held[port] = held_cell && reach[port] >= CELL_ALLOWANCE && credit_next;
      ready_sent[port] = sent_cell && reach[port] >= ALLOWANCE_CAP && credit_next;
    end
  end

  // Faster ports go first, and the rotation only orders ports of one speed. A ready port overflows its
  // allowance after one period of its own speed, 1.2 cycles at 400 Gb/s but 19.2 at 25 Gb/s.
  // With one credit or none left the rotation alone decides. The credits are then held by cells of a port
  // that drains slower than its pacing, and ranking by speed would give that port every returned credit.
  assign credits_short = credits <= CREDIT_BITS'(1);

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (credits_short) begin
        rank[port] = 3'd0;
      end else begin
        rank[port] = (speed[3*port +: 3] > 3'd4) ? 3'd4 : speed[3*port +: 3];
      end
      ready_next[port] = grant[port] ? ready_sent[port] : ready_held[port];
    end
    for (int port = 0; port < 8; port++) begin
      outranked[port] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (ready_next[other] && rank[other] > rank[port]) begin
          outranked[port] = 1'b1;
        end
      end
    end
  end

  slice_round_robin u_rotation (
    .request     (request),
    .pointer     (pointer),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  // merge read of the granted port
  always_comb begin
    read_address = '0;
    read_last = 1'b0;
    read_ct = 1'b0;
    for (int port = 0; port < 8; port++) begin
      read_select[port] = grant[port] && ct_current[port];
      read_select[8 + port] = grant[port] && !ct_current[port];
      if (grant[port]) begin
        read_address = read_address | current_head[port];
        read_last = read_last | current_last[port];
        read_ct = read_ct | ct_current[port];
      end
    end
  end

  assign read_valid = grant_valid;
  assign read_port = grant_index;

  // Started packets whose next return must not wait behind the landing. A slot freed by ct_ready
  // reaches the merge buffer two cycles on, so the floor is about four cycles of the port's speed.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [7:0] floor_cells;
      case (speed[3*port +: 3])
        3'd0, 3'd1, 3'd2: floor_cells = 8'd1;
        3'd3:             floor_cells = 8'd2;
        default:          floor_cells = 8'd4;
      endcase
      needy[port] = (saf_started[port] || start_now[port]) && cell_count[8 + port] < floor_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= '0;
      pointer <= '0;
      ct_current <= '0;
      saf_started <= '0;
      credits <= CREDIT_BITS'(EG_CREDITS);
      hungry <= '0;
      for (int port = 0; port < 8; port++) begin
        allowance[port] <= 8'(ALLOWANCE_CAP);
      end
    end else begin
      for (int port = 0; port < 8; port++) begin
        ct_current[port] <= ct_opened[port] || (ct_current[port] && !(grant[port] && current_last[port]));
        if (grant[port] && !ct_current[port] && current_last[port]) begin
          saf_started[port] <= start_again[port];
        end else begin
          saf_started[port] <= saf_started[port] || start_now[port];
        end
        allowance[port] <= grant[port] ? allowance_sent[port] : allowance_held[port];
        hungry[port] <= (ct_current[port] && cell_count[port] < 8'd2)
                     || (saf_started[port] && cell_count[8 + port] < 8'd2);
      end
      if (credit_return && !grant_valid) begin
        credits <= credits + CREDIT_BITS'(1);
      end else if (!credit_return && grant_valid) begin
        credits <= credits - CREDIT_BITS'(1);
      end
      request <= ready_next & ~outranked;
      if (grant_valid) begin
        pointer <= grant_index + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    if (reset_n && reset_seen) begin
      assert (32'(credits) + 32'(credit_return) <= EG_CREDITS + 32'(grant_valid));
    end
  end
`endif

endmodule
