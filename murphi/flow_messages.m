-- ----------------------------------------------------------------------------
-- flow_messages.m  one flow entry under frames, aging and APB
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and settings
-- ============================================================================

const
  VALUE_RANGE   : 8;
  HALF_RANGE    : 4;
  TICK_RANGE    : 8;
  HALF_TICKS    : 4;
  WINDOW        : 2;
  RATE          : 2;
  COUNT_LIMIT   : 3;
  AGE_TIMEOUT   : 2;

  -- Peer values of one connection stay within half the counter range
  SPAN_LIMIT    : true;

  -- Opening a closed connection starts a new freshness history
  EPOCH_ON_OPEN : true;

  -- Tick differences wrap at TICK_RANGE as in the hardware, else saturate
  TICK_WRAP     : false;

  -- A sweep visit sets WSTART or SEEN half the range old or older to
  -- NOW - HALF_TICKS
  PIN_WINDOW    : true;
  PIN_SEEN      : true;

  -- Most ticks between two visits when ticks wrap
  VISIT_TICKS   : 3;

  -- presetn also clears the pclk registers that hold the access
  RESET_HOLD    : false;

type
  value_t : 0..VALUE_RANGE-1;
  count_t : 0..COUNT_LIMIT;
  age_t   : 0..TICK_RANGE-1;
  code_t  : enum { PASS, MISS, RATE_DROP, REPLAY, CLOSED };
  apb_t   : enum { STATE_ZERO, STATE_OPEN, ENTRY_ENABLE, ENTRY_DISABLE,
                   AGING_ON, AGING_OFF };
  slave_t : enum { SLAVE_IDLE, SLAVE_WAIT_ACK, SLAVE_WAIT_RELEASE, SLAVE_RESET };

  policy_t : record
    police : boolean;
    fresh  : boolean;
    conn   : boolean;
    opener : boolean;
  end;

  -- WSTART and SEEN are held as the ticks since them
  state_word_t : record
    last         : value_t;
    count        : count_t;
    window_age   : age_t;
    idle         : age_t;
    last_valid   : boolean;
    open         : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  policy         : policy_t;
  entry_valid    : boolean;
  age_enable     : boolean;
  word           : state_word_t;

  slave          : slave_t;
  request        : boolean;
  request_op     : apb_t;
  request_seen   : boolean;
  acknowledge    : boolean;
  performed_op   : apb_t;
  ack_seen       : boolean;
  raised_op      : apb_t;

  -- Freshness history since the last open or APB state write
  accepted       : array [value_t] of boolean;
  first          : value_t;
  newest         : value_t;
  -- Window and idle time kept with exact tick differences, beside the
  -- wrapping ones
  exact_age      : age_t;
  exact_count    : count_t;
  exact_idle     : age_t;
  since_visit    : 0..VISIT_TICKS;

-- ============================================================================
-- Serial arithmetic and time
-- ============================================================================

function distance(later : value_t; earlier : value_t) : value_t;
begin
  return (later + VALUE_RANGE - earlier) % VALUE_RANGE;
end;

function newer(value : value_t; last : value_t) : boolean;
begin
  return distance(value, last) >= 1 & distance(value, last) < HALF_RANGE;
end;

function history_empty() : boolean;
begin
  return forall value : value_t do !accepted[value] endforall;
end;

-- Values ahead of the first accepted one up to half the range, and older
-- values no more than half the range behind the newest
function peer_may_send(value : value_t) : boolean;
begin
  if !SPAN_LIMIT | !policy.fresh | history_empty() then
    return true;
  endif;
  if distance(value, first) < HALF_RANGE then
    return true;
  endif;
  return distance(first, value) + distance(newest, first) < HALF_RANGE;
end;

function age_after_tick(age : age_t; limit : age_t) : age_t;
begin
  if TICK_WRAP then
    return (age + 1) % TICK_RANGE;
  elsif age < limit then
    return age + 1;
  endif;
  return age;
end;

procedure clear_history();
begin
  for value : value_t do
    accepted[value] := false;
  endfor;
  undefine first;
  undefine newest;
end;

-- The window fields mean nothing without policing, and the idle time
-- nothing while the connection is closed, since opening it clears the
-- time. They are left undefined.
procedure drop_unused_fields();
begin
  if !policy.police then
    undefine word.count;
    undefine word.window_age;
  endif;
  if !word.open then
    undefine word.idle;
  endif;
  if !policy.police | !TICK_WRAP then
    undefine exact_age;
    undefine exact_count;
  endif;
  if !policy.conn | !TICK_WRAP | !word.open then
    undefine exact_idle;
  endif;
  if !TICK_WRAP then
    undefine since_visit;
  endif;
