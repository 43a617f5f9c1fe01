-- CONSTANTS

const
  COMMANDS     : 2;  -- command instances told apart by the ghost id
  SWEEP_EDGES  : 4;  -- pclk edges after a core reset before core ready rises
  SETTLE_EDGES : 2;  -- pclk edges after an APB reset with apb_pready low

-- TYPES

type
  command_id : scalarset(COMMANDS);
  op_type    : enum { FLUSH_COMMAND, CLEAR_COMMAND };
  format     : enum { INT32, FP32 };
  sweep_wait : 0..SWEEP_EDGES;
  settle_wait : 0..SETTLE_EDGES;

  command_word : record
    op  : op_type;
    fmt : format;
    id  : command_id;  -- ghost
  end;

  -- The first stage may keep its old value for one edge when its input has
  -- just changed, so that two synchronizers can resolve one edge apart.
  synchronizer : record
    stage1 : boolean;
    stage2 : boolean;
    held   : boolean;
    steady : boolean;  -- input unchanged since the APB reset
  end;

-- STATE

var
  -- APB domain
  req         : boolean;
  finishing   : boolean;             -- end seen, waiting for the core to release
  settled     : settle_wait;         -- apb_pready high at SETTLE_EDGES
  word        : command_word;        -- hold register that the core copies from
  done        : boolean;
  dropped     : boolean;
  sync_ready  : synchronizer;
  sync_busy   : synchronizer;
  sync_ack    : synchronizer;
  ack_id      : array [1..2] of command_id;  -- ghost, rides with sync_ack

  -- core domain
  core_req    : array [1..2] of boolean;
  core_ready  : boolean;
  sweep_left  : sweep_wait;          -- pclk edges the sweep still owes
  armed       : boolean;
  busy        : boolean;
  ack         : boolean;
  running     : boolean;
  copy        : command_word;
  active_fmt  : format;

  -- ghost
  pending     : array [command_id] of boolean;
  taken       : array [command_id] of boolean;
  written     : array [command_id] of command_word;
  calm        : boolean;             -- no more resets
  just_done   : boolean;             -- done was set at the last pclk edge
  idle_since_apb_reset : boolean;    -- core idle and untouched since the APB reset

-- HELPERS

function id_free(k : command_id) : boolean;
begin
  if pending[k] then return false; endif;
  if (req | finishing) & word.id = k then return false; endif;
  if busy & copy.id = k then return false; endif;
  if (core_req[1] | core_req[2]) & word.id = k then return false; endif;
  for s : 1..2 do
    if !isundefined(ack_id[s]) then
      if ack_id[s] = k then return false; endif;
    endif;
  endfor;
  return true;
end;

function core_settled() : boolean;
begin
  return core_req[1] = req & core_req[2] = req;
end;

function status_free() : boolean;
begin
  return !req & !finishing & !sync_busy.stage2 & !sync_ack.stage2;
end;

function can_accept() : boolean;
begin
  return settled = SETTLE_EDGES & status_free() & sync_ready.stage2;
end;

procedure sample(var sync : synchronizer; input : boolean; hold : boolean);
begin
  sync.stage2 := sync.stage1;
  if hold then
    sync.held := true;
  else
    sync.stage1 := input;
    sync.held := false;
  endif;
end;

-- An input that has not moved since the APB reset is sampled cleanly.
function hold_allowed(sync : synchronizer; input : boolean; hold : boolean) : boolean;
begin
  return !hold | (!sync.held & !sync.steady & sync.stage1 != input);
end;

procedure sample_core(hold_ready : boolean; hold_busy : boolean; hold_ack : boolean);
begin
  -- ghost id follows the acknowledge
  if isundefined(ack_id[1]) then undefine ack_id[2]; else ack_id[2] := ack_id[1]; endif;
  if !hold_ack then
    if ack then ack_id[1] := copy.id; else undefine ack_id[1]; endif;
  endif;

  sample(sync_ready, core_ready, hold_ready);
  sample(sync_busy, busy, hold_busy);
  sample(sync_ack, ack, hold_ack);
end;

procedure retire_free_ids();
begin
  for k : command_id do
    if id_free(k) then
      undefine written[k];
      taken[k] := false;
    endif;
  endfor;
end;

procedure apb_reset_state();
begin
  req := false;
  finishing := false;
  settled := 0;
  just_done := false;
  done := false;
  dropped := false;
  sync_ready.stage1 := false;
  sync_ready.stage2 := false;
  sync_busy.stage1 := true;
  sync_busy.stage2 := true;
  sync_ack.stage1 := true;
  sync_ack.stage2 := true;
  sync_ready.held := false;
  sync_busy.held := false;
  sync_ack.held := false;
  sync_ready.steady := true;
  sync_busy.steady := true;
  sync_ack.steady := true;
  undefine ack_id;
end;

procedure core_reset_state();
begin
  core_req[2] := core_req[1];
  core_req[1] := req;
  core_ready := false;
  sweep_left := SWEEP_EDGES;
  armed := false;
  busy := false;
  ack := false;
  running := false;
  undefine copy;
  active_fmt := INT32;
end;

procedure count_pclk_edge();
begin
  if sweep_left > 0 then
    sweep_left := sweep_left - 1;
  endif;
end;

procedure core_outputs_moved(old_ready : boolean; old_busy : boolean; old_ack : boolean);
begin
  if core_ready != old_ready then sync_ready.steady := false; endif;
  if busy != old_busy then sync_busy.steady := false; endif;
  if ack != old_ack then sync_ack.steady := false; endif;
  if core_ready != old_ready | busy != old_busy | ack != old_ack then
    idle_since_apb_reset := false;
  endif;
