-- scaled ring, full-size values in the comments
const
  STOPS: 4;                 -- 16
  INJECT_LIMIT: 1;          -- 3 a window
  INJECT_QUEUE: 1;          -- 4
  ROB_SIZE: 5;              -- 67
  ROB_HOLD_FREE: 4;         -- 10
  ORDER_SIZE: 5;            -- 16
  ORDER_HOLD_FREE: 4;       -- 4
  WAIT_BOUND: 1;

  -- rule choices
  OWN_AT_CLOSE: true;       -- false: own hold and reserve taken in every cycle
  HOLD_REGISTERED: false;   -- true: hold condition one cycle late

  -- checks
  FLOW: false;              -- buffers and dispatcher at the observed stop
  SINGLE_INJECTOR: false;
  HOLD_INPUT: true;
  SEEN_AGREEMENT: true;

  WINDOW: STOPS / 2;
  OBSERVED: 0;

type
  stop_t: 0..STOPS-1;
  cycle_t: 0..WINDOW-1;
  field_t: 0..3;
  count_t: 0..INJECT_LIMIT;
  index_t: 0..INJECT_LIMIT-1;
  parity_t: 0..1;
  rob_t: 0..ROB_SIZE;
  order_index_t: 0..ORDER_SIZE-1;
  order_count_t: 0..ORDER_SIZE;
  queue_t: 0..INJECT_QUEUE;
  pops_t: 0..2;

  slot_t: record
    valid: boolean;
    hold: boolean;
    reserve: boolean;
    source: stop_t;
    parity: parity_t;
    index: index_t;
  end;

  vector_t: array[stop_t] of field_t;

  entry_t: record
    counts: vector_t;
    start: stop_t;
  end;

  stop_state_t: record
    cw_slot: slot_t;
    ccw_slot: slot_t;
    cw_notify: vector_t;
    ccw_notify: vector_t;
    queued: queue_t;
    blocked: boolean;
    waited: 0..WAIT_BOUND;
    injected: count_t;
    own_count: count_t;
    own_reserve: boolean;
    hold_reg: boolean;
    window_hold: boolean;
    window_reserve: boolean;
    reserve_next: boolean;
    hold_seen: boolean;
    reserve_seen: boolean;
    arrived: array[stop_t] of array[parity_t] of count_t;
    rob: array[stop_t] of rob_t;
    order: array[order_index_t] of entry_t;
    order_count: order_count_t;
  end;

var
  cycle: cycle_t;
  window: stop_t;
  injector: stop_t;
  stop: array[stop_t] of stop_state_t;

-- neighbours
function upstream(k: stop_t): stop_t;
begin
  return (k + STOPS - 1) % STOPS;
end;

function downstream(k: stop_t): stop_t;
begin
  return (k + 1) % STOPS;
end;

function cw_distance(k: stop_t; source: stop_t): 0..STOPS-1;
begin
  return (k + STOPS - source) % STOPS;
end;

function ccw_distance(k: stop_t; source: stop_t): 0..STOPS-1;
begin
  return (source + STOPS - k) % STOPS;
end;

-- incoming slots at stop k
function cw_last(k: stop_t): boolean;
begin
  return stop[upstream(k)].cw_slot.valid
       & cw_distance(k, stop[upstream(k)].cw_slot.source) = WINDOW;
end;

function ccw_last(k: stop_t): boolean;
begin
  return stop[downstream(k)].ccw_slot.valid
       & ccw_distance(k, stop[downstream(k)].ccw_slot.source) = WINDOW - 1;
end;

function slots_free(k: stop_t): boolean;
begin
  return (!stop[upstream(k)].cw_slot.valid | cw_last(k))
       & (!stop[downstream(k)].ccw_slot.valid | ccw_last(k));
end;

-- flow control
function hold_condition(k: stop_t): boolean;
begin
  for s: stop_t do
    if ROB_SIZE - stop[k].rob[s] < ROB_HOLD_FREE then
      return true;
    end;
  end;
  return ORDER_SIZE - stop[k].order_count < ORDER_HOLD_FREE;
end;

-- only the observed stop raises hold: from its buffers, or at will
function own_hold(k: stop_t; hold_input: boolean): boolean;
begin
  if k != OBSERVED then
    return false;
  end;
  if !FLOW then
    return hold_input;
  end;
  if HOLD_REGISTERED then
    return stop[k].hold_reg;
  end;
  return hold_condition(k);