end;

-- ============================================================================
-- Frame update
-- ============================================================================

procedure record_acceptance(value : value_t; opening : boolean);
begin
  if opening & EPOCH_ON_OPEN then
    clear_history();
  endif;
  assert !accepted[value] "replayed value accepted";
  for earlier : value_t do
    if accepted[earlier] then
      assert newer(value, earlier) "accepted value not newer than an earlier one";
    endif;
  endfor;
  if history_empty() then
    first := value;
  endif;
  accepted[value] := true;
  newest := value;
end;

-- Rate decision that exact windows give, and its count afterwards
procedure police_exactly(closed : boolean; drops : boolean);
begin
  if closed | exact_age >= WINDOW then
    exact_age   := 0;
    exact_count := 0;
  endif;
  assert drops = (exact_count >= RATE) "rate decision differs from exact windows";
end;

procedure judge_frame(value : value_t);
var
  closed : boolean;
  rolled : boolean;
  result : state_word_t;
  code   : code_t;
begin
  result := word;
  closed := policy.conn & !word.open;

  if !entry_valid then
    code := MISS;
  elsif closed & !policy.opener then
    code := CLOSED;
  else
    if policy.police then
      rolled := closed | word.window_age >= WINDOW;
      if rolled then
        result.count      := 0;
        result.window_age := 0;
      endif;
      if TICK_WRAP then
        police_exactly(closed, result.count >= RATE);
      endif;
    endif;

    if policy.police & result.count >= RATE then
      code := RATE_DROP;
    elsif policy.fresh & word.last_valid & !closed & !newer(value, word.last) then
      code := REPLAY;
    else
      code        := PASS;
      result.idle := 0;
      if policy.conn & TICK_WRAP then
        exact_idle := 0;
      endif;
      if policy.police & result.count < COUNT_LIMIT then
        result.count := result.count + 1;
      endif;
      if policy.police & TICK_WRAP & exact_count < COUNT_LIMIT then
        exact_count := exact_count + 1;
      endif;
      if policy.conn then
        result.open := true;
      endif;
      if policy.fresh then
        result.last       := value;
        result.last_valid := true;
        record_acceptance(value, closed);
      endif;
    endif;
  endif;

  -- Ownership of the connection
  if code != PASS then
    assert result.open = word.open & result.last = word.last &
           result.last_valid = word.last_valid "dropped frame changed the connection";
  endif;
  if closed then
    assert code != REPLAY "opening frame judged as a replay";
  endif;
  assert result.open | !word.open "frame closed the connection";
  if result.open & !word.open then
    assert policy.conn & policy.opener & code = PASS "connection opened without a passing frame";
  endif;
  if policy.police & code = PASS then
    assert result.count <= RATE "more passed frames than RATE in one window";
  endif;

  word := result;
  drop_unused_fields();
end;

-- ============================================================================
-- Aging and APB
-- ============================================================================

-- Closing is decided on the fields as read, and the pinned fields are
-- written back with it
procedure visit_entry();
begin
  if age_enable & word.open then
    if TICK_WRAP & policy.conn then
      assert (word.idle >= AGE_TIMEOUT) = (exact_idle >= AGE_TIMEOUT)
        "idle decision differs from exact idle time";
    endif;
    if word.idle >= AGE_TIMEOUT then
      word.open := false;
    endif;
  endif;
  if TICK_WRAP then
    if PIN_WINDOW & policy.police & word.window_age >= HALF_TICKS then
      word.window_age := HALF_TICKS;
    endif;
    if PIN_SEEN & word.open & word.idle >= HALF_TICKS then
      word.idle := HALF_TICKS;
    endif;
    since_visit := 0;
  endif;
  drop_unused_fields();
end;

