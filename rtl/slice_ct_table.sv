module slice_ct_table
  import cta_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  notice_valid,
  input  logic [11:0] notice_port,
  input  logic [3:0]  notice_ct,
  input  logic [31:0] notice_length,
  input  logic        landing_valid,
  input  logic [2:0]  landing_port,
  output logic        landing_open,
  output logic [7:0]  ct_opened,
  output logic [7:0]  ct_landing,
  output logic        arrive_valid,
  output logic [2:0]  arrive_port
);

  logic [CT_ENTRIES-1:0]            entry_valid;
  logic [CT_ENTRIES-1:0][2:0]       entry_port;
  logic [CT_ENTRIES-1:0][7:0]       entry_remaining;

  logic [CT_ENTRIES-1:0]            match;
  logic [CT_ENTRIES-1:0]            closing;
  logic [CT_ENTRIES-1:0]            available;
  logic [CT_ENTRIES-1:0]            lane_entry [4];
  logic [3:0]                       lane_opens;
  logic [CT_ENTRIES-1:0]            opening;
  logic [CT_ENTRIES-1:0][2:0]       opening_port;
  logic [CT_ENTRIES-1:0][7:0]       opening_length;

  // entry of the landing cell's port
  always_comb begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] && entry_port[entry] == landing_port;
      closing[entry] = match[entry] && entry_remaining[entry] == 8'd1;
    end
  end

  assign landing_open = |match;

  // ports whose open packet has cells still to land
  always_comb begin
    ct_landing = '0;
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        ct_landing[entry_port[entry]] = 1'b1;
      end
    end
  end

  // notice lanes take free entries in lane order
  always_comb begin
    available = ~entry_valid;
    for (int lane = 0; lane < 4; lane++) begin
      lane_opens[lane] = notice_valid[lane] && notice_ct[lane];
      lane_entry[lane] = '0;
      if (lane_opens[lane]) begin
        lane_entry[lane] = available & (~available + 1'b1);
        available = available & ~lane_entry[lane];
      end
    end
  end

  // what each entry takes from its lane
  always_comb begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      opening[entry] = 1'b0;
      opening_port[entry] = '0;
      opening_length[entry] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_entry[lane][entry]) begin
          opening[entry] = 1'b1;
          opening_port[entry] = notice_port[3*lane +: 3];
          opening_length[entry] = notice_length[8*lane +: 8];
        end
      end
    end
  end

  always_comb begin
    ct_opened = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_opens[lane]) begin
        ct_opened[notice_port[3*lane +: 3]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < CT_ENTRIES; entry++) begin
        if (landing_valid && closing[entry]) begin
          entry_valid[entry] <= 1'b0;
        end else if (opening[entry]) begin
          entry_valid[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      if (opening[entry]) begin
        entry_port[entry] <= opening_port[entry];
        entry_remaining[entry] <= opening_length[entry];
      end else if (landing_valid && match[entry]) begin
        entry_remaining[entry] <= entry_remaining[entry] - 8'd1;
      end
    end
  end

  // arrive notice once the last cell is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid <= 1'b0;
      arrive_port <= '0;
    end else begin
      arrive_valid <= landing_valid && |closing;
      if (landing_valid && |closing) begin
        arrive_port <= landing_port;
      end
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // cta_elig grants no more open packets than entries, and no cell comes before its notice
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    if (reset_n && reset_seen) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!lane_opens[lane] || lane_entry[lane] != '0);
      end
      assert (!landing_valid || landing_open);
    end
  end
`endif

endmodule
