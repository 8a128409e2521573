-- ----------------------------------------------------------------------------
-- moc_pipeline.m: fill and lookup pipelines, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SETS : 2;
  WAYS : 2;

  -- Lookups and splits go to set 0 only, set 1 takes fill writes
  LOOKUP_SETS : 1;

  MARK_W2       : true;
  INV_WINS      : true;
  WRITE_KILL    : true;
  HOLD_STOPS_WE : true;
  SELECT_HOLD   : true;
  RESP_PULSE    : true;

-- ============================================================================
-- Types
-- ============================================================================

-- Each set holds one block, so a line is named by its set and the tag compare
-- reduces to the valid bit and the read data.
type
  set_t : 0 .. SETS - 1;
  way_t : 0 .. WAYS - 1;

  -- Inputs of one cycle, the last value of each meaning none
  lookup_in_t : 0 .. LOOKUP_SETS;
  fill_in_t   : 0 .. WAYS + SETS;
  split_in_t  : 0 .. LOOKUP_SETS;

  line_r : record
    stale : boolean;
  end;

  read_data_r : record
    set   : set_t;
    stale : boolean;
  end;

  lookup_r : record
    valid  : boolean;
    set    : set_t;
    strict : boolean;
    fresh  : boolean;
  end;

  read_r : record
    valid  : boolean;
    set    : set_t;
    strict : boolean;
    kill   : array [way_t] of boolean;
  end;

  result_r : record
    valid : boolean;
    hit   : boolean;
  end;

  fill_r : record
    valid  : boolean;
    set    : set_t;
    way    : way_t;
    cancel : boolean;
    stale  : boolean;
    doomed : boolean;
  end;

  split_r : record
    valid : boolean;
    set   : set_t;
  end;


-- ============================================================================
-- State
-- ============================================================================

