-- CONSTANTS

const
  WORDS         : 2;               -- per set
  MODULUS       : 4;
  LATENCY       : 11;              -- acceptance to W, 12 with a wire stage
  AHEAD         : LATENCY - 3;     -- stages A to C3a
  COMMAND_EDGES : LATENCY + WORDS + 1;

-- TYPES

type
  set_index  : scalarset(2);
  word_index : scalarset(WORDS);
  half_index : scalarset(2);
  value      : 0..MODULUS-1;
  command    : enum { IDLE, TAKEN, RUNNING };
  edge_count : 0..COMMAND_EDGES;

  bin : record
    word : word_index;
    half : half_index;
  end;

  address_stage : record           -- C3b
    valid    : boolean;
    set      : set_index;
    bin      : bin;                -- drawn at the read edge
    expected : value;              -- ghost
  end;

  read_stage : record              -- T
    valid    : boolean;
    set      : set_index;
    bin      : bin;
    expected : value;
    read     : value;              -- undefined where the read met a write
  end;

  add_stage : record               -- X
    valid    : boolean;
    set      : set_index;
    bin      : bin;
    expected : value;
    operand  : value;
    newest   : boolean;            -- take the adder output instead of operand
  end;

  result_register : record
    valid  : boolean;
    set    : set_index;
    bin    : bin;
    result : value;
  end;

-- STATE

var
  memory       : array [set_index] of array [word_index] of array [half_index] of value;
  c3           : address_stage;
  t            : read_stage;
  x            : add_stage;
  adder_out    : result_register;  -- also the W stage
  last_written : result_register;
  active       : set_index;        -- set that takes new beats
  state        : command;
  ending       : set_index;        -- set of the ending epoch, from the take on
  edges        : edge_count;       -- edges since E, counting E
  old_pending  : boolean;          -- a valid beat of the ending epoch is ahead of C3b
  swept        : array [word_index] of boolean;
  sweep_clear  : record valid : boolean; word : word_index; end;

  -- ghost
  reference    : array [set_index] of array [word_index] of array [half_index] of value;
  merged       : array [word_index] of array [half_index] of value;

-- PORT STEERING AND FORWARDING MATCH

function read_set() : set_index;
begin
  return c3.set;
end;

function write_set() : set_index;
begin
  return adder_out.set;
end;

function same_bin(a_set : set_index; a_bin : bin; b_set : set_index; b_bin : bin) : boolean;
begin
  return a_set = b_set & a_bin = b_bin;
end;

-- HELPERS

function other(s : set_index) : set_index;
begin
  for o : set_index do
    if o != s then return o; endif;
  endfor;
  error "no other set";
end;

function written_now(s : set_index; w : word_index; h : half_index) : boolean;
begin
  if adder_out.valid then
    if write_set() = s & adder_out.bin.word = w & adder_out.bin.half = h then
      return true;
    endif;
  endif;
  if sweep_clear.valid then
    if ending = s & sweep_clear.word = w then return true; endif;
  endif;
  return false;
end;

-- The beat that enters C3b at the next edge was accepted AHEAD edges earlier.
function entering_old() : boolean;
begin
  return state != IDLE & edges < AHEAD;
end;

function entering_set() : set_index;
begin
  if entering_old() then
    return ending;
  endif;
  return active;
end;

function may_enter(beat : boolean) : boolean;
begin
  return !beat | old_pending | !entering_old();
end;

-- sweep start, from the valid and set bits of every stage
function ports_free() : boolean;
begin
  return !old_pending
       & !(c3.valid & c3.set = ending)
       & !(t.valid & t.set = ending)
       & !(x.valid & x.set = ending)
       & !(adder_out.valid & adder_out.set = ending);
end;

function sweep_due() : boolean;
begin
  return state = RUNNING & ports_free() & exists w : word_index do !swept[w] endexists;
end;

-- Kept apart from ports_free, so that a changed start rule is still checked.
function in_flight(s : set_index) : boolean;
begin
  return old_pending
       | c3.valid & c3.set = s
       | t.valid & t.set = s
       | x.valid & x.set = s
       | adder_out.valid & adder_out.set = s;
