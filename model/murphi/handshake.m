-- CONSTANTS
const
  APB_PERIOD : 9;                           -- clk edges in one pclk period (10 at 1.0 GHz)
  RESET_MINIMUM : 4 * APB_PERIOD;           -- clk edges in the specification's 40 ns
  REPORT_LIMIT : 4 * APB_PERIOD;            -- clk edges in four pclk cycles, for CORE_RESET
  RESET_BUDGET : 1;                         -- resets after the power-up one
  LATENCY : 8;                              -- pclk cycles for CONTROL or status to cross
  COMMAND_LIMIT : 8;                        -- pclk cycles for COMMAND_BUSY to fall

-- TYPES
type
  ClockCount : 0..APB_PERIOD;
  ResetCount : 0..RESET_MINIMUM;
  ResetsLeft : 0..RESET_BUDGET;
  Age : 0..LATENCY;
  CommandAge : 0..COMMAND_LIMIT;
  Guard : 0..2;                             -- end_guard 00, 01, 11
  RunCount : 0..1;
  WriteData : 0..2;

  CoreInput : enum { APB_RESET_IN, CONTROL_REQUEST_IN, STATUS_ACKNOWLEDGE_IN };
  ApbInput : enum { CORE_RESET_IN, CONTROL_ACKNOWLEDGE_IN, STATUS_REQUEST_IN };
  Phase : enum { BUS_IDLE, BUS_SETUP, BUS_ACCESS };
  Target : enum { TARGET_NONE, TARGET_CONTROL, TARGET_COMMAND };

  Stages : record
    stage1 : boolean;
    stage2 : boolean;
    recent : boolean;                       -- input changed within one clk period
  end;

  Command : record
    clear_banks : boolean;
    clear_flags : boolean;
  end;

  ControlWord : record
    command : Command;
    invert : boolean;
  end;

  -- The status fields are left out. Each copy of the status word records
  -- whether it was sampled after the latest status change and after the
  -- latest core reset.
  StatusWord : record
    current : boolean;
    fresh : boolean;
  end;

-- STATE
var
  -- ports and clocks
  rst_n : boolean;
  presetn : boolean;
  core_reset_length : ResetCount;           -- clk edges with rst_n low
  apb_reset_length : ResetCount;            -- clk edges with presetn low
  clk_edges : ClockCount;                   -- since the last pclk edge
  resets_left : ResetsLeft;

  -- core end
  core_reset : Stages;                      -- u_core_reset
  core_sync : array [CoreInput] of Stages;
  core_guard : Guard;
  invert : boolean;
  acknowledge : boolean;
  command_valid : boolean;
  command : Command;
  command_wait : boolean;
  refused : boolean;
  status_request : boolean;
  status_word : StatusWord;
  command_done : boolean;                   -- control unit
  command_refused : boolean;                -- control unit

  -- APB end
  apb_reset : Stages;                       -- u_apb_reset
  apb_sync : array [ApbInput] of Stages;
  apb_guard : Guard;
  bist_invert : boolean;
  command_busy : boolean;
  clear_refused : boolean;
  control_pending : boolean;
  command_pending : Command;
  control_request : boolean;
  control_word : ControlWord;
  acknowledge_seen : boolean;               -- acknowledge_reg
  status_taken : boolean;
  core_answered : boolean;
  status_copy : StatusWord;
  phase : Phase;                            -- APB master
  target : Target;
  slave_error : boolean;                    -- error_reg

  -- observers
  control_outstanding : boolean;
  control_sent : ControlWord;
  status_outstanding : boolean;
  status_acknowledge_seen : boolean;        -- as the status sender last saw it
  command_runs : RunCount;                  -- since the last COMMAND write
  command_outcome : boolean;                -- refusal of that run until reported
  word_current : boolean;                   -- control_word sent after the latest CONTROL write
  invert_current : boolean;                 -- invert taken from such a word
  control_age : Age;                        -- pclk edges with CONTROL not yet in the core
  status_age : Age;                         -- pclk edges since the status changed
  command_age : CommandAge;                 -- pclk edges with COMMAND_BUSY set

-- QUERIES
function HasCommand(c : Command) : boolean;
begin
  return c.clear_banks | c.clear_flags;
end;

