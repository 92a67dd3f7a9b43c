-- claim stage of cta_elig, one rule per clock cycle

const
  PIPES: 2;
  PORTS: 2;
  CREDITS: 2;
  QUEUE_DEPTH: 2;
  ENTRIES: 2;
  CELLS: 4;
  RATE: 3;
  SEQUENCES: 2;
  TAGS: 2;
  LIVE: 3;
  CLASSES: 3;
  SLOW: 0;
  NARROW: 1;
  WIDE: 2;
  CHOICES: 7;

type
  pipe_t: 0..PIPES-1;
  port_t: 0..PORTS-1;
  sequence_t: 0..SEQUENCES-1;
  tag_t: 0..TAGS-1;
  count_t: 0..LIVE;
  -- slow fails the speed test, narrow needs 2 cells and 1 unit, wide 3 cells and 2 units
  class_t: 0..CLASSES-1;
  outcome_t: enum { IDLE, CUT, STORE, WAIT };
  packet_t: enum { NONE, OPEN, ARRIVED };

  descriptor_t: record
    port: port_t;
    class: class_t;
    tag: tag_t;
  end;

  slot_t: record
    valid: boolean;
    descriptor: descriptor_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of descriptor_t;
  end;

var
  -- pipelines and the descriptor path
  credit: array [pipe_t] of 0..CREDITS;
  next_tag: array [pipe_t] of tag_t;
  input: array [pipe_t] of slot_t;
  queue: array [pipe_t] of queue_t;
  decision_valid: array [pipe_t] of boolean;

  -- claim stage state
  rotation: pipe_t;
  claimed: array [port_t] of boolean;
  held_need: array [port_t] of 2..3;
  held_rate: array [port_t] of 1..2;
  saf_count: array [port_t] of count_t;
  next_sequence: array [port_t] of sequence_t;
  entries: 0..ENTRIES;
  merge: 0..CELLS;
  rate: 0..RATE;

  -- notices registered at the partition boundary for the next cycle
  arrive_port: 0..PORTS;
  leave_port: 0..2*PORTS;

  -- what the slice and the pipelines know
  packet: array [port_t] of packet_t;
  packet_need: array [port_t] of 2..3;
  packet_rate: array [port_t] of 1..2;
  stored: array [port_t] of count_t;
  expected_sequence: array [port_t] of sequence_t;
  expected_tag: array [pipe_t] of tag_t;

function need_of(class: class_t): 2..3;
begin
  if class = WIDE then return 3; else return 2; endif;
end;

function rate_of(class: class_t): 1..2;
begin
  if class = WIDE then return 2; else return 1; endif;
end;

function live(): 0..PIPES*CREDITS+PORTS*(LIVE+1);
var total: 0..PIPES*CREDITS+PORTS*(LIVE+1);
begin
  total := 0;
  for p: pipe_t do
    total := total + CREDITS - credit[p];
  endfor;
  for port: port_t do
    total := total + stored[port];
    if packet[port] != NONE then total := total + 1; endif;
  endfor;
  return total;
end;

function entries_held(): 0..PORTS;
var total: 0..PORTS;
begin
  total := 0;
  for port: port_t do
    if packet[port] = OPEN then total := total + 1; endif;
  endfor;
  return total;
end;

function merge_held(): 0..3*PORTS;
var total: 0..3*PORTS;
begin
  total := 0;
  for port: port_t do
    if packet[port] != NONE then total := total + packet_need[port]; endif;
  endfor;
  return total;
end;

function rate_held(): 0..2*PORTS;
var total: 0..2*PORTS;
begin
  total := 0;
  for port: port_t do
    if packet[port] = OPEN then total := total + packet_rate[port]; endif;
  endfor;
  return total;
end;

-- a slice notice for the next cycle: arrive (port + 1), leave of a cut-through packet (port + 1)
-- or of a store-and-forward packet (PORTS + port + 1)
ruleset port: port_t do
rule "arrive"
  arrive_port = 0 & packet[port] = OPEN
==>
begin
  arrive_port := port + 1;
end;

rule "leave cut-through"
  leave_port = 0 & packet[port] = ARRIVED
==>
begin
  leave_port := port + 1;
end;

rule "leave store-and-forward"
  leave_port = 0 & stored[port] > 0 & packet[port] = NONE
==>
begin
  leave_port := PORTS + port + 1;
end;
end;

-- a descriptor per pipeline (0 none, else port and class) and a buffer state that blocks
function legal(first: 0..CHOICES-1; second: 0..CHOICES-1): boolean;
var wanted: 0..PIPES;
begin
  wanted := 0;
  if first != 0 then
    if credit[0] = 0 then return false; endif;
    wanted := wanted + 1;
  endif;
  if second != 0 then
    if credit[1] = 0 then return false; endif;
    wanted := wanted + 1;
  endif;
  return wanted = 0 | live() + wanted <= LIVE;
