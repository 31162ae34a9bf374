-- ----------------------------------------------------------------------------
-- state_pipeline.m  flow-state pipeline and bypass, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and settings
-- ============================================================================

const
  ENTRY_COUNT    : 2;
  VALUE_RANGE    : 4;
  AGE_TIMEOUT    : 1;

  -- 0 two-deep bypass, newest first
  -- 1 one-deep bypass
  -- 2 two-deep bypass, oldest first
  BYPASS_VARIANT : 0;

  -- Fewest edges from one tick to the next, TIME_PRESCALE + 1
  TICK_SPACING   : 2;

  -- Aging one or two slots after a passed frame on its entry leaves it open
  CHECK_RENEWAL  : false;

  -- APB reads and writes of the state table
  APB_TRAFFIC    : true;

type
  entry_t    : scalarset (ENTRY_COUNT);
  value_t    : 0..VALUE_RANGE-1;
  idle_t     : 0..AGE_TIMEOUT;
  spacing_t  : 1..TICK_SPACING;
  distance_t : 0..3;
  kind_t     : enum { FRAME, AGING, APB_READ, APB_WRITE };
  verdict_t  : enum { PASS, REPLAY };

  -- SEEN is held as the ticks since SEEN, saturated at AGE_TIMEOUT
  state_word_t : record
    last       : value_t;
    last_valid : boolean;
    idle       : idle_t;
    open       : boolean;
  end;

  operation_t : record
    valid   : boolean;
    kind    : kind_t;
    index   : entry_t;
    value   : value_t;
    closing : boolean;
    data    : state_word_t;
    rdata   : state_word_t;
  end;

  bypass_t : record
    valid : boolean;
    index : entry_t;
    word  : state_word_t;
  end;

  apb_request_t : record
    busy    : boolean;
    pending : boolean;
    waited  : boolean;
    kind    : kind_t;
    index   : entry_t;
    data    : state_word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  register_file : array [entry_t] of state_word_t;
  reference     : array [entry_t] of state_word_t;
  issue_stage   : operation_t;
  read_stage    : operation_t;
  bypass        : array [0..1] of bypass_t;
  since_tick    : spacing_t;
  age_pointer   : entry_t;
  apb           : apb_request_t;
  pass_index    : entry_t;
  pass_distance : distance_t;

-- ============================================================================
-- Operation rules
-- ============================================================================

function newer(value : value_t; last : value_t) : boolean;
var
  difference : value_t;
begin
  difference := (value + VALUE_RANGE - last) % VALUE_RANGE;
  return difference >= 1 & difference < VALUE_RANGE / 2;
end;

function zero_word() : state_word_t;
var
  word : state_word_t;
begin
  word.last       := 0;
  word.last_valid := false;
  word.idle       := 0;
  word.open       := false;
  return word;
end;

-- Every entry is a connection that a frame may open, with freshness checked
procedure judge_frame(var word : state_word_t; value : value_t; var verdict : verdict_t);
begin
  if word.last_valid & word.open & !newer(value, word.last) then
    verdict := REPLAY;
  else
    verdict         := PASS;
    word.idle       := 0;
    word.open       := true;
    word.last       := value;
    word.last_valid := true;
  endif;
end;

procedure apply(var word : state_word_t; operation : operation_t;
                var verdict : verdict_t; var closes : boolean);
begin
  undefine verdict;
  closes := false;
  switch operation.kind
    case FRAME:
      judge_frame(word, operation.value, verdict);
    case AGING:
      closes := operation.closing & word.open & word.idle >= AGE_TIMEOUT;
      if closes then
        word.open := false;
      endif;
    case APB_WRITE:
      word := operation.data;
  endswitch;
end;

-- ============================================================================
-- Bypass
-- ============================================================================

