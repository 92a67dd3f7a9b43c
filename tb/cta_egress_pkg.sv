package cta_egress_pkg;

  import cta_tb_pkg::*;

  // egress pipeline of one slice: per-port buffers of eight cells, started with four cells or a whole packet, then
  // drained at the port's speed
  class cta_egress;
    int slice;
    int outstanding;
    bit withhold;
    int arrival_port[$];
    bit arrival_last[$];
    longint arrival_edge[$];
    bit port_cells[8][$];
    bit busy[8];
    bit broken[8];
    int pace[8];
    int allowance[8];
    int credits_due;
    bit credit;
    bit credit_on_pins;

    // speeds: the slice may pace at the faster of an old and a new code, and drain at the slower
    int pace_code[8];
    int drain_code[8];
    longint underrun_check_from;

    // a port whose speed changed under a packet is not judged until that packet has left
    bit exempt[8];

    longint cells;
    longint port_cells_out[8];
    longint underruns;
    int underrun_port;

    // cycles from capturing a cell to moving it into its port buffer, whose credit follows in the next cycle
    int move_delay;

    function new(int slice);
      this.slice = slice;
      cells = 0;
      underruns = 0;
      underrun_check_from = 0;
      move_delay = 0;
      for (int local_port = 0; local_port < 8; local_port++) begin
        port_cells_out[local_port] = 0;
        pace_code[local_port] = 1;
        drain_code[local_port] = 1;
      end
      reset();
    endfunction

    function void reset();
      outstanding = 0;
      withhold = 0;
      arrival_port.delete();
      arrival_last.delete();
      arrival_edge.delete();
      for (int local_port = 0; local_port < 8; local_port++) begin
        port_cells[local_port].delete();
        busy[local_port] = 0;
        broken[local_port] = 0;
        exempt[local_port] = 0;
        pace[local_port] = 0;
        allowance[local_port] = 192;
      end
      credits_due = 0;
      credit = 0;
      credit_on_pins = 0;
    endfunction

    function bit idle();
      if (arrival_port.size() != 0 || outstanding != 0) begin
        return 0;
      end
      for (int local_port = 0; local_port < 8; local_port++) begin
        if (busy[local_port] || port_cells[local_port].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void observe(bit valid, logic [31:0] sb);
      int local_port;

      // pacing allowance
      for (int i = 0; i < 8; i++) begin
        allowance[i] += speed_earn(pace_code[i]);
        if (allowance[i] > 192) begin
          allowance[i] = 192;
        end
      end

      // a cell must be covered by the credits held before this edge's credit
      if (valid) begin
        local_port = sb[2:0];
        cells++;
        port_cells_out[local_port]++;
        if (outstanding >= cta_pkg::EG_CREDITS) begin
          fail($sformatf("eg%0d_cell_valid with %0d cells already outstanding", slice, outstanding));
        end
        outstanding++;
        if (allowance[local_port] < 96 - speed_earn(pace_code[local_port])) begin
          fail($sformatf("eg%0d port %0d sent faster than its speed code %0d", slice, slice * 8 + local_port,
                         pace_code[local_port]));
        end
        allowance[local_port] -= 96;
        arrival_port.push_back(local_port);
        arrival_last.push_back(sb[6]);
        arrival_edge.push_back(now);
      end
      if (credit_on_pins) begin
        outstanding--;
      end
    endfunction

    // active_earn: what the ports with packet data in the slice or in the egress pipeline earn per cycle; a port
    // that is not exempt is judged
    function void step(int active_earn);

      // into the port buffer, one credit per cell moved; withheld credits are returned later
      if (arrival_port.size() != 0 && now >= arrival_edge[0] + move_delay) begin
        if (port_cells[arrival_port[0]].size() < 8) begin
          port_cells[arrival_port[0]].push_back(arrival_last[0]);
          void'(arrival_port.pop_front());
          void'(arrival_last.pop_front());
          void'(arrival_edge.pop_front());
          credits_due++;
        end
      end

      // transmit
      for (int i = 0; i < 8; i++) begin
        if (busy[i]) begin
          pace[i] += speed_earn(drain_code[i]);
          if (pace[i] >= 96) begin
            if (port_cells[i].size() == 0) begin
              pace[i] = 96;
              if (!broken[i]) begin
                broken[i] = 1;
                underruns++;
                underrun_port = slice * 8 + i;
                if (now >= underrun_check_from && !exempt[i]) begin
                  fail($sformatf("egress underrun on port %0d (active ports earn %0d/96 per cycle)", slice * 8 + i,
                                 active_earn));
                end else begin
                  note($sformatf("egress underrun on port %0d with active ports earning %0d/96 per cycle",
                                 slice * 8 + i, active_earn));
                end
              end
            end else begin
              pace[i] -= 96;
              if (port_cells[i].pop_front()) begin
                busy[i] = 0;
              end
            end
          end
        end else if (port_cells[i].size() >= 4 || has_last(i)) begin
          broken[i] = 0;
          pace[i] = 0;
          busy[i] = !port_cells[i].pop_front();
        end
      end
    endfunction

    function bit has_last(int local_port);
      foreach (port_cells[local_port][k]) begin
        if (port_cells[local_port][k]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void drive(bit allowed);
      credit = 0;
      if (allowed && !withhold && credits_due > 0) begin
        credit = 1;
        credits_due--;
      end
      credit_on_pins = credit;
    endfunction
  endclass

endpackage
