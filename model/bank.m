-- ============================================================================
-- bank.m
-- Bank pipeline with forward, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS       : 3;
  DEPTH       : 2;
  WORDS       : 2;
  VALUES      : 4;
  STORE_VALUE : 2;

  -- A port offers nothing or one of four requests in a cycle: a load, store
  -- or add of word 0, or an add of word 1. Loads and stores of word 1 would
  -- meet the pipeline exactly as those of word 0 do with the words swapped.
  CHOICES : 5;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  port_t     : 0..PORTS-1;
  word_t     : 0..WORDS-1;
  value_t    : 0..VALUES-1;
  count_t    : 0..DEPTH;
  position_t : 0..DEPTH-1;
  age_t      : 0..DEPTH;
  choice_t   : 0..CHOICES-1;

  operation_t : enum { LOAD, STORE, ADD };

  -- age counts the older requests of the same port still unanswered
  request_t : record
    operation : operation_t;
    word      : word_t;
    age       : age_t;
  end;

  queue_t : record
    count : count_t;
    item  : array [position_t] of request_t;
  end;

  -- Grant register. expected is the old value in the serial order of grants.
  grant_t : record
    valid     : boolean;
    port      : port_t;
    operation : operation_t;
    word      : word_t;
    forward   : boolean;
    age       : age_t;
    expected  : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Ports are numbered from the round-robin pointer, so the pointer is always
-- port 0. Every grant renumbers the ports, which folds the three rotations of
-- one state into a single state. Port numbers in a trace are relative.
var
  queue     : array [port_t] of queue_t;
  granted   : grant_t;
  read_data : value_t;
  alu       : value_t;
  sram      : array [word_t] of value_t;

  -- reference memory in grant order, and wait counters
  reference : array [word_t] of value_t;
  waited    : array [port_t] of 0..PORTS-1;
  stalled   : 0..1;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function operation_of(c : choice_t) : operation_t;
begin
  switch c
    case 1: return LOAD;
    case 2: return STORE;
  else
    return ADD;
  endswitch;
end;

function word_of(c : choice_t) : word_t;
begin
  return (c = 4 ? 1 : 0);
end;

function apply(operation : operation_t; old : value_t) : value_t;
begin
  switch operation
    case LOAD:  return old;
    case STORE: return STORE_VALUE;
  else
    return (old + 1) % VALUES;
  endswitch;
end;

-- An atomic writes back in the cycle after its grant, and so does a store
-- that was granted in a write-back cycle
function writes_back() : boolean;
begin
  return granted.valid & (granted.operation = ADD | (granted.operation = STORE & granted.forward));
end;

function outstanding(p : port_t) : age_t;
begin
  return queue[p].count + (granted.valid & granted.port = p ? 1 : 0);
end;

procedure rotate(shift : port_t);
var old_queue  : array [port_t] of queue_t;
    old_waited : array [port_t] of 0..PORTS-1;
begin
  old_queue := queue;
  old_waited := waited;
  for p : port_t do
    queue[p] := old_queue[(p + shift) % PORTS];
    waited[p] := old_waited[(p + shift) % PORTS];
  endfor;
  if granted.valid then
    granted.port := (granted.port + PORTS - shift) % PORTS;
  endif;
end;

procedure dequeue(p : port_t);
begin
  for i : position_t do
    if i < DEPTH - 1 then
      queue[p].item[i] := queue[p].item[i + 1];
    endif;
  endfor;
  undefine queue[p].item[DEPTH - 1];
  queue[p].count := queue[p].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    queue[p].count := 0;
    undefine queue[p].item;
    waited[p] := 0;
  endfor;
  undefine granted;
  granted.valid := false;
  undefine read_data;
  undefine alu;
  for w : word_t do
    sram[w] := 0;
    reference[w] := 0;
  endfor;
  stalled := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- One choice for each of the three ports