function bypass_select(operation : operation_t) : state_word_t;
begin
  switch BYPASS_VARIANT
    case 0:
      if bypass[0].valid & bypass[0].index = operation.index then
        return bypass[0].word;
      elsif bypass[1].valid & bypass[1].index = operation.index then
        return bypass[1].word;
      endif;
    case 1:
      if bypass[0].valid & bypass[0].index = operation.index then
        return bypass[0].word;
      endif;
    case 2:
      if bypass[1].valid & bypass[1].index = operation.index then
        return bypass[1].word;
      elsif bypass[0].valid & bypass[0].index = operation.index then
        return bypass[0].word;
      endif;
  endswitch;
  return operation.rdata;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clear_operation(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure forget_pass();
begin
  undefine pass_index;
  pass_distance := 3;
end;

procedure age_word(var word : state_word_t);
begin
  if !isundefined(word.idle) then
    if word.idle < AGE_TIMEOUT then
      word.idle := word.idle + 1;
    endif;
  endif;
end;

-- Every copy of a word ages on a tick, so the model carries no NOW
procedure age_all_words();
begin
  for entry : entry_t do
    age_word(register_file[entry]);
    age_word(reference[entry]);
  endfor;
  age_word(issue_stage.rdata);
  age_word(issue_stage.data);
  age_word(read_stage.rdata);
  age_word(read_stage.data);
  for position : 0..1 do
    age_word(bypass[position].word);
  endfor;
  age_word(apb.data);
end;

function read_meets_write(index : entry_t) : boolean;
begin
  return read_stage.valid & read_stage.index = index;
end;

-- Same test for a slot without a frame, which reads the APB or aging entry
function free_slot_meets_write(issue_aging : boolean) : boolean;
begin
  if apb.pending then
    return read_meets_write(apb.index);
  elsif issue_aging then
    return read_meets_write(age_pointer);
  endif;
  return false;
end;

function frame_issued() : boolean;
begin
  return issue_stage.valid & issue_stage.kind = FRAME;
end;

-- Write-back of slot R - 2, read data of slot R - 1 registered, slot R issued
procedure clock_edge(issue_frame : boolean; frame_index : entry_t;
                     frame_value : value_t; issue_aging : boolean;
                     age_enable : boolean; tick : boolean; read_new : boolean);
var
  before           : array [entry_t] of state_word_t;
  base             : state_word_t;
  result           : state_word_t;
  expected         : state_word_t;
  verdict          : verdict_t;
  expected_verdict : verdict_t;
  closes           : boolean;
  expected_closes  : boolean;
  written          : boolean;
  written_index    : entry_t;
  issued           : operation_t;
begin
  before  := register_file;
  written := false;
  undefine written_index;
  if CHECK_RENEWAL & pass_distance < 3 then
    pass_distance := pass_distance + 1;
    if pass_distance = 3 then
      undefine pass_index;
    endif;
  endif;

  -- Write-back at R + 2
  if read_stage.valid then
    base := bypass_select(read_stage);
    assert base = reference[read_stage.index]
      "operation sees the result of every earlier slot";

    result := base;
    apply(result, read_stage, verdict, closes);
    expected := reference[read_stage.index];
    apply(expected, read_stage, expected_verdict, expected_closes);
    reference[read_stage.index] := expected;

    switch read_stage.kind
      case FRAME:
        assert verdict = expected_verdict "frame verdict in slot order";
        if CHECK_RENEWAL & verdict = PASS then
          pass_index    := read_stage.index;
          pass_distance := 0;
        endif;
      case AGING:
        assert closes = expected_closes "aging closure in slot order";
        if CHECK_RENEWAL & closes then
          assert pass_distance = 3 | pass_index != read_stage.index
            "aging closes a connection renewed one or two slots earlier";
        endif;
      case APB_READ, APB_WRITE:
        assert apb.busy & !apb.pending "APB response without a request";
        assert apb.kind = read_stage.kind & apb.index = read_stage.index
          "APB response to another request";
        if CHECK_RENEWAL & read_stage.kind = APB_WRITE & pass_distance < 3 then
          if pass_index = read_stage.index then
            forget_pass();
          endif;
        endif;
        undefine apb;
        apb.busy    := false;
        apb.pending := false;
    endswitch;

    register_file[read_stage.index] := result;
    bypass[1]       := bypass[0];
    bypass[0].valid := true;
    bypass[0].index := read_stage.index;
    bypass[0].word  := result;
    written         := true;
    written_index   := read_stage.index;
  endif;

  -- Read data registered at R + 1
  read_stage := issue_stage;

  -- Slot arbitration at R
  clear_operation(issued);
  if issue_frame then
    if apb.pending then
      assert !apb.waited "APB operation waits more than one slot";
      apb.waited := true;
    endif;
    issued.valid := true;
    issued.kind  := FRAME;
    issued.index := frame_index;
    issued.value := frame_value;
  elsif apb.pending then
    issued.valid := true;
    issued.kind  := apb.kind;
    issued.index := apb.index;
    if apb.kind = APB_WRITE then
      issued.data := apb.data;
    endif;
    apb.pending := false;
    undefine apb.waited;
  elsif issue_aging then
    issued.valid   := true;
    issued.kind    := AGING;
    issued.index   := age_pointer;
    issued.closing := age_enable;

    -- Sweep moves to the other entry
    for entry : entry_t do
      if entry != issued.index then
        age_pointer := entry;
      endif;
    endfor;
  endif;

  -- A read on the edge that writes the same word may return either word
  if issued.valid then
    if read_new & written & written_index = issued.index then
      issued.rdata := register_file[issued.index];
    else
      issued.rdata := before[issued.index];
    endif;
  endif;
  issue_stage := issued;

  -- Time base
  if tick then
    age_all_words();
    since_tick := 1;
  elsif since_tick < TICK_SPACING then
    since_tick := since_tick + 1;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "all entries closed and unused"
begin
  for entry : entry_t do
    register_file[entry] := zero_word();
    reference[entry]     := zero_word();
  endfor;
  clear_operation(issue_stage);
  clear_operation(read_stage);
  for position : 0..1 do
    undefine bypass[position];
    bypass[position].valid := false;
  endfor;
  since_tick := TICK_SPACING;
  for entry : entry_t do
    age_pointer := entry;
  endfor;
  undefine apb;
  apb.busy    := false;
  apb.pending := false;
  forget_pass();
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset frame_index : entry_t; frame_value : value_t;
        tick : boolean; read_new : boolean do
  rule "edge with a frame"
    !frame_issued() & (!tick | since_tick = TICK_SPACING) &
    (!read_new | read_meets_write(frame_index))
  ==>
  begin
    clock_edge(true, frame_index, frame_value, false, false, tick, read_new);
  end;
end;

-- A free slot without a pending APB operation goes to an aging operation,
-- which closes idle entries only with CTRL.AGE_ENABLE set at that slot. An
-- idle slot is allowed as well, so that the bypass is also checked without
-- a write-back in every cycle.
ruleset issue_aging : boolean; age_enable : boolean; tick : boolean; read_new : boolean do
  rule "edge without a frame"
    (issue_aging | !age_enable) &
    (!tick | since_tick = TICK_SPACING) &
    (!read_new | free_slot_meets_write(issue_aging))
  ==>
  begin
    clock_edge(false, age_pointer, 0, issue_aging, age_enable, tick, read_new);
  end;
end;

ruleset index : entry_t do
  rule "APB read request"
    APB_TRAFFIC & !apb.busy
  ==>
  begin
    apb.busy    := true;
    apb.pending := true;
    apb.kind    := APB_READ;
    apb.index   := index;
    apb.waited  := false;
  end;
end;

ruleset index : entry_t; open : boolean do
  rule "APB write request"
    APB_TRAFFIC & !apb.busy
  ==>
  begin
    apb.busy    := true;
    apb.pending := true;
    apb.kind    := APB_WRITE;
    apb.index   := index;
    apb.waited  := false;
    apb.data    := zero_word();
    apb.data.open       := open;
    apb.data.last_valid := open;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "register file equals reference when the pipeline is empty"
  (!issue_stage.valid & !read_stage.valid) ->
    forall entry : entry_t do register_file[entry] = reference[entry] endforall;

invariant "frames at most every other slot"
  !(issue_stage.valid & issue_stage.kind = FRAME &
    read_stage.valid & read_stage.kind = FRAME);
