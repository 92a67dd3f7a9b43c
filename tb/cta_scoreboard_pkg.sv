package cta_scoreboard_pkg;

  import cta_tb_pkg::*;

  class cta_scoreboard;
    cta_packet order[PORTS][$];
    int next_seq[PORTS];
    longint decision_edges;
    logic [15:0] case_expect[PIPES][$];
    longint case_expect_edge[PIPES][$];
    longint ct_decisions;
    longint saf_decisions;
    longint checked_decisions;
    longint reason_count[8];
    cta_packet new_saf[$];

    // configuration as the bench last wrote it, and the edge from which it is certain in the core
    bit ct_enable;
    int ig_code[PORTS];
    int eg_code[PORTS];
    longint config_stable_from;

    function new();
      checked_decisions = 0;
      ct_enable = 1;
      config_stable_from = 0;
      for (int reason = 0; reason < 8; reason++) begin
        reason_count[reason] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int port = 0; port < PORTS; port++) begin
        order[port].delete();
        next_seq[port] = 0;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        case_expect[pipe].delete();
        case_expect_edge[pipe].delete();
      end
      decision_edges = 0;
      ct_decisions = 0;
      saf_decisions = 0;
    endfunction

    function bit idle();
      for (int port = 0; port < PORTS; port++) begin
        if (order[port].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit port_idle(int port);
      return order[port].size() == 0;
    endfunction

    // decisions of one edge, judged in the rotation's priority order
    function void decide(cta_packet decided[PIPES]);
      int rotation;
      bit any;
      bit port_ct[PORTS];
      bit port_saf[PORTS];
      any = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (decided[pipe] != null) begin
          any = 1;
        end
      end
      if (!any) begin
        return;
      end
      rotation = int'(decision_edges % 4);
      decision_edges++;
      for (int port = 0; port < PORTS; port++) begin
        port_ct[port] = 0;
        port_saf[port] = 0;
      end

      for (int rank = 0; rank < PIPES; rank++) begin
        int pipe;
        cta_packet packet;
        logic [15:0] word;
        pipe = (rotation + rank) % PIPES;
        packet = decided[pipe];
        if (packet == null) begin
          continue;
        end
        word = decision_word(packet.ct, packet.reason, packet.seq);

        // field layout
        if (packet.ct && (packet.reason != 0 || packet.seq != 0)) begin
          fail($sformatf("cut-through decision 0x%04h with a reason or sequence for %s", word, packet.name()));
        end
        if (!packet.ct && packet.reason == 0) begin
          fail($sformatf("store-and-forward decision 0x%04h without a reason for %s", word, packet.name()));
        end

        // The first two conditions depend on the configuration alone, as it stands in the claim cycle, two edges
        // before the pipeline captures the decision. A descriptor that waited across a write is judged by the new one.
        if (packet.dec_edge - 2 >= config_stable_from) begin
          bit slower;
          slower = speed_units(packet.ig_code) < speed_units(packet.eg_code);
          if (!ct_enable && (packet.ct || packet.reason != 7)) begin
            fail($sformatf("decision 0x%04h with CT_ENABLE = 0 for %s", word, packet.name()));
          end
          if (ct_enable && slower && (packet.ct || packet.reason != 1)) begin
            fail($sformatf("decision 0x%04h for %s from a slower ingress port (codes %0d to %0d)", word,
                           packet.name(), packet.ig_code, packet.eg_code));
          end
          if (ct_enable && !slower && !packet.ct && packet.reason == 1) begin
            fail($sformatf("reason 1 for %s, ingress code %0d is not slower than egress code %0d", packet.name(),
                           packet.ig_code, packet.eg_code));
          end
        end

        // same port in one cycle
        if (port_ct[packet.port] && !port_saf[packet.port] &&
            (packet.ct || (packet.reason != 1 && packet.reason != 4))) begin
          fail($sformatf("decision 0x%04h for %s after a higher-priority cut-through to the port", word,
                         packet.name()));
        end
        if (port_saf[packet.port] && (packet.ct || (packet.reason != 7 && packet.reason != 1 && packet.reason != 2))) begin
          fail($sformatf("decision 0x%04h for %s after a higher-priority store-and-forward to the port", word,
                         packet.name()));
        end

        // one open packet: a cut-through never joins a port with a packet still to leave
        if (packet.ct && order[packet.port].size() != 0) begin
          fail($sformatf("cut-through for %s while %s has not left", packet.name(), order[packet.port][0].name()));
        end

        // sequence numbers
        if (!packet.ct) begin
          if (packet.seq != next_seq[packet.port]) begin
            fail($sformatf("sequence %0d for %s, expected %0d", packet.seq, packet.name(), next_seq[packet.port]));
          end
          next_seq[packet.port] = (next_seq[packet.port] + 1) % SEQ_MODULUS;
          port_saf[packet.port] = 1;
          new_saf.push_back(packet);
          saf_decisions++;
        end else begin
          port_ct[packet.port] = 1;
          ct_decisions++;
        end
        reason_count[packet.reason]++;

        // directed and case expectations
        if (packet.expected) begin
          check_expected(packet, packet.expected_dec, packet.expected_mask, packet.expected_edge);
        end
        if (packet.expected_reasons != 0) begin
          checked_decisions++;
          if (packet.ct || !packet.expected_reasons[packet.reason]) begin
            fail($sformatf("decision 0x%04h for %s, expected store-and-forward for one of reasons %08b", word,
                           packet.name(), packet.expected_reasons));
          end
        end
        if (case_expect[pipe].size() != 0) begin
          check_expected(packet, case_expect[pipe].pop_front(), 16'hFFFF, case_expect_edge[pipe].pop_front());
        end

        order[packet.port].push_back(packet);
      end
    endfunction

    function void check_expected(cta_packet packet, logic [15:0] expected, logic [15:0] mask, longint edge_number);
      logic [15:0] word;
      word = decision_word(packet.ct, packet.reason, packet.seq);
      checked_decisions++;
      if ((word & mask) != (expected & mask)) begin
        fail($sformatf("decision 0x%04h (ct %0d reason %0d seq %0d) for %s, expected 0x%04h (ct %0d reason %0d seq %0d)",
                       word, packet.ct, packet.reason, packet.seq, packet.name(), expected, expected[0],
                       expected[3:1], expected[15:4]));
      end
      if (edge_number >= 0 && packet.dec_edge != edge_number) begin
        fail($sformatf("decision for %s presented at edge %0d, expected at edge %0d", packet.name(),
                       packet.dec_edge, edge_number));
      end
    endfunction

    // one egress cell; returns its packet
    function cta_packet egress_cell(int slice, logic [511:0] data, logic [31:0] sb);
      int port;
      int index;
      cta_packet packet;
      port = sb[4:0];
      if (port / 8 != slice) begin
        fail($sformatf("eg%0d cell for port %0d of another slice", slice, port));
        return null;
      end
      if (order[port].size() == 0) begin
        fail($sformatf("eg%0d cell for port %0d, which has no packet to send", slice, port));
        return null;
      end
      packet = order[port][0];
      index = packet.received;
      if (packet.ct ? (index >= packet.sent) : (index >= packet.returned)) begin
        fail($sformatf("eg%0d cell %0d of %s before it reached the arbiter", slice, index, packet.name()));
      end
      if (sb != packet.sideband(index)) begin
        fail($sformatf("eg%0d sideband 0x%08h for cell %0d of %s, expected 0x%08h", slice, sb, index,
                       packet.name(), packet.sideband(index)));
      end else if (data != cell_data(packet.id, index)) begin
        fail($sformatf("eg%0d data of cell %0d of %s corrupted (words 0x%08h 0x%08h)", slice, index,
                       packet.name(), data[31:0], data[63:32]));
      end
      if (index == 0) begin
        packet.first_eg_edge = now;
      end
      packet.received++;
      if (packet.received == packet.length) begin
        packet.leave_edge = now;
        void'(order[port].pop_front());
      end
      return packet;
    endfunction
  endclass

endpackage
