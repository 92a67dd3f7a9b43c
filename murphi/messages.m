-- messages between the pipelines, cta_elig, one slice, the buffer and the egress pipeline

const
  LIVE: 2;
  MAX_LENGTH: 3;
  CELL_CREDITS: 1;
  EG_CREDITS: 1;
  CT_ENTRIES: 1;
  CT_CELLS: 2;
  RATE: 2;
  SAF_CELLS: 2;
  SAF_ENTRIES: 2;
  WINDOW: 2;
  SEQUENCES: 2;
  NOTICES: 2 * LIVE;

type
  pipe_t: scalarset(2);
  port_t: scalarset(2);
  packet_t: scalarset(LIVE);
  length_t: 1..MAX_LENGTH;
  index_t: 0..MAX_LENGTH;
  sequence_t: 0..SEQUENCES-1;
  need_t: 1..2;
  rate_t: 1..2;
  kind_t: enum { CUT, STORE };
  phase_t: enum { FREE, DESCRIBED, DECIDED };

  packet_record: record
    phase: phase_t;
    pipe: pipe_t;
    port: port_t;
    length: length_t;
    kind: kind_t;
    streamed: index_t;
    sent: boolean;
    left: boolean;
    delivered: boolean;
  end;

  cell_msg: record
    packet: packet_t;
    index: index_t;
  end;

  cell_slot: record
    valid: boolean;
    cell: cell_msg;
  end;

  notice_msg: record
    arrive: boolean;
    port: port_t;
    kind: kind_t;
    packet: packet_t;
  end;

  fetched_record: record
    packet: packet_t;
    returned: index_t;
    sent: index_t;
  end;

  buffer_slot: record
    valid: boolean;
    packet: packet_t;
    whole: boolean;
  end;

var
  packet: array [packet_t] of packet_record;

  -- pipeline to cta_elig and back
  described: array [pipe_t] of boolean;
  descriptor: array [pipe_t] of record valid: boolean; packet: packet_t; end;
  decision: array [pipe_t] of record valid: boolean; packet: packet_t; kind: kind_t; sequence: sequence_t; end;

  -- cut-through cells through the input station
  cell_credit: array [pipe_t] of 0..CELL_CREDITS;
  station: array [pipe_t] of cell_slot;

  -- cta_elig
  claimed: array [port_t] of boolean;
  arrived: array [port_t] of boolean;
  held_need: array [port_t] of need_t;
  held_rate: array [port_t] of rate_t;
  saf_count: array [port_t] of 0..LIVE;
  next_sequence: array [port_t] of sequence_t;
  entries: 0..CT_ENTRIES;
  merge: 0..CT_CELLS;
  rate: 0..RATE;

  -- slice notices to cta_elig, in the order sent
  notice: array [0..NOTICES-1] of notice_msg;
  notices: 0..NOTICES;

  -- slice
  ct_valid: array [port_t] of boolean;
  ct_packet: array [port_t] of packet_t;
  ct_written: array [port_t] of index_t;
  ct_sent: array [port_t] of index_t;
  ct_table: 0..CT_ENTRIES;
  ct_cells: 0..CT_CELLS;
  to_fetch: array [port_t] of 0..LIVE*MAX_LENGTH;
  pending: array [port_t] of 0..WINDOW;
  reserved: array [port_t] of boolean;
  fetched: array [port_t] of record count: 0..SAF_ENTRIES; entry: array [0..SAF_ENTRIES-1] of fetched_record; end;
  saf_cells: 0..SAF_CELLS;
  saf_table: 0..SAF_ENTRIES;
  eg_credit: 0..EG_CREDITS;

  -- buffer
  requests: array [port_t] of 0..WINDOW;
  slot: array [port_t] of array [sequence_t] of buffer_slot;
  head_sequence: array [port_t] of sequence_t;
  head_index: array [port_t] of index_t;
  returns: array [0..SAF_CELLS-1] of cell_msg;
  returned: 0..SAF_CELLS;

  -- egress pipeline
  egress: array [0..EG_CREDITS-1] of cell_msg;
  egressed: 0..EG_CREDITS;
  owed: 0..EG_CREDITS;
  withheld: boolean;
  expected: array [port_t] of record count: 0..LIVE; entry: array [0..LIVE-1] of packet_t; end;
  expected_index: array [port_t] of index_t;

