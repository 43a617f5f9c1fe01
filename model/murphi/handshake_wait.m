-- CONSTANTS

const
  COMMANDS     : 2;  -- command instances told apart by the ghost id
  SWEEP_EDGES  : 4;  -- pclk edges after a core reset before core ready rises
  SETTLE_EDGES : 2;  -- pclk edges after an APB reset with apb_pready low
  WAIT_SWEEP_EDGES : 4;  -- pclk edges from the end of a wait to the acknowledge
  -- The model lets the first stage keep the old value at the first edge after any change,
  -- even one that came almost a pclk period earlier, so its bound is one edge above the
  -- specification's fourth edge, which rests on the flag settling 8.75 ns before the second edge.
  REPORT_EDGES : 5;      -- pclk edges from the take to the wait report
  RESET_REPORT_EDGES : 3;  -- wait before a core reset that must be reported

-- TYPES

type
  command_id : scalarset(COMMANDS);
  op_type    : enum { FLUSH_COMMAND, CLEAR_COMMAND };
  format     : enum { INT32, FP32 };
  sweep_wait : 0..SWEEP_EDGES;
  settle_wait : 0..SETTLE_EDGES;
  wait_age   : 0..REPORT_EDGES;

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
  sync_waited : synchronizer;
  ack_id      : array [1..2] of command_id;  -- ghost, rides with sync_ack
  waited_previous : boolean;
  wait_bit    : boolean;             -- IRQ_STATUS[2]

  -- core domain
  core_req    : array [1..2] of boolean;
  core_ready  : boolean;
  sweep_left  : sweep_wait;          -- pclk edges the sweep still owes
  armed       : boolean;
  busy        : boolean;
  ack         : boolean;
  running     : boolean;
  waiting     : boolean;             -- STATE_WAIT
  waited      : boolean;
  bank_full   : boolean;             -- bank of the flush that the core holds
  copy        : command_word;
  active_fmt  : format;

  -- ghost
  pending     : array [command_id] of boolean;
  taken       : array [command_id] of boolean;
  written     : array [command_id] of command_word;
  calm        : boolean;             -- no more resets
  just_done   : boolean;             -- done was set at the last pclk edge
  idle_since_apb_reset : boolean;    -- core idle and untouched since the APB reset
  flush_waited  : array [command_id] of boolean;  -- core set waited for it
  wait_reported : array [command_id] of boolean;
  age         : array [command_id] of wait_age;   -- pclk edges since the take
  just_waited : boolean;             -- wait was reported at the last pclk edge
  edge_in_take_cycle : boolean;      -- a pclk edge fell in the first STATE_WAIT cycle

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

-- clk is eight times faster, so at most one pclk edge falls between the take
-- and the edge that decides the wait.
function pclk_may_tick() : boolean;
begin
  return core_settled() & !(waiting & !waited & edge_in_take_cycle);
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

procedure sample_core(hold_ready : boolean; hold_busy : boolean; hold_ack : boolean;
                      hold_waited : boolean);
begin
  waited_previous := sync_waited.stage2;
  sample(sync_waited, waited, hold_waited);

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
      flush_waited[k] := false;
      wait_reported[k] := false;
      undefine age[k];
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
  sync_waited.stage1 := false;
  sync_waited.stage2 := false;
  waited_previous := false;
  wait_bit := false;
  just_waited := false;
  sync_waited.held := false;
  sync_waited.steady := true;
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
  waiting := false;
  waited := false;
  undefine bank_full;
  undefine copy;
  active_fmt := INT32;
end;

procedure count_pclk_edge();
begin
  if sweep_left > 0 then
    sweep_left := sweep_left - 1;
  endif;

  if waiting & !waited then
    edge_in_take_cycle := true;
  endif;

  if busy & !isundefined(copy.id) then
    if !isundefined(age[copy.id]) then
      if age[copy.id] < REPORT_EDGES then
        age[copy.id] := age[copy.id] + 1;
      endif;
    endif;
  endif;
end;

procedure core_outputs_moved(old_ready : boolean; old_busy : boolean; old_ack : boolean;
                             old_waited : boolean);
begin
  if waited != old_waited then sync_waited.steady := false; endif;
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
    flush_waited[k] := false;
    wait_reported[k] := false;
  endfor;
  undefine age;
  edge_in_take_cycle := false;
  calm := false;
end;

-- APB CLOCK EDGE