function CoreLive() : boolean;
begin
  return core_guard = 2 & core_reset.stage2 & core_sync[APB_RESET_IN].stage2;
end;

function ApbLive() : boolean;
begin
  return apb_guard = 2 & apb_reset.stage2 & apb_sync[CORE_RESET_IN].stage2;
end;

-- STATUS bit 0 as read over APB
function CoreResetBit() : boolean;
begin
  return !apb_sync[CORE_RESET_IN].stage2 | !core_answered;
end;

function StatusHeld() : boolean;
begin
  return !CoreResetBit() & !isundefined(status_copy.current) & status_copy.current;
end;

function ControlQuiet() : boolean;
begin
  return ApbLive() & CoreLive()
    & !control_pending & !HasCommand(command_pending)
    & !command_valid & !command_wait
    & acknowledge = control_request & acknowledge_seen = control_request
    & core_sync[CONTROL_REQUEST_IN].stage1 = control_request
    & core_sync[CONTROL_REQUEST_IN].stage2 = control_request
    & apb_sync[CONTROL_ACKNOWLEDGE_IN].stage1 = control_request
    & apb_sync[CONTROL_ACKNOWLEDGE_IN].stage2 = control_request;
end;

function CoreInputValue(i : CoreInput) : boolean;
begin
  switch i
    case APB_RESET_IN: return apb_reset.stage2;
    case CONTROL_REQUEST_IN: return control_request;
    case STATUS_ACKNOWLEDGE_IN: return status_taken;
  end;
end;

function ApbInputValue(i : ApbInput) : boolean;
begin
  switch i
    case CORE_RESET_IN: return core_reset.stage2;
    case CONTROL_ACKNOWLEDGE_IN: return acknowledge;
    case STATUS_REQUEST_IN: return status_request;
  end;
end;

-- A first stage may miss a change that came less than one clk period before
-- its edge. It then takes it at the next edge, so a change passes after two or
-- three edges of the receiving clock.
function MissAllowed(s : Stages; d : boolean) : boolean;
begin
  return s.recent & s.stage1 != d;
end;

procedure MarkOld();
begin
  if !isundefined(status_word.current) then status_word.current := false; end;
  if !isundefined(status_copy.current) then status_copy.current := false; end;
end;

procedure MarkStale();
begin
  MarkOld();
  if !isundefined(status_word.fresh) then status_word.fresh := false; end;
  if !isundefined(status_copy.fresh) then status_copy.fresh := false; end;
end;

-- START: POWER-UP IN BOTH RESETS
startstate "both resets asserted"
begin
  rst_n := false;
  presetn := false;
  core_reset_length := 0;
  apb_reset_length := 0;
  clk_edges := 0;
  resets_left := RESET_BUDGET;

  core_reset.stage1 := false;
  core_reset.stage2 := false;
  core_reset.recent := false;
  for i : CoreInput do
    core_sync[i].stage1 := false;
    core_sync[i].stage2 := false;
    core_sync[i].recent := false;
  end;
  core_guard := 0;
  invert := false;
  acknowledge := false;
  command_valid := false;
  undefine command;
  command_wait := false;
  refused := false;
  status_request := false;
  undefine status_word;
  command_done := false;
  undefine command_refused;

  apb_reset.stage1 := false;
  apb_reset.stage2 := false;
  apb_reset.recent := false;
  for i : ApbInput do
    apb_sync[i].stage1 := false;
    apb_sync[i].stage2 := false;
    apb_sync[i].recent := false;
  end;
  apb_guard := 0;
  bist_invert := false;
  command_busy := false;
  clear_refused := false;
  control_pending := true;
  command_pending.clear_banks := false;
  command_pending.clear_flags := false;
  control_request := false;
  control_word.command.clear_banks := false;
  control_word.command.clear_flags := false;
  control_word.invert := false;
  acknowledge_seen := false;
  status_taken := false;
  core_answered := false;
  undefine status_copy;
  phase := BUS_IDLE;
  target := TARGET_NONE;
  undefine slave_error;

  control_outstanding := false;
  undefine control_sent;
  status_outstanding := false;
  status_acknowledge_seen := false;
  command_runs := 0;
  undefine command_outcome;
  word_current := false;
  invert_current := false;
  control_age := 0;
  status_age := 0;
  command_age := 0;
end;