procedure release(id: packet_t);
begin
  if packet[id].left & packet[id].delivered then
    undefine packet[id];
    packet[id].phase := FREE;
  endif;
end;

-- the packet rides along only to free its record, cta_elig never reads it
procedure send_notice(arrive: boolean; port: port_t; kind: kind_t; id: packet_t);
begin
  if notices = NOTICES then error "notice queue overflow"; endif;
  notice[notices].arrive := arrive;
  notice[notices].port := port;
  notice[notices].kind := kind;
  notice[notices].packet := id;
  notices := notices + 1;
end;

function started(port: port_t): boolean;
var length: length_t;
begin
  length := packet[fetched[port].entry[0].packet].length;
  return fetched[port].entry[0].sent > 0
       | fetched[port].entry[0].returned = length
       | fetched[port].entry[0].returned >= WINDOW;
end;

function unsent(port: port_t): boolean;
begin
  return exists id: packet_t do
    packet[id].phase = DECIDED & packet[id].port = port & !packet[id].sent
  end;
end;

function ready(port: port_t): boolean;
begin
  if ct_valid[port] then
    return ct_sent[port] < ct_written[port];
  endif;
  if fetched[port].count = 0 then
    return false;
  endif;
  return started(port) & fetched[port].entry[0].sent < fetched[port].entry[0].returned;
end;

function reserved_cells(): 0..WINDOW*2;
var total: 0..WINDOW*2;
begin
  total := 0;
  for port: port_t do
    if reserved[port] then total := total + WINDOW; endif;
  endfor;
  return total;
end;

-- pipelines

ruleset pipe: pipe_t; id: packet_t; port: port_t; length: length_t do
rule "describe"
  !described[pipe] & packet[id].phase = FREE
==>
begin
  packet[id].phase := DESCRIBED;
  packet[id].pipe := pipe;
  packet[id].port := port;
  packet[id].length := length;
  packet[id].sent := false;
  packet[id].left := false;
  packet[id].delivered := false;
  described[pipe] := true;
  descriptor[pipe].valid := true;
  descriptor[pipe].packet := id;
end;
end;

ruleset pipe: pipe_t do
rule "take decision"
  decision[pipe].valid
==>
var id: packet_t; port: port_t; sequence: sequence_t;
begin
  id := decision[pipe].packet;
  if packet[id].phase != DESCRIBED | packet[id].pipe != pipe then error "unexpected decision"; endif;
  packet[id].phase := DECIDED;
  packet[id].kind := decision[pipe].kind;
  described[pipe] := false;
  if decision[pipe].kind = CUT then
    packet[id].streamed := 0;
  else
    port := packet[id].port;
    sequence := decision[pipe].sequence;
    if slot[port][sequence].valid then error "sequence number in use"; endif;
    slot[port][sequence].valid := true;
    slot[port][sequence].packet := id;
    slot[port][sequence].whole := false;
  endif;
  decision[pipe].valid := false;
  undefine decision[pipe].packet;
  undefine decision[pipe].kind;
  undefine decision[pipe].sequence;
end;
end;

ruleset id: packet_t do
rule "send cell"
  packet[id].phase = DECIDED & packet[id].kind = CUT & packet[id].streamed < packet[id].length
  & cell_credit[packet[id].pipe] > 0
==>
var pipe: pipe_t;
begin
  pipe := packet[id].pipe;
  if station[pipe].valid then error "cell without a credit"; endif;
  cell_credit[pipe] := cell_credit[pipe] - 1;
  station[pipe].valid := true;
  station[pipe].cell.packet := id;
  station[pipe].cell.index := packet[id].streamed;
  packet[id].streamed := packet[id].streamed + 1;
