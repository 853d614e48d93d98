-- Event buses and credits

-- Source 0 sends to the merge under test (D) and to a second destination (E)
-- that is kept abstract as a count. Messages take any time in flight, which
-- covers every repeater and every skew of PORT_ENABLE. A copy bound for D
-- carries the lowest tag that no copy in D holds, so that sources never stop.
-- D is a link merge, so its events and its credits each pass one spine register
-- that holds one message per source and passes it on when the next one comes.
-- E stands for the local merge, whose arrival registers end the link buses, so
-- only its credits pass a spine register. Every credit then passes the source's
-- own credit_in register before it reaches the count.
const
  DEPTH: 2;
  E_DEPTH: 1;
  OUTPUT_DEPTH: 1;
  TAGS: 3;
  STAMPS: 2;

type
  source_t: 0..1;
  sequence_t: 0..TAGS-1;
  stamp_t: 0..STAMPS-1;
  fill_t: 0..DEPTH;
  e_fill_t: 0..E_DEPTH;
  entry_t: 0..DEPTH-1;
  output_fill_t: 0..OUTPUT_DEPTH;

  event_t: record
    sequence: sequence_t;
    stamp: stamp_t;
  end;

  queue_t: record
    fill: fill_t;
    entries: array[entry_t] of event_t;
  end;

  tag_t: record
    source: source_t;
    sequence: sequence_t;
  end;

  stage_t: record
    full: boolean;
    item: event_t;
  end;

var
  credits_d: array[source_t] of fill_t;
  credits_e: e_fill_t;
  bus_d: array[source_t] of queue_t;
  spine_d: array[source_t] of stage_t;
  bus_e: e_fill_t;
  credit_bus_d: array[source_t] of fill_t;
  credit_spine_d: array[source_t] of boolean;
  credit_input_d: array[source_t] of boolean;
  credit_bus_e: e_fill_t;
  credit_spine_e: boolean;
  credit_input_e: boolean;
  slot: array[source_t] of queue_t;
  output: array[0..OUTPUT_DEPTH-1] of tag_t;
  output_fill: output_fill_t;
  held_e: e_fill_t;
  d_enabled: boolean;
  pending: array[source_t] of array[sequence_t] of boolean;
  discarded: boolean;
  cleared: boolean;
  may_disable: boolean;

-- Queue operations
procedure push_back(var queue: queue_t; item: event_t);
begin
  if queue.fill = DEPTH then
    error "bus carries more events than credits allow";
  endif;
  queue.entries[queue.fill] := item;
  queue.fill := queue.fill + 1;
end;

procedure pop_front(var queue: queue_t);
begin
  for entry: entry_t do
    if entry + 1 < queue.fill then
      queue.entries[entry] := queue.entries[entry + 1];
    endif;
  endfor;
  queue.fill := queue.fill - 1;
  undefine queue.entries[queue.fill];
end;

-- Insert before the first held event that the new one is earlier than
procedure insert(var queue: queue_t; item: event_t);
var position: fill_t;
var found: boolean;
begin
  if queue.fill = DEPTH then
    error "event arrives at a full slot";
  endif;
  position := queue.fill;
  found := false;
  for entry: entry_t do
    if !found & entry < queue.fill then
      if item.stamp < queue.entries[entry].stamp then
        position := entry;
        found := true;
      endif;
    endif;
  endfor;
  cover "arrival overtakes an event of its own source" position < queue.fill;
  cover "equal timestamps in one slot"
    exists entry: entry_t do entry < queue.fill & queue.entries[entry].stamp = item.stamp endexists;
  for entry := DEPTH - 1 to 1 by -1 do
    if entry > position & entry <= queue.fill then
      queue.entries[entry] := queue.entries[entry - 1];
    endif;
  endfor;
  queue.entries[position] := item;
  queue.fill := queue.fill + 1;
  for entry: entry_t do
    if entry < queue.fill then
      if entry < position then
        assert !(item.stamp < queue.entries[entry].stamp) "slot stays sorted, equal timestamps in arrival order";
      elsif entry > position then
        assert item.stamp < queue.entries[entry].stamp "slot stays sorted, equal timestamps in arrival order";
      endif;
    endif;
  endfor;
end;

-- Insert an event that leaves the spine register of D
procedure arrive(source: source_t; item: event_t);
begin
  if !pending[source][item.sequence] then
    error "event arrives that was not sent";
  endif;
  insert(slot[source], item);
end;

-- Add a credit that leaves a credit_in register
procedure return_credit(var count: fill_t);
begin
  if count = DEPTH then
    error "credit returned to a full count";
  endif;
  count := count + 1;
end;

