module slice_free_map (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       consume,
  input  logic       release_valid,
  input  logic [6:0] release_address,
  output logic [6:0] address
);

  logic [127:0] free_cells;
  logic         address_valid;
  logic         release_pending;
  logic [6:0]   release_held;
  logic         found;
  logic [6:0]   lowest;
  logic         take;

  slice_first_one #(.WIDTH(128)) u_lowest (
    .request (free_cells),
    .found   (found),
    .index   (lowest)
  );

  // keep one address ready, so the write never waits for the search
  assign take = found && (consume || !address_valid);

  // a read slot rejoins the map one cycle after its read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
    release_held <= release_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_cells <= '1;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (take && lowest == 7'(slot)) begin
          free_cells[slot] <= 1'b0;
        end else if (release_pending && release_held == 7'(slot)) begin
          free_cells[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else if (take) begin
      address_valid <= 1'b1;
    end else if (consume) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      address <= lowest;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // the two shares never ask for more than the 128 cells
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    if (reset_n && reset_seen) begin
      assert (!consume || address_valid);
    end
  end
`endif

endmodule
