-- ============================================================================
-- ratio_rmw.m : ratio bank read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switch
-- ----------------------------------------------------------------------------

const
  WORDS      : 2;
  LANES      : 2;
  MAX_SUM    : 7;
  MAX_UPDATE : 3;

  -- Forwarding from the sum register: 2 whole word as designed, 1 own lane, 0 none
  FORWARDING : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  address_t : scalarset(WORDS);
  lane_t    : scalarset(LANES);
  sum_t     : 0..MAX_SUM;
  update_t  : 1..MAX_UPDATE;

  -- odd holds the parity of the number of updates added into the lane
  word_t : record
    sum : array [lane_t] of sum_t;
    odd : array [lane_t] of boolean;
  end;

  stage_t : record
    valid   : boolean;
    address : address_t;
    lane    : lane_t;
    value   : update_t;
    expect  : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  even_next   : boolean;

  -- SRAM array and its read data latch
  sram        : array [address_t] of word_t;
  sram_q      : word_t;

  -- pipeline: read issued, data registered, sum registered for the write
  read_stage  : stage_t;
  data_stage  : stage_t;
  data_word   : word_t;
  write_stage : stage_t;
  sum_word    : word_t;

  -- in-order result of every accepted update
  reference   : array [address_t] of word_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function AddLane(word : word_t; lane : lane_t; value : update_t) : word_t;
var result : word_t;
begin
  result := word;
  if word.sum[lane] + value > MAX_SUM then
    result.sum[lane] := MAX_SUM;
  else
    result.sum[lane] := word.sum[lane] + value;
  endif;
  result.odd[lane] := !word.odd[lane];
  return result;
end;

procedure Empty(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function PipelineEmpty() : boolean;
begin
  return !read_stage.valid & !data_stage.valid & !write_stage.valid;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  even_next := true;
  for a : address_t do
    for l : lane_t do
      sram[a].sum[l] := 0;
      sram[a].odd[l] := false;
    endfor;
  endfor;
  reference := sram;
  undefine sram_q;
  Empty(read_stage);
  Empty(data_stage);
  undefine data_word;
  Empty(write_stage);
  undefine sum_word;
end;

-- ----------------------------------------------------------------------------
-- Even edge
-- ----------------------------------------------------------------------------

-- Add and saturate, register the sum; the SRAM reads the accepted update's word
procedure EvenEdge();
begin
  if data_stage.valid then
    write_stage := data_stage;
    sum_word := AddLane(data_word, data_stage.lane, data_stage.value);
  else
    Empty(write_stage);
    undefine sum_word;
  endif;
  Empty(data_stage);
  undefine data_word;
  even_next := false;
end;

ruleset a : address_t; l : lane_t; v : update_t do
  rule "even edge, update accepted"
    even_next
  ==>
  begin
    EvenEdge();
    reference[a] := AddLane(reference[a], l, v);
    read_stage.valid := true;
    read_stage.address := a;
    read_stage.lane := l;
    read_stage.value := v;
    read_stage.expect := reference[a];
    sram_q := sram[a];
  end;
endruleset;

rule "even edge, no update"
  even_next
==>
begin
  EvenEdge();
  Empty(read_stage);
  undefine sram_q;
end;

-- ----------------------------------------------------------------------------
-- Odd edge
-- ----------------------------------------------------------------------------

-- The write of the older update and the data register of the newer one share
-- this edge, so the newer one read the word before the older one wrote it
rule "odd edge"
  !even_next
==>
begin
  if write_stage.valid then
    assert sum_word = write_stage.expect "written word differs from the reference";
    sram[write_stage.address] := sum_word;
  endif;

  if read_stage.valid then
    data_stage := read_stage;
    data_word := sram_q;
    if write_stage.valid & write_stage.address = read_stage.address then
      if FORWARDING = 2 then
        data_word := sum_word;
      elsif FORWARDING = 1 & write_stage.lane = read_stage.lane then
        data_word.sum[read_stage.lane] := sum_word.sum[read_stage.lane];
        data_word.odd[read_stage.lane] := sum_word.odd[read_stage.lane];
      endif;
    endif;
  else
    Empty(data_stage);
    undefine data_word;
  endif;

  Empty(read_stage);
  undefine sram_q;
  Empty(write_stage);
  undefine sum_word;
  even_next := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained bank equals the in-order result"
  PipelineEmpty() -> forall a : address_t do sram[a] = reference[a] endforall;