procedure perform(operation : apb_t);
begin
  switch operation
    case STATE_ZERO:
      word.last       := 0;
      word.last_valid := false;
      word.count      := 0;
      word.window_age := 0;
      word.idle       := 0;
      word.open       := false;
      clear_history();
      exact_age       := 0;
      exact_count     := 0;
      exact_idle      := 0;
    case STATE_OPEN:
      word.last       := 0;
      word.last_valid := true;
      word.count      := 0;
      word.window_age := 0;
      word.idle       := 0;
      word.open       := true;
      clear_history();
      exact_age       := 0;
      exact_count     := 0;
      exact_idle      := 0;
    case ENTRY_ENABLE:
      entry_valid := true;
    case ENTRY_DISABLE:
      entry_valid := false;
    case AGING_ON:
      age_enable := true;
    case AGING_OFF:
      age_enable := false;
  endswitch;
  drop_unused_fields();
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset police : boolean; fresh : boolean; conn : boolean; opener : boolean do
  startstate "software wrote a zero state before enabling the entry"
  begin
    policy.police := police;
    policy.fresh  := fresh;
    policy.conn   := conn;
    policy.opener := conn & opener;
    entry_valid   := false;
    age_enable    := false;
    slave         := SLAVE_IDLE;
    request       := false;
    request_seen  := false;
    acknowledge   := false;
    ack_seen      := false;
    undefine request_op;
    undefine performed_op;
    undefine raised_op;
    since_visit   := 0;
    perform(STATE_ZERO);
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset value : value_t do
  rule "frame arrives"
    peer_may_send(value) & (policy.fresh | value = 0)
  ==>
  begin
    judge_frame(value);
  end;
end;

-- The sweep visits whatever AGE_ENABLE is
rule "sweep visits the entry"
  true
==>
begin
  visit_entry();
end;

rule "tick"
  !TICK_WRAP | since_visit < VISIT_TICKS
==>
begin
  if policy.police then
    word.window_age := age_after_tick(word.window_age, WINDOW);
    if TICK_WRAP & exact_age < WINDOW then
      exact_age := exact_age + 1;
    endif;
  endif;
  if word.open then
    word.idle := age_after_tick(word.idle, AGE_TIMEOUT);
  endif;
  if TICK_WRAP then
    since_visit := since_visit + 1;
    if policy.conn & word.open & exact_idle < AGE_TIMEOUT then
      exact_idle := exact_idle + 1;
    endif;
  endif;
end;

ruleset operation : apb_t do
  rule "slave raises a request"
    slave = SLAVE_IDLE & !ack_seen
  ==>
  begin
    request    := true;
    request_op := operation;
    raised_op  := operation;
    slave      := SLAVE_WAIT_ACK;
  end;
end;

rule "request crosses to clk"
  request_seen != request
==>
begin
  request_seen := request;
end;

rule "core answers the request level"
  request_seen != acknowledge
==>
begin
  if request_seen then
    assert request_op = raised_op "core performed an access that was not raised";
    perform(request_op);
    performed_op := request_op;
  else
    undefine performed_op;
  endif;
  acknowledge := request_seen;
end;

rule "acknowledge crosses to pclk"
  ack_seen != acknowledge
==>
begin
  ack_seen := acknowledge;
  switch slave
    case SLAVE_WAIT_ACK:
      if ack_seen then
        assert performed_op = request_op "acknowledge of another request";
        request := false;
        slave   := SLAVE_WAIT_RELEASE;
      else
        error "acknowledge fell before the request";
      endif;
    case SLAVE_WAIT_RELEASE:
      if !ack_seen then
        undefine request_op;
        undefine raised_op;
        slave := SLAVE_IDLE;
      else
        error "acknowledge rose twice";
      endif;
    case SLAVE_IDLE:
      error "acknowledge without a request";
  endswitch;
end;

-- The slave abandons the access. Its reset outlasts the request crossing, the
-- core's answer and the acknowledge crossing back, so the slave leaves reset
-- only once both sides are low.
rule "presetn during an access"
  slave = SLAVE_WAIT_ACK
==>
begin
  request := false;
  slave   := SLAVE_RESET;
  if RESET_HOLD then
    request_op := STATE_ZERO;
  endif;
end;

rule "presetn released"
  slave = SLAVE_RESET & !request_seen & !acknowledge & !ack_seen
==>
begin
  undefine request_op;
  undefine raised_op;
  slave := SLAVE_IDLE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "last accepted value is the newest of the history"
  (policy.fresh & !history_empty()) -> (word.last_valid & word.last = newest);

invariant "history spans less than half the range"
  (SPAN_LIMIT & policy.fresh & !history_empty()) ->
    distance(newest, first) < HALF_RANGE;

liveness "APB access completes"
  slave = SLAVE_IDLE & !request & !acknowledge & !ack_seen;

liveness "connection can be open again"
  !policy.conn | word.open;
