package cta_pipeline_pkg;

  import cta_tb_pkg::*;

  class cta_pipeline;
    int index;
    int cell_credits;
    int desc_credits;
    cta_packet pending[$];
    cta_packet waiting[$];
    cta_packet streams[$];
    int early_release[$];

    // cut-through cells whose credits are out, oldest first
    cta_packet credit_packets[$];
    longint credit_edges[$];

    // pins for the next cycle
    bit cell_valid;
    logic [511:0] cell_payload;
    logic [31:0] cell_sb;
    bit desc_valid;
    logic [63:0] desc;

    longint cells_sent;
    longint descs_sent;
    longint decisions;

    function new(int index);
      this.index = index;
      cells_sent = 0;
      descs_sent = 0;
      decisions = 0;
      reset();
    endfunction

    function void reset();
      cell_credits = cta_pkg::CELL_CREDITS;
      desc_credits = cta_pkg::DESC_QUEUE_DEPTH;
      pending.delete();
      waiting.delete();
      streams.delete();
      early_release.delete();
      credit_packets.delete();
      credit_edges.delete();
      cell_valid = 0;
      desc_valid = 0;
    endfunction

    function bit idle();
      return (pending.size() == 0) && (waiting.size() == 0) && (streams.size() == 0);
    endfunction

    function cta_packet observe(bit credit, bit dec_valid, logic [15:0] dec);
      cta_packet packet;
      packet = null;

      // cell credits
      if (credit) begin
        cell_credits++;
        if (cell_credits > cta_pkg::CELL_CREDITS) begin
          fail($sformatf("ig%0d_cell_credit returned with no cell outstanding", index));
          cell_credits = cta_pkg::CELL_CREDITS;
        end
        if (credit_edges.size() != 0) begin
          cta_packet owner;
          owner = credit_packets.pop_front();
          if (now - credit_edges[0] > owner.worst_credit) begin
            owner.worst_credit = now - credit_edges[0];
            owner.worst_credit_edge = credit_edges[0];
          end
          void'(credit_edges.pop_front());
        end
      end

      // decisions in descriptor order
      if (dec_valid) begin
        decisions++;
        if (waiting.size() == 0) begin
          fail($sformatf("ig%0d_dec_valid with no descriptor outstanding (decision 0x%04h)", index, dec));
        end else begin
          packet = waiting.pop_front();
          desc_credits++;
          packet.decided = 1;
          packet.dec_edge = now;
          packet.ct = dec[0];
          packet.reason = dec[3:1];
          packet.seq = dec[15:4];
          if (packet.ct) begin
            packet.start_edge = now + 1;
            packet.released = !packet.hold;
            foreach (early_release[i]) begin
              if (!packet.released && early_release[i] == packet.port) begin
                packet.released = 1;
                early_release.delete(i);
                break;
              end
            end
            streams.push_back(packet);
          end
        end
      end
      return packet;
    endfunction

    function void release_port(int port);
      foreach (streams[i]) begin
        if (!streams[i].released && streams[i].port == port) begin
          streams[i].released = 1;
          streams[i].start_edge = now + 1;
          return;
        end
      end
      foreach (waiting[i]) begin
        if (waiting[i].hold && waiting[i].port == port) begin
          early_release.push_back(port);
          return;
        end
      end
    endfunction

    function void release_all();
      foreach (streams[i]) begin
        if (!streams[i].released) begin
          streams[i].released = 1;
          streams[i].start_edge = now + 1;
        end
      end
      foreach (waiting[i]) begin
        waiting[i].hold = 0;
      end
      foreach (pending[i]) begin
        pending[i].hold = 0;
      end
    endfunction

    // cell k of a packet is due at the start cycle plus k * 96 / earn, rounded to the nearest cycle
    function longint due_edge(cta_packet packet);
      longint earn;
      earn = speed_earn(packet.ig_code);
      return packet.start_edge + (192 * longint'(packet.sent) + earn) / (2 * earn);
    endfunction

    function void drive(bit allowed);
      cell_valid = 0;
      desc_valid = 0;
      cell_payload = '0;
      cell_sb = '0;
      desc = '0;
      if (!allowed) begin
        return;
      end

      // descriptor
      if (pending.size() > 0) begin
        if (pending[0].at_edge >= 0 && pending[0].at_edge < now + 1) begin
          fail($sformatf("ig%0d could not present %s in its cycle", index, pending[0].name()));
          pending[0].at_edge = -1;
        end
        if (pending[0].at_edge < 0 || pending[0].at_edge == now + 1) begin
          if (desc_credits > 0) begin
            cta_packet packet;
            packet = pending.pop_front();
            desc_valid = 1;
            desc = packet.descriptor();
            packet.desc_edge = now + 1;
            desc_credits--;
            descs_sent++;
            waiting.push_back(packet);
          end
        end
      end

      // the due cut-through cell with the earliest due cycle, so that streams sharing the bus keep their speeds
      if (cell_credits > 0) begin
        int chosen;
        longint chosen_due;
        chosen = -1;
        chosen_due = 0;
        foreach (streams[i]) begin
          longint due;
          if (!streams[i].released) begin
            continue;
          end
          due = due_edge(streams[i]);
          if (due <= now + 1 && (chosen < 0 || due < chosen_due)) begin
            chosen = i;
            chosen_due = due;
          end
        end
        if (chosen >= 0) begin
          int i;
          i = chosen;
          begin
            cta_packet packet;
            packet = streams[i];
            cell_valid = 1;
            cell_payload = cta_tb_pkg::cell_data(packet.id, packet.sent);
            cell_sb = packet.sideband(packet.sent);
            if (packet.sent == 0) begin
              packet.first_ig_edge = now + 1;
            end
            if (now + 1 - chosen_due > packet.worst_lag) begin
              packet.worst_lag = now + 1 - chosen_due;
            end
            packet.sent++;
            cell_credits--;
            credit_packets.push_back(packet);
            credit_edges.push_back(now + 1);
            cells_sent++;
            if (packet.sent == packet.length) begin
              streams.delete(i);
            end
          end
        end
      end
    endfunction
  endclass

endpackage
