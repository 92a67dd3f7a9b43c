module slice_return_fifo #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            push,
  input  logic [511:0]    push_data,
  input  logic [31:0]     push_sideband,
  input  logic            pop,
  output logic [511:0]    head_data,
  output logic [31:0]     head_sideband,
  output logic [$clog2(DEPTH):0] count,
  output logic [DEPTH-1:0][2:0] queued_port
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [511:0]            stored_data [DEPTH];
  logic [31:0]             stored_sideband [DEPTH];

  // entries load through their own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;
    logic [31:0]  sideband;

    cta_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      sideband <= push_sideband;
    end

    assign stored_data[entry] = data;
    assign stored_sideband[entry] = sideband;
  end

  assign head_data = stored_data[read_pointer];
  assign head_sideband = stored_sideband[read_pointer];

  // local ports in queue order, for the write control
  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      queued_port[position] = stored_sideband[read_pointer + POINTER_BITS'(position)][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // returns have no backpressure, the write control keeps room for them
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    if (reset_n && reset_seen) begin
      assert (!push || pop || count != (POINTER_BITS+1)'(DEPTH));
      assert (!pop || count != '0);
    end
  end
`endif

endmodule
