module elig_queue
  import cta_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [15:0] in_desc,
  input  logic        take,
  output logic        head_valid,
  output logic [15:0] head_desc
);

  localparam int ADDRESS_WIDTH = $clog2(DESC_QUEUE_DEPTH);
  localparam int STAGES = 3;

  logic [ADDRESS_WIDTH-1:0]          write_pointer;
  logic [ADDRESS_WIDTH-1:0]          read_pointer;
  logic                              read_pending;
  logic [STAGES-1:0][15:0]           stage;
  logic [STAGES-1:0][15:0]           stage_next;
  logic [15:0]                       stage_first;
  logic                              staged;
  logic [1:0]                        stage_head;
  logic [1:0]                        stage_count;
  logic [1:0]                        stage_tail;
  logic [1:0]                        stage_after_tail;
  logic [1:0]                        in_slot;
  logic [2:0]                        stage_fill;
  logic                              array_empty;
  logic                              array_write;
  logic                              array_read;
  logic                              in_to_stage;
  logic [1:0]                        stage_push_kept;
  logic [1:0]                        stage_push_taken;
  logic [1:0]                        stage_tail_kept;
  logic [1:0]                        stage_tail_taken;
  logic [1:0]                        stage_count_kept;
  logic [1:0]                        stage_count_taken;
  logic [1:0]                        stage_head_taken;
  logic [63:0]                       read_data;
  logic [63:16]                      unused_read_data;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // occupancy, all from registers
  assign array_empty = (write_pointer == read_pointer);
  assign stage_fill = {1'b0, stage_count} + {2'b0, read_pending};
  assign stage_after_tail = next_slot(stage_tail);

  // Reads run ahead into the staging slots whenever the slots and the read in flight
  // leave room, so the staging head is always a register when the candidate takes it.
  assign array_read = !array_empty && (stage_fill < 3'(STAGES));

  // A new descriptor bypasses the array only while nothing older is in it or on its way
  // out of it, and the staging slots can take it behind the read in flight.
  assign in_to_stage = in_valid && array_empty && (stage_fill < 3'(STAGES));
  assign array_write = in_valid && !in_to_stage;
  assign in_slot = read_pending ? stage_after_tail : stage_tail;

  // The head comes from two registers, so that the condition terms formed from it see
  // one two-way pick and no slot select.
  assign head_valid = staged || in_valid;
  assign head_desc = staged ? stage_first : in_desc;

  // Both next occupancies are formed, the one with the head taken and the one without,
  // and the late take only picks one.
  assign stage_push_kept = {1'b0, read_pending} + {1'b0, in_to_stage};
  assign stage_push_taken = {1'b0, read_pending} + {1'b0, in_to_stage && (stage_count != 2'd0)};
  assign stage_tail_kept = (stage_push_kept == 2'd2) ? next_slot(stage_after_tail)
                         : (stage_push_kept == 2'd1) ? stage_after_tail
                         : stage_tail;
  assign stage_tail_taken = (stage_push_taken == 2'd2) ? next_slot(stage_after_tail)
                          : (stage_push_taken == 2'd1) ? stage_after_tail
                          : stage_tail;
  assign stage_count_kept = stage_count + stage_push_kept;
  assign stage_count_taken = stage_count + stage_push_taken - 2'(stage_count != 2'd0);
  assign stage_head_taken = (stage_count != 2'd0) ? next_slot(stage_head) : stage_head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      stage_head <= 2'd0;
      stage_tail <= 2'd0;
      stage_count <= 2'd0;
      staged <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ADDRESS_WIDTH'(array_write);
      read_pointer <= read_pointer + ADDRESS_WIDTH'(array_read);
      read_pending <= array_read;
      stage_head <= take ? stage_head_taken : stage_head;
      stage_tail <= take ? stage_tail_taken : stage_tail_kept;
      stage_count <= take ? stage_count_taken : stage_count_kept;
      staged <= take ? (stage_count_taken != 2'd0) : (stage_count_kept != 2'd0);
    end
  end

  // staging slots
  always_comb begin
    for (int slot = 0; slot < STAGES; slot++) begin
      if (read_pending && (stage_tail == 2'(slot))) begin
        stage_next[slot] = read_data[15:0];
      end else if (in_to_stage && (in_slot == 2'(slot))) begin
        stage_next[slot] = in_desc;
      end else begin
        stage_next[slot] = stage[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage <= stage_next;
  end

  // copy of the staging head, taken from the slots as they load
  always_ff @(posedge clk) begin
    stage_first <= take ? stage_next[stage_head_taken] : stage_next[stage_head];
  end

  cta_sram_64x64 u_array (
    .clk           (clk),
    .write_enable  (array_write),
    .write_address (write_pointer),
    .write_data    (64'(in_desc)),
    .read_enable   (array_read),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  assign unused_read_data = read_data[63:16];

endmodule