end;
end;

-- cta_elig: ineligible stands for a slow ingress port, a queue shown on bf_state or the threshold

ruleset pipe: pipe_t; eligible: boolean; need: need_t; units: rate_t do
rule "decide"
  descriptor[pipe].valid & !decision[pipe].valid
  & !(eligible & saf_count[packet[descriptor[pipe].packet].port] = 0
      & !claimed[packet[descriptor[pipe].packet].port]
      & merge >= need & rate >= units & entries = 0)
==>
var id: packet_t; port: port_t; kind: kind_t;
begin
  id := descriptor[pipe].packet;
  port := packet[id].port;
  if !eligible | saf_count[port] > 0 | claimed[port] | merge < need | rate < units then
    kind := STORE;
  else
    kind := CUT;
  endif;

  decision[pipe].valid := true;
  decision[pipe].packet := id;
  decision[pipe].kind := kind;
  descriptor[pipe].valid := false;
  undefine descriptor[pipe].packet;

  -- expected order at the egress port
  if kind = CUT & unsent(port) then error "cut-through behind another packet of its port"; endif;
  if expected[port].count = LIVE then error "egress order overflow"; endif;
  expected[port].entry[expected[port].count] := id;
  expected[port].count := expected[port].count + 1;

  -- the decision notice reaches the slice long before the first cell, so it is taken here
  if kind = CUT then
    claimed[port] := true;
    arrived[port] := false;
    held_need[port] := need;
    held_rate[port] := units;
    entries := entries - 1;
    merge := merge - need;
    rate := rate - units;
    if ct_table = 0 | ct_valid[port] then error "no table entry in the slice"; endif;
    if fetched[port].count > 0 | to_fetch[port] > 0 then error "cut-through behind store-and-forward in the slice"; endif;
    ct_table := ct_table - 1;
    ct_valid[port] := true;
    ct_packet[port] := id;
    ct_written[port] := 0;
    ct_sent[port] := 0;
  else
    decision[pipe].sequence := next_sequence[port];
    next_sequence[port] := (next_sequence[port] + 1) % SEQUENCES;
    saf_count[port] := saf_count[port] + 1;
    to_fetch[port] := to_fetch[port] + packet[id].length;
  endif;
end;
end;

rule "take notice"
  notices > 0
==>
var port: port_t;
begin
  port := notice[0].port;
  if notice[0].arrive then
    if !claimed[port] | arrived[port] then error "arrive without an open cut-through packet"; endif;
    arrived[port] := true;
    entries := entries + 1;
    rate := rate + held_rate[port];
  elsif notice[0].kind = CUT then
    if !claimed[port] | !arrived[port] then error "leave of a cut-through packet before its arrive"; endif;
    claimed[port] := false;
    merge := merge + held_need[port];
    undefine held_need[port];
    undefine held_rate[port];
    undefine arrived[port];
  else
    if saf_count[port] = 0 then error "leave of a store-and-forward packet that was never decided"; endif;
    saf_count[port] := saf_count[port] - 1;
  endif;
  if !notice[0].arrive then
    packet[notice[0].packet].left := true;
    release(notice[0].packet);
  endif;
  for k := 0 to NOTICES-1 do
    if k + 1 < notices then notice[k] := notice[k+1]; endif;
  endfor;
  notices := notices - 1;
  undefine notice[notices];
end;

-- slice: landing from the broadcast station while ct_ready is high

ruleset pipe: pipe_t do
rule "land"
  station[pipe].valid & ct_cells < CT_CELLS