end;

function inject_allowed(k: stop_t): boolean;
begin
  return !stop[k].hold_seen
       & (!stop[k].reserve_seen | cycle = 0)
       & stop[k].injected < INJECT_LIMIT;
end;

function injects(k: stop_t): boolean;
begin
  return stop[k].queued > 0 & inject_allowed(k) & slots_free(k);
end;

function own_reserve_now(k: stop_t): boolean;
begin
  if cycle = 0 then
    return stop[k].queued > 0 & !stop[k].hold_seen & !slots_free(k);
  end;
  return stop[k].own_reserve;
end;

-- dispatcher drain: pairs never cross an order entry
function ordered_ready(k: stop_t): 0..2;
var total: 0..3 * STOPS;
begin
  if stop[k].order_count = 0 then
    return 0;
  end;
  total := 0;
  for s: stop_t do
    total := total + stop[k].order[0].counts[s];
  end;
  if total > 2 then
    return 2;
  end;
  return total;
end;

-- env: dispatcher pops at the observed stop, or its hold input
function choice_valid(request: 0..(1 << STOPS) - 1; env: pops_t): boolean;
begin
  if FLOW & env > ordered_ready(OBSERVED) | !FLOW & env > 0 & (!HOLD_INPUT | env > 1) then
    return false;
  end;
  for k: stop_t do
    if ((request >> k) & 1) = 1 then
      if SINGLE_INJECTOR & k != injector then
        return false;
      end;
      if stop[k].queued = INJECT_QUEUE & !injects(k) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure pop_one(var s: stop_state_t);
var source: stop_t; found: boolean; empty: boolean;
begin
  found := false;
  for i: stop_t do
    source := (s.order[0].start + i) % STOPS;
    if !found & s.order[0].counts[source] > 0 then
      found := true;
      s.order[0].counts[source] := s.order[0].counts[source] - 1;
      if s.rob[source] = 0 then
        error "ordered snoop missing from its reorder buffer";
      end;
      s.rob[source] := s.rob[source] - 1;
    end;
  end;
  if !found then
    error "dispatcher popped past its order entry";
  end;

  empty := true;
  for i: stop_t do
    if s.order[0].counts[i] != 0 then
      empty := false;
    end;
  end;
  if empty then
    for j: order_index_t do
      if j + 1 < s.order_count then
        s.order[j] := s.order[j + 1];
      end;
    end;
    s.order_count := s.order_count - 1;
    undefine s.order[s.order_count];
  end;
end;

procedure receive(var s: stop_state_t; k: stop_t; slot: slot_t; previous: parity_t; current: parity_t);
begin
  if slot.parity != previous & slot.parity != current then
    error "snoop from an old window still on the ring";
  end;
  if s.arrived[slot.source][slot.parity] != slot.index then
    error "snoop lost, duplicated or out of order";
  end;
  s.arrived[slot.source][slot.parity] := s.arrived[slot.source][slot.parity] + 1;
  if FLOW & k = OBSERVED then
    if s.rob[slot.source] = ROB_SIZE then
      error "reorder buffer overflow";
    end;
    s.rob[slot.source] := s.rob[slot.source] + 1;
  end;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.source;
  undefine slot.parity;
  undefine slot.index;
end;

ruleset first: stop_t do
startstate
begin
  injector := first;
  if !SINGLE_INJECTOR then
    injector := 0;
  end;
  cycle := 0;
  window := 0;
  for k: stop_t do
    clear_slot(stop[k].cw_slot);
    clear_slot(stop[k].ccw_slot);
    stop[k].cw_slot.hold := false;
    stop[k].cw_slot.reserve := false;
    stop[k].ccw_slot.hold := false;
    stop[k].ccw_slot.reserve := false;
    for s: stop_t do
      stop[k].cw_notify[s] := 0;
      stop[k].ccw_notify[s] := 0;
      stop[k].rob[s] := 0;
      for p: parity_t do
        stop[k].arrived[s][p] := 0;
      end;
    end;
    stop[k].queued := 0;
    stop[k].blocked := false;
    stop[k].waited := 0;
    stop[k].injected := 0;
    stop[k].own_count := 0;
    stop[k].own_reserve := false;
    stop[k].hold_reg := false;
    stop[k].window_hold := false;
    stop[k].window_reserve := false;
    stop[k].reserve_next := false;
    stop[k].hold_seen := false;
    stop[k].reserve_seen := false;
    undefine stop[k].order;
    stop[k].order_count := 0;
  end;