end;

-- COMMAND END

procedure finish();
begin
  assert !in_flight(ending) "command ends with a beat of its epoch in flight";
  for w : word_index do
    for h : half_index do
      assert merged[w][h] = reference[ending][w][h] "swept value differs from the ending epoch";
      assert memory[ending][w][h] = 0 "set not clear at the end of the command";
      reference[ending][w][h] := 0;
    endfor;
  endfor;
  state := IDLE;
  undefine ending;
  undefine edges;
  undefine swept;
  undefine merged;
end;

-- PIPELINE

-- Nothing looks at the bin of the beat in C3b before the edge that reads the
-- macro for it, so the bin is drawn at that edge and the reference follows
-- the beats in their order.
procedure draw(w : word_index; h : half_index);
begin
  reference[c3.set][w][h] := (reference[c3.set][w][h] + 1) % MODULUS;
  c3.bin.word := w;
  c3.bin.half := h;
  c3.expected := reference[c3.set][w][h];
end;

-- One clk edge for C3b, T, X and W. Every new value is taken from the
-- values before the edge, so the locals are filled first and copied last.
procedure clock_pipeline(last : boolean);
var next_t : read_stage;
    next_x : add_stage;
    next_out : result_register;
    left : value;
    done : boolean;
begin
  -- macro read for C3b
  undefine next_t;
  next_t.valid := c3.valid;
  if c3.valid then
    next_t.set := c3.set;
    next_t.bin := c3.bin;
    next_t.expected := c3.expected;
    if !written_now(read_set(), c3.bin.word, c3.bin.half) then
      next_t.read := memory[read_set()][c3.bin.word][c3.bin.half];
    endif;
  endif;

  -- T select, newest first
  undefine next_x;
  next_x.valid := t.valid;
  if t.valid then
    next_x.set := t.set;
    next_x.bin := t.bin;
    next_x.expected := t.expected;
    next_x.newest := x.valid & same_bin(x.set, x.bin, t.set, t.bin);
    if next_x.newest then
      -- operand unused, the X mux takes the adder output
    elsif adder_out.valid & same_bin(adder_out.set, adder_out.bin, t.set, t.bin) then
      next_x.operand := adder_out.result;
    elsif last_written.valid & same_bin(last_written.set, last_written.bin, t.set, t.bin) then
      next_x.operand := last_written.result;
    else
      next_x.operand := t.read;
    endif;
  endif;

  -- X add
  undefine next_out;
  next_out.valid := x.valid;
  if x.valid then
    if x.newest then
      left := adder_out.result;
    else
      left := x.operand;
    endif;
    next_out.set := x.set;
    next_out.bin := x.bin;
    next_out.result := (left + 1) % MODULUS;
    assert next_out.result = x.expected "update result differs from the reference";
  endif;

  -- W write and clear land at this edge
  if adder_out.valid then
    assert memory[adder_out.set][adder_out.bin.word][adder_out.bin.half]
           = (adder_out.result + MODULUS - 1) % MODULUS "update lands out of order";
    assert !(sweep_clear.valid & write_set() = ending) "write port used twice";
    memory[write_set()][adder_out.bin.word][adder_out.bin.half] := adder_out.result;
  endif;
  done := false;
  if sweep_clear.valid then
    for h : half_index do
      memory[ending][sweep_clear.word][h] := 0;
    endfor;
    done := forall w : word_index do swept[w] endforall;
  endif;
  undefine sweep_clear;
  sweep_clear.valid := false;
  last_written := adder_out;

  t := next_t;
  x := next_x;
  adder_out := next_out;
  undefine c3;
  c3.valid := false;

  -- epoch edge and command
  if old_pending & (last | edges = AHEAD - 1) then
    old_pending := false;
  endif;
  if state = TAKEN then
    active := other(active);
    state := RUNNING;
    edges := 1;
  elsif done then
    finish();
  elsif state = RUNNING then
    assert edges < COMMAND_EDGES "command takes too long";
    edges := edges + 1;
  endif;
