module slice_cell_lists (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [15:0]      write_select,
  input  logic [6:0]       write_address,
  input  logic             write_last,
  input  logic [15:0]      read_select,
  output logic [15:0][7:0] cell_count,
  output logic [15:0][6:0] head_address,
  output logic [15:0]      head_last,
  output logic [7:0][5:0]  whole_packets
);

  // lists 0 to 7 hold the ports' cut-through cells, 8 to 15 their store-and-forward cells

  logic [127:0][6:0] link_next;
  logic [127:0]      link_last;

  logic [15:0][6:0]  second_address;
  logic [15:0]       second_last;
  logic [15:0][6:0]  tail_address;

  logic              refill_valid;
  logic [15:0]       refill_select;
  logic [6:0]        refill_address;

  logic [6:0]        fetched_address;
  logic              fetched_last;
  logic [15:0][6:0]  second_address_now;
  logic [15:0]       second_last_now;

  logic [15:0]       empty;
  logic [15:0]       single;
  logic [15:0]       deep;

  logic              link_write;
  logic [6:0]        link_tail;
  logic              refill_next;
  logic [6:0]        refill_address_next;

  logic [15:0][7:0]  count_up;
  logic [15:0][7:0]  count_down;
  logic [7:0]        whole_in;
  logic [7:0]        whole_out;

  // list depth flags
  always_comb begin
    for (int list = 0; list < 16; list++) begin
      empty[list] = cell_count[list] == 8'd0;
      single[list] = cell_count[list] == 8'd1;
      deep[list] = cell_count[list] > 8'd2;
    end
  end

  // link lookup for the list whose second cell is being refilled
  assign fetched_address = link_next[refill_address];
  assign fetched_last = link_last[refill_address];

  always_comb begin
    for (int list = 0; list < 16; list++) begin
      if (refill_valid && refill_select[list]) begin
        second_address_now[list] = fetched_address;
        second_last_now[list] = fetched_last;
      end else begin
        second_address_now[list] = second_address[list];
        second_last_now[list] = second_last[list];
      end
    end
  end

  // append behind the tail
  always_comb begin
    link_write = 1'b0;
    link_tail = '0;
    for (int list = 0; list < 16; list++) begin
      if (write_select[list] && !empty[list]) begin
        link_write = 1'b1;
        link_tail = link_tail | tail_address[list];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      link_next[link_tail] <= write_address;
      link_last[link_tail] <= write_last;
    end
  end

  // a read from a list with three or more cells refills its second cell next cycle
  always_comb begin
    refill_next = 1'b0;
    refill_address_next = '0;
    for (int list = 0; list < 16; list++) begin
      if (read_select[list]) begin
        refill_next = refill_next | deep[list];
        refill_address_next = refill_address_next | second_address_now[list];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_next;
    end
    refill_select <= read_select;
    refill_address <= refill_address_next;
  end

  // head, second and tail of every list
  always_ff @(posedge clk) begin
    for (int list = 0; list < 16; list++) begin
      if (read_select[list] && !single[list]) begin
        head_address[list] <= second_address_now[list];
        head_last[list] <= second_last_now[list];
      end else if (read_select[list] || empty[list]) begin
        head_address[list] <= write_address;
        head_last[list] <= write_last;
      end

      if (!read_select[list] && !empty[list] && !single[list]) begin
        second_address[list] <= second_address_now[list];
        second_last[list] <= second_last_now[list];
      end else begin
        second_address[list] <= write_address;
        second_last[list] <= write_last;
      end

      if (write_select[list]) begin
        tail_address[list] <= write_address;
      end
    end
  end

  // counts, both steps ready before the read is known
  always_comb begin
    for (int list = 0; list < 16; list++) begin
      count_up[list] = cell_count[list] + 8'd1;
      count_down[list] = cell_count[list] - 8'd1;
    end
    for (int port = 0; port < 8; port++) begin
      whole_in[port] = write_select[8 + port] && write_last;
      whole_out[port] = read_select[8 + port] && head_last[8 + port];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_count <= '0;
      whole_packets <= '0;
    end else begin
      for (int list = 0; list < 16; list++) begin
        if (write_select[list] && !read_select[list]) begin
          cell_count[list] <= count_up[list];
        end else if (!write_select[list] && read_select[list]) begin
          cell_count[list] <= count_down[list];
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (whole_in[port] && !whole_out[port]) begin
          whole_packets[port] <= whole_packets[port] + 6'd1;
        end else if (!whole_in[port] && whole_out[port]) begin
          whole_packets[port] <= whole_packets[port] - 6'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    if (reset_n && reset_seen) begin
      assert ((read_select & empty) == 16'd0);
    end
  end
`endif

endmodule