==>
var id: packet_t; port: port_t;
begin
  id := station[pipe].cell.packet;
  port := packet[id].port;
  if !ct_valid[port] then error "cut-through cell without its notice"; endif;
  if ct_packet[port] != id | ct_written[port] != station[pipe].cell.index then error "cut-through cell out of order"; endif;
  ct_written[port] := ct_written[port] + 1;
  ct_cells := ct_cells + 1;
  station[pipe].valid := false;
  undefine station[pipe].cell;
  cell_credit[pipe] := cell_credit[pipe] + 1;
  if ct_written[port] = packet[id].length then
    ct_table := ct_table + 1;
    send_notice(true, port, CUT, id);
  endif;
end;
end;

-- slice: prefetch requests, one cell of a port each

ruleset port: port_t do
rule "request"
  to_fetch[port] > 0 & pending[port] < WINDOW & saf_table < SAF_ENTRIES
  & (reserved[port] | reserved_cells() + WINDOW <= SAF_CELLS)
==>
begin
  reserved[port] := true;
  to_fetch[port] := to_fetch[port] - 1;
  pending[port] := pending[port] + 1;
  saf_cells := saf_cells + 1;
  saf_table := saf_table + 1;
  requests[port] := requests[port] + 1;
end;
end;

-- buffer: answers a port only with cells of whole packets, ports in any order

ruleset port: port_t; sequence: sequence_t do
rule "packet whole"
  slot[port][sequence].valid & !slot[port][sequence].whole
==>
begin
  slot[port][sequence].whole := true;
end;
end;

ruleset port: port_t do
rule "answer"
  requests[port] > 0 & slot[port][head_sequence[port]].valid & slot[port][head_sequence[port]].whole
==>
var id: packet_t;
begin
  id := slot[port][head_sequence[port]].packet;
  if returned = SAF_CELLS then error "return without reserved space"; endif;
  returns[returned].packet := id;
  returns[returned].index := head_index[port];
  returned := returned + 1;
  requests[port] := requests[port] - 1;
  head_index[port] := head_index[port] + 1;
  if head_index[port] = packet[id].length then
    undefine slot[port][head_sequence[port]];
    slot[port][head_sequence[port]].valid := false;
    head_sequence[port] := (head_sequence[port] + 1) % SEQUENCES;
    head_index[port] := 0;
  endif;
end;
end;

-- slice: a returned cell is written to the merge buffer

rule "write return"
  returned > 0
==>
var id: packet_t; port: port_t; last: 0..SAF_ENTRIES;
begin
  id := returns[0].packet;
  port := packet[id].port;
  last := fetched[port].count;
  if returns[0].index = 0 then
    if last = SAF_ENTRIES then error "store-and-forward table full"; endif;
    fetched[port].entry[last].packet := id;
    fetched[port].entry[last].returned := 1;
    fetched[port].entry[last].sent := 0;
    fetched[port].count := last + 1;
  else
    if last = 0 then error "return of a packet that has no entry"; endif;
    if fetched[port].entry[last-1].packet != id | fetched[port].entry[last-1].returned != returns[0].index then
      error "return out of order";
    endif;
    fetched[port].entry[last-1].returned := fetched[port].entry[last-1].returned + 1;
    saf_table := saf_table - 1;
  endif;
  for k := 0 to SAF_CELLS-1 do
    if k + 1 < returned then returns[k] := returns[k+1]; endif;
  endfor;
  returned := returned - 1;
  undefine returns[returned];
end;

-- slice: release, the open cut-through packet first, then store-and-forward in order

ruleset port: port_t do
rule "release"
  eg_credit > 0 & ready(port)