-- CORE CLOCK EDGE
-- Latency from a status change is longest when the change just misses a
-- sample, so the status changes only in an edge where the core sends it.
ruleset miss_reset : boolean; miss_apb_reset : boolean; miss_request : boolean;
        miss_acknowledge : boolean; change : boolean; idle : boolean do

  rule "clk edge"
    clk_edges < APB_PERIOD
    & (miss_reset -> (rst_n & MissAllowed(core_reset, true)))
    & (miss_apb_reset -> MissAllowed(core_sync[APB_RESET_IN], CoreInputValue(APB_RESET_IN)))
    & (miss_request -> MissAllowed(core_sync[CONTROL_REQUEST_IN], CoreInputValue(CONTROL_REQUEST_IN)))
    & (miss_acknowledge -> MissAllowed(core_sync[STATUS_ACKNOWLEDGE_IN], CoreInputValue(STATUS_ACKNOWLEDGE_IN)))
    & (change -> (core_reset.stage2 & core_guard = 2
                  & status_request = core_sync[STATUS_ACKNOWLEDGE_IN].stage2))
    & (!idle -> (command_valid & core_reset.stage2 & command.clear_banks))
  ==>
  var
    reset_n : boolean;
    end_reset_n : boolean;
    end_active : boolean;
    live : boolean;
    request_sync : boolean;
    acknowledge_sync : boolean;
    arrived : boolean;
    with_command : boolean;
    finish : boolean;
    send : boolean;
    old_acknowledge : boolean;
    old_request : boolean;
    inputs : array [CoreInput] of boolean;
  begin
    reset_n := core_reset.stage2;
    end_reset_n := reset_n & core_sync[APB_RESET_IN].stage2;
    end_active := core_guard = 2;
    live := end_active & end_reset_n;
    request_sync := core_sync[CONTROL_REQUEST_IN].stage2;
    acknowledge_sync := core_sync[STATUS_ACKNOWLEDGE_IN].stage2;
    old_acknowledge := acknowledge;
    old_request := status_request;
    for i : CoreInput do
      inputs[i] := CoreInputValue(i);
    end;

    -- control receiver
    -- Checks apply while the end is live. In the one edge in which it already
    -- sees a reset, only what outlasts its own reset is checked.
    arrived := end_active & request_sync != acknowledge & !command_wait;
    with_command := HasCommand(control_word.command);
    finish := command_wait & command_done;

    if arrived then
      if live then
        assert control_outstanding "control request taken twice or never sent";
        assert control_word = control_sent "control request taken with a word other than the one sent";
      end;
      control_outstanding := false;
      undefine control_sent;
    end;

    if !reset_n then
      invert := false;
      invert_current := false;
    elsif arrived then
      invert := control_word.invert;
      invert_current := word_current;
    end;

    -- the outcome is held data of the acknowledge and no reset touches it
    if finish then
      refused := command_refused;
    end;

    -- control unit
    if command_valid & reset_n then
      assert command_runs = 0 "command runs twice";
      command_runs := 1;
      command_outcome := command.clear_banks & !idle;
      command_done := true;
      command_refused := command.clear_banks & !idle;
    else
      command_done := false;
      undefine command_refused;
    end;

    if !end_active then
      acknowledge := false;
      command_valid := false;
      undefine command;
      command_wait := false;
    else
      command_valid := arrived & with_command;
      if arrived & with_command then
        command := control_word.command;
        command_wait := true;
      else
        undefine command;
        if finish then
          command_wait := false;
        end;
      end;
      if arrived & !with_command then
        acknowledge := request_sync;
      elsif finish then
        acknowledge := !acknowledge;
      end;
    end;

    -- status sender
    if live & acknowledge_sync != status_acknowledge_seen then
      assert status_request != status_acknowledge_seen "idle status sender sees an acknowledge";
      assert !status_outstanding "status acknowledged before it was taken";
    end;
    if end_active then
      status_acknowledge_seen := acknowledge_sync;
    else
      status_acknowledge_seen := false;
    end;

    send := end_active & status_request = acknowledge_sync;
    if !end_active then
      status_request := false;
    elsif send then
      status_request := !status_request;
      status_word.current := true;
      status_word.fresh := reset_n;
      status_outstanding := true;
    end;

    if change then
      MarkOld();
      status_age := 0;
    end;

    -- synchronizers and guard
    if rst_n then
      core_reset.stage2 := core_reset.stage1;
      core_reset.stage1 := !miss_reset | core_reset.stage1;
    end;
    core_reset.recent := false;

    if !end_reset_n then
      core_guard := 0;
    elsif core_guard < 2 then
      core_guard := core_guard + 1;
    end;

    for i : CoreInput do
      core_sync[i].stage2 := core_sync[i].stage1;
      core_sync[i].recent := false;
    end;
    if !miss_apb_reset then core_sync[APB_RESET_IN].stage1 := inputs[APB_RESET_IN]; end;
    if !miss_request then core_sync[CONTROL_REQUEST_IN].stage1 := inputs[CONTROL_REQUEST_IN]; end;
    if !miss_acknowledge then core_sync[STATUS_ACKNOWLEDGE_IN].stage1 := inputs[STATUS_ACKNOWLEDGE_IN]; end;

    -- changes that the next pclk edge may miss
    apb_sync[CORE_RESET_IN].recent := core_reset.stage2 != reset_n;
    apb_sync[CONTROL_ACKNOWLEDGE_IN].recent := acknowledge != old_acknowledge;
    apb_sync[STATUS_REQUEST_IN].recent := status_request != old_request;

    if !rst_n & core_reset_length < RESET_MINIMUM then
      core_reset_length := core_reset_length + 1;
    end;
    if !presetn & apb_reset_length < RESET_MINIMUM then
      apb_reset_length := apb_reset_length + 1;
    end;
    clk_edges := clk_edges + 1;
  end;

