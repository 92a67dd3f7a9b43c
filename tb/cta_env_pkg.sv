package cta_env_pkg;

  import cta_tb_pkg::*;
  import cta_pipeline_pkg::*;
  import cta_buffer_pkg::*;
  import cta_egress_pkg::*;
  import cta_scoreboard_pkg::*;

  typedef struct {
    longint edge_number;
    int kind;
    logic [31:0] payload;
  } cta_event_t;

  class cta_env;
    cta_pipeline pipes[PIPES];
    cta_buffer buffer;
    cta_egress egress[SLICES];
    cta_scoreboard board;

    // pins seen at this edge
    bit rst_n_seen;
    bit obs_cell_credit[PIPES];
    bit obs_dec_valid[PIPES];
    logic [15:0] obs_dec[PIPES];
    bit obs_eg_valid[SLICES];
    logic [511:0] obs_eg_data[SLICES];
    logic [31:0] obs_eg_sb[SLICES];
    bit obs_req_valid[SLICES];
    logic [31:0] obs_req_addr[SLICES];

    // reset
    int released;
    longint release_edge;
    longint resets;

    // configuration shadow
    bit ct_enable;
    int threshold;
    int ig_code[PORTS];
    int eg_code[PORTS];

    // scheduled events
    cta_event_t events[$];

    // latency
    int decision_latency_max;
    int decision_latency_min;
    int cut_through_latency_max;
    int cut_through_latency_min;
    bit measure_latency;

    // throughput window
    longint window_from;
    longint window_to;
    longint window_cells;
    longint window_decisions;

    // workload planner
    bit workload_on;
    cta_packet slot_owner[SLICES][3];
    cta_packet slot_current[PIPES][3];
    int slot_rotation[SLICES][3];
    int epoch_slice[PIPES];
    int epoch_sent[PIPES];
    int filler_rotation[PIPES];
    int filler_skipped;
    longint port_free_edge[PORTS];
    longint workload_planned;

    // +trace_port=N prints every event of one egress port
    int trace_port = -1;

    // transfers presented one cycle before the core takes them, which it must ignore
    bit inject_early;

    // random traffic
    bit random_on;
    int random_percent;
    int random_max_length;
    bit random_port_allowed[PORTS];
    int random_iport_max;

    // Store-and-forward starts. A port may be in step from 18 cycles after a cycle with its whole window asked for
    // and not sent, until a cycle in which its window has room and every decided cell has been asked for. The
    // bound below counts the cells asked for and not yet on the pins, which is never less than the slice's count,
    // so it may call a port in step that is not, but never the other way round.
    int step_cycles[PORTS];
    longint step_edge[PORTS];
    longint saf_cells_out[PORTS];
    longint starts_full;
    longint starts_short;

    function new();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe] = new(pipe);
      end
      buffer = new();
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice] = new(slice);
      end
      board = new();
      released = 0;
      release_edge = 0;
      resets = 0;
      decision_latency_max = 0;
      decision_latency_min = 1000;
      cut_through_latency_max = 0;
      cut_through_latency_min = 1000;
      measure_latency = 0;
      window_from = 0;
      window_to = 0;
      window_cells = 0;
      window_decisions = 0;
      filler_skipped = 0;
      workload_planned = 0;
      inject_early = 0;
      random_percent = 0;
      random_max_length = 1;
      random_iport_max = 0;
      for (int port = 0; port < PORTS; port++) begin
        random_port_allowed[port] = 0;
      end
      starts_full = 0;
      starts_short = 0;
      reset_models();
    endfunction

    function void reset_models();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].reset();
      end
      buffer.reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice].reset();
      end
      board.reset();
      events.delete();
      workload_on = 0;
      random_on = 0;
      for (int port = 0; port < PORTS; port++) begin
        port_free_edge[port] = 0;
        step_cycles[port] = -1;
        step_edge[port] = -1;
        saf_cells_out[port] = 0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int slot = 0; slot < 3; slot++) begin
          slot_owner[slice][slot] = null;
          slot_rotation[slice][slot] = 0;
        end
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int slot = 0; slot < 3; slot++) begin
          slot_current[pipe][slot] = null;
        end
      end
      config_reset();
    endfunction

    // the core registers return to their reset values with rst_n
    function void config_reset();
      ct_enable = 1;
      threshold = 32'h7FFFF;
      for (int port = 0; port < PORTS; port++) begin
        ig_code[port] = 1;
        eg_code[port] = 1;
      end
      config_publish(0);
    endfunction

    function void config_publish(longint stable_from);
      board.ct_enable = ct_enable;
      for (int port = 0; port < PORTS; port++) begin
        board.ig_code[port] = ig_code[port];
        board.eg_code[port] = eg_code[port];
        buffer.eg_code[port] = eg_code[port];
        egress[port / 8].pace_code[port % 8] = eg_code[port];
        egress[port / 8].drain_code[port % 8] = eg_code[port];
      end
      board.config_stable_from = stable_from;
    endfunction

    // an access is on its way: judge pacing by the faster code and draining by the slower until it completes
    function void config_begin(logic [31:0] address, logic [31:0] data);
      int group;
      board.config_stable_from = 64'h7FFF_FFFF_FFFF_FFFF;
      if (address[7:0] >= REG_EG_SPEED && address[7:0] < REG_EG_SPEED + 16) begin
        group = (address[7:0] - REG_EG_SPEED) / 4;
        for (int i = 0; i < 8; i++) begin
          int port;
          int code;
          port = group * 8 + i;
          code = data[i*4 +: 3];
          if (speed_units(code) > speed_units(egress[group].pace_code[i])) begin
            egress[group].pace_code[i] = code;
          end
          if (speed_units(code) < speed_units(egress[group].drain_code[i])) begin
            egress[group].drain_code[i] = code;
          end
          if (speed_units(code) != speed_units(eg_code[port]) && !board.port_idle(port)) begin
            egress[group].exempt[i] = 1;
          end
        end
        buffer.window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    endfunction

    function void config_end(logic [31:0] address, logic [31:0] data, bit taken);
      int group;
      if (taken) begin
        case (address[7:0])
          REG_CTRL: ct_enable = data[0];
          REG_THRESHOLD: threshold = data[18:0];
          REG_CT_COUNT: board.ct_decisions = 0;
          REG_SAF_COUNT: board.saf_decisions = 0;
          default: begin
            if (address[7:0] >= REG_IG_SPEED && address[7:0] < REG_IG_SPEED + 16) begin
              group = (address[7:0] - REG_IG_SPEED) / 4;
              for (int i = 0; i < 8; i++) begin
                ig_code[group * 8 + i] = data[i*4 +: 3];
              end
            end
            if (address[7:0] >= REG_EG_SPEED && address[7:0] < REG_EG_SPEED + 16) begin
              group = (address[7:0] - REG_EG_SPEED) / 4;
              for (int i = 0; i < 8; i++) begin
                eg_code[group * 8 + i] = data[i*4 +: 3];
              end
            end
          end
        endcase
      end
      config_publish(now + 2);
      buffer.window_check_from = now + 64;
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice].underrun_check_from = now + 2;
      end
    endfunction

    // directed traffic
    function cta_packet send(int pipe, int port, int iport, int length, bit hold = 0, longint at_edge = -1);
      cta_packet packet;
      packet = new_packet(pipe, port, iport, length, hold);
      packet.at_edge = at_edge;
      pipes[pipe].pending.push_back(packet);
      return packet;
    endfunction

    function void expect_decision(cta_packet packet, bit ct, int reason, int seq, longint edge_number = -1);
      packet.expected = 1;
      packet.expected_dec = decision_word(ct, reason, seq);
      packet.expected_mask = 16'hFFFF;
      packet.expected_edge = edge_number;
    endfunction

    // store-and-forward for one of the reasons in a set
    function void expect_reasons(cta_packet packet, logic [7:0] reasons);
      packet.expected_reasons = reasons;
    endfunction

    function void expect_reason(cta_packet packet, int reason);
      packet.expected = 1;
      packet.expected_dec = decision_word(0, reason, 0);
      packet.expected_mask = 16'h000F;
      packet.expected_edge = -1;
    endfunction

    function void schedule(longint edge_number, int kind, logic [31:0] payload);
      cta_event_t item;
      int position;
      item.edge_number = edge_number;
      item.kind = kind;
      item.payload = payload;
      position = events.size();
      while (position > 0 && events[position - 1].edge_number > edge_number) begin
        position--;
      end
      events.insert(position, item);
    endfunction

    function void apply_events();
      while (events.size() != 0 && events[0].edge_number <= now + 1) begin
        cta_event_t item;
        item = events.pop_front();
        if (item.edge_number < now + 1) begin
          fail($sformatf("event of kind %0d for edge %0d applied late", item.kind, item.edge_number));
        end
        case (item.kind)
          4: begin
            buffer.case_state = 1;
            buffer.case_queued = item.payload;
          end
          5: begin
            buffer.case_state = 1;
            buffer.case_occupancy = item.payload[18:0];
          end
          6: pipes[item.payload[1:0]].release_port(item.payload[6:2]);
          7: buffer.hold[item.payload[4:0]] = item.payload[8];
          8: egress[item.payload[1:0]].withhold = item.payload[8];
          default: begin
          end
        endcase
      end
    endfunction

    function void release_everything();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].release_all();
      end
      for (int port = 0; port < PORTS; port++) begin
        buffer.hold[port] = 0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice].withhold = 0;
      end
    endfunction

    // case words: 0x01 descriptors and 0x02 expectations are queued now, the rest become events
    function void load_case(logic [63:0] words[$], longint base, output longint end_edge);
      end_edge = -1;
      foreach (words[i]) begin
        int kind;
        longint field;
        logic [31:0] payload;
        kind = words[i][63:56];
        field = words[i][55:32];
        payload = words[i][31:0];
        case (kind)
          1: begin
            cta_packet packet;
            packet = send(payload[1:0], payload[6:2], payload[9:7], payload[17:10], payload[18], base + field);
            if (payload[17:10] == 0) begin
              fail($sformatf("case descriptor %0d has length 0", i));
            end
          end
          2: begin
            board.case_expect[payload[1:0]].push_back(payload[17:2]);
            board.case_expect_edge[payload[1:0]].push_back((field == 24'hFFFFFF) ? -1 : base + field);
          end
          3: begin
          end
          4, 5, 6, 7, 8: schedule(base + field, kind, payload);
          9: end_edge = base + field;
          default: fail($sformatf("case word %0d has unknown kind 0x%02h", i, kind));
        endcase
      end
    endfunction

    // ports whose buffer packets are held stay out of the count
    function bit idle();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!pipes[pipe].idle()) begin
          return 0;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!egress[slice].idle()) begin
          return 0;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (buffer.hold[port]) begin
          continue;
        end
        if (!board.port_idle(port) || buffer.queue[port].size() != 0 || buffer.requests[port].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit expectations_done();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (board.case_expect[pipe].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // a port is sending while it has packet data in the slice or in the egress pipeline
    function bit port_sending(int port);
      bit sending;
      sending = egress[port / 8].busy[port % 8] || egress[port / 8].port_cells[port % 8].size() != 0;
      if (board.order[port].size() != 0) begin
        cta_packet head;
        head = board.order[port][0];
        if ((head.ct ? head.sent : head.returned) > head.received) begin
          sending = 1;
        end
      end
      return sending;
    endfunction

    // what the slice's sending ports earn per cycle, with the ports holding prefetch requests if asked
    function int slice_earn(int slice, bit with_fetching);
      int sum;
      sum = 0;
      for (int port = slice * 8; port < slice * 8 + 8; port++) begin
        if (port_sending(port) || (with_fetching && buffer.outstanding_port[port] != 0)) begin
          sum += speed_earn(egress[slice].drain_code[port % 8]);
        end
      end
      return sum;
    endfunction

    // A packet is promised never to run dry while the slice's ports fit in one cell per cycle. A cut-through
    // packet needs the bandwidth only, a store-and-forward packet also the prefetch share, which the windows of
    // ports within one cell per cycle fit.
    function bit promised(int port);
      bit fetching;
      fetching = (board.order[port].size() != 0) && !board.order[port][0].ct;
      return slice_earn(port / 8, fetching) <= 96;
    endfunction

    // A cell returned at edge r passes the return register and is written from the return fifo at r + 2 at the
    // earliest. A start counts it from the next cycle, and the first cell is read in the cycle after the start and
    // leaves two edges later, so the start cells must have come back six edges before the first cell leaves. They
    // are promised only while the slice's sending ports fit in one cell per cycle, as their windows then fit in the
    // share. A port that may have been in step since its packet's first return is held to the in-step lead.
    function void check_start(int slice, cta_packet packet);
      int needed;
      needed = buffer.start_cells(packet);
      if (!promised(packet.port) || egress[slice].exempt[packet.port % 8]) begin
        return;
      end
      if (packet.return_edges.size() != 0 && step_edge[packet.port] >= packet.return_edges[0] - 4) begin
        needed = buffer.following_start_cells(packet);
        starts_short++;
      end else begin
        starts_full++;
      end
      if (packet.return_edges.size() < needed || packet.return_edges[needed - 1] > now - 6) begin
        fail($sformatf("eg%0d %s started with %0d of its first %0d cells returned", slice, packet.name(),
                       count_before(packet.return_edges, now - 6), needed));
      end
    endfunction

    // the smallest window the slice may use while a speed write is on its way
    function int least_window(int port);
      int window;
      window = prefetch_window(eg_code[port]);
      if (prefetch_window(egress[port / 8].pace_code[port % 8]) < window) begin
        window = prefetch_window(egress[port / 8].pace_code[port % 8]);
      end
      if (prefetch_window(egress[port / 8].drain_code[port % 8]) < window) begin
        window = prefetch_window(egress[port / 8].drain_code[port % 8]);
      end
      return window;
    endfunction

    // A break needs the window short and nothing decided left to ask for, and ends the state from the next cycle
    // on. The start counts from 16 for a margin.
    function void track_step();
      for (int port = 0; port < PORTS; port++) begin
        longint asked;
        int window;
        asked = buffer.requested_cells[port] - saf_cells_out[port];
        window = least_window(port);
        if (step_cycles[port] >= 16) begin
          step_edge[port] = now;
        end
        if (asked < window && buffer.requested_cells[port] == buffer.decided_cells[port]) begin
          step_cycles[port] = -1;
        end else if (step_cycles[port] >= 0 || asked >= window) begin
          if (step_cycles[port] < 16) begin
            step_cycles[port]++;
          end
        end
        if (step_cycles[port] >= 16) begin
          step_edge[port] = now;
        end
      end
    endfunction

    function int count_before(longint edges[$], longint limit);
      int count;
      count = 0;
      foreach (edges[i]) begin
        if (edges[i] <= limit) begin
          count++;
        end
      end
      return count;
    endfunction

    // one clock edge
    function void tick();
      cta_packet decided[PIPES];
      bit allowed;
      now++;

      if (!rst_n_seen) begin
        if (released != 0) begin
          resets++;
        end
        reset_models();
        released = 0;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          pipes[pipe].drive(0);
        end
        buffer.drive(0);
        for (int slice = 0; slice < SLICES; slice++) begin
          egress[slice].drive(0);
        end
        return;
      end
      released++;

      // a core reset clears the outputs within two edges, so the first edge after it is not judged
      if (released == 1) begin
        release_edge = now;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          pipes[pipe].drive(0);
        end
        buffer.drive(0);
        for (int slice = 0; slice < SLICES; slice++) begin
          egress[slice].drive(0);
        end
        return;
      end

      // decisions
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        decided[pipe] = pipes[pipe].observe(obs_cell_credit[pipe], obs_dec_valid[pipe], obs_dec[pipe]);
        if (decided[pipe] != null) begin
          decided[pipe].ig_code = ig_code[pipe * 8 + decided[pipe].iport];
          decided[pipe].eg_code = eg_code[decided[pipe].port];
          if (measure_latency) begin
            int latency;
            latency = int'(decided[pipe].dec_edge - decided[pipe].desc_edge) + 1;
            if (latency > decision_latency_max) begin
              decision_latency_max = latency;
            end
            if (latency < decision_latency_min) begin
              decision_latency_min = latency;
            end
          end
          if (now >= window_from && now < window_to) begin
            window_decisions++;
          end
          if (decided[pipe].port == trace_port) begin
            $display("trace %0d: decision 0x%04h for %s", now, obs_dec[pipe], decided[pipe].name());
          end
        end
      end
      board.decide(decided);
      while (board.new_saf.size() != 0) begin
        buffer.add(board.new_saf.pop_front());
      end

      // egress cells
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice].observe(obs_eg_valid[slice], obs_eg_sb[slice]);
        if (obs_eg_valid[slice] && obs_eg_sb[slice][4:0] == trace_port) begin
          $display("trace %0d: egress cell sb 0x%08h, port buffer %0d, allowance %0d", now, obs_eg_sb[slice],
                   egress[slice].port_cells[trace_port % 8].size(), egress[slice].allowance[trace_port % 8]);
        end
        if (obs_eg_valid[slice]) begin
          cta_packet packet;
          packet = board.egress_cell(slice, obs_eg_data[slice], obs_eg_sb[slice]);
          if (packet != null) begin
            if (!packet.ct) begin
              saf_cells_out[packet.port]++;
              buffer.egress_cell(packet);
              if (packet.received == 1) begin
                check_start(slice, packet);
              end
            end
            if (packet.received == 1 && packet.ct && measure_latency) begin
              int latency;
              latency = int'(packet.first_eg_edge - packet.first_ig_edge) + 1;
              if (latency > cut_through_latency_max) begin
                cut_through_latency_max = latency;
              end
              if (latency < cut_through_latency_min) begin
                cut_through_latency_min = latency;
              end
            end
            if (packet.received == packet.length) begin
              port_free_edge[packet.port] = now + 2;
            end
          end
        end
      end

      // buffer requests
      for (int slice = 0; slice < SLICES; slice++) begin
        buffer.observe_request(slice, obs_req_valid[slice], obs_req_addr[slice]);
        if (obs_req_valid[slice] && obs_req_addr[slice][4:0] == trace_port) begin
          $display("trace %0d: buffer request", now);
        end
      end
      buffer.update_whole();
      track_step();

      // a slice whose credits are withheld, or whose ports need more than it can give, cannot promise its packets
      // in flight that they never run dry
      for (int port = 0; port < PORTS; port++) begin
        bit sending;
        sending = port_sending(port) || buffer.outstanding_port[port] != 0;
        if (sending && (egress[port / 8].withhold || !promised(port))) begin
          egress[port / 8].exempt[port % 8] = 1;
        end else if (board.port_idle(port)) begin
          egress[port / 8].exempt[port % 8] = 0;
        end
      end

      for (int slice = 0; slice < SLICES; slice++) begin
        longint underruns_before;
        underruns_before = egress[slice].underruns;
        egress[slice].step(slice_earn(slice, 0));
        if (egress[slice].underruns != underruns_before && board.order[egress[slice].underrun_port].size() != 0) begin
          cta_packet head;
          string supplied;
          head = board.order[egress[slice].underrun_port][0];
          if (head.ct) begin
            supplied = $sformatf("cut-through, %0d cells in", head.sent);
          end else begin
            supplied = $sformatf("store-and-forward, %0d cells returned", head.returned);
          end
          $display("  %s: %0d of %0d cells out, %s, first out at edge %0d", head.name(), head.received, head.length,
                   supplied, head.first_eg_edge);
        end
      end

      // next cycle
      apply_events();
      allowed = (released >= 3);
      if (allowed && workload_on) begin
        plan_workload();
      end
      if (allowed && random_on) begin
        plan_random();
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].drive(allowed);
        if (pipes[pipe].cell_valid && pipes[pipe].cell_sb[4:0] == trace_port) begin
          $display("trace %0d: ingress cell sb 0x%08h on ig%0d, %0d credits left", now + 1, pipes[pipe].cell_sb, pipe,
                   pipes[pipe].cell_credits);
        end
        if (pipes[pipe].cell_valid && now + 1 >= window_from && now + 1 < window_to) begin
          window_cells++;
        end
      end
      buffer.drive(allowed);

      // the port's packet in flight is not judged for underrun after a late answer of the buffer model
      while (buffer.late_ports.size() != 0) begin
        int port;
        port = buffer.late_ports.pop_front();
        egress[port / 8].exempt[port % 8] = 1;
      end
      if (trace_port >= 0 && buffer.rd_valid[trace_port / 8] && buffer.rd_sb[trace_port / 8][4:0] == trace_port) begin
        $display("trace %0d: buffer return sb 0x%08h", now + 1, buffer.rd_sb[trace_port / 8]);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        egress[slice].drive(allowed);
      end
      if (inject_early && released == 2) begin
        inject_early = 0;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          pipes[pipe].desc_valid = 1;
          pipes[pipe].desc = {random_word(), random_word()} | 64'h100;
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          egress[slice].credit = 1;
          buffer.rd_valid[slice] = 1;
          buffer.rd_sb[slice] = {random_word()} | 32'h60;
          buffer.rd_data[slice] = {16{random_word()}};
        end
      end
    endfunction

    // Sustained workload. In each epoch a pipeline streams a 400G, a 50G and a 25G cut-through packet of the same
    // duration into one slice of its own (19 rate units), so that no two pipelines meet at a station, and sends a
    // store-and-forward descriptor to a held port in every other cycle. The pipelines then move on to the next slice.
    function int slot_length(int slot);
      case (slot)
        0: return 255;
        1: return 32;
        default: return 16;
      endcase
    endfunction

    function void slot_ports(int slot, output int first, output int count);
      case (slot)
        0: begin
          first = 0;
          count = 4;
        end
        1: begin
          first = 4;
          count = 2;
        end
        default: begin
          first = 6;
          count = 1;
        end
      endcase
    endfunction

    function void workload_prepare();
      for (int slice = 0; slice < SLICES; slice++) begin
        buffer.force_queued[slice * 8 + 7] = 1;
        buffer.hold[slice * 8 + 7] = 1;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        epoch_slice[pipe] = pipe;
        epoch_sent[pipe] = 0;
        filler_rotation[pipe] = pipe;
      end
    endfunction

    // a slot is free again two cycles after its packet has left, which is after its table entry and rate came back
    function bit owner_done(cta_packet packet);
      if (packet == null) begin
        return 1;
      end
      if (!packet.decided) begin
        return 0;
      end
      if (!packet.ct) begin
        return 1;
      end
      if (packet.sent != packet.length) begin
        return 0;
      end
      return (packet.leave_edge >= 0) && (now + 1 >= packet.leave_edge + 2);
    endfunction

    function void plan_workload();
      bit slice_planned[SLICES];
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_planned[slice] = 0;
      end

      // streams of the epoch, one descriptor per cycle
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int slice;
        if (pipes[pipe].pending.size() != 0) begin
          continue;
        end
        if (epoch_sent[pipe] == 3) begin
          int next;
          bit free;
          next = (epoch_slice[pipe] + 1) % SLICES;
          free = 1;
          for (int slot = 0; slot < 3; slot++) begin
            free &= owner_done(slot_current[pipe][slot]) && owner_done(slot_owner[next][slot]);
          end
          if (!free) begin
            continue;
          end
          epoch_slice[pipe] = next;
          epoch_sent[pipe] = 0;
        end
        slice = epoch_slice[pipe];
        begin
          int slot;
          int first;
          int count;
          slot = epoch_sent[pipe];
          slot_ports(slot, first, count);
          for (int j = 0; j < count; j++) begin
            int port;
            port = slice * 8 + first + (slot_rotation[slice][slot] + j) % count;
            if (board.port_idle(port) && now + 1 >= port_free_edge[port]) begin
              cta_packet packet;
              packet = send(pipe, port, slot, slot_length(slot));
              expect_decision(packet, 1, 0, 0);
              slot_owner[slice][slot] = packet;
              slot_current[pipe][slot] = packet;
              slot_rotation[slice][slot] = (slot_rotation[slice][slot] + j + 1) % count;
              slice_planned[slice] = 1;
              epoch_sent[pipe]++;
              workload_planned++;
              break;
            end
          end
        end
      end

      // fillers avoid a slice that gets a planned candidate in the same cycle, whose needs they would take
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bit sent_one;
        if (pipes[pipe].pending.size() != 0) begin
          continue;
        end
        sent_one = 0;
        for (int k = 0; k < SLICES && !sent_one; k++) begin
          int slice;
          slice = (filler_rotation[pipe] + k) % SLICES;
          if (!slice_planned[slice]) begin
            cta_packet packet;
            packet = send(pipe, slice * 8 + 7, 3, 1);
            expect_reason(packet, 2);
            filler_rotation[pipe] = (slice + 1) % SLICES;
            sent_one = 1;
          end
        end
        if (!sent_one) begin
          filler_skipped++;
        end
      end
    endfunction

    // random traffic over allowed ports, for the global checkers
    function void plan_random();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int port;
        if (pipes[pipe].pending.size() != 0 || random_range(0, 99) >= random_percent) begin
          continue;
        end
        port = random_range(0, PORTS - 1);
        if (!random_port_allowed[port]) begin
          continue;
        end
        begin
          int longest;
          longest = random_max_length * speed_units(eg_code[port]) / 16;
          if (longest < 1) begin
            longest = 1;
          end
          void'(send(pipe, port, random_range(0, random_iport_max), random_range(1, longest)));
        end
      end
    endfunction
  endclass

endpackage
