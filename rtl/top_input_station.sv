module top_input_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cell_valid,
  input  logic [511:0] cell_data,
  input  logic [31:0]  cell_sb,
  output logic         cell_credit,
  input  logic         desc_valid,
  input  logic [15:0]  desc,

  output logic         elig_desc_valid,
  output logic [4:0]   elig_desc_port,
  output logic [2:0]   elig_desc_iport,
  output logic [7:0]   elig_desc_len,

  output logic [3:0]   head_slice,
  output logic [7:0]   head_port,
  output logic [511:0] head_data,
  output logic [31:0]  head_sb,
  input  logic         head_pop
);

  localparam int SLOTS = cta_pkg::CELL_CREDITS;

  logic                      cell_write;
  logic [SLOTS-1:0]          write_slot;
  logic [SLOTS-1:0]          read_slot;
  logic [SLOTS-1:0]          slot_full;
  logic [SLOTS-1:0]          slot_clock;
  logic [SLOTS-1:0][511:0]   slot_data;
  logic [SLOTS-1:0][31:0]    slot_sb;
  logic [SLOTS-1:0]          following_slot;
  logic [4:0]                following_sb;
  logic [3:0]                stay_slice;
  logic [7:0]                stay_port;
  logic [3:0]                pop_slice;
  logic [7:0]                pop_port;

  // descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elig_desc_valid <= 1'b0;
    end else begin
      elig_desc_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    elig_desc_port <= desc[4:0];
    elig_desc_iport <= desc[7:5];
    elig_desc_len <= desc[15:8];
  end

  // cell fifo slots
  assign cell_write = cell_valid & rst_n;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [511:0] data;
    logic [31:0]  sb;

    cta_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (cell_write & write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      data <= cell_data;
      sb <= cell_sb;
    end

    assign slot_data[slot] = data;
    assign slot_sb[slot] = sb;
  end

  // pointers, occupancy and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      slot_full <= '0;
      cell_credit <= 1'b0;
    end else begin
      if (cell_write) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (head_pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      slot_full <= (slot_full | (write_slot & {SLOTS{cell_write}})) & ~(read_slot & {SLOTS{head_pop}});
      cell_credit <= head_pop;
    end
  end

  // head of the fifo
  always_comb begin
    head_data = '0;
    head_sb = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_data = head_data | (slot_data[slot] & {512{read_slot[slot]}});
      head_sb = head_sb | (slot_sb[slot] & {32{read_slot[slot]}});
    end
  end

  // the head's slice and local port are registered one-hot for the stations, so only the pop is late here
  assign following_slot = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};

  always_comb begin
    following_sb = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      following_sb = following_sb | (5'(slot_sb[slot]) & {5{following_slot[slot]}});
    end
  end

  always_comb begin
    stay_slice = head_slice;
    stay_port = head_port;
    if (~|head_slice) begin
      stay_slice = {4{cell_write}} & (4'b0001 << cell_sb[4:3]);
      stay_port = 8'b0000_0001 << cell_sb[2:0];
    end
  end

  always_comb begin
    if (|(slot_full & following_slot)) begin
      pop_slice = 4'b0001 << following_sb[4:3];
      pop_port = 8'b0000_0001 << following_sb[2:0];
    end else begin
      pop_slice = {4{cell_write}} & (4'b0001 << cell_sb[4:3]);
      pop_port = 8'b0000_0001 << cell_sb[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slice <= 4'd0;
      head_port <= 8'd0;
    end else if (head_pop) begin
      head_slice <= pop_slice;
      head_port <= pop_port;
    end else begin
      head_slice <= stay_slice;
      head_port <= stay_port;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // a cell without a credit would overwrite a waiting one
  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (cell_write && reset_seen) begin
      assert (~|(slot_full & write_slot));
    end
  end
`endif

endmodule