procedure return_credit_e();
begin
  if credits_e = E_DEPTH then
    error "credit returned to a full count";
  endif;
  credits_e := credits_e + 1;
end;

-- Load a credit_in register, which passes its pulse on when the next one comes
procedure load_input_d(source: source_t);
begin
  if credit_input_d[source] then
    return_credit(credits_d[source]);
  endif;
  credit_input_d[source] := true;
end;

procedure load_input_e();
begin
  if credit_input_e then
    return_credit_e();
  endif;
  credit_input_e := true;
end;

function chosen(): source_t;
begin
  if slot[0].fill = 0 then
    return 1;
  endif;
  if slot[1].fill = 0 then
    return 0;
  endif;
  if slot[1].entries[0].stamp < slot[0].entries[0].stamp then
    return 1;
  endif;
  return 0;
end;

function system_empty(): boolean;
begin
  return forall source: source_t do
      bus_d[source].fill = 0 & !spine_d[source].full & slot[source].fill = 0
      & credit_bus_d[source] = 0 & !credit_spine_d[source] & !credit_input_d[source]
    endforall
    & bus_e = 0 & credit_bus_e = 0 & !credit_spine_e & !credit_input_e & held_e = 0 & output_fill = 0;
end;

-- Start with D always enabled, or with PORT_ENABLE free to change
ruleset toggling: boolean do
  startstate "reset"
  begin
    for source: source_t do
      credits_d[source] := DEPTH;
      bus_d[source].fill := 0;
      undefine bus_d[source].entries;
      spine_d[source].full := false;
      undefine spine_d[source].item;
      credit_bus_d[source] := 0;
      credit_spine_d[source] := false;
      credit_input_d[source] := false;
      slot[source].fill := 0;
      undefine slot[source].entries;
    endfor;
    credits_e := E_DEPTH;
    bus_e := 0;
    credit_bus_e := 0;
    credit_spine_e := false;
    credit_input_e := false;
    held_e := 0;
    undefine output;
    output_fill := 0;
    d_enabled := true;
    may_disable := toggling;
    discarded := false;
    cleared := false;
    for source: source_t do
      for sequence: sequence_t do
        pending[source][sequence] := false;
      endfor;
    endfor;
  end;
endruleset;

-- Launch at E4: clear disabled destinations, then send every copy at once
ruleset source: source_t; stamp: stamp_t; to_d: boolean; to_e: boolean do
  rule "launch"
    (to_d | to_e) & (source = 0 | !to_e)
    & (!(to_d & d_enabled) | credits_d[source] > 0)
    & (!to_e | credits_e > 0)
  ==>
  var item: event_t;
  begin
    if to_d & d_enabled then
      if forall sequence: sequence_t do pending[source][sequence] endforall then
        error "more copies in D than tags";
      endif;
      for sequence := TAGS - 1 to 0 by -1 do
        if !pending[source][sequence] then
          item.sequence := sequence;
        endif;
      endfor;
      item.stamp := stamp;
      credits_d[source] := credits_d[source] - 1;
      push_back(bus_d[source], item);
      pending[source][item.sequence] := true;
    endif;
    if to_e then
      credits_e := credits_e - 1;
      if bus_e = E_DEPTH then
        error "bus to E carries more events than credits allow";
      endif;
      bus_e := bus_e + 1;
    endif;
  end;
endruleset;

-- Spine register above D (E5), which passes its event on when the next one comes
ruleset source: source_t do
  rule "spine register of D"
    bus_d[source].fill > 0
  ==>
  var item: event_t;
  begin
    item := bus_d[source].entries[0];
    pop_front(bus_d[source]);
    if !pending[source][item.sequence] then
      error "spine register takes an event that was not sent";
    endif;
    if spine_d[source].full then
      arrive(source, spine_d[source].item);
    endif;
    spine_d[source].full := true;
    spine_d[source].item := item;
  end;
endruleset;

-- Arrival at D's slot (E6)
ruleset source: source_t do
  rule "arrive at D"
    spine_d[source].full
  ==>
  begin
    arrive(source, spine_d[source].item);
    spine_d[source].full := false;
    undefine spine_d[source].item;
  end;
endruleset;

rule "arrive at E"
  bus_e > 0
==>
begin
  bus_e := bus_e - 1;
  if held_e = E_DEPTH then
    error "event arrives at a full slot of E";
  endif;
  held_e := held_e + 1;
end;

-- Release at D (E7); any delay stands for tx_ready and the wait bound
rule "release at D"
  d_enabled & (slot[0].fill > 0 | slot[1].fill > 0) & output_fill < OUTPUT_DEPTH