==>
var id: packet_t;
begin
  if egressed = EG_CREDITS then error "egress cell without a credit"; endif;
  eg_credit := eg_credit - 1;
  if ct_valid[port] then
    id := ct_packet[port];
    egress[egressed].packet := id;
    egress[egressed].index := ct_sent[port];
    ct_sent[port] := ct_sent[port] + 1;
    ct_cells := ct_cells - 1;
    if ct_sent[port] = packet[id].length then
      packet[id].sent := true;
      ct_valid[port] := false;
      undefine ct_packet[port];
      undefine ct_written[port];
      undefine ct_sent[port];
      send_notice(false, port, CUT, id);
    endif;
  else
    id := fetched[port].entry[0].packet;
    egress[egressed].packet := id;
    egress[egressed].index := fetched[port].entry[0].sent;
    fetched[port].entry[0].sent := fetched[port].entry[0].sent + 1;
    saf_cells := saf_cells - 1;
    pending[port] := pending[port] - 1;
    if pending[port] = 0 & to_fetch[port] = 0 then
      reserved[port] := false;
    endif;
    if fetched[port].entry[0].sent = packet[id].length then
      packet[id].sent := true;
      for k := 0 to SAF_ENTRIES-1 do
        if k + 1 < fetched[port].count then fetched[port].entry[k] := fetched[port].entry[k+1]; endif;
      endfor;
      fetched[port].count := fetched[port].count - 1;
      undefine fetched[port].entry[fetched[port].count];
      saf_table := saf_table - 1;
      send_notice(false, port, STORE, id);
    endif;
  endif;
  egressed := egressed + 1;
end;
end;

-- egress pipeline

rule "egress takes a cell"
  egressed > 0
==>
var id: packet_t; port: port_t;
begin
  id := egress[0].packet;
  port := packet[id].port;
  if expected[port].count = 0 then error "cell of a packet that was never decided"; endif;
  if expected[port].entry[0] != id then error "packet out of decision order"; endif;
  if expected_index[port] != egress[0].index then error "cell out of order"; endif;
  expected_index[port] := expected_index[port] + 1;
  if expected_index[port] = packet[id].length then
    expected_index[port] := 0;
    for k := 0 to LIVE-1 do
      if k + 1 < expected[port].count then expected[port].entry[k] := expected[port].entry[k+1]; endif;
    endfor;
    expected[port].count := expected[port].count - 1;
    undefine expected[port].entry[expected[port].count];
    packet[id].delivered := true;
    release(id);
  endif;
  for k := 0 to EG_CREDITS-1 do
    if k + 1 < egressed then egress[k] := egress[k+1]; endif;
  endfor;
  egressed := egressed - 1;
  undefine egress[egressed];
  owed := owed + 1;
end;

rule "egress returns a credit"
  owed > 0 & !withheld
==>
begin
  owed := owed - 1;
  eg_credit := eg_credit + 1;
end;

rule "egress withholds credits"
  !withheld
==>
begin
  withheld := true;
end;

rule "egress releases credits"
  withheld
==>
begin
  withheld := false;
end;

startstate "reset"
begin
  for id: packet_t do
    undefine packet[id];
    packet[id].phase := FREE;
  endfor;
  for pipe: pipe_t do
    described[pipe] := false;
    descriptor[pipe].valid := false;
    undefine descriptor[pipe].packet;
    decision[pipe].valid := false;
    undefine decision[pipe].packet;
    undefine decision[pipe].kind;
    undefine decision[pipe].sequence;
    cell_credit[pipe] := CELL_CREDITS;
    station[pipe].valid := false;
    undefine station[pipe].cell;
  endfor;
  for port: port_t do
    claimed[port] := false;
    undefine arrived[port];
    undefine held_need[port];
    undefine held_rate[port];
    saf_count[port] := 0;
    next_sequence[port] := 0;
    ct_valid[port] := false;
    undefine ct_packet[port];
    undefine ct_written[port];
    undefine ct_sent[port];
    to_fetch[port] := 0;
    pending[port] := 0;
    reserved[port] := false;
    fetched[port].count := 0;
    undefine fetched[port].entry;
    requests[port] := 0;
    for sequence: sequence_t do
      undefine slot[port][sequence];
      slot[port][sequence].valid := false;
    endfor;
    head_sequence[port] := 0;
    head_index[port] := 0;
    expected[port].count := 0;
    undefine expected[port].entry;
    expected_index[port] := 0;
  endfor;
  entries := CT_ENTRIES;
  merge := CT_CELLS;
  rate := RATE;
  undefine notice;
  notices := 0;
  ct_table := CT_ENTRIES;
  ct_cells := 0;
  saf_cells := 0;
  saf_table := 0;
  eg_credit := EG_CREDITS;
  undefine returns;
  returned := 0;
  undefine egress;
  egressed := 0;
  owed := 0;
  withheld := false;
