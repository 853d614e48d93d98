-- Output merge, cycle by cycle

-- The timestamp space is cut to 6 values with the comparison rule of the
-- 15-bit one, so that the stamps 0, 2 and 4 are cyclic (each earlier than the
-- next) while any two of them lie inside one window.
-- An event takes its stamp when it reaches its slot rather than at launch. The spine
-- only delays it and any stamp can be launched, so this keeps stamps out of the
-- registers in flight and the state space small.
const
  SLOTS: 3;
  DEPTH: 2;
  OUTPUT_DEPTH: 2;
  MODULUS: 6;
  HALF: 3;
  MAX_BOUND: 2;
  STAMPS: 3;
  STREAM: 3;

  -- Credit loop through the spine and the source's credit_in register, in edges
  -- The streaming slot is exactly this deep, the least depth that keeps one event per
  -- edge, so a pass here also covers MERGE_DEPTH 8.
  LOOP: 7;

  -- Edges from a launch to its output handshake
  SETTLE: 4;

  -- Edges with tx_ready high after back pressure before the freed credits are back
  RECOVERY: 5;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..LOOP-1;
  fill_t: 0..LOOP;
  stamp_t: 0..MODULUS-1;
  choice_t: 0..STAMPS-1;
  bound_t: 0..MAX_BOUND;
  output_t: 0..OUTPUT_DEPTH;
  trace_t: enum { TRACE_IDLE, TRACE_LAUNCHED, TRACE_SPINE, TRACE_SLOT, TRACE_PULSE, TRACE_CREDIT_SPINE, TRACE_CREDIT_INPUT };

var
  held: array[slot_t] of array[entry_t] of stamp_t;
  fill: array[slot_t] of fill_t;
  depth: fill_t;
  wait_count: array[slot_t] of bound_t;
  launched: array[slot_t] of boolean;
  spine: array[slot_t] of boolean;
  credit_pulse: array[slot_t] of boolean;
  credit_spine: array[slot_t] of boolean;
  credit_input: array[slot_t] of boolean;
  credits: array[slot_t] of fill_t;
  output_fill: output_t;
  enabled: boolean;
  wait_bound: bound_t;
  source_mask: array[slot_t] of boolean;
  stalled: 0..MAX_BOUND + 1;
  stream: boolean;
  settled: 0..SETTLE;
  ready_run: 0..RECOVERY;
  trace: trace_t;
  trace_position: entry_t;
  trace_age: 0..LOOP;
  trace_prompt: boolean;

-- Wrapped comparison
function earlier(first: stamp_t; second: stamp_t): boolean;
var difference: 0..MODULUS-1;
begin
  difference := (second - first + MODULUS) % MODULUS;
  return difference >= 1 & difference < HALF;
end;

