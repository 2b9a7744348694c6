-- CONSTANTS
const
  NODE_COUNT : 2;
  ROW_COUNT : 4;                            -- one bank per row
  WORD_COUNT : 8;                           -- NODE_COUNT x ROW_COUNT
  SKID_DEPTH : 2;
  LAST_STAGE : 8;

  -- The source offers a beat only while fewer than this many beats are in the
  -- input buffer and the pipeline, which keeps the run within five minutes.
  IN_FLIGHT_LIMIT : 4;

  -- The second run lets the source offer rows in order only, with twice the beats in flight, so that a beat can
  -- meet the same bank seven cycles ahead; make model sets it.
  ORDERED_SOURCE : false;

  COUNT_LIMIT : 12;
  EGRESS_DEPTH : 4;
  CLEAR_TAIL : 2;                           -- cycles standing for nodes 2 to 255
  HEAD_WAIT_LIMIT : 4;                      -- a beat taken as a clear starts
  STALL_LIMIT : 3;                          -- two hazard cycles then a refused early read

-- TYPES
type
  Node : 0..NODE_COUNT-1;
  Row : 0..ROW_COUNT-1;
  Pass : scalarset(2);
  Count : 0..COUNT_LIMIT;
  Stage : 0..LAST_STAGE;
  WordIndex : 0..WORD_COUNT-1;
  DrainPosition : 0..WORD_COUNT;
  ClearPosition : 0..NODE_COUNT+CLEAR_TAIL-1;
  Source : enum { FROM_BANK, FROM_SUM, FROM_HISTORY1, FROM_HISTORY2, FROM_HISTORY3, FROM_HISTORY4 };
  BistState : enum { BIST_OFF, BIST_WAIT, BIST_RUN, BIST_DONE };

  -- Values are kept relative to arrival. A beat counts the later beats of its
  -- pass to its node and row, and a value counts the beats of its pass to its
  -- node and row that were taken but are not in it. Beat k must add its update
  -- to the value that holds exactly the k-1 updates before it, so its operand
  -- misses later + 1 and its sum then misses later.
  Value : record
    garbage : boolean;                      -- left by a reset or the memory test, or another word's sum
    pass : Pass;
    missing : Count;
  end;

  Beat : record
    valid : boolean;
    node : Node;
    row : Row;
    pass : Pass;
    later : Count;
    source : Source;                        -- from issue to align
    early : boolean;                        -- read in the issue cycle, from issue to the operand stage
    operand : Value;                        -- operand register, from the operand stage to align
  end;

  Entry : record
    valid : boolean;
    node : Node;
    row : Row;
    pass : Pass;
    missing : Count;
  end;

  DrainRead : record
    valid : boolean;
    word : WordIndex;
  end;

  EarlyRequest : record
    valid : boolean;
    node : Node;
    row : Row;
  end;

  MacroRead : record
    valid : boolean;
    node : Node;
    value : Value;
  end;

  ReadRegister : record
    valid : boolean;
    node : Node;
    value : Value;
    age : 0..1;                             -- edges since the load
  end;

-- STATE
var
  skid : array [0..SKID_DEPTH-1] of Beat;

  -- A beat issued at edge I sits in stage s after edge I+s. It leaves stage 1
  -- at I+2 (the macro samples its read), stage 3 at I+4 (operand register),
  -- stage 4 at I+5 (align), stage 6 at I+7 (sum register) and stage 8 at I+9
  -- (the macro samples its write). An early read is requested before edge I,
  -- so the macro samples it at I+1.
  stage : array [Stage] of Beat;
  early_request : EarlyRequest;             -- port register, sampled at the next edge
  macro_read : array [Row] of MacroRead;    -- sampled at the last edge, loads the read register at this one
  read_register : array [Row] of ReadRegister;
  sum_register : Entry;
  history : array [1..3] of Entry;
  bank : array [Row] of array [Node] of Value;
  pass : Pass;                              -- pass of the next beat taken
  pass_open : boolean;
  drain_due : boolean;
  draining : boolean;
  drain_next : DrainPosition;
  drain_read : array [0..1] of DrainRead;
  egress_count : 0..EGRESS_DEPTH;
  clearing : boolean;
  clear_next : ClearPosition;
  bist : BistState;
  head_wait : 0..HEAD_WAIT_LIMIT;