end;

-- APB CLOCK EDGE
ruleset miss_reset : boolean; miss_core_reset : boolean; miss_acknowledge : boolean;
        miss_request : boolean; next_target : Target; data : WriteData do

  rule "pclk edge"
    clk_edges = APB_PERIOD
    & (miss_reset -> (presetn & MissAllowed(apb_reset, true)))
    & (miss_core_reset -> MissAllowed(apb_sync[CORE_RESET_IN], ApbInputValue(CORE_RESET_IN)))
    & (miss_acknowledge -> MissAllowed(apb_sync[CONTROL_ACKNOWLEDGE_IN], ApbInputValue(CONTROL_ACKNOWLEDGE_IN)))
    & (miss_request -> MissAllowed(apb_sync[STATUS_REQUEST_IN], ApbInputValue(STATUS_REQUEST_IN)))
    & (next_target != TARGET_NONE -> (presetn & phase != BUS_SETUP))
    & (data != 0 -> (phase = BUS_ACCESS & !slave_error & (target = TARGET_COMMAND | data = 1)))
    & ((phase = BUS_ACCESS & !slave_error & target = TARGET_COMMAND) -> data != 0)
  ==>
  var
    preset_n : boolean;
    end_reset_n : boolean;
    end_active : boolean;
    live : boolean;
    acknowledge_sync : boolean;
    request_sync : boolean;
    in_core_reset : boolean;
    busy : boolean;
    access_end : boolean;
    control_write : boolean;
    command_write : boolean;
    written : Command;
    send : boolean;
    transfer_end : boolean;
    take : boolean;
    next_busy : boolean;
    old_request : boolean;
    old_taken : boolean;
    old_pending : Command;
    old_refused : boolean;
    inputs : array [ApbInput] of boolean;
  begin
    preset_n := apb_reset.stage2;
    end_reset_n := preset_n & apb_sync[CORE_RESET_IN].stage2;
    end_active := apb_guard = 2;
    live := end_active & end_reset_n;
    acknowledge_sync := apb_sync[CONTROL_ACKNOWLEDGE_IN].stage2;
    request_sync := apb_sync[STATUS_REQUEST_IN].stage2;
    in_core_reset := CoreResetBit();
    busy := command_busy & !in_core_reset;
    old_request := control_request;
    old_taken := status_taken;
    old_pending := command_pending;
    for i : ApbInput do
      inputs[i] := ApbInputValue(i);
    end;

    -- bus
    -- The access phase begins when the slave's ready register is set, so the
    -- master waits in setup while the slave is in reset. Data 1 writes
    -- CLEAR_BANKS or BIST_INVERT = 1, data 2 CLEAR_FLAGS.
    access_end := phase = BUS_ACCESS;
    control_write := access_end & !slave_error & target = TARGET_CONTROL;
    command_write := access_end & !slave_error & target = TARGET_COMMAND & !in_core_reset;
    written.clear_banks := data = 1;
    written.clear_flags := data = 2;

    if access_end then
      phase := BUS_IDLE;
      target := TARGET_NONE;
      undefine slave_error;
    elsif phase = BUS_SETUP & preset_n then
      phase := BUS_ACCESS;
      slave_error := target = TARGET_COMMAND & busy;
    end;
    if next_target != TARGET_NONE then
      phase := BUS_SETUP;
      target := next_target;
    end;

    -- control sender checks
    send := end_active & control_request = acknowledge_sync
            & (control_pending | HasCommand(command_pending));
    transfer_end := end_active & end_reset_n & acknowledge_sync != acknowledge_seen;

    if live & transfer_end then
      assert control_request != acknowledge_seen "idle control sender sees an acknowledge";
      assert !control_outstanding "control acknowledged before it was taken";
      if HasCommand(control_word.command) then
        assert command_runs = 1 "command acknowledged without running exactly once";
      end;
    end;

    -- An acknowledge seen across a core reset may report the outcome or leave
    -- CLEAR_REFUSED as it was, but nothing else.
    if transfer_end & control_word.command.clear_banks & preset_n then
      if live then
        assert !isundefined(command_outcome) & refused = command_outcome
          "CLEAR_REFUSED takes another outcome than its command's";
      else
        assert refused = clear_refused
               | (!isundefined(command_outcome) & refused = command_outcome)
          "CLEAR_REFUSED changes in a core reset";
      end;
    end;
    if transfer_end & HasCommand(control_word.command) then
      undefine command_outcome;
    end;

    -- command
    old_refused := clear_refused;
    if !preset_n then
      clear_refused := false;
    elsif transfer_end & control_word.command.clear_banks then
      clear_refused := refused;
    end;
    assert clear_refused = old_refused | !preset_n
           | (transfer_end & control_word.command.clear_banks)
      "CLEAR_REFUSED changes without a CLEAR_BANKS acknowledge";

    if !end_active then
      command_busy := false;
      command_pending.clear_banks := false;
      command_pending.clear_flags := false;
    else
      next_busy := command_busy;
      if command_write then
        next_busy := true;
        command_pending := written;
        command_runs := 0;
        undefine command_outcome;
      elsif send then
        command_pending.clear_banks := false;
        command_pending.clear_flags := false;
      end;
      if transfer_end & HasCommand(control_word.command) then
        next_busy := false;
      end;
      command_busy := next_busy;
    end;

    -- control sender
    if !end_active then
      control_pending := true;
      control_request := false;
      acknowledge_seen := false;
      control_word.command.clear_banks := false;
      control_word.command.clear_flags := false;
      control_word.invert := false;
      word_current := false;
    else
      if send then
        control_request := !control_request;
        control_word.command := old_pending;
        control_word.invert := bist_invert;
        word_current := !control_write;
        control_outstanding := true;
        control_sent := control_word;
      end;
      if control_write then
        control_pending := true;
      elsif send then
        control_pending := false;
      end;
      acknowledge_seen := acknowledge_sync;
    end;

    if !preset_n | control_write then
      word_current := false;
      invert_current := false;
    end;
    if !preset_n then
      bist_invert := false;
    elsif control_write then
      bist_invert := data = 1;
    end;

    -- status receiver
    take := end_active & request_sync != status_taken;
    if take & live then
      assert status_outstanding "status request taken twice or never sent";
    end;
    if take then
      status_outstanding := false;
      status_copy := status_word;
    end;
    if !end_active then
      status_taken := false;
      core_answered := false;
    elsif take then
      status_taken := request_sync;
      core_answered := true;
    end;

    -- synchronizers and guard
    if presetn then
      apb_reset.stage2 := apb_reset.stage1;
      apb_reset.stage1 := !miss_reset | apb_reset.stage1;
    end;
    apb_reset.recent := false;

    if !end_reset_n then
      apb_guard := 0;
    elsif apb_guard < 2 then
      apb_guard := apb_guard + 1;
    end;

    for i : ApbInput do
      apb_sync[i].stage2 := apb_sync[i].stage1;
      apb_sync[i].recent := false;
    end;
    if !miss_core_reset then apb_sync[CORE_RESET_IN].stage1 := inputs[CORE_RESET_IN]; end;
    if !miss_acknowledge then apb_sync[CONTROL_ACKNOWLEDGE_IN].stage1 := inputs[CONTROL_ACKNOWLEDGE_IN]; end;
    if !miss_request then apb_sync[STATUS_REQUEST_IN].stage1 := inputs[STATUS_REQUEST_IN]; end;

    -- changes that the next clk edge may miss
    if apb_reset.stage2 != preset_n then
      core_sync[APB_RESET_IN].recent := true;
    end;
    if control_request != old_request then
      core_sync[CONTROL_REQUEST_IN].recent := true;
    end;
    if status_taken != old_taken then
      core_sync[STATUS_ACKNOWLEDGE_IN].recent := true;
    end;

    -- deadlines, which restart while either end is not live
    if control_write | !ApbLive() | !CoreLive() | invert_current then
      control_age := 0;
    elsif control_age < LATENCY then
      control_age := control_age + 1;
    end;
    if command_write | !ApbLive() | !CoreLive() | !command_busy then
      command_age := 0;
    elsif command_age < COMMAND_LIMIT then
      command_age := command_age + 1;
    end;
    if !ApbLive() | !CoreLive() | StatusHeld() then
      status_age := 0;
    elsif status_age < LATENCY then
      status_age := status_age + 1;
    end;

    clk_edges := 0;
  end;