end;

-- POWER-UP

startstate "both resets"
begin
  undefine word;
  undefine written;
  apb_reset_state();
  core_req[1] := false;
  core_req[2] := false;
  core_reset_state();
  idle_since_apb_reset := false;
  for k : command_id do
    pending[k] := false;
    taken[k] := false;
  endfor;
  calm := false;
end;

-- APB CLOCK EDGE

-- Every pclk edge waits until the core has seen the current req, because
-- clk is eight times faster and runs during reset. Without this guard the
-- checker reports races in which the core stands still for three pclk cycles.
ruleset hold_ready : boolean; hold_busy : boolean; hold_ack : boolean do

  rule "pclk edge"
    core_settled()
    & hold_allowed(sync_ready, core_ready, hold_ready)
    & hold_allowed(sync_busy, busy, hold_busy)
    & hold_allowed(sync_ack, ack, hold_ack)
  ==>
  begin
    just_done := false;

    -- The acknowledge ends only this side's own request. Done waits until
    -- the core has released the command, so that busy already reads 0.
    if req & sync_ack.stage2 then
      assert ack_id[2] = word.id "acknowledge taken for another command";
      assert pending[word.id] "command reported twice";
      req := false;
      finishing := true;
    elsif finishing & !sync_busy.stage2 & !sync_ack.stage2 then
      assert pending[word.id] "command reported twice";
      pending[word.id] := false;
      finishing := false;
      done := true;
      just_done := true;
    elsif req & !sync_ready.stage2 then
      assert pending[word.id] "command reported twice";
      pending[word.id] := false;
      req := false;
      dropped := true;
    endif;

    sample_core(hold_ready, hold_busy, hold_ack);
    if settled < SETTLE_EDGES then
      settled := settled + 1;
    endif;
    count_pclk_edge();
    retire_free_ids();
  end;

  -- An accepted write is the same edge as above plus the load. A refused
  -- write changes nothing, so it needs no rule of its own.
  ruleset k : command_id; op : op_type; fmt : format do
    rule "pclk edge with command write"
      core_settled() & can_accept() & id_free(k)
      & hold_allowed(sync_ready, core_ready, hold_ready)
      & hold_allowed(sync_busy, busy, hold_busy)
      & hold_allowed(sync_ack, ack, hold_ack)
    ==>
    begin
      sample_core(hold_ready, hold_busy, hold_ack);

      just_done := false;
      idle_since_apb_reset := false;
      req := true;
      word.op := op;
      word.fmt := fmt;
      word.id := k;
      written[k] := word;
      pending[k] := true;

      count_pclk_edge();
      retire_free_ids();
    end;
  endruleset;

endruleset;

-- The command hold register keeps its value, because the core can still
-- copy it for two clk cycles after req falls.
rule "pclk edge in APB reset"
  !calm & core_settled()
==>
begin
  -- pending command lost, the core may still carry it out
  if req | finishing then
    pending[word.id] := false;
  endif;

  idle_since_apb_reset := !req & !busy & !ack & core_ready;
  apb_reset_state();
  count_pclk_edge();
  retire_free_ids();
end;

-- CORE CLOCK EDGE

ruleset finish : boolean do
  rule "clk edge"
    finish -> (running | !core_ready & sweep_left = 0)
  ==>
  var seen_req : boolean;
      was_ready : boolean;
      was_busy : boolean;
      was_ack : boolean;
  begin
    seen_req := core_req[2];
    was_ready := core_ready;
    was_busy := busy;
    was_ack := ack;
    core_req[2] := core_req[1];
    core_req[1] := req;

    -- end of the clear sweep
    if !core_ready & sweep_left = 0 & finish then
      core_ready := true;
    endif;

    -- Arm only after the sweep, so that a request written while the core
    -- was in reset is withdrawn by the APB side and never taken.
    if was_ready & !seen_req then
      armed := true;
    endif;

    -- take a request
    if was_ready & armed & seen_req & !busy then
      assert !taken[word.id] "command taken twice";
      taken[word.id] := true;
      copy := word;
      busy := true;
      running := true;

    -- end of a command
    elsif running & finish then
      active_fmt := copy.fmt;
      assert copy.op = written[copy.id].op & active_fmt = written[copy.id].fmt
        "core carried out another command word";
      running := false;
      ack := true;

    -- release
    elsif ack & !seen_req then
      ack := false;
      busy := false;
      undefine copy;
    endif;

    core_outputs_moved(was_ready, was_busy, was_ack);
    retire_free_ids();
  end;
endruleset;

rule "clk edge in core reset"
  !calm
==>
var was_ready : boolean;
    was_busy : boolean;
    was_ack : boolean;
begin
  was_ready := core_ready;
  was_busy := busy;
  was_ack := ack;
  core_reset_state();
  core_outputs_moved(was_ready, was_busy, was_ack);
  retire_free_ids();
end;

rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "request matches the pending command"
  (req | finishing) = exists k : command_id do pending[k] endexists
  & ((req | finishing) -> pending[word.id])
  & !(req & finishing);

invariant "busy reads 0 from the done edge"
  just_done -> status_free();

invariant "an idle core takes the first command after an APB reset"
  idle_since_apb_reset & settled = SETTLE_EDGES -> can_accept();

invariant "one command in flight"
  forall a : command_id do forall b : command_id do
    a != b -> id_free(a) | id_free(b)
  endforall endforall;

invariant "busy covers the command"
  (running | ack) -> busy;

liveness "a command can be written once resets stop"
  calm & can_accept();
