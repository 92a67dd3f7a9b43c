module slice_write_control
  import cta_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     ct_valid,
  input  logic                     landing_valid,
  input  logic                     landing_open,
  input  logic [$clog2(DEPTH):0]   queued_count,
  input  logic [DEPTH-1:0][2:0]    queued_port,
  input  logic                     return_valid,
  input  logic [2:0]               return_port,
  input  logic [7:0]               needy,
  input  logic                     ct_sent,
  output logic                     fifo_pop,
  output logic                     ct_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [7:0]            ct_cells;
  logic [COUNT_BITS-1:0] fill_next;
  logic [DEPTH:0]        forced;
  logic [DEPTH:0]        served_accept;
  logic [DEPTH:0]        served_idle;
  logic                  late_accept;
  logic                  late_idle;
  logic                  full_accept;
  logic                  full_idle;
  logic                  share_accept;
  logic                  share_idle;
  logic                  ready_accept;
  logic                  ready_idle;

  // the landing always wins, and ct_ready keeps it from taking a slot the fifo needs
  assign fifo_pop = !landing_valid && queued_count != '0;
  assign fill_next = queued_count + COUNT_BITS'(return_valid) - COUNT_BITS'(fifo_pop);

  // returns of needy packets by queue position, the return register last
  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      forced[position] = COUNT_BITS'(position) < queued_count && needy[queued_port[position]];
    end
    forced[DEPTH] = 1'b0;
    if (return_valid && needy[return_port]) begin
      forced[queued_count] = 1'b1;
    end
  end

  // Positions written before the slot that a low ct_ready frees two cycles on. Without an acceptance
  // now the landing is empty next cycle, so the queue also moves then.
  always_comb begin
    served_accept = '0;
    served_idle = '0;
    served_accept[0] = fifo_pop;
    served_idle[0] = fifo_pop || fill_next != '0;
    served_idle[1] = fifo_pop && fill_next != '0;
  end

  assign late_accept = (forced & ~served_accept) != '0;
  assign late_idle = (forced & ~served_idle) != '0;

  // worst case with a return in every cycle until that slot
  assign full_accept = 32'(fill_next) + 2 > DEPTH;
  assign full_idle = 32'(fill_next) + 2 - 32'(fill_next != '0) > DEPTH;

  // cut-through cells written by the end of next cycle's acceptance
  assign share_accept = 32'(ct_cells) + 32'(landing_valid) + 2 > CT_CELLS;
  assign share_idle = 32'(ct_cells) + 32'(landing_valid) + 1 > CT_CELLS;

  assign ready_accept = !(late_accept || full_accept || share_accept);
  assign ready_idle = !(late_idle || full_idle || share_idle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ct_ready <= 1'b0;
    end else if (ct_valid && ct_ready) begin
      ct_ready <= ready_accept;
    end else begin
      ct_ready <= ready_idle;
    end
  end

  // cut-through share in use
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ct_cells <= '0;
    end else begin
      if (landing_valid && landing_open && !ct_sent) begin
        ct_cells <= ct_cells + 8'd1;
      end else if (!(landing_valid && landing_open) && ct_sent) begin
        ct_cells <= ct_cells - 8'd1;
      end
    end
  end

endmodule
