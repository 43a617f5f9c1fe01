-- CONSTANTS

const
  WORDS                : 2;
  MODULUS              : 4;
  FORWARD_LAST_WRITTEN : true;  -- false removes the third forwarding source
  FLUSH_EDGES          : 4 + WORDS + 1;

-- TYPES

type
  word_index : scalarset(WORDS);
  half_index : scalarset(2);
  value      : 0..MODULUS-1;
  addend     : 1..2;
  ingress    : enum { OPEN, CLOSED };
  edge_count : 0..FLUSH_EDGES;

  bin : record
    word : word_index;
    half : half_index;
  end;

  address_stage : record           -- C3
    valid    : boolean;
    bin      : bin;
    addend   : addend;
    expected : value;              -- ghost
  end;

  read_stage : record              -- T
    valid    : boolean;
    bin      : bin;
    addend   : addend;
    expected : value;
    read     : value;              -- undefined where the read met a write
  end;

  add_stage : record               -- X
    valid    : boolean;
    bin      : bin;
    addend   : addend;
    expected : value;
    operand  : value;
    newest   : boolean;            -- take the adder output instead of operand
  end;

  result_register : record
    valid  : boolean;
    bin    : bin;
    result : value;
  end;

-- STATE

var
  memory       : array [word_index] of array [half_index] of value;
  c3           : address_stage;
  t            : read_stage;
  x            : add_stage;
  adder_out    : result_register;  -- also the W stage
  last_written : result_register;
  state        : ingress;
  swept        : array [word_index] of boolean;
  sweep_clear  : record valid : boolean; word : word_index; end;
  reference    : array [word_index] of array [half_index] of value;  -- ghost
  closed_edges : edge_count;       -- ghost

-- HELPERS

function written_now(w : word_index; h : half_index) : boolean;
begin
  if adder_out.valid then
    if adder_out.bin.word = w & adder_out.bin.half = h then return true; endif;
  endif;
  if sweep_clear.valid then
    if sweep_clear.word = w then return true; endif;
  endif;
  return false;
end;

function drained() : boolean;
begin
  return !c3.valid & !t.valid & !x.valid & !adder_out.valid;
end;

-- One clk edge for C3, T, X and W. Every new value is taken from the
-- values before the edge, so the locals are filled first and copied last.
procedure clock_pipeline();
var next_t : read_stage;
    next_x : add_stage;
    next_out : result_register;
    left : value;
begin
  -- macro read for C3
  undefine next_t;
  next_t.valid := c3.valid;
  if c3.valid then
    next_t.bin := c3.bin;
    next_t.addend := c3.addend;
    next_t.expected := c3.expected;
    if !written_now(c3.bin.word, c3.bin.half) then
      next_t.read := memory[c3.bin.word][c3.bin.half];
    endif;
  endif;

  -- T select, newest first
  undefine next_x;
  next_x.valid := t.valid;
  if t.valid then
    next_x.bin := t.bin;
    next_x.addend := t.addend;
    next_x.expected := t.expected;
    next_x.newest := x.valid & x.bin = t.bin;
    if next_x.newest then
      -- operand unused, the X mux takes the adder output
    elsif adder_out.valid & adder_out.bin = t.bin then
      next_x.operand := adder_out.result;
    elsif FORWARD_LAST_WRITTEN & last_written.valid & last_written.bin = t.bin then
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
    next_out.bin := x.bin;
    next_out.result := (left + x.addend) % MODULUS;
    assert next_out.result = x.expected "update result differs from the reference";
  endif;

  -- W write and clear land at this edge
  if adder_out.valid then
    memory[adder_out.bin.word][adder_out.bin.half] := adder_out.result;
  endif;
  if sweep_clear.valid then
    for h : half_index do
      memory[sweep_clear.word][h] := 0;
    endfor;
  endif;
  undefine sweep_clear;
  sweep_clear.valid := false;
  last_written := adder_out;

  if state = CLOSED then
    assert closed_edges < FLUSH_EDGES "flush takes too long";
    closed_edges := closed_edges + 1;
  endif;

  t := next_t;
  x := next_x;
  adder_out := next_out;
  undefine c3;
  c3.valid := false;
end;

-- POWER-UP

startstate "after core reset"
begin
  for w : word_index do
    for h : half_index do
      memory[w][h] := 0;
      reference[w][h] := 0;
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
  state := OPEN;
  undefine swept;
  undefine sweep_clear;
  sweep_clear.valid := false;
  undefine closed_edges;
end;

-- CLOCK EDGES

-- After the drain the sweep reads a word at every edge. An idle edge is
-- then needed only to land the last clear.
rule "clk edge"
  state = OPEN | !drained()
  | sweep_clear.valid & forall w : word_index do swept[w] endforall
==>
begin
  clock_pipeline();
end;

ruleset w : word_index; h : half_index; a : addend do
  rule "clk edge with update"
    state = OPEN
  ==>
  begin
    clock_pipeline();
    reference[w][h] := (reference[w][h] + a) % MODULUS;
    c3.valid := true;
    c3.bin.word := w;
    c3.bin.half := h;
    c3.addend := a;
    c3.expected := reference[w][h];
  end;
endruleset;

-- FLUSH

rule "flush closes the ingress"
  state = OPEN
==>
begin
  state := CLOSED;
  closed_edges := 0;
  for w : word_index do
    swept[w] := false;
  endfor;
end;

-- The sweep reads a whole word and clears it one edge later, so that the
-- clear never lands on the edge that reads the same word.
ruleset w : word_index do
  rule "clk edge with sweep read"
    state = CLOSED & drained() & !swept[w]
  ==>
  var read_word : array [half_index] of value;
  begin
    undefine read_word;
    for h : half_index do
      if !written_now(w, h) then
        read_word[h] := memory[w][h];
      endif;
    endfor;
    for h : half_index do
      assert read_word[h] = reference[w][h] "sweep read differs from the reference";
      reference[w][h] := 0;
    endfor;

    clock_pipeline();
    sweep_clear.valid := true;
    sweep_clear.word := w;
    swept[w] := true;
  end;
endruleset;

rule "ingress reopens"
  state = CLOSED & !sweep_clear.valid & forall w : word_index do swept[w] endforall
==>
begin
  assert forall w : word_index do forall h : half_index do memory[w][h] = 0 endforall endforall
    "copy not clear after the sweep";
  state := OPEN;
  undefine swept;
  undefine closed_edges;
end;

-- PROPERTIES

invariant "pipeline empty while closed and sweeping"
  (state = CLOSED & exists w : word_index do swept[w] endexists) -> drained();