var
  -- Lookup pipeline (hold_s and hold_e load the same value, so one is kept)
  hold       : boolean;
  lk0        : lookup_r;
  lk1        : lookup_r;
  lk2        : read_r;
  rd_out     : array [way_t] of read_data_r;
  lk3        : result_r;
  resp       : result_r;
  out_valid  : boolean;
  skid_valid : boolean;

  -- Valid bits and line contents
  valid : array [set_t] of array [way_t] of boolean;
  sram  : array [set_t] of array [way_t] of line_r;

  -- Fill unit and line write
  asm : fill_r;
  w1  : fill_r;
  w2  : fill_r;

  -- Split port register
  split : split_r;

  -- A split accepted earlier is being watched
  observed : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_lookup(var l : lookup_r);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_read(var r : read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_result(var r : result_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_fill(var f : fill_r);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_split(var s : split_r);
begin
  undefine s;
  s.valid := false;
end;

procedure mark(var f : fill_r; s : set_t; reach : boolean);
begin
  if f.valid then
    if f.set = s then
      if reach then
        f.cancel := true;
      endif;
      f.doomed := true;
    endif;
  endif;
end;

procedure age(var f : fill_r; s : set_t);
begin
  if f.valid then
    if f.set = s then
      f.stale := true;
    endif;
  endif;
end;

function lookups_held() : 0 .. 6;
var n : 0 .. 6;
begin
  n := 0;
  if lk0.valid then n := n + 1; endif;
  if lk1.valid then n := n + 1; endif;
  if lk2.valid then n := n + 1; endif;
  if lk3.valid then n := n + 1; endif;
  if out_valid then n := n + 1; endif;
  if skid_valid then n := n + 1; endif;
  return n;
end;

-- Contents of an invalid line can never reach a hit while the write kill and
-- the held write enable are in force, so they are dropped from the state.
-- Sets that are never looked up keep no contents at all.
procedure forget_invalid();
begin
  for s : set_t do
    for w : way_t do
      if s >= LOOKUP_SETS then
        valid[s][w] := false;
        undefine sram[s][w];
      elsif !valid[s][w] & WRITE_KILL & HOLD_STOPS_WE then
        undefine sram[s][w];
      endif;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  hold := false;
  clear_lookup(lk0);
  clear_lookup(lk1);
  clear_read(lk2);
  undefine rd_out;
  clear_result(lk3);
  clear_result(resp);
  out_valid := false;
  skid_valid := false;
  for s : set_t do
    for w : way_t do
      valid[s][w] := false;
    end;
  end;
  undefine sram;
  clear_fill(asm);
  clear_fill(w1);
  clear_fill(w2);
  clear_split(split);
  observed := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: a lookup (lk), a fill group (fill below WAYS ends the
-- block into that victim way, above it starts a block of set fill - WAYS), a
-- split report (sp), rn_ready, and the checker's choice to watch this split.
ruleset lk : lookup_in_t; fill : fill_in_t; sp : split_in_t;
        watch : boolean; ready : boolean do
  rule "cycle"
    (watch -> (sp < LOOKUP_SETS & !observed))
    & (fill < WAYS -> asm.valid)
  ==>
  var we        : array [way_t] of boolean;
      hit       : boolean;
      arrive    : boolean;
      stall     : boolean;
      was_held  : boolean;
      accepted  : boolean;
      before    : 0 .. 7;
      departed  : 0 .. 2;
      completed : fill_r;
      cleared   : boolean;
      write     : boolean;
  begin

    was_held := hold;
    before := lookups_held();
    departed := 0;
    accepted := lk < LOOKUP_SETS & !hold;

    -- Write enables
    for w : way_t do
      we[w] := false;
      if w2.valid then
        we[w] := w2.way = w & (!hold | !HOLD_STOPS_WE);
      endif;
      assert !(we[w] & hold) "line write in a held cycle";
    end;

    -- Cancellation marks of the event on the bus
    if split.valid then
      mark(asm, split.set, true);
      mark(w1, split.set, true);
      mark(w2, split.set, MARK_W2);
    endif;

    -- Split accepted in this cycle, watched by the checker
    if watch then
      observed := true;
      for w : way_t do
        if !isundefined(sram[sp][w].stale) then
          sram[sp][w].stale := true;
        endif;
        if !isundefined(rd_out[w].set) then
          if rd_out[w].set = sp then
            rd_out[w].stale := true;
          endif;
        endif;
      end;
      age(asm, sp);
      age(w1, sp);
      age(w2, sp);
      if lk0.valid then
        if lk0.fresh then
          lk0.strict := true;
        endif;
      endif;
    endif;

    -- LK3: valid and data compare, every hitting way checked
    hit := false;
    if lk2.valid & !hold then
      for w : way_t do
        if valid[lk2.set][w] & !(WRITE_KILL & lk2.kill[w])
           & !isundefined(rd_out[w].stale) & rd_out[w].set = lk2.set then
          hit := true;
          if lk2.strict then
            assert !rd_out[w].stale "lookup after a split hits the split line";
          endif;
        endif;
      end;
    endif;

    -- Rename output register and skid
    arrive := lk3.valid & (!hold | !SELECT_HOLD);
    if arrive then
      arrive := lk3.hit;
    endif;
    stall := out_valid & !ready;

    if out_valid & ready then
      departed := departed + 1;
    endif;

    if stall then
      if arrive then
        assert !skid_valid "skid overflow";
        skid_valid := true;
      endif;
    elsif skid_valid then
      out_valid := true;
      skid_valid := arrive;
    else
      out_valid := arrive;
    endif;

    -- A miss leaves when the hit-way register reloads
    if lk3.valid & !hold then
      if !lk3.hit then
        departed := departed + 1;
      endif;
    endif;

    -- Lookup stages and the SRAM read
    if !hold then
      clear_result(lk3);
      if lk2.valid then
        lk3.valid := true;
        lk3.hit := hit;
      endif;
      resp := lk3;

      if lk1.valid then
        lk2.valid := true;
        lk2.set := lk1.set;
        lk2.strict := lk1.strict;
        for w : way_t do
          lk2.kill[w] := we[w];
          if !we[w] then
            if isundefined(sram[lk1.set][w].stale) then
              undefine rd_out[w];
            else
              rd_out[w].set := lk1.set;
              rd_out[w].stale := sram[lk1.set][w].stale;
            endif;
          elsif WRITE_KILL then
            undefine rd_out[w];
          endif;
        end;
      else
        clear_read(lk2);
        if WRITE_KILL then
          undefine rd_out;
        endif;
      endif;

      lk1 := lk0;
      if lk1.valid then
        undefine lk1.fresh;
      endif;

      clear_lookup(lk0);
      if lk < LOOKUP_SETS then
        lk0.valid := true;
        lk0.set := lk;
        lk0.strict := observed;
        lk0.fresh := true;
      endif;
    else
      if lk0.valid then
        lk0.fresh := false;
      endif;
      if RESP_PULSE then
        clear_result(resp);
      endif;
    endif;

    -- SRAM write and valid bits, the clear wins at the same edge
    for w : way_t do
      if we[w] then
        sram[w2.set][w].stale := w2.stale;
      endif;
    end;

    for s : set_t do
      for w : way_t do
        cleared := split.valid;
        if cleared then
          cleared := split.set = s;
        endif;
        write := we[w];
        if write then
          write := w2.set = s;
        endif;
        if INV_WINS then
          if cleared then
            valid[s][w] := false;
          elsif write then
            valid[s][w] := !w2.cancel;
          endif;
        else
          if write then
            valid[s][w] := !w2.cancel;
          elsif cleared then
            valid[s][w] := false;
          endif;
        endif;
        if write & valid[s][w] then
          assert !w2.doomed "cancelled fill becomes valid";
        endif;
      end;
    end;
    forget_invalid();

    -- Fill unit: a new block discards the one in assembly
    clear_fill(completed);
    if fill < WAYS & asm.valid then
      completed := asm;
      completed.way := fill;
      clear_fill(asm);
    elsif fill > WAYS then
      asm.valid := true;
      asm.set := fill - WAYS - 1;
      asm.cancel := false;
      asm.stale := false;
      asm.doomed := false;
    endif;

    -- A line that completes while W1 is held is discarded.
    if !hold then
      w2 := w1;
      w1 := completed;
    endif;

    -- Split port register
    clear_split(split);
    if sp < LOOKUP_SETS then
      split.valid := true;
      split.set := sp;
    endif;

    hold := stall;

    -- The hit-way register does not load in a held cycle, so no response
    assert !(was_held & resp.valid) "response repeated";

    -- Every lookup is kept exactly once until it leaves
    if accepted then
      assert lookups_held() = before + 1 - departed "lookup lost or duplicated";
    else
      assert lookups_held() = before - departed "lookup lost or duplicated";
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A valid stale line may exist only until the clear of its split has landed.
invariant "no valid line after its split has landed"
  forall s : set_t do forall w : way_t do
    (valid[s][w] & !isundefined(sram[s][w].stale))
    -> (!sram[s][w].stale | (split.valid & split.set = s))
  endforall endforall;