-- Rule 1 of the choice
function earliest_head(index: slot_t): boolean;
begin
  if fill[index] = 0 then
    return false;
  endif;
  for other: slot_t do
    if other != index & fill[other] > 0 then
      if other > index & earlier(held[other][0], held[index][0]) then
        return false;
      endif;
      if other < index & !earlier(held[index][0], held[other][0]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function any_held(): boolean;
begin
  return exists slot: slot_t do fill[slot] > 0 endexists;
end;

function wait_met(): boolean;
begin
  return forall slot: slot_t do
    !source_mask[slot] | fill[slot] > 0 | wait_count[slot] >= wait_bound
  endforall;
end;

-- Window test over every held event
function in_window(): boolean;
var inside: boolean;
begin
  for base: stamp_t do
    inside := true;
    for slot: slot_t do
      for entry: entry_t do
        if entry < fill[slot] then
          if (held[slot][entry] - base + MODULUS) % MODULUS >= HALF then
            inside := false;
          endif;
        endif;
      endfor;
    endfor;
    if inside then
      return true;
    endif;
  endfor;
  return false;
end;

function count_of(slot: slot_t; stamp: stamp_t): fill_t;
var total: fill_t;
begin
  total := 0;
  for entry: entry_t do
    if entry < fill[slot] then
      if held[slot][entry] = stamp then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- Count of a stamp that a slot should hold after the edge
function expected_count(slot: slot_t; stamp: stamp_t; start_fill: fill_t; start_held: array[entry_t] of stamp_t;
                        popped: boolean; arrived: boolean; arrival: stamp_t): fill_t;
var total: 0..LOOP + 1;
begin
  total := 0;
  for entry: entry_t do
    if entry < start_fill then
      if start_held[entry] = stamp & !(popped & entry = 0) then
        total := total + 1;
      endif;
    endif;
  endfor;
  if arrived then
    if arrival = stamp then
      total := total + 1;
    endif;
  endif;
  return total;
end;

-- Pop the head and move the rest forward
procedure pop(slot: slot_t);
begin
  for entry: entry_t do
    if entry + 1 < fill[slot] then
      held[slot][entry] := held[slot][entry + 1];
    endif;
  endfor;
  fill[slot] := fill[slot] - 1;
  undefine held[slot][fill[slot]];
end;

-- Insert before the first held event that the new one is earlier than
procedure insert(slot: slot_t; stamp: stamp_t);
var position: fill_t;
var found: boolean;
begin
  if fill[slot] = depth then
    error "event arrives at a full slot";
  endif;
  position := fill[slot];
  found := false;
  for entry: entry_t do
    if !found & entry < fill[slot] then
      if earlier(stamp, held[slot][entry]) then
        position := entry;
        found := true;
      endif;
    endif;
  endfor;
  for entry := LOOP - 1 to 1 by -1 do
    if entry > position & entry <= fill[slot] then
      held[slot][entry] := held[slot][entry - 1];
    endif;
  endfor;
  held[slot][position] := stamp;
  fill[slot] := fill[slot] + 1;
end;

-- Start in each configuration: no wait, all three sources waited for, slot 1 left out,
-- and slot 0 alone streaming at depth LOOP
ruleset config: 0..STREAM do
  startstate "reset"
  begin
    stream := config = STREAM;
    depth := stream ? LOOP : DEPTH;
    for slot: slot_t do
      undefine held[slot];
      fill[slot] := 0;
      wait_count[slot] := 0;
      launched[slot] := false;
      spine[slot] := false;
      credit_pulse[slot] := false;
      credit_spine[slot] := false;
      credit_input[slot] := false;
      credits[slot] := depth;
      source_mask[slot] := config = 1 | (config = 2 & slot != 1);
    endfor;
    output_fill := 0;
    enabled := true;
    wait_bound := (config = 1 | config = 2) ? MAX_BOUND : 0;
    stalled := 0;
    settled := 0;
    ready_run := 0;
    trace := TRACE_IDLE;
    undefine trace_position;
    undefine trace_age;
    undefine trace_prompt;
  end;
endruleset;

-- Change PORT_ENABLE between two edges
rule "toggle enable"
  true
==>
begin
  enabled := !enabled;
end;

-- One rising edge of clk_router
-- A streaming source launches at every edge at which it holds a credit, with one stamp,
-- and mark follows one of its launches around the credit loop.
ruleset launch0: boolean; launch1: boolean; launch2: boolean;
        stamp0: choice_t; stamp1: choice_t; stamp2: choice_t;
        tx_ready: boolean; mark: boolean do
  rule "edge"
    (!launch0 | credits[0] > 0) &
    (!launch1 | credits[1] > 0) &
    (!launch2 | credits[2] > 0) &
    (spine[0] | stamp0 = 0) &
    (spine[1] | stamp1 = 0) &
    (spine[2] | stamp2 = 0) &
    (!stream | (launch0 = (credits[0] > 0) & !launch1 & !launch2 & stamp0 = 0)) &
    (!mark | (stream & launch0 & trace = TRACE_IDLE))
  ==>
  var launch: array[slot_t] of boolean;
  var arrival: array[slot_t] of stamp_t;
  var start_fill: array[slot_t] of fill_t;
  var start_held: array[slot_t] of array[entry_t] of stamp_t;
  var popped: array[slot_t] of boolean;
  var occupied: boolean;
  var grant: slot_t;
  var grants: 0..SLOTS;
  var released: stamp_t;
  var expected: 0..LOOP + 1;
  var issue: boolean;
  var release: boolean;
  var ahead: boolean;
  var waited: boolean;
  var returned: boolean;
  begin
    launch[0] := launch0;
    launch[1] := launch1;
    launch[2] := launch2;
    arrival[0] := 2 * stamp0;
    arrival[1] := 2 * stamp1;
    arrival[2] := 2 * stamp2;
    start_fill := fill;
    start_held := held;
    occupied := any_held();
    for slot: slot_t do
      popped[slot] := false;
    endfor;

    -- Release or drain from the state before the edge
    issue := false;
    if enabled then
      issue := tx_ready & output_fill > 0;
      waited := occupied & wait_met();
      release := waited & output_fill < OUTPUT_DEPTH;
      cover "issue without release after back pressure" issue & waited & !release;
      if release then
        grants := 0;
        for slot: slot_t do
          if earliest_head(slot) then
            grants := grants + 1;
            grant := slot;
          endif;
        endfor;
        if grants = 0 then
          for slot := SLOTS - 1 to 0 by -1 do
            if fill[slot] > 0 then
              grant := slot;
              grants := 1;
            endif;
          endfor;
        endif;
        assert grants = 1 "exactly one grant";
        released := held[grant][0];
        cover "late arrival with every source named and occupied"
          wait_bound > 0 & (forall slot: slot_t do source_mask[slot] & fill[slot] > 0 endforall)
          & (exists slot: slot_t do spine[slot] & earlier(arrival[slot], released) endexists);
        if in_window() then
          for slot: slot_t do
            for entry: entry_t do
              if entry < fill[slot] then
                assert !earlier(held[slot][entry], released) "release order within the window";
              endif;
            endfor;
          endfor;
        endif;
        popped[grant] := true;
        pop(grant);
      endif;
      output_fill := output_fill - (issue ? 1 : 0) + (release ? 1 : 0);
      if tx_ready & waited then
        assert output_fill > 0 "no bubble at the output";
      endif;

      -- Count edges at which a held event could not leave although tx_ready was high
      -- The first such edge after back pressure finds the output stage full, so at least one is allowed.
      if occupied & tx_ready & !release then
        stalled := stalled + 1;
        assert stalled <= wait_bound | stalled = 1 "release within WAIT_BOUND edges while tx_ready is high";
      else
        stalled := 0;
      endif;
    else
      stalled := 0;
      cover "disable clears a held output stage" output_fill > 0;
      for slot: slot_t do
        if fill[slot] > 0 then
          popped[slot] := true;
          pop(slot);
        endif;
      endfor;
      output_fill := 0;
    endif;

    -- Check the stream at the port and at its source
    if stream & enabled & tx_ready & settled = SETTLE then
      assert issue "no bubble in a one-per-cycle stream";
    endif;
    if stream & ready_run = RECOVERY then
      assert credits[0] > 0 "the depth covers the credit loop";
    endif;

    -- Update the wait counts of the named sources
    for slot: slot_t do
      if spine[slot] then
        wait_count[slot] := 0;
      elsif source_mask[slot] & start_fill[slot] = 0 & occupied & wait_count[slot] < wait_bound then
        wait_count[slot] := wait_count[slot] + 1;
      endif;
    endfor;

    -- Insert what the spine registers held before the edge, after the pop
    for slot: slot_t do
      if spine[slot] then
        ahead := forall entry: entry_t do entry >= fill[slot] | earlier(arrival[slot], held[slot][entry]) endforall;
        insert(slot, arrival[slot]);
        if ahead then
          assert held[slot][0] = arrival[slot] "an arrival earlier than the rest of its slot is its head";
        endif;
      endif;
    endfor;

    -- Check that every slot lost and gained exactly what it should
    for slot: slot_t do
      expected := start_fill[slot] - (popped[slot] ? 1 : 0) + (spine[slot] ? 1 : 0);
      assert fill[slot] = expected "slot fill follows pops and arrivals";
      for entry: entry_t do
        if entry < fill[slot] then
          assert count_of(slot, held[slot][entry]) = expected_count(slot, held[slot][entry], start_fill[slot],
            start_held[slot], popped[slot], spine[slot], arrival[slot]) "no loss or duplication in a slot";
        endif;
      endfor;
    endfor;

    -- Take credits with the count from before the edge, then add the source's credit_in register
    for slot: slot_t do
      if launch[slot] then
        credits[slot] := credits[slot] - 1;
      endif;
      if credit_input[slot] then
        if credits[slot] = depth then
          error "credit returned to a full count";
        endif;
        credits[slot] := credits[slot] + 1;
      endif;
      credit_input[slot] := credit_spine[slot];
      credit_spine[slot] := credit_pulse[slot];
      credit_pulse[slot] := popped[slot];
    endfor;

    -- Move the launches into the spine and load this edge's launches
    for slot: slot_t do
      spine[slot] := launched[slot];
      launched[slot] := launch[slot];
    endfor;

    -- Follow the marked event and its credit one stage per edge
    returned := false;
    if trace != TRACE_IDLE then
      if trace_age < LOOP then
        trace_age := trace_age + 1;
      endif;
      switch trace
        case TRACE_LAUNCHED:
          trace := TRACE_SPINE;
        case TRACE_SPINE:
          trace := TRACE_SLOT;
          trace_position := start_fill[0] - (popped[0] ? 1 : 0);
          trace_prompt := true;
        case TRACE_SLOT:
          if !(popped[0] & trace_position = 0) then
            trace_prompt := false;
          endif;
          if popped[0] then
            if trace_position = 0 then
              trace := TRACE_PULSE;
            else
              trace_position := trace_position - 1;
            endif;
          endif;
        case TRACE_PULSE:
          undefine trace_position;
          if credit_spine[0] then
            trace := TRACE_CREDIT_SPINE;
          else
            returned := true;
          endif;
        case TRACE_CREDIT_SPINE:
          trace := TRACE_CREDIT_INPUT;
        case TRACE_CREDIT_INPUT:
          returned := true;
      endswitch;
    endif;

    -- Measure the loop when the marked credit reaches the count
    if returned then
      assert trace_age + 1 >= LOOP "no credit loop is shorter than LOOP edges";
      assert !trace_prompt | trace_age + 1 = LOOP "the credit loop is LOOP edges with a prompt pop";
      cover "credit loop with a prompt pop" trace_prompt;
      trace := TRACE_IDLE;
      undefine trace_age;
      undefine trace_prompt;
    endif;
    if mark then
      trace := TRACE_LAUNCHED;
      trace_age := 0;
    endif;

    -- Count the edges since the stream was last held up
    if stream then
      settled := !enabled ? 0 : (settled < SETTLE ? settled + 1 : SETTLE);
      ready_run := !(enabled & tx_ready) ? 0 : (ready_run < RECOVERY ? ready_run + 1 : RECOVERY);
    endif;
  end;
endruleset;

-- Properties
invariant "credit conservation through the spine and credit_in registers"
  forall slot: slot_t do
    credits[slot] + (launched[slot] ? 1 : 0) + (spine[slot] ? 1 : 0) + fill[slot]
      + (credit_pulse[slot] ? 1 : 0) + (credit_spine[slot] ? 1 : 0) + (credit_input[slot] ? 1 : 0) = depth
  endforall;

invariant "the marked event is where its stage says"
  (trace = TRACE_IDLE) |
  (trace = TRACE_LAUNCHED & launched[0]) |
  (trace = TRACE_SPINE & spine[0]) |
  (trace = TRACE_SLOT & trace_position < fill[0]) |
  (trace = TRACE_PULSE & credit_pulse[0]) |
  (trace = TRACE_CREDIT_SPINE & credit_spine[0]) |
  (trace = TRACE_CREDIT_INPUT & credit_input[0]);

invariant "an occupied slot is not waited for"
  forall slot: slot_t do
    fill[slot] = 0 | wait_count[slot] = 0
  endforall;

cover "cyclic heads"
  fill[0] > 0 & fill[1] > 0 & fill[2] > 0 &
  earlier(held[0][0], held[1][0]) & earlier(held[1][0], held[2][0]) & earlier(held[2][0], held[0][0]);

cover "wait at the bound"
  wait_bound = MAX_BOUND & exists slot: slot_t do fill[slot] = 0 & wait_count[slot] = MAX_BOUND endexists;

cover "stall at the bound"
  wait_bound = MAX_BOUND & stalled = MAX_BOUND;

cover "drain of a full merge"
  !enabled & fill[0] = DEPTH & fill[1] = DEPTH & fill[2] = DEPTH;

cover "stream slot full"
  stream & fill[0] = LOOP;