end;
end;

ruleset request: 0..(1 << STOPS) - 1; env: pops_t do
rule "clock edge"
  choice_valid(request, env)
==>
var
  next: array[stop_t] of stop_state_t;
  cw: slot_t;
  ccw: slot_t;
  close: boolean;
  inject: boolean;
  hold_now: boolean;
  hold_window: boolean;
  reserve_window: boolean;
  current: parity_t;
  previous: parity_t;
  vector: vector_t;
  first_vector: vector_t;
  first_hold: boolean;
  first_reserve: boolean;
  nonzero: boolean;
begin
  next := stop;
  close := cycle = WINDOW - 1;
  current := window % 2;
  previous := 1 - current;

  for k: stop_t do
    cw := stop[upstream(k)].cw_slot;
    ccw := stop[downstream(k)].ccw_slot;
    inject := injects(k);
    hold_now := own_hold(k, !FLOW & env = 1);
    if OWN_AT_CLOSE then
      hold_window := stop[k].window_hold;
      reserve_window := stop[k].window_reserve;
    else
      hold_window := hold_now;
      reserve_window := own_reserve_now(k);
    end;

    -- dispatcher pops
    if FLOW & k = OBSERVED then
      for i: pops_t do
        if i < env then
          pop_one(next[k]);
        end;
      end;
    end;

    -- receive
    if cw.valid then
      if cw_distance(k, cw.source) = 0 | cw_distance(k, cw.source) > WINDOW then
        error "clockwise slot past its last receiver";
      end;
      receive(next[k], k, cw, previous, current);
    end;
    if ccw.valid then
      if ccw_distance(k, ccw.source) = 0 | ccw_distance(k, ccw.source) > WINDOW - 1 then
        error "counter-clockwise slot past its last receiver";
      end;
      receive(next[k], k, ccw, previous, current);
    end;

    -- forward or inject
    if inject then
      next[k].cw_slot.valid := true;
      next[k].cw_slot.source := k;
      next[k].cw_slot.parity := current;
      next[k].cw_slot.index := stop[k].injected;
      next[k].ccw_slot.valid := true;
      next[k].ccw_slot.source := k;
      next[k].ccw_slot.parity := current;
      next[k].ccw_slot.index := stop[k].injected;
      receive(next[k], k, next[k].cw_slot, previous, current);
      next[k].injected := stop[k].injected + 1;
      next[k].queued := stop[k].queued - 1;
      next[k].blocked := false;
      if !FLOW then
        next[k].waited := 0;
      end;
    else
      if cw.valid & !cw_last(k) then
        next[k].cw_slot.valid := true;
        next[k].cw_slot.source := cw.source;
        next[k].cw_slot.parity := cw.parity;
        next[k].cw_slot.index := cw.index;
      else
        clear_slot(next[k].cw_slot);
      end;
      if ccw.valid & !ccw_last(k) then
        next[k].ccw_slot.valid := true;
        next[k].ccw_slot.source := ccw.source;
        next[k].ccw_slot.parity := ccw.parity;
        next[k].ccw_slot.index := ccw.index;
      else
        clear_slot(next[k].ccw_slot);
      end;
      if cycle = 0 & !FLOW then
        next[k].blocked := stop[k].queued > 0;
      end;
    end;

    -- inject queue
    if ((request >> k) & 1) = 1 & next[k].queued < INJECT_QUEUE then
      next[k].queued := next[k].queued + 1;
    end;

    if cycle = 0 then
      if OWN_AT_CLOSE then
        next[k].reserve_next := own_reserve_now(k);
      else
        next[k].own_reserve := reserve_window;
      end;
    end;
    if HOLD_REGISTERED then
      next[k].hold_reg := hold_condition(k);
    end;

    if !close then
      -- merge over the window
      next[k].cw_slot.hold := cw.hold | hold_window;
      next[k].cw_slot.reserve := cw.reserve | reserve_window;
      next[k].ccw_slot.hold := ccw.hold | hold_window;
      next[k].ccw_slot.reserve := ccw.reserve | reserve_window;
      for s: stop_t do
        next[k].cw_notify[s] := stop[upstream(k)].cw_notify[s];
        next[k].ccw_notify[s] := stop[downstream(k)].ccw_notify[s];
      end;
      if next[k].cw_notify[k] != 0 | next[k].ccw_notify[k] != 0 then
        error "own notification field returned to its stop";
      end;
      next[k].cw_notify[k] := stop[k].own_count;
      next[k].ccw_notify[k] := stop[k].own_count;
    else
      -- close: vector, seen bits, order entry
      if stop[upstream(k)].cw_notify[k] != 0 | stop[downstream(k)].ccw_notify[k] != 0 then
        error "own notification field returned to its stop";
      end;
      nonzero := false;
      for s: stop_t do
        if stop[upstream(k)].cw_notify[s] != 0 & stop[downstream(k)].ccw_notify[s] != 0
         & stop[upstream(k)].cw_notify[s] != stop[downstream(k)].ccw_notify[s] then
          error "notification copies disagree";
        end;
        vector[s] := stop[upstream(k)].cw_notify[s];
        if vector[s] = 0 then
          vector[s] := stop[downstream(k)].ccw_notify[s];
        end;
      end;
      vector[k] := stop[k].own_count;
      for s: stop_t do
        if vector[s] != 0 then
          nonzero := true;
        end;
        if next[k].arrived[s][previous] != vector[s] then
          error "order count differs from the snoops that arrived";
        end;
        next[k].arrived[s][previous] := 0;
      end;

      if k = 0 then
        first_vector := vector;
        first_hold := cw.hold | ccw.hold | hold_window;
        first_reserve := cw.reserve | ccw.reserve | reserve_window;
      else
        if vector != first_vector then
          error "stops computed different order vectors";
        end;
        if SEEN_AGREEMENT & first_hold != (cw.hold | ccw.hold | hold_window) then
          error "stops computed different hold_seen";
        end;
        if SEEN_AGREEMENT & first_reserve != (cw.reserve | ccw.reserve | reserve_window) then
          error "stops computed different reserve_seen";
        end;
      end;

      if FLOW & nonzero & k = OBSERVED then
        if next[k].order_count = ORDER_SIZE then
          error "order queue overflow";
        end;
        next[k].order[next[k].order_count].counts := vector;
        next[k].order[next[k].order_count].start := window;
        next[k].order_count := next[k].order_count + 1;
      end;

      -- bounded waiting: windows in which the stop was allowed and waited from cycle 0
      if next[k].blocked & !stop[k].hold_seen then
        if stop[k].waited = WAIT_BOUND then
          error "waiting stop passed the bound of windows";
        end;
        next[k].waited := stop[k].waited + 1;
      end;
      next[k].blocked := false;

      next[k].hold_seen := cw.hold | ccw.hold | hold_window;
      next[k].reserve_seen := cw.reserve | ccw.reserve | reserve_window;

      next[k].own_count := next[k].injected;
      next[k].injected := 0;
      -- own values for the next window
      next[k].cw_slot.hold := hold_now;
      next[k].ccw_slot.hold := hold_now;
      if OWN_AT_CLOSE then
        next[k].window_hold := hold_now;
        next[k].window_reserve := stop[k].reserve_next;
        next[k].reserve_next := false;
        next[k].cw_slot.reserve := stop[k].reserve_next;
        next[k].ccw_slot.reserve := stop[k].reserve_next;
      else
        next[k].cw_slot.reserve := false;
        next[k].ccw_slot.reserve := false;
      end;
      for s: stop_t do
        next[k].cw_notify[s] := 0;
        next[k].ccw_notify[s] := 0;
      end;
      next[k].cw_notify[k] := next[k].own_count;
      next[k].ccw_notify[k] := next[k].own_count;
    end;
  end;

  stop := next;
  if close then
    cycle := 0;
    -- the order start only matters where order entries are kept
    if FLOW then
      window := (window + 1) % STOPS;
    else
      window := 1 - window;
    end;
  else
    cycle := cycle + 1;
  end;
end;
end;


invariant "blocked only while a request waits"
  forall k: stop_t do
    stop[k].blocked -> stop[k].queued > 0
  end;