end;

procedure admit(beat : boolean; s : set_index);
begin
  if beat then
    c3.valid := true;
    c3.set := s;
  endif;
end;

-- SWEEP

-- The sweep reads a whole word and clears it one edge later, so that the
-- clear never lands on the edge that reads the same word.
procedure sweep_read(w : word_index);
var read_word : array [half_index] of value;
begin
  assert !(c3.valid & read_set() = ending) "read port used twice";
  undefine read_word;
  for h : half_index do
    if !written_now(ending, w, h) then
      read_word[h] := memory[ending][w][h];
    endif;
  endfor;
  for h : half_index do
    merged[w][h] := read_word[h];
  endfor;
end;

procedure sweep_clear_next(w : word_index);
begin
  sweep_clear.valid := true;
  sweep_clear.word := w;
  swept[w] := true;
end;

-- POWER-UP

ruleset s : set_index do
  startstate "after core reset"
  begin
    for r : set_index do
      for w : word_index do
        for h : half_index do
          memory[r][w][h] := 0;
          reference[r][w][h] := 0;
        endfor;
      endfor;
    endfor;
    undefine c3;
    c3.valid := false;
    undefine t;
    t.valid := false;
    undefine x;
    x.valid := false;
    undefine adder_out;
    adder_out.valid := false;
    undefine last_written;
    last_written.valid := false;
    active := s;
    state := IDLE;
    undefine ending;
    undefine edges;
    old_pending := false;
    undefine swept;
    undefine sweep_clear;
    sweep_clear.valid := false;
    undefine merged;
  end;
endruleset;

-- CLOCK EDGES

-- Of the stages ahead of C3b only the OR of their valid bits for the ending
-- set is kept. It may fall at any edge (last), and falls at the edge that
-- moves the beat accepted just before E into C3b at the latest.
function may_end(last : boolean) : boolean;
begin
  return !last | old_pending & edges < AHEAD - 1;
end;

ruleset last : boolean; beat : boolean do
  rule "clk edge"
    !c3.valid & may_end(last) & may_enter(beat) & !sweep_due()
  ==>
  var s : set_index;
  begin
    s := entering_set();
    clock_pipeline(last);
    admit(beat, s);
  end;
endruleset;

ruleset last : boolean; beat : boolean; w : word_index; h : half_index do
  rule "clk edge, C3b reads"
    c3.valid & may_end(last) & may_enter(beat) & !sweep_due()
  ==>
  var s : set_index;
  begin
    s := entering_set();
    draw(w, h);
    clock_pipeline(last);
    admit(beat, s);
  end;
endruleset;

ruleset v : word_index; beat : boolean do
  rule "clk edge, sweep reads"
    !c3.valid & may_enter(beat) & sweep_due() & !swept[v]
  ==>
  var s : set_index;
  begin
    s := entering_set();
    sweep_read(v);
    clock_pipeline(false);
    sweep_clear_next(v);
    admit(beat, s);
  end;
endruleset;

ruleset v : word_index; beat : boolean; w : word_index; h : half_index do
  rule "clk edge, C3b and sweep read"
    c3.valid & may_enter(beat) & sweep_due() & !swept[v]
  ==>
  var s : set_index;
  begin
    s := entering_set();
    draw(w, h);
    sweep_read(v);
    clock_pipeline(false);
    sweep_clear_next(v);
    admit(beat, s);
  end;
endruleset;

-- COMMAND

-- E is the first edge after the take. Whether a valid beat of the ending
-- epoch is still ahead of C3b is drawn here.
ruleset pending : boolean do
  rule "core takes a command"
    state = IDLE
  ==>
  begin
    state := TAKEN;
    ending := active;
    edges := 0;
    old_pending := pending;
    for w : word_index do
      swept[w] := false;
    endfor;
  end;
endruleset;

-- PROPERTIES

invariant "no beat of the ending epoch ahead of C3b once E has passed it"
  state = RUNNING & edges >= AHEAD -> !old_pending;
