-- ============================================================================
-- ordering.m
-- Ordered-append protocol as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS    : 2;
  COUNTERS : 2;
  SLOTS    : 4;
  IDS      : 8;
  ENTRIES  : 2;
  DEPTH    : 1;
  VALUES   : 4;

  -- The wave ID fixes the counter, increment and size of its append. Free
  -- choices there multiply the states without reaching new protocol states.
  -- Wave ID modulo 2 selects the counter, wave 7 sends a 64-bit append and
  -- wave 5 adds 2, so that each counter gains 4 in every lap of IDs and the
  -- counter values follow from the head. A zero increment travels like any
  -- other, so only the 64-bit append stores zero.
  WIDE_ID   : 7;
  DOUBLE_ID : 5;

  -- Early appends that the dispatcher must prevent: 0 none, 1 the first
  -- wave's append before the first record after reset, 2 the append of the
  -- wave after a full ring. Both lose the append and stop the ring.
  EARLY_LAUNCH : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  port_t      : scalarset(PORTS);
  counter_t   : 0..COUNTERS-1;
  id_t        : 0..IDS-1;
  slot_t      : 0..SLOTS-1;
  lap_t       : 0..IDS/SLOTS-1;
  value_t     : 0..VALUES-1;
  increment_t : 0..2;
  depth_t     : 0..DEPTH;
  position_t  : 0..DEPTH-1;

  outcome_t : enum { NO_HEAD, WINDOW, DUPLICATE, SIZE, STORED };
  wave_state_t : enum { WAVE_IDLE, WAVE_LAUNCHED, WAVE_SENT, WAVE_STORED };

  append_t : record
    invalid   : boolean;
    id        : id_t;
    counter   : counter_t;
    increment : increment_t;
    wide      : boolean;
  end;

  path_t : record
    count : depth_t;
    item  : array [position_t] of append_t;
  end;

  pending_t : record
    lap       : lap_t;
    port      : port_t;
    counter   : counter_t;
    increment : increment_t;
    marked    : boolean;
  end;

  wave_t : record
    state     : wave_state_t;
    port      : port_t;
    counter   : counter_t;
    increment : increment_t;
    wide      : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ordering unit
  head_valid : boolean;
  head       : id_t;
  tail       : id_t;
  ring       : array [slot_t] of id_t;
  arrived    : array [slot_t] of boolean;
  pending    : array [slot_t] of pending_t;
  counter    : array [counter_t] of value_t;
  used       : array [port_t] of 0..ENTRIES;

  -- request path from each port to the unit
  path : array [port_t] of path_t;

  -- reference, by wave ID and by counter
  wave : array [id_t] of wave_t;
  sum  : array [counter_t] of value_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function distance(later : id_t; earlier : id_t) : id_t;
begin
  return (later + IDS - earlier) % IDS;
end;

function in_window(id : id_t) : boolean;
begin
  return head_valid & distance(id, head) < SLOTS;
end;

function check(id : id_t; wide : boolean) : outcome_t;
begin
  if !head_valid then
    return NO_HEAD;
  endif;
  if distance(id, head) >= SLOTS then
    return WINDOW;
  endif;
  if arrived[id % SLOTS] then
    return DUPLICATE;
  endif;
  if wide then
    return SIZE;
  endif;
  return STORED;
end;

function rejected(outcome : outcome_t) : boolean;
begin
  return outcome = NO_HEAD | outcome = WINDOW | outcome = DUPLICATE;
end;

function has_free_entry(p : port_t) : boolean;
begin
  return used[p] < ENTRIES;
end;

procedure claim(p : port_t);
begin
  assert used[p] < ENTRIES "ordered-response entry claimed while none is free";
  used[p] := used[p] + 1;
end;

function may_send(id : id_t) : boolean;
begin
  if EARLY_LAUNCH = 1 & !head_valid & id = tail then
    return true;
  endif;
  if EARLY_LAUNCH = 2 & head_valid & id = tail & distance(tail, head) = SLOTS then
    return true;
  endif;
  return in_window(id);
end;

-- Every wave ID that the unit must refuse when it is checked now
function invalid_id(id : id_t) : boolean;
begin
  return !head_valid | distance(id, head) >= SLOTS | wave[id].state = WAVE_STORED;
end;

-- A refused append at the check takes the port's next free entry ahead of a
-- release for that port
function refusal_waiting(p : port_t) : boolean;
begin
  return path[p].count > 0 & path[p].item[0].invalid;
end;

procedure push(p : port_t; message : append_t);
begin
  assert path[p].count < DEPTH "request path overflow";
  path[p].item[path[p].count] := message;
  path[p].count := path[p].count + 1;
end;

procedure pop(p : port_t);
begin
  for i : position_t do
    if i < DEPTH - 1 then
      path[p].item[i] := path[p].item[i + 1];
    endif;
  endfor;
  undefine path[p].item[DEPTH - 1];
  path[p].count := path[p].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  head_valid := false;
  undefine head;
  tail := 0;
  undefine ring;
  for s : slot_t do
    arrived[s] := false;
  endfor;
  undefine pending;
  for c : counter_t do
    counter[c] := 0;
    sum[c] := 0;
  endfor;
  for p : port_t do
    used[p] := 0;
    path[p].count := 0;
    undefine path[p].item;
  endfor;
  for id : id_t do
    undefine wave[id];
    wave[id].state := WAVE_IDLE;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------------

