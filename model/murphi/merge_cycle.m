-- Output merge, cycle by cycle

-- The timestamp space is cut to 6 values with the comparison rule of the
-- 15-bit one, so that the stamps 0, 2 and 4 are cyclic (each earlier than the
-- next) while any two of them lie inside one window.
const
  SLOTS: 3;
  DEPTH: 2;
  OUTPUT_DEPTH: 2;
  MODULUS: 6;
  HALF: 3;
  MAX_BOUND: 2;
  NO_LAUNCH: 3;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  stamp_t: 0..MODULUS-1;
  bound_t: 0..MAX_BOUND;
  launch_t: 0..NO_LAUNCH;
  output_t: 0..OUTPUT_DEPTH;

var
  held: array[slot_t] of array[entry_t] of stamp_t;
  fill: array[slot_t] of fill_t;
  wait_count: array[slot_t] of bound_t;
  bus_valid: array[slot_t] of boolean;
  bus_stamp: array[slot_t] of stamp_t;
  credit_pulse: array[slot_t] of boolean;
  credits: array[slot_t] of fill_t;
  output_fill: output_t;
  enabled: boolean;
  wait_bound: bound_t;
  source_mask: array[slot_t] of boolean;
  stalled: 0..MAX_BOUND + 1;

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

function count_of(slot: slot_t; stamp: stamp_t): 0..DEPTH;
var total: 0..DEPTH;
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
                        popped: boolean; arrived: boolean; arrival: stamp_t): 0..DEPTH;
var total: 0..DEPTH + 1;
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
  if fill[slot] = DEPTH then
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
  for entry := DEPTH - 1 to 1 by -1 do
    if entry > position & entry <= fill[slot] then
      held[slot][entry] := held[slot][entry - 1];
    endif;
  endfor;
  held[slot][position] := stamp;
  fill[slot] := fill[slot] + 1;
end;

-- Start in each configuration: no wait, all three sources waited for, slot 1 left out
ruleset config: 0..2 do
  startstate "reset"
  begin
    for slot: slot_t do
      undefine held[slot];
      fill[slot] := 0;
      wait_count[slot] := 0;
      bus_valid[slot] := false;
      undefine bus_stamp[slot];
      credit_pulse[slot] := false;
      credits[slot] := DEPTH;
      source_mask[slot] := config = 1 | (config = 2 & slot != 1);
    endfor;
    output_fill := 0;
    enabled := true;
    wait_bound := (config = 0) ? 0 : MAX_BOUND;
    stalled := 0;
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
ruleset launch0: launch_t; launch1: launch_t; launch2: launch_t; tx_ready: boolean do
  rule "edge"
    (launch0 = NO_LAUNCH | credits[0] > 0) &
    (launch1 = NO_LAUNCH | credits[1] > 0) &
    (launch2 = NO_LAUNCH | credits[2] > 0)
  ==>
  var launch: array[slot_t] of launch_t;
  var start_fill: array[slot_t] of fill_t;
  var start_held: array[slot_t] of array[entry_t] of stamp_t;
  var popped: array[slot_t] of boolean;
  var occupied: boolean;
  var grant: slot_t;
  var grants: 0..SLOTS;
  var released: stamp_t;
  var expected: 0..DEPTH + 1;
  var issue: boolean;
  var release: boolean;
  var ahead: boolean;
  var waited: boolean;
  begin
    launch[0] := launch0;
    launch[1] := launch1;
    launch[2] := launch2;
    start_fill := fill;
    start_held := held;
    occupied := any_held();
    for slot: slot_t do
      popped[slot] := false;
    endfor;

    -- Release or drain from the state before the edge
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
          & (exists slot: slot_t do bus_valid[slot] & earlier(bus_stamp[slot], released) endexists);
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

    -- Update the wait counts of the named sources
    for slot: slot_t do
      if bus_valid[slot] then
        wait_count[slot] := 0;
      elsif source_mask[slot] & start_fill[slot] = 0 & occupied & wait_count[slot] < wait_bound then
        wait_count[slot] := wait_count[slot] + 1;
      endif;
    endfor;

    -- Insert the arrivals after the pop
    for slot: slot_t do
      if bus_valid[slot] then
        ahead := forall entry: entry_t do entry >= fill[slot] | earlier(bus_stamp[slot], held[slot][entry]) endforall;
        insert(slot, bus_stamp[slot]);
        if ahead then
          assert held[slot][0] = bus_stamp[slot] "an arrival earlier than the rest of its slot is its head";
        endif;
      endif;
    endfor;

    -- Check that every slot lost and gained exactly what it should
    for slot: slot_t do
      expected := start_fill[slot] - (popped[slot] ? 1 : 0) + (bus_valid[slot] ? 1 : 0);
      assert fill[slot] = expected "slot fill follows pops and arrivals";
      for entry: entry_t do
        if entry < fill[slot] then
          assert count_of(slot, held[slot][entry]) = expected_count(slot, held[slot][entry], start_fill[slot],
            start_held[slot], popped[slot], bus_valid[slot], bus_stamp[slot]) "no loss or duplication in a slot";
        endif;
      endfor;
    endfor;

    -- Take credits with the count from before the edge, then add the returns
    for slot: slot_t do
      if launch[slot] != NO_LAUNCH then
        credits[slot] := credits[slot] - 1;
      endif;
      if credit_pulse[slot] then
        if credits[slot] = DEPTH then
          error "credit returned to a full count";
        endif;
        credits[slot] := credits[slot] + 1;
      endif;
      credit_pulse[slot] := popped[slot];
    endfor;

    -- Drive the bus with this edge's launches, at stamp 0, 2 or 4
    for slot: slot_t do
      bus_valid[slot] := launch[slot] != NO_LAUNCH;
      if bus_valid[slot] then
        bus_stamp[slot] := 2 * launch[slot];
      else
        undefine bus_stamp[slot];
      endif;
    endfor;
  end;
endruleset;

-- Properties
invariant "credit conservation"
  forall slot: slot_t do
    credits[slot] + (bus_valid[slot] ? 1 : 0) + fill[slot] + (credit_pulse[slot] ? 1 : 0) = DEPTH
  endforall;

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