end;

ruleset first: 0..CHOICES-1; second: 0..CHOICES-1; blocked: boolean do
rule "cycle"
  legal(first, second)
==>
var
  candidate: array [pipe_t] of slot_t;
  bypassed: array [pipe_t] of boolean;
  outcome: array [pipe_t] of outcome_t;
  sequence: array [pipe_t] of sequence_t;
  cut: array [port_t] of boolean;
  queued: array [port_t] of boolean;
  sequences_taken: array [port_t] of 0..PIPES;
  entries_taken: 0..PIPES;
  merge_taken: 0..3*PIPES;
  rate_taken: 0..2*PIPES;
  entries_next: -PIPES..ENTRIES+1;
  merge_next: -3*PIPES..CELLS+3;
  rate_next: -2*PIPES..RATE+2;
  count_next: -1..LIVE+PIPES;
  pipe: pipe_t;
  port: port_t;
  class: class_t;
  decided: boolean;
  code: 0..CHOICES-1;
begin
  -- oldest undecided descriptor, the input register bypassing an empty queue
  for p: pipe_t do
    bypassed[p] := false;
    if queue[p].count > 0 then
      candidate[p].valid := true;
      candidate[p].descriptor := queue[p].entry[0];
    elsif input[p].valid then
      candidate[p] := input[p];
      bypassed[p] := true;
    else
      candidate[p].valid := false;
    endif;
    outcome[p] := IDLE;
  endfor;

  -- judge in rotation order against the state at the start of the cycle
  for port_index: port_t do
    cut[port_index] := false;
    queued[port_index] := false;
    sequences_taken[port_index] := 0;
  endfor;
  entries_taken := 0;
  merge_taken := 0;
  rate_taken := 0;
  for k := 0 to PIPES-1 do
    pipe := (rotation + k) % PIPES;
    if candidate[pipe].valid then
      port := candidate[pipe].descriptor.port;
      class := candidate[pipe].descriptor.class;
      if class = SLOW
         | saf_count[port] > 0 | queued[port]
         | blocked
         | claimed[port] | cut[port]
         | merge - merge_taken < need_of(class)
         | rate - rate_taken < rate_of(class) then
        outcome[pipe] := STORE;
        sequence[pipe] := (next_sequence[port] + sequences_taken[port]) % SEQUENCES;
        sequences_taken[port] := sequences_taken[port] + 1;
        queued[port] := true;
      elsif entries - entries_taken < 1 then
        outcome[pipe] := WAIT;
      else
        outcome[pipe] := CUT;
        cut[port] := true;
      endif;
      entries_taken := entries_taken + 1;
      merge_taken := merge_taken + need_of(class);
      rate_taken := rate_taken + rate_of(class);
    endif;
  endfor;

  -- decisions and notices of the cycle in one update
  entries_next := entries;
  merge_next := merge;
  rate_next := rate;
  decided := false;
  for k := 0 to PIPES-1 do
    pipe := (rotation + k) % PIPES;
    if outcome[pipe] = CUT | outcome[pipe] = STORE then
      decided := true;
      port := candidate[pipe].descriptor.port;
      class := candidate[pipe].descriptor.class;
      assert candidate[pipe].descriptor.tag = expected_tag[pipe] "decision out of descriptor order";
      expected_tag[pipe] := (expected_tag[pipe] + 1) % TAGS;
      if outcome[pipe] = CUT then
        assert packet[port] = NONE "two open cut-through packets on one port";
        assert stored[port] = 0 "cut-through behind store-and-forward packets";
        claimed[port] := true;
        held_need[port] := need_of(class);
        held_rate[port] := rate_of(class);
        entries_next := entries_next - 1;
        merge_next := merge_next - need_of(class);
        rate_next := rate_next - rate_of(class);
        packet[port] := OPEN;
        packet_need[port] := need_of(class);
        packet_rate[port] := rate_of(class);
      else
        assert sequence[pipe] = expected_sequence[port] "sequence numbers out of order";
        expected_sequence[port] := (expected_sequence[port] + 1) % SEQUENCES;
        stored[port] := stored[port] + 1;
      endif;
    endif;
  endfor;
  for port_index: port_t do
    next_sequence[port_index] := (next_sequence[port_index] + sequences_taken[port_index]) % SEQUENCES;
  endfor;

  if arrive_port != 0 then
    port := arrive_port - 1;
    if !claimed[port] then error "arrive on a port without a claim"; endif;
    entries_next := entries_next + 1;
    rate_next := rate_next + held_rate[port];
    packet[port] := ARRIVED;
  endif;
  if leave_port != 0 & leave_port <= PORTS then
    port := leave_port - 1;
    if !claimed[port] then error "leave on a port without a claim"; endif;
    merge_next := merge_next + held_need[port];
    claimed[port] := false;
    undefine held_need[port];
    undefine held_rate[port];
    packet[port] := NONE;
    undefine packet_need[port];
    undefine packet_rate[port];
  endif;
  for port_index: port_t do
    count_next := saf_count[port_index];
    for p: pipe_t do
      if outcome[p] = STORE then
        if candidate[p].descriptor.port = port_index then
          count_next := count_next + 1;
        endif;
      endif;
    endfor;
    if leave_port = PORTS + 1 + port_index then
      count_next := count_next - 1;
      stored[port_index] := stored[port_index] - 1;
    endif;
    if count_next < 0 | count_next > LIVE then error "store-and-forward count out of range"; endif;
    saf_count[port_index] := count_next;
  endfor;

  arrive_port := 0;
  leave_port := 0;
  if entries_next < 0 | entries_next > ENTRIES then error "table entries out of range"; endif;
  if merge_next < 0 | merge_next > CELLS then error "merge credits out of range"; endif;
  if rate_next < 0 | rate_next > RATE then error "rate units out of range"; endif;
  entries := entries_next;
  merge := merge_next;
  rate := rate_next;
  if decided then
    rotation := (rotation + 1) % PIPES;
  endif;

  -- credits come back with the decision register, one cycle after the claim
  for p: pipe_t do
    if decision_valid[p] then
      credit[p] := credit[p] + 1;
    endif;
    decision_valid[p] := (outcome[p] = CUT) | (outcome[p] = STORE);
  endfor;

  -- queue: drop the decided head, append an input that was not decided
  for p: pipe_t do
    if decision_valid[p] & !bypassed[p] then
      for slot := 0 to QUEUE_DEPTH-2 do
        if slot + 1 < queue[p].count then
          queue[p].entry[slot] := queue[p].entry[slot+1];
        endif;
      endfor;
      undefine queue[p].entry[queue[p].count-1];
      queue[p].count := queue[p].count - 1;
    endif;
    if input[p].valid & !(bypassed[p] & decision_valid[p]) then
      if queue[p].count = QUEUE_DEPTH then error "descriptor queue overflow"; endif;
      queue[p].entry[queue[p].count] := input[p].descriptor;
      queue[p].count := queue[p].count + 1;
    endif;

    -- next descriptor from the pipeline
    if p = 0 then code := first; else code := second; endif;
    if code = 0 then
      input[p].valid := false;
      undefine input[p].descriptor;
    else
      input[p].valid := true;
      input[p].descriptor.port := (code - 1) / CLASSES;
      input[p].descriptor.class := (code - 1) % CLASSES;
      input[p].descriptor.tag := next_tag[p];
      next_tag[p] := (next_tag[p] + 1) % TAGS;
      credit[p] := credit[p] - 1;
    endif;
  endfor;