-- QUERIES ON THE STATE BEFORE AN EDGE
function Other(current : Pass) : Pass;
begin
  for p : Pass do
    if p != current then return p; end;
  end;
  error "no other pass";
end;

function SameRow(beat : Beat; node : Node; row : Row) : boolean;
begin
  return beat.valid & beat.node = node & beat.row = row;
end;

function InFlight() : 0..SKID_DEPTH+LAST_STAGE+1;
var count : 0..SKID_DEPTH+LAST_STAGE+1;
begin
  count := 0;
  for i : 0..SKID_DEPTH-1 do
    if skid[i].valid then count := count + 1; end;
  end;
  for s : Stage do
    if stage[s].valid then count := count + 1; end;
  end;
  return count;
end;

function Ready() : boolean;
begin
  return !skid[SKID_DEPTH-1].valid & !clearing & !drain_due & !draining & bist = BIST_OFF;
end;

function IssueHeld() : boolean;
begin
  return clearing | draining | bist = BIST_RUN | bist = BIST_DONE;
end;

-- Issue cycles back to the youngest older beat to this node and row, 0 beyond 7
function Distance(node : Node; row : Row) : 0..7;
begin
  for s := 0 to 6 do
    if SameRow(stage[s], node, row) then return s + 1; end;
  end;
  return 0;
end;

-- The beat issued this many cycles before the waiting beat uses the same bank
function SameSlot(distance : 1..8; row : Row) : boolean;
begin
  return stage[distance-1].valid & stage[distance-1].row = row;
end;

-- The beat seven cycles ahead writes in this beat's normal read slot, so the
-- read moves one cycle early. That cycle's port belongs to the read of the
-- beat one cycle ahead and the write of the beat eight cycles ahead.
function EarlyBlocked(head : Beat) : boolean;
begin
  return SameSlot(1, head.row) | SameSlot(8, head.row);
end;

function EarlyRead(head : Beat) : boolean;
begin
  return SameSlot(7, head.row) & !EarlyBlocked(head);
end;

function Stalled(head : Beat) : boolean;
var distance : 0..7;
begin
  distance := Distance(head.node, head.row);
  if distance = 1 | distance = 2 then return true; end;
  return SameSlot(7, head.row) & EarlyBlocked(head);
end;

function SourceFor(distance : 0..7) : Source;
begin
  switch distance
    case 3: return FROM_SUM;
    case 4: return FROM_HISTORY1;
    case 5: return FROM_HISTORY2;
    case 6: return FROM_HISTORY3;
    case 7: return FROM_HISTORY4;
  else
    return FROM_BANK;
  end;
end;

function SourceDistance(source : Source) : 0..7;
begin
  switch source
    case FROM_SUM: return 3;
    case FROM_HISTORY1: return 4;
    case FROM_HISTORY2: return 5;
    case FROM_HISTORY3: return 6;
    case FROM_HISTORY4: return 7;
  else
    return 0;
  end;
end;

function PipelineEmpty() : boolean;
begin
  return !skid[0].valid & forall s : Stage do !stage[s].valid end;
end;

function Quiet() : boolean;
begin
  return PipelineEmpty() & !drain_due & !draining & !clearing;
end;

function Idle() : boolean;
begin
  return !pass_open & !drain_due & !draining & !clearing & bist = BIST_OFF & PipelineEmpty();
end;

-- While the memory test waits for the banks, a change of bist_enable matters only at the end
function BistListens() : boolean;
begin
  return bist != BIST_WAIT | Quiet();
end;

function DrainReadsInFlight() : 0..2;
var count : 0..2;
begin
  count := 0;
  for i : 0..1 do
    if drain_read[i].valid then count := count + 1; end;
  end;
  return count;
end;

-- VALUES
function SumEntry(beat : Beat) : Entry;
var entry : Entry;
begin
  entry.valid := true;
  entry.node := beat.node;
  entry.row := beat.row;
  entry.pass := beat.pass;
  entry.missing := beat.later;
  return entry;
end;