ruleset c0 : choice_t; c1 : choice_t; c2 : choice_t do
  rule "clock"
    (c0 = 0 | queue[0].count < DEPTH)
    & (c1 = 0 | queue[1].count < DEPTH)
    & (c2 = 0 | queue[2].count < DEPTH)
  ==>
  var writeback  : boolean;
      word       : word_t;
      old        : value_t;
      result     : value_t;
      found      : boolean;
      chosen     : port_t;
      grant      : boolean;
      operation  : operation_t;
      target     : word_t;
      accesses   : 0..2;
      c          : choice_t;
  begin
    writeback := writes_back();
    undefine word;
    undefine result;

    -- Response of last cycle's grant
    if granted.valid then
      word := granted.word;
      assert granted.age = 0 "response overtakes an older request of its port";
      if granted.operation = STORE then
        result := STORE_VALUE;
      else
        if granted.forward then
          old := alu;
        else
          old := read_data;
        endif;
        assert old = granted.expected "response value out of grant order";
        result := apply(granted.operation, old);
      endif;
      for i : position_t do
        if i < queue[granted.port].count then
          queue[granted.port].item[i].age := queue[granted.port].item[i].age - 1;
        endif;
      endfor;
    endif;

    -- Round-robin choice among the heads, starting at the pointer
    found := false;
    undefine chosen;
    for k : port_t do
      if !found & queue[k].count > 0 then
        found := true;
        chosen := k;
      endif;
    endfor;

    -- In a write-back cycle only a head on the same word is granted. It
    -- takes the forward, and the pointer stays if the choice is elsewhere.
    grant := false;
    if found then
      operation := queue[chosen].item[0].operation;
      target := queue[chosen].item[0].word;
      grant := !writeback | target = word;
    endif;

    -- Wait counters, on the heads present at the start of the cycle
    if grant then
      for k : port_t do
        if k = chosen then
          waited[k] := 0;
        elsif queue[k].count > 0 then
          assert waited[k] < PORTS - 1 "head passed over by a full round of grants";
          waited[k] := waited[k] + 1;
        endif;
      endfor;
      stalled := 0;
    elsif found then
      assert stalled = 0 "bank idle for two cycles with a head waiting";
      stalled := 1;
    endif;

    -- SRAM port
    accesses := 0;
    undefine read_data;
    if grant & operation != STORE & !writeback then
      read_data := sram[target];
      accesses := accesses + 1;
    endif;
    if writeback then
      sram[word] := result;
      accesses := accesses + 1;
    endif;
    if grant & operation = STORE & !writeback then
      sram[target] := STORE_VALUE;
      accesses := accesses + 1;
    endif;
    assert accesses <= 1 "two SRAM accesses in one cycle";

    -- Grant and forward registers
    if grant & writeback then
      alu := result;
    else
      undefine alu;
    endif;
    undefine granted;
    granted.valid := grant;
    if grant then
      granted.port := chosen;
      granted.operation := operation;
      granted.word := target;
      granted.forward := writeback;
      granted.age := queue[chosen].item[0].age;
      if operation != STORE then
        granted.expected := reference[target];
      endif;
      reference[target] := apply(operation, reference[target]);
      dequeue(chosen);
    endif;

    -- New requests, one per port
    for p : port_t do
      c := (p = 0 ? c0 : (p = 1 ? c1 : c2));
      if c != 0 then
        alias entry : queue[p].item[queue[p].count] do
          entry.operation := operation_of(c);
          entry.word := word_of(c);
          entry.age := outstanding(p);
        endalias;
        queue[p].count := queue[p].count + 1;
      endif;
    endfor;

    -- The pointer moves past the granted port
    if grant & chosen < PORTS - 1 then
      rotate(chosen + 1);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "memory matches the serial order of grants"
  forall w : word_t do
    (writes_back() & granted.word = w) | sram[w] = reference[w]
  endforall;

invariant "queue entries carry their order"
  forall p : port_t do
    forall i : position_t do
      i < queue[p].count -> queue[p].item[i].age = i + (granted.valid & granted.port = p ? 1 : 0)
    endforall
  endforall;