end;
end;

startstate "reset"
begin
  for p: pipe_t do
    credit[p] := CREDITS;
    next_tag[p] := 0;
    expected_tag[p] := 0;
    input[p].valid := false;
    undefine input[p].descriptor;
    queue[p].count := 0;
    undefine queue[p].entry;
    decision_valid[p] := false;
  endfor;
  rotation := 0;
  for port: port_t do
    claimed[port] := false;
    undefine held_need[port];
    undefine held_rate[port];
    saf_count[port] := 0;
    next_sequence[port] := 0;
    packet[port] := NONE;
    undefine packet_need[port];
    undefine packet_rate[port];
    stored[port] := 0;
    expected_sequence[port] := 0;
  endfor;
  entries := ENTRIES;
  merge := CELLS;
  rate := RATE;
  arrive_port := 0;
  leave_port := 0;
end;

-- the claim stage's credits against the packets that hold them
invariant "table entries exact"
  entries = ENTRIES - entries_held();

invariant "merge credits exact"
  merge = CELLS - merge_held();

invariant "rate units exact"
  rate = RATE - rate_held();

invariant "claims exact"
  forall port: port_t do claimed[port] = (packet[port] != NONE) end;

invariant "store-and-forward counts exact"
  forall port: port_t do saf_count[port] = stored[port] end;

invariant "descriptor credits exact"
  forall p: pipe_t do
    credit[p] + queue[p].count + (input[p].valid ? 1 : 0) + (decision_valid[p] ? 1 : 0) = CREDITS
  end;

liveness "every descriptor is decided"
  forall p: pipe_t do queue[p].count = 0 & !input[p].valid end;