end;

invariant "one pipeline streams to a port"
  forall a: packet_t do forall b: packet_t do
    (a != b & packet[a].phase = DECIDED & packet[b].phase = DECIDED
     & packet[a].kind = CUT & packet[b].kind = CUT
     & packet[a].streamed < packet[a].length & packet[b].streamed < packet[b].length)
    -> packet[a].port != packet[b].port
  end end;

invariant "one open cut-through packet per port"
  forall a: packet_t do forall b: packet_t do
    (a != b & packet[a].phase = DECIDED & packet[b].phase = DECIDED
     & packet[a].kind = CUT & packet[b].kind = CUT & !packet[a].left & !packet[b].left)
    -> packet[a].port != packet[b].port
  end end
  & forall port: port_t do ct_valid[port] -> claimed[port] end;

function claimed_entries(): 0..2;
var total: 0..2;
begin
  total := 0;
  for port: port_t do
    if claimed[port] then
      if !arrived[port] then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function claimed_cells(): 0..4;
var total: 0..4;
begin
  total := 0;
  for port: port_t do
    if claimed[port] then total := total + held_need[port]; endif;
  endfor;
  return total;
end;

function claimed_rate(): 0..4;
var total: 0..4;
begin
  total := 0;
  for port: port_t do
    if claimed[port] then
      if !arrived[port] then total := total + held_rate[port]; endif;
    endif;
  endfor;
  return total;
end;

function landing(): 0..2;
var total: 0..2;
begin
  total := 0;
  for port: port_t do
    if ct_valid[port] then
      if ct_written[port] < packet[ct_packet[port]].length then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function share_cells(): 0..2*WINDOW;
var total: 0..2*WINDOW;
begin
  total := 0;
  for port: port_t do
    total := total + pending[port];
  endfor;
  return total;
end;

function fetch_entries(): 0..2*SAF_ENTRIES+2*WINDOW+SAF_CELLS;
var total: 0..2*SAF_ENTRIES+2*WINDOW+SAF_CELLS;
begin
  total := returned;
  for port: port_t do
    total := total + requests[port] + fetched[port].count;
  endfor;
  return total;
end;

invariant "cta_elig credits match its claims"
  entries = CT_ENTRIES - claimed_entries()
  & merge = CT_CELLS - claimed_cells()
  & rate = RATE - claimed_rate();

invariant "slice table entries match its packets"
  ct_table = CT_ENTRIES - landing()
  & saf_table = fetch_entries();

invariant "store-and-forward share within the reservations"
  saf_cells = share_cells() & saf_cells <= reserved_cells();

invariant "egress credits conserved"
  eg_credit + egressed + owed = EG_CREDITS;

invariant "cell credits conserved"
  forall pipe: pipe_t do cell_credit[pipe] + (station[pipe].valid ? 1 : 0) = CELL_CREDITS end;

cover "cut-through cell landed while credits are withheld"
  withheld & ct_cells > 0;

cover "store-and-forward packet waits behind a cut-through packet"
  exists port: port_t do ct_valid[port] & saf_count[port] > 0 end;

cover "both ports ask for the share"
  exists port: port_t do reserved[port] & to_fetch[port] > 0 & exists other: port_t do other != port & to_fetch[other] > 0 end end;

cover "packet started before its last cell returned"
  exists port: port_t do fetched[port].count > 0 & fetched[port].entry[0].sent > 0
    & fetched[port].entry[0].returned < packet[fetched[port].entry[0].packet].length end;

liveness "every packet leaves"
  forall id: packet_t do packet[id].phase = FREE end;