end;

-- RESETS
rule "rst_n falls"
  rst_n & resets_left > 0
==>
begin
  rst_n := false;
  resets_left := resets_left - 1;
  core_reset_length := 0;
  if core_reset.stage2 then
    apb_sync[CORE_RESET_IN].recent := true;
  end;
  core_reset.stage1 := false;
  core_reset.stage2 := false;
  MarkStale();
end;

rule "rst_n rises"
  !rst_n & core_reset_length = RESET_MINIMUM
==>
begin
  rst_n := true;
  core_reset.recent := true;
  core_reset_length := 0;
end;

-- The APB master is reset with the slave and drops its access
rule "presetn falls"
  presetn & resets_left > 0
==>
begin
  presetn := false;
  resets_left := resets_left - 1;
  apb_reset_length := 0;
  if apb_reset.stage2 then
    core_sync[APB_RESET_IN].recent := true;
  end;
  apb_reset.stage1 := false;
  apb_reset.stage2 := false;
  phase := BUS_IDLE;
  target := TARGET_NONE;
  undefine slave_error;
end;

rule "presetn rises"
  !presetn & apb_reset_length = RESET_MINIMUM
==>
begin
  presetn := true;
  apb_reset.recent := true;
  apb_reset_length := 0;
end;

-- PROPERTIES
-- Progress is checked by deadlines rather than by liveness, which takes far
-- too long at this size. A deadline restarts only while an end is not live.
invariant "a quiet crossing holds CONTROL in the core"
  ControlQuiet() -> invert = bist_invert;

invariant "CONTROL reaches the core within the latency"
  control_age < LATENCY;

invariant "COMMAND_BUSY falls within its limit"
  command_age < COMMAND_LIMIT;

invariant "a status change reaches STATUS within the latency"
  status_age < LATENCY;

invariant "CORE_RESET is clear only over a status sent since the core reset"
  (rst_n & !CoreResetBit()) -> (!isundefined(status_copy.fresh) & status_copy.fresh);

invariant "CORE_RESET is set within four pclk cycles of rst_n falling"
  (!rst_n & core_reset_length >= REPORT_LIMIT) -> CoreResetBit();

-- COVERAGE
cover "a command runs"
  command_done;
cover "a CLEAR_BANKS is refused"
  command_done & command_refused;
cover "CLEAR_REFUSED set"
  clear_refused;
cover "core reset while a command waits"
  !rst_n & command_wait;
cover "APB reset while a command is outstanding"
  !presetn & command_busy;
cover "core reset with a status request in flight"
  !rst_n & status_request != status_taken;
cover "both resets low after a new one"
  !rst_n & !presetn & resets_left = 0;
cover "a status change"
  status_age > 0;