==>
var winner: source_t;
var item: event_t;
begin
  winner := chosen();
  item := slot[winner].entries[0];
  for source: source_t do
    for entry: entry_t do
      if entry < slot[source].fill then
        assert !(slot[source].entries[entry].stamp < item.stamp) "release order";
      endif;
    endfor;
  endfor;
  pop_front(slot[winner]);
  output[output_fill].source := winner;
  output[output_fill].sequence := item.sequence;
  output_fill := output_fill + 1;
  credit_bus_d[winner] := credit_bus_d[winner] + 1;
end;

rule "issue at D"
  d_enabled & output_fill > 0
==>
begin
  if !pending[output[0].source][output[0].sequence] then
    error "event issued twice";
  endif;
  pending[output[0].source][output[0].sequence] := false;
  output_fill := 0;
  undefine output;
end;

-- Disabled D pops every head and clears its output register
rule "drain at D"
  !d_enabled & (slot[0].fill > 0 | slot[1].fill > 0 | output_fill > 0)
==>
begin
  for source: source_t do
    if slot[source].fill > 0 then
      if !pending[source][slot[source].entries[0].sequence] then
        error "event drained twice";
      endif;
      pending[source][slot[source].entries[0].sequence] := false;
      discarded := true;
      pop_front(slot[source]);
      credit_bus_d[source] := credit_bus_d[source] + 1;
    endif;
  endfor;
  if output_fill > 0 then
    pending[output[0].source][output[0].sequence] := false;
    discarded := true;
    cleared := true;
    output_fill := 0;
    undefine output;
  endif;
end;

rule "pop at E"
  held_e > 0
==>
begin
  held_e := held_e - 1;
  credit_bus_e := credit_bus_e + 1;
end;

-- Credit pulses pass their spine register, which passes a pulse on when the next one comes
ruleset source: source_t do
  rule "credit spine register of D"
    credit_bus_d[source] > 0
  ==>
  begin
    credit_bus_d[source] := credit_bus_d[source] - 1;
    if credit_spine_d[source] then
      load_input_d(source);
    endif;
    credit_spine_d[source] := true;
  end;
endruleset;

ruleset source: source_t do
  rule "credit spine register of D to credit_in"
    credit_spine_d[source]
  ==>
  begin
    credit_spine_d[source] := false;
    load_input_d(source);
  end;
endruleset;

ruleset source: source_t do
  rule "credit from D"
    credit_input_d[source]
  ==>
  begin
    credit_input_d[source] := false;
    return_credit(credits_d[source]);
  end;
endruleset;

rule "credit spine register of E"
  credit_bus_e > 0
==>
begin
  credit_bus_e := credit_bus_e - 1;
  if credit_spine_e then
    load_input_e();
  endif;
  credit_spine_e := true;
end;

rule "credit spine register of E to credit_in"
  credit_spine_e
==>
begin
  credit_spine_e := false;
  load_input_e();
end;

rule "credit from E"
  credit_input_e
==>
begin
  credit_input_e := false;
  return_credit_e();
end;

rule "toggle enable of D"
  may_disable
==>
begin
  d_enabled := !d_enabled;
end;

-- Properties
invariant "credit conservation at D, spine and credit_in registers included"
  forall source: source_t do
    credits_d[source] + bus_d[source].fill + (spine_d[source].full ? 1 : 0) + slot[source].fill
      + credit_bus_d[source] + (credit_spine_d[source] ? 1 : 0) + (credit_input_d[source] ? 1 : 0) = DEPTH
  endforall;

invariant "credit conservation at E, spine and credit_in registers included"
  credits_e + bus_e + held_e + credit_bus_e + (credit_spine_e ? 1 : 0) + (credit_input_e ? 1 : 0) = E_DEPTH;

invariant "pending events are in flight, held or in the output"
  forall source: source_t do
    forall sequence: sequence_t do
      !pending[source][sequence] |
      (exists entry: entry_t do
        (entry < bus_d[source].fill & bus_d[source].entries[entry].sequence = sequence) |
        (entry < slot[source].fill & slot[source].entries[entry].sequence = sequence)
      endexists) |
      (spine_d[source].full & spine_d[source].item.sequence = sequence) |
      (output_fill > 0 & output[0].source = source & output[0].sequence = sequence)
    endforall
  endforall;

cover "multicast waits for E alone"
  credits_d[0] > 0 & credits_e = 0;

cover "both slots full"
  slot[0].fill = DEPTH & slot[1].fill = DEPTH;

cover "spine registers of D hold an event and a credit of one source"
  spine_d[0].full & credit_spine_d[0];

cover "spine and credit_in registers of D both hold a credit"
  credit_spine_d[0] & credit_input_d[0];

invariant "nothing is discarded while D stays enabled"
  may_disable | !discarded;

cover "output cleared"
  cleared;

liveness "everything in flight can leave"
  system_empty();