rule "dispatch record"
  !head_valid | distance(tail, head) < SLOTS
==>
begin
  if !head_valid then
    head := tail;
    head_valid := true;
  endif;
  ring[tail % SLOTS] := tail;
  tail := (tail + 1) % IDS;
end;

-- ----------------------------------------------------------------------------
-- Requesters
-- ----------------------------------------------------------------------------

-- A wave runs on one port, fixed before its append can be sent
ruleset id : id_t; p : port_t do
  rule "launch wave"
    wave[id].state = WAVE_IDLE & may_send(id)
  ==>
  begin
    wave[id].state := WAVE_LAUNCHED;
    wave[id].port := p;
    wave[id].counter := id % COUNTERS;
    wave[id].increment := (id = DOUBLE_ID ? 2 : 1);
    wave[id].wide := id = WIDE_ID;
  end;
end;

ruleset id : id_t do
  rule "send append"
    wave[id].state = WAVE_LAUNCHED & path[wave[id].port].count < DEPTH
  ==>
  var message : append_t;
  begin
    wave[id].state := WAVE_SENT;
    message.invalid := false;
    message.id := id;
    message.counter := wave[id].counter;
    message.increment := wave[id].increment;
    message.wide := wave[id].wide;
    push(wave[id].port, message);
  end;
end;

-- A repeated, stale or out-of-window append. Its wave ID is chosen when it
-- is checked, among the IDs that are invalid at that moment.
ruleset p : port_t do
  rule "send invalid append"
    path[p].count < DEPTH
  ==>
  var message : append_t;
  begin
    undefine message;
    message.invalid := true;
    message.wide := false;
    push(p, message);
  end;
end;

ruleset p : port_t do
  rule "take response"
    used[p] > 0
  ==>
  begin
    used[p] := used[p] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arrival check
-- ----------------------------------------------------------------------------

ruleset p : port_t; id : id_t do
  rule "check append"
    path[p].count > 0
    & (path[p].item[0].invalid ? invalid_id(id) : path[p].item[0].id = id)
    & (!rejected(check(id, path[p].item[0].wide)) | has_free_entry(p))
  ==>
  var message : append_t;
      outcome : outcome_t;
      s       : slot_t;
  begin
    message := path[p].item[0];
    outcome := check(id, message.wide);
    s := id % SLOTS;

    if rejected(outcome) then
      assert message.invalid "append of a recorded wave refused";
      claim(p);
    else
      assert !message.invalid "invalid append stored";
      assert wave[id].state = WAVE_SENT & wave[id].port = p "append from an unexpected wave";
      pending[s].lap := id / SLOTS;
      pending[s].port := p;
      pending[s].counter := message.counter;
      pending[s].marked := outcome = SIZE;
      pending[s].increment := (outcome = SIZE ? 0 : message.increment);
      arrived[s] := true;
      wave[id].state := WAVE_STORED;
    endif;

    pop(p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Release
-- ----------------------------------------------------------------------------

rule "release head"
  head_valid & head != tail & arrived[head % SLOTS]
  & has_free_entry(pending[head % SLOTS].port)
  & !refusal_waiting(pending[head % SLOTS].port)
==>
var s   : slot_t;
    old : value_t;
begin
  s := head % SLOTS;
  alias entry_in : pending[s]; w : wave[head] do
    assert entry_in.lap = head / SLOTS "pending entry belongs to another lap";
    assert ring[s] = head "ring record differs from the head";
    assert w.state = WAVE_STORED "released wave has no stored append";
    assert entry_in.port = w.port & entry_in.counter = w.counter "pending entry changed";
    assert entry_in.marked = w.wide "pending error mark changed";
    assert entry_in.marked | entry_in.increment = w.increment "pending increment changed";

    old := counter[entry_in.counter];
    assert old = sum[w.counter] "release returns a value other than the sum before it";
    if !entry_in.marked then
      counter[entry_in.counter] := (old + entry_in.increment) % VALUES;
    endif;

    claim(entry_in.port);

    if !w.wide then
      sum[w.counter] := (sum[w.counter] + w.increment) % VALUES;
    endif;
    undefine w;
    w.state := WAVE_IDLE;
  endalias;

  arrived[s] := false;
  undefine pending[s];
  undefine ring[s];
  head := (head + 1) % IDS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "counter equals the sum of released increments"
  forall c : counter_t do counter[c] = sum[c] endforall;

invariant "no more waves outstanding than ring slots"
  head_valid -> distance(tail, head) <= SLOTS;

invariant "arrival flag set exactly for stored appends"
  forall id : id_t do
    wave[id].state = WAVE_STORED -> (arrived[id % SLOTS] & pending[id % SLOTS].lap = id / SLOTS)
  endforall
  & forall s : slot_t do
    arrived[s] -> exists id : id_t do id % SLOTS = s & wave[id].state = WAVE_STORED endexists
  endforall;

invariant "waves outside the window are idle"
  forall id : id_t do
    !in_window(id) -> wave[id].state = WAVE_IDLE | (EARLY_LAUNCH != 0 & id = tail)
  endforall;

liveness "every sent append is released and answered"
  forall id : id_t do wave[id].state = WAVE_IDLE endforall
  & forall p : port_t do
      path[p].count = 0 & used[p] = 0
    endforall
  & (head_valid -> head = tail);