procedure ClearEntry(var entry : Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearBeat(var beat : Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure ClearReads();
begin
  undefine early_request;
  early_request.valid := false;
  for r : Row do
    undefine macro_read[r];
    macro_read[r].valid := false;
    undefine read_register[r];
    read_register[r].valid := false;
  end;
end;

procedure CheckOperand(beat : Beat; value : Value);
begin
  assert !value.garbage & value.pass = beat.pass & value.missing = beat.later + 1
    "bank operand is not the sum of exactly the updates before this beat";
end;

procedure CheckForward(beat : Beat; entry : Entry);
begin
  assert entry.valid & entry.node = beat.node & entry.row = beat.row
    & entry.pass = beat.pass & entry.missing = beat.later + 1
    "forwarded operand is not the sum of exactly the updates before this beat";
end;

-- The operand register takes the third history entry in place of the bank word
function HistoryOperand(beat : Beat) : Value;
var value : Value;
begin
  undefine value;
  value.garbage := !(history[3].valid & history[3].node = beat.node & history[3].row = beat.row);
  if !value.garbage then
    value.pass := history[3].pass;
    value.missing := history[3].missing;
  end;
  return value;
end;

-- A zero stands for the pass of the oldest beat waiting, or else of the next beat taken
function ZeroPass() : Pass;
begin
  for s := LAST_STAGE to 0 by -1 do
    if stage[s].valid then return stage[s].pass; end;
  end;
  if skid[0].valid then return skid[0].pass; end;
  return pass;
end;

procedure WriteZero(node : Node; row : Row);
var zero_pass : Pass; count : Count;
begin
  zero_pass := ZeroPass();
  count := 0;
  for i : 0..SKID_DEPTH-1 do
    if SameRow(skid[i], node, row) then
      if skid[i].pass = zero_pass then count := count + 1; end;
    end;
  end;
  for s : Stage do
    if SameRow(stage[s], node, row) then
      if stage[s].pass = zero_pass then count := count + 1; end;
    end;
  end;
  undefine bank[row][node];
  bank[row][node].garbage := false;
  bank[row][node].pass := zero_pass;
  bank[row][node].missing := count;
end;

procedure CountValue(var value : Value; beat_pass : Pass);
begin
  if !value.garbage then
    if value.pass = beat_pass then value.missing := value.missing + 1; end;
  end;
end;

-- A beat taken: every value and every beat of its node, row and pass misses one more
procedure CountTaken(node : Node; row : Row; beat_pass : Pass);
begin
  for i : 0..SKID_DEPTH-1 do
    if SameRow(skid[i], node, row) then
      if skid[i].pass = beat_pass then skid[i].later := skid[i].later + 1; end;
    end;
  end;
  for s : Stage do
    if SameRow(stage[s], node, row) then
      if stage[s].pass = beat_pass then stage[s].later := stage[s].later + 1; end;
      if s = 4 then
        if stage[s].source = FROM_BANK | stage[s].source = FROM_HISTORY4 then
          CountValue(stage[s].operand, beat_pass);
        end;
      end;
    end;
  end;
  if macro_read[row].valid & macro_read[row].node = node then
    CountValue(macro_read[row].value, beat_pass);
  end;
  if read_register[row].valid & read_register[row].node = node then
    CountValue(read_register[row].value, beat_pass);
  end;
  if sum_register.valid then
    if sum_register.node = node & sum_register.row = row & sum_register.pass = beat_pass then
      sum_register.missing := sum_register.missing + 1;
    end;
  end;
  for h : 1..3 do
    if history[h].valid then
      if history[h].node = node & history[h].row = row & history[h].pass = beat_pass then
        history[h].missing := history[h].missing + 1;
      end;
    end;
  end;
  CountValue(bank[row][node], beat_pass);
end;

-- Forget sums that no beat will select, so that equal states compare equal
procedure ForgetDeadSums();
var live : boolean;
begin
  live := false;
  for s := 0 to 4 do
    if stage[s].valid then
      if SourceDistance(stage[s].source) = 7 - s then live := true; end;
    end;
  end;
  if !live then ClearEntry(sum_register); end;

  for h : 1..3 do
    live := false;
    for s := 0 to 4 do
      if stage[s].valid then
        if SourceDistance(stage[s].source) = 7 + h - s then live := true; end;
      end;
    end;
    if !live then ClearEntry(history[h]); end;
  end;
end;

-- RESET
procedure CoreReset();
begin
  for i : 0..SKID_DEPTH-1 do ClearBeat(skid[i]); end;
  for s : Stage do ClearBeat(stage[s]); end;
  ClearReads();
  ClearEntry(sum_register);
  for h : 1..3 do ClearEntry(history[h]); end;
  for row : Row do
    for node : Node do
      undefine bank[row][node];
      bank[row][node].garbage := true;
    end;
  end;
  pass_open := false;
  drain_due := false;
  draining := false;
  drain_next := 0;
  for i : 0..1 do
    undefine drain_read[i];
    drain_read[i].valid := false;
  end;
  egress_count := 0;
  clearing := true;
  clear_next := 0;
  bist := BIST_OFF;
  head_wait := 0;
end;

-- ONE CORE CLOCK EDGE
procedure Edge(take : boolean; node : Node; row : Row; last : boolean;
               egress_ready : boolean; clear_request : boolean; bist_toggle : boolean);
var
  issue : boolean;
  early : boolean;
  head : Beat;
  access : array [Row] of 0..7;
  drain_read_now : boolean;
  drain_word : WordIndex;
  drain_start : boolean;
  egress_send : boolean;
  start_clear : boolean;
  new_beat : Beat;
begin
  -- DECISIONS
  -- The early read is requested even when the head then stalls on a hazard
  issue := skid[0].valid & !IssueHeld();
  early := false;
  if issue then
    early := EarlyRead(skid[0]);
    issue := !Stalled(skid[0]);
  end;
  head := skid[0];
  if issue then
    head.source := SourceFor(Distance(head.node, head.row));
    head.early := SameSlot(7, head.row);
  end;

  drain_start := drain_due & PipelineEmpty();
  drain_read_now := draining & drain_next < WORD_COUNT;
  if drain_read_now then
    drain_read_now := egress_count + DrainReadsInFlight() < EGRESS_DEPTH;
  end;
  egress_send := egress_count > 0 & egress_ready;
  if draining & egress_ready then
    assert drain_read_now | drain_read[1].valid | egress_send "drain makes no progress with egress ready";
  end;

  start_clear := clear_request;
  if start_clear then
    assert !pass_open & !drain_due & !draining & PipelineEmpty() "clear starts over updates not yet drained";
  end;

  for r : Row do access[r] := 0; end;

  -- OPERAND REGISTER AT I+4
  -- An early read loaded the read register at I+2 and a normal read at I+3
  if stage[3].valid then
    switch stage[3].source
      case FROM_BANK:
        alias held : read_register[stage[3].row] do
          assert held.valid & held.node = stage[3].node & held.age = (stage[3].early ? 1 : 0)
            "read register does not hold this beat's read";
          stage[3].operand := held.value;
          undefine held;
          held.valid := false;
        end;
      case FROM_HISTORY4:
        stage[3].operand := HistoryOperand(stage[3]);
    end;
    undefine stage[3].early;
  end;

  -- READ REGISTER LOAD, ONE EDGE AFTER THE MACRO READ
  -- Nothing takes a read register two edges after its load, so it is forgotten then
  for r : Row do
    if read_register[r].valid then
      if read_register[r].age = 1 then
        undefine read_register[r];
        read_register[r].valid := false;
      else
        read_register[r].age := 1;
      end;
    end;
    if macro_read[r].valid then
      read_register[r].valid := true;
      read_register[r].node := macro_read[r].node;
      read_register[r].value := macro_read[r].value;
      read_register[r].age := 0;
    end;
    undefine macro_read[r];
    macro_read[r].valid := false;
  end;

  -- EARLY READ AT I+1
  if early_request.valid then
    alias request : early_request do
      access[request.row] := access[request.row] + 1;
      macro_read[request.row].valid := true;
      macro_read[request.row].node := request.node;
      macro_read[request.row].value := bank[request.row][request.node];
    end;
  end;

  -- BANK READ AT I+2
  if stage[1].valid then
    if !stage[1].early then
      access[stage[1].row] := access[stage[1].row] + 1;
      macro_read[stage[1].row].valid := true;
      macro_read[stage[1].row].node := stage[1].node;
      macro_read[stage[1].row].value := bank[stage[1].row][stage[1].node];
    end;
    if stage[1].source != FROM_BANK then undefine stage[1].early; end;
  end;

  -- ALIGN AT I+5
  if stage[4].valid then
    switch stage[4].source
      case FROM_BANK: CheckOperand(stage[4], stage[4].operand);
      case FROM_HISTORY4:
        assert !stage[4].operand.garbage & stage[4].operand.pass = stage[4].pass
          & stage[4].operand.missing = stage[4].later + 1
          "history 3 in the operand register is not the sum of exactly the updates before this beat";
      case FROM_SUM: CheckForward(stage[4], sum_register);
      case FROM_HISTORY1: CheckForward(stage[4], history[1]);
      case FROM_HISTORY2: CheckForward(stage[4], history[2]);
      case FROM_HISTORY3: CheckForward(stage[4], history[3]);
    end;
    undefine stage[4].source;
    undefine stage[4].operand;
  end;

  -- SUM REGISTER AT I+7, HISTORY EVERY CYCLE
  history[3] := history[2];
  history[2] := history[1];
  history[1] := sum_register;
  if stage[6].valid then
    sum_register := SumEntry(stage[6]);
  else
    ClearEntry(sum_register);
  end;

  -- BANK WRITE AT I+9
  if stage[LAST_STAGE].valid then
    alias beat : stage[LAST_STAGE] do
      access[beat.row] := access[beat.row] + 1;
      bank[beat.row][beat.node].garbage := false;
      bank[beat.row][beat.node].pass := beat.pass;
      bank[beat.row][beat.node].missing := beat.later;
    end;
  end;

  -- DRAIN READ
  if drain_read_now then
    drain_word := drain_next;
    alias word : bank[drain_word % ROW_COUNT][drain_word / ROW_COUNT] do
      access[drain_word % ROW_COUNT] := access[drain_word % ROW_COUNT] + 1;
      assert !word.garbage & word.pass != pass & word.missing = 0
        "drain reads a word that does not hold exactly the updates of its pass";
      macro_read[drain_word % ROW_COUNT].valid := true;
      macro_read[drain_word % ROW_COUNT].node := drain_word / ROW_COUNT;
      macro_read[drain_word % ROW_COUNT].value := word;
    end;
  end;

  -- DRAIN ZERO WRITE, TWO CYCLES AFTER ITS READ
  if drain_read[1].valid then
    access[drain_read[1].word % ROW_COUNT] := access[drain_read[1].word % ROW_COUNT] + 1;
  end;

  -- MEMORY TEST OWNS EVERY PORT
  if bist = BIST_RUN then
    assert !pass_open & PipelineEmpty() & !drain_due & !draining "memory test overwrites updates not yet drained";
    for r : Row do
      access[r] := access[r] + 1;
      for n : Node do
        undefine bank[r][n];
        bank[r][n].garbage := true;
      end;
    end;
  end;

  -- CLEAR OWNS EVERY PORT
  if clearing then
    for r : Row do access[r] := access[r] + 1; end;
  end;

  for r : Row do
    assert access[r] <= 1 "two accesses meet on one bank port";
  end;

  -- EARLY READ REQUEST
  if early then
    early_request.valid := true;
    early_request.node := head.node;
    early_request.row := head.row;
  else
    undefine early_request;
    early_request.valid := false;
  end;

  -- PIPELINE ADVANCE
  for s := LAST_STAGE to 1 by -1 do
    stage[s] := stage[s-1];
  end;
  if issue then
    stage[0] := head;
    for i := 0 to SKID_DEPTH-2 do
      skid[i] := skid[i+1];
    end;
    ClearBeat(skid[SKID_DEPTH-1]);
  else
    ClearBeat(stage[0]);
  end;

  if skid[0].valid & !issue then
    assert head_wait < HEAD_WAIT_LIMIT "a beat waits too long at issue";
    if !IssueHeld() then
      assert head_wait < STALL_LIMIT "a beat stalls too long at issue";
    end;
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  -- ZERO WRITES
  if drain_read[1].valid then
    WriteZero(drain_read[1].word / ROW_COUNT, drain_read[1].word % ROW_COUNT);
  end;
  if clearing & clear_next < NODE_COUNT then
    for r : Row do WriteZero(clear_next, r); end;
  end;

  -- DRAIN AND EGRESS
  if egress_send then egress_count := egress_count - 1; end;
  if drain_read[1].valid then egress_count := egress_count + 1; end;
  drain_read[1] := drain_read[0];
  if drain_read_now then
    drain_read[0].valid := true;
    drain_read[0].word := drain_word;
    drain_next := drain_next + 1;
  else
    undefine drain_read[0];
    drain_read[0].valid := false;
  end;

  -- the drain ends when the egress has taken node 255 row 3
  if draining & drain_next = WORD_COUNT & DrainReadsInFlight() = 0 & egress_count = 0 then
    draining := false;
    drain_next := 0;
  end;
  if drain_start then
    drain_due := false;
    draining := true;
    drain_next := 0;
  end;

  -- MEMORY TEST
  -- bist_toggle is a change of the synchronized bist_enable; its level is implied by the state
  switch bist
    case BIST_OFF:
      if bist_toggle then bist := BIST_WAIT; end;
    case BIST_WAIT:
      if Quiet() then
        -- an open pass is abandoned; its beats were all applied and are never sent
        if pass_open then
          pass_open := false;
          pass := Other(pass);
        end;
        if bist_toggle then
          bist := BIST_OFF;
          start_clear := true;
        else
          bist := BIST_RUN;
        end;
      end;
    case BIST_RUN:
      if bist_toggle then
        bist := BIST_OFF;
        start_clear := true;
      else
        bist := BIST_DONE;
      end;
    case BIST_DONE:
      if bist_toggle then
        bist := BIST_OFF;
        start_clear := true;
      end;
  end;

  -- CLEAR
  if clearing then
    if clear_next = NODE_COUNT + CLEAR_TAIL - 1 then
      clearing := false;
      clear_next := 0;
    else
      clear_next := clear_next + 1;
    end;
  end;
  if start_clear then
    clearing := true;
    clear_next := 0;
  end;

  -- INGRESS
  if take then
    CountTaken(node, row, pass);
    undefine new_beat;
    new_beat.valid := true;
    new_beat.node := node;
    new_beat.row := row;
    new_beat.pass := pass;
    new_beat.later := 0;
    if !skid[0].valid then
      skid[0] := new_beat;
    else
      skid[1] := new_beat;
    end;
    pass_open := true;
    if last then
      pass_open := false;
      drain_due := true;
      pass := Other(pass);
    end;
  end;

  ForgetDeadSums();
end;

-- START: THE CORE LEAVES RESET
ruleset first : Pass do
  startstate "core reset ends"
  begin
    undefine skid;
    undefine stage;
    undefine bank;
    undefine drain_read;
    undefine early_request;
    undefine macro_read;
    undefine read_register;
    pass := first;
    CoreReset();
  end;
end;

-- SOURCE ORDER
-- Rows in order: the next beat holds the row after the youngest beat in flight.
function InOrder(row : Row) : boolean;
var seen : boolean; previous : Row;
begin
  seen := false;
  for s := LAST_STAGE to 0 by -1 do
    if stage[s].valid then previous := stage[s].row; seen := true; end;
  end;
  for i := 0 to SKID_DEPTH-1 do
    if skid[i].valid then previous := skid[i].row; seen := true; end;
  end;
  return !seen | row = (previous + 1) % ROW_COUNT;
end;

function OrderedInFlight() : boolean;
var seen : boolean; previous : Row;
begin
  seen := false;
  for s := LAST_STAGE to 0 by -1 do
    if stage[s].valid then
      if seen & stage[s].row != (previous + 1) % ROW_COUNT then return false; end;
      previous := stage[s].row;
      seen := true;
    end;
  end;
  for i := 0 to SKID_DEPTH-1 do
    if skid[i].valid then
      if seen & skid[i].row != (previous + 1) % ROW_COUNT then return false; end;
      previous := skid[i].row;
      seen := true;
    end;
  end;
  return true;
end;

-- RULES
ruleset egress_ready : boolean; clear_request : boolean; bist_toggle : boolean do
  rule "ingress idle"
    (egress_ready | egress_count > 0) & (!clear_request | Idle()) & (!bist_toggle | BistListens())
  ==>
  begin
    Edge(false, 0, 0, false, egress_ready, clear_request, bist_toggle);
  end;

  ruleset node : Node; row : Row; last : boolean do
    rule "beat taken"
      Ready() & InFlight() < IN_FLIGHT_LIMIT & (!ORDERED_SOURCE | InOrder(row))
      & (egress_ready | egress_count > 0) & (!clear_request | Idle()) & (!bist_toggle | BistListens())
    ==>
    begin
      Edge(true, node, row, last, egress_ready, clear_request, bist_toggle);
    end;
  end;
end;

rule "core reset"
  true
==>
begin
  CoreReset();
end;

-- PROPERTIES
invariant "ingress is ready only over cleared banks"
  Ready() -> forall r : Row do forall n : Node do !bank[r][n].garbage end end;

invariant "no beat of a new pass is taken before its drain"
  (drain_due | draining) ->
    (forall i : 0..SKID_DEPTH-1 do skid[i].valid -> skid[i].pass != pass end
     & forall s : Stage do stage[s].valid -> stage[s].pass != pass end);

invariant "beats of one pass only in flight"
  forall i : 0..SKID_DEPTH-1 do forall s : Stage do
    (skid[i].valid & stage[s].valid) -> skid[i].pass = stage[s].pass
  end end;

-- COVERAGE
cover "sum register forwarded"
  ORDERED_SOURCE | (stage[4].valid & stage[4].source = FROM_SUM);
cover "history 1 forwarded"
  ORDERED_SOURCE | (stage[4].valid & stage[4].source = FROM_HISTORY1);
cover "history 2 forwarded"
  ORDERED_SOURCE | (stage[4].valid & stage[4].source = FROM_HISTORY2);
cover "history 3 forwarded"
  ORDERED_SOURCE | (stage[4].valid & stage[4].source = FROM_HISTORY3);
cover "history 3 forwarded through the operand register"
  ORDERED_SOURCE | (stage[4].valid & stage[4].source = FROM_HISTORY4);
cover "issue stalled two cycles after the same row"
  ORDERED_SOURCE | (skid[0].valid & !IssueHeld() & Distance(skid[0].node, skid[0].row) = 2);
cover "early read taken by the operand stage"
  ORDERED_SOURCE | (stage[3].valid & stage[3].source = FROM_BANK & stage[3].early);
cover "early reads in consecutive cycles"
  ORDERED_SOURCE | (early_request.valid & stage[0].valid & stage[0].early);
cover "early read made for a beat that stalls"
  ORDERED_SOURCE | (early_request.valid & !stage[0].valid);
cover "early read refused for the read one cycle ahead"
  ORDERED_SOURCE | (skid[0].valid & !IssueHeld() & SameSlot(7, skid[0].row) & SameSlot(1, skid[0].row) & Distance(skid[0].node, skid[0].row) = 0);
cover "early read refused for the write eight cycles ahead"
  ORDERED_SOURCE | (skid[0].valid & !IssueHeld() & SameSlot(7, skid[0].row) & SameSlot(8, skid[0].row) & Distance(skid[0].node, skid[0].row) = 0);
cover "input buffer full"
  ORDERED_SOURCE | (skid[SKID_DEPTH-1].valid);
cover "beat waits for a clear"
  ORDERED_SOURCE | (clearing & skid[0].valid);
cover "open pass waits for the memory test"
  ORDERED_SOURCE | (bist = BIST_WAIT & pass_open);
cover "drain held by egress"
  ORDERED_SOURCE | (draining & egress_count = EGRESS_DEPTH);

-- ORDERED SOURCE
invariant "rows in order never wait at issue"
  (skid[0].valid & !IssueHeld() & OrderedInFlight()) -> !Stalled(skid[0]);
cover "rows in order read early"
  !ORDERED_SOURCE | (skid[0].valid & !IssueHeld() & OrderedInFlight() & SameSlot(7, skid[0].row));