-- Every pclk edge waits until the core has seen the current req, because
-- clk is eight times faster and runs during reset. Without this guard the
-- checker reports races in which the core stands still for three pclk cycles.
ruleset hold_ready : boolean; hold_busy : boolean; hold_ack : boolean;
        hold_waited : boolean do

  ruleset clear_wait : boolean do
    rule "pclk edge"
      pclk_may_tick()
      & (clear_wait -> settled = SETTLE_EDGES)
      & hold_allowed(sync_ready, core_ready, hold_ready)
      & hold_allowed(sync_busy, busy, hold_busy)
      & hold_allowed(sync_ack, ack, hold_ack)
      & hold_allowed(sync_waited, waited, hold_waited)
    ==>
    var report : boolean;
    begin
      just_done := false;

      -- wait report
      report := req & sync_waited.stage2 & !waited_previous;
      if report then
        assert !wait_reported[word.id] "wait reported twice for one flush";
        assert word.op = FLUSH_COMMAND "wait reported for a clear";
        assert flush_waited[word.id] "wait reported for a flush that did not wait";
        wait_reported[word.id] := true;
        undefine age[word.id];
      endif;

      -- report latency, the fourth edge after the take is the last
      if req then
        if !isundefined(age[word.id]) then
          assert !flush_waited[word.id] | age[word.id] < REPORT_EDGES - 1
                 | wait_reported[word.id]
            "wait not reported by the fourth pclk edge after the take";
        endif;
      endif;

      -- W1C, a report at the same edge wins
      if report then
        wait_bit := true;
      elsif clear_wait then
        wait_bit := false;
      endif;
      just_waited := report;

      -- The acknowledge ends only this side's own request. Done waits until
      -- the core has released the command, so that busy already reads 0.
      if req & sync_ack.stage2 then
        assert ack_id[2] = word.id "acknowledge taken for another command";
        assert pending[word.id] "command reported twice";
        req := false;
        finishing := true;
        undefine age[word.id];
      elsif finishing & !sync_busy.stage2 & !sync_ack.stage2 then
        assert pending[word.id] "command reported twice";
        assert flush_waited[word.id] -> wait_reported[word.id]
          "flush waited and was done without a wait report";
        pending[word.id] := false;
        finishing := false;
        done := true;
        just_done := true;
      elsif req & !sync_ready.stage2 then
        assert pending[word.id] "command reported twice";
        assert !report "wait and dropped reported at one edge";
        if flush_waited[word.id] & !isundefined(age[word.id]) then
          assert age[word.id] < RESET_REPORT_EDGES | wait_reported[word.id]
            "flush dropped without a wait report after a long wait";
        endif;
        pending[word.id] := false;
        req := false;
        dropped := true;
        undefine age[word.id];
      endif;

      sample_core(hold_ready, hold_busy, hold_ack, hold_waited);
      if settled < SETTLE_EDGES then
        settled := settled + 1;
      endif;
      count_pclk_edge();
      retire_free_ids();
    end;
  endruleset;

  -- An accepted write is the same edge as above plus the load. A refused
  -- write changes nothing, so it needs no rule of its own.
  ruleset k : command_id; op : op_type; fmt : format do
    rule "pclk edge with command write"
      pclk_may_tick() & can_accept() & id_free(k)
      & hold_allowed(sync_ready, core_ready, hold_ready)
      & hold_allowed(sync_busy, busy, hold_busy)
      & hold_allowed(sync_ack, ack, hold_ack)
      & hold_allowed(sync_waited, waited, hold_waited)
    ==>
    begin
      sample_core(hold_ready, hold_busy, hold_ack, hold_waited);

      just_done := false;
      just_waited := false;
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
  !calm & pclk_may_tick()
==>
begin
  -- pending command lost, the core may still carry it out
  if req | finishing then
    pending[word.id] := false;
    undefine age[word.id];
  endif;

  idle_since_apb_reset := !req & !busy & !ack & core_ready;
  apb_reset_state();
  count_pclk_edge();
  retire_free_ids();
end;

-- CORE CLOCK EDGE

ruleset finish : boolean; full : boolean do
  rule "clk edge"
    finish -> (running & !waiting & (waited -> sweep_left = 0)
               | !core_ready & sweep_left = 0)
  ==>
  var seen_req : boolean;
      was_ready : boolean;
      was_busy : boolean;
      was_ack : boolean;
      was_waited : boolean;
  begin
    seen_req := core_req[2];
    was_ready := core_ready;
    was_busy := busy;
    was_ack := ack;
    was_waited := waited;
    core_req[2] := core_req[1];
    core_req[1] := req;
    edge_in_take_cycle := false;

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
      waiting := true;
      -- the bank may be in any state when the flush arrives
      if word.op = FLUSH_COMMAND then
        bank_full := full;
        if pending[word.id] then
          age[word.id] := 0;
        endif;
      endif;

    -- first and later STATE_WAIT cycles
    elsif waiting then
      if copy.op = FLUSH_COMMAND & bank_full then
        waited := true;
        flush_waited[copy.id] := true;
      else
        waiting := false;
        undefine bank_full;
        -- The drain and the 128-cycle sweep come between the end of a wait
        -- and the acknowledge. Without this lower bound the acknowledge can
        -- overtake the wait flag in the synchronizers.
        if waited then
          sweep_left := WAIT_SWEEP_EDGES;
        else
          undefine age[copy.id];
        endif;
      endif;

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
      waited := false;
      undefine copy;
    endif;

    core_outputs_moved(was_ready, was_busy, was_ack, was_waited);
    retire_free_ids();
  end;
endruleset;

-- The stream takes bin 255 of the bank, at any time.
rule "bank empties"
  waiting & !isundefined(bank_full) & bank_full
==>
begin
  bank_full := false;
end;

rule "clk edge in core reset"
  !calm
==>
var was_ready : boolean;
    was_busy : boolean;
    was_ack : boolean;
    was_waited : boolean;
begin
  was_ready := core_ready;
  was_busy := busy;
  was_ack := ack;
  was_waited := waited;
  edge_in_take_cycle := false;
  core_reset_state();
  core_outputs_moved(was_ready, was_busy, was_ack, was_waited);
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
  (running | ack | waited) -> busy;

invariant "wait reads 1 after its report"
  just_waited -> wait_bit;

liveness "a command can be written once resets stop"
  calm & can_accept();
