-- ----------------------------------------------------------------------------
-- moc_pipeline_r2.m: release 2.0 pipelines, tags read ahead
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SETS   : 2;
  WAYS   : 2;
  BLOCKS : 2;

  -- Lookups and splits go to set 0 only, set 1 takes fill writes
  LOOKUP_SETS : 1;

  MARK_W2       : true;
  INV_WINS      : true;
  HOLD_STOPS_WE : true;
  SELECT_HOLD   : true;
  RESP_PULSE    : true;
  TAG_W1        : true;
  TAG_KILL      : true;
  RESET_CLEARS  : true;

  -- Idle SRAM contents, idle read data and the split marks of block 1 are
  -- dropped only while the rules that make them unreachable are in force, so
  -- a broken run keeps all of them.
  REDUCE : TAG_W1 & TAG_KILL & HOLD_STOPS_WE;

-- ============================================================================
-- Types
-- ============================================================================

-- Lookups ask for block 0 of their set, and lines of set 0 hold block 0 or
-- block 1, so the tag compare can fail and a tag can meet slots of the other
-- block. The block of a line is chosen when it ends, since nothing sees it
-- earlier. Ways are a scalarset, because every rule treats them alike.
type
  set_t   : 0 .. SETS - 1;
  way_t   : scalarset(WAYS);
  block_t : 0 .. BLOCKS - 1;

  -- Inputs of one cycle, the last value of each meaning none
  lookup_in_t : 0 .. LOOKUP_SETS;
  start_in_t  : 0 .. SETS;
  split_in_t  : 0 .. LOOKUP_SETS;

  slots_r : record
    block : block_t;
    stale : boolean;
  end;

  read_data_r : record
    set   : set_t;
    block : block_t;
    stale : boolean;
  end;

  lookup_r : record
    valid  : boolean;
    set    : set_t;
    strict : boolean;
    fresh  : boolean;
  end;

  match_r : record
    valid  : boolean;
    set    : set_t;
    strict : boolean;
    match  : array [way_t] of boolean;
    prior  : array [way_t] of boolean;
  end;

  result_r : record
    valid : boolean;
    hit   : boolean;
  end;

  fill_r : record
    valid  : boolean;
    set    : set_t;
    block  : block_t;
    way    : way_t;
    cancel : boolean;
    stale  : boolean;
    doomed : boolean;
  end;

  split_r : record
    valid : boolean;
    set   : set_t;
  end;

  enable_t : array [way_t] of boolean;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Lookup pipeline (hold_s and hold_e load the same value, so one is kept)
  hold       : boolean;
  lk0        : lookup_r;
  lk1        : lookup_r;
  lk2        : match_r;
  tag_out    : array [way_t] of block_t;
  rd_out     : array [way_t] of read_data_r;
  lk3        : result_r;
  resp       : result_r;
  out_valid  : boolean;
  skid_valid : boolean;

  -- Valid bits, tag SRAMs and slot SRAMs
  valid : array [set_t] of array [way_t] of boolean;
  tag   : array [set_t] of array [way_t] of block_t;
  slots : array [set_t] of array [way_t] of slots_r;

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

procedure clear_match(var m : match_r);
begin
  undefine m;
  m.valid := false;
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
  if f.valid & !isundefined(f.stale) then
    if f.set = s then
      f.stale := true;
    endif;
  endif;
end;

procedure age_read(var r : read_data_r; s : set_t);
begin
  if !isundefined(r.stale) then
    if r.set = s then
      r.stale := true;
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

-- Line writes
procedure write_enables(var slot_we : enable_t; var tag_we : enable_t);
begin
  for w : way_t do
    slot_we[w] := false;
    if w2.valid then
      slot_we[w] := w2.way = w & (!hold | !HOLD_STOPS_WE);
    endif;
    tag_we[w] := false;
    if TAG_W1 then
      if w1.valid then
        tag_we[w] := w1.way = w & (!hold | !HOLD_STOPS_WE);
      endif;
    else
      tag_we[w] := slot_we[w];
    endif;
    assert !((slot_we[w] | tag_we[w]) & hold) "line write in a held cycle";
  end;
end;

procedure write_lines(slot_we : enable_t; tag_we : enable_t);
begin
  for w : way_t do
    if slot_we[w] then
      slots[w2.set][w].block := w2.block;
      if isundefined(w2.stale) then
        undefine slots[w2.set][w].stale;
      else
        slots[w2.set][w].stale := w2.stale;
      endif;
    endif;
    if tag_we[w] then
      if TAG_W1 then
        tag[w1.set][w] := w1.block;
      else
        tag[w2.set][w] := w2.block;
      endif;
    endif;
  end;
end;

-- Valid bits, the clear wins at the same edge
procedure update_valid(slot_we : enable_t);
var cleared : boolean;
    write   : boolean;
begin
  for s : set_t do
    for w : way_t do
      cleared := split.valid;
      if cleared then
        cleared := split.set = s;
      endif;
      write := slot_we[w];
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
end;

-- Slots of an invalid line can never reach a hit, since a valid bit is set
-- only by a slot write. Its tag can, from the edge of its W1 write until the
-- slot write, so a tag is dropped only when no line for its place waits in
-- W2. Sets that are never looked up keep no contents at all.
procedure forget_invalid();
var pending : boolean;
begin
  for s : set_t do
    for w : way_t do
      if s >= LOOKUP_SETS then
        valid[s][w] := false;
        undefine slots[s][w];
        undefine tag[s][w];
      elsif !valid[s][w] & REDUCE then
        undefine slots[s][w];
        pending := w2.valid;
        if pending then
          pending := w2.set = s & w2.way = w;
        endif;
        if !pending then
          undefine tag[s][w];
        endif;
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
  clear_match(lk2);
  undefine tag_out;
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
  undefine tag;
  undefine slots;
  clear_fill(asm);
  clear_fill(w1);
  clear_fill(w2);
  clear_split(split);
  observed := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: a lookup (lk), a fill group that starts a block of set
-- start or ends the block as a line of block content into the victim way, a
-- split report (sp), rn_ready, and the checker's choice to watch this split.
procedure clock(lk : lookup_in_t; start : start_in_t; finish : boolean;
                content : block_t; var victim : way_t; sp : split_in_t;
                watch : boolean; ready : boolean);
var slot_we   : enable_t;
    tag_we    : enable_t;
    hit       : boolean;
    way_hit   : boolean;
    matched   : boolean;
    arrive    : boolean;
    stall     : boolean;
    was_held  : boolean;
    accepted  : boolean;
    before    : 0 .. 7;
    departed  : 0 .. 2;
    completed : fill_r;
begin

  was_held := hold;
  before := lookups_held();
  departed := 0;
  accepted := lk < LOOKUP_SETS & !hold;

  write_enables(slot_we, tag_we);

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
      if !isundefined(slots[sp][w].stale) then
        slots[sp][w].stale := true;
      endif;
      age_read(rd_out[w], sp);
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

  -- LK3: valid bits and registered match, every hitting way checked
  hit := false;
  if lk2.valid & !hold then
    for w : way_t do
      way_hit := valid[lk2.set][w] & lk2.match[w];
      if way_hit then
        hit := true;

        -- A hit on dropped read data stops the run at the undefined read
        assert rd_out[w].set = lk2.set & rd_out[w].block = 0
          "hit pairs a tag with slots of another line";
        if lk2.strict then
          assert !rd_out[w].stale "lookup after a split hits the split line";
        endif;
      endif;
      assert way_hit = (valid[lk2.set][w] & lk2.prior[w])
        "hit differs from release 1.2";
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

  -- Lookup stages and the SRAM reads
  if !hold then
    clear_result(lk3);
    if lk2.valid then
      lk3.valid := true;
      lk3.hit := hit;
    endif;
    resp := lk3;

    -- LK2: match registered, slots read in matching ways only. A read lost
    -- to a write leaves the previous read data, as the single port does.
    if lk1.valid then
      lk2.valid := true;
      lk2.set := lk1.set;
      lk2.strict := lk1.strict;
      for w : way_t do
        matched := !isundefined(tag_out[w]);
        if matched then
          matched := tag_out[w] = 0;
        endif;
        lk2.match[w] := matched;
        assert !(matched & slot_we[w]) "slot read of a matching way lost to a write";
        if matched & !slot_we[w] then
          undefine rd_out[w];
          if !isundefined(slots[lk1.set][w].block) then
            rd_out[w].set := lk1.set;
            rd_out[w].block := slots[lk1.set][w].block;
            if !isundefined(slots[lk1.set][w].stale) then
              rd_out[w].stale := slots[lk1.set][w].stale;
            endif;
          endif;
        elsif REDUCE then
          undefine rd_out[w];
        endif;

        -- Release 1.2 reads the whole line at this edge, killed by a write
        lk2.prior[w] := !slot_we[w] & !isundefined(slots[lk1.set][w].block);
        if lk2.prior[w] then
          lk2.prior[w] := slots[lk1.set][w].block = 0;
        endif;
      end;
    else
      clear_match(lk2);
      if REDUCE then
        undefine rd_out;
      endif;
    endif;

    -- LK1: tag SRAMs capture the set from LK0
    if lk0.valid then
      for w : way_t do
        if !tag_we[w] then
          if isundefined(tag[lk0.set][w]) then
            undefine tag_out[w];
          elsif tag[lk0.set][w] != 0 & REDUCE then
            undefine tag_out[w];
          else
            tag_out[w] := tag[lk0.set][w];
          endif;
        elsif TAG_KILL then
          undefine tag_out[w];
        endif;
      end;
    elsif REDUCE then
      undefine tag_out;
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

  -- SRAM writes and valid bits
  write_lines(slot_we, tag_we);
  update_valid(slot_we);

  -- Fill unit: a new block discards the one in assembly
  clear_fill(completed);
  if finish then
    completed := asm;
    completed.way := victim;
    completed.block := content;
    if content != 0 & REDUCE then
      undefine completed.stale;
    endif;
    clear_fill(asm);
  elsif start < SETS then
    asm.valid := true;
    asm.set := start;
    asm.cancel := false;
    asm.stale := false;
    asm.doomed := false;
  endif;

  -- W1 is closed only while held and full, so an empty W1 takes a line
  -- during a hold, and a line that completes while W1 is held is discarded.
  if !hold then
    w2 := w1;
    w1 := completed;
  elsif !w1.valid then
    w1 := completed;
  endif;

  -- Split port register
  clear_split(split);
  if sp < LOOKUP_SETS then
    split.valid := true;
    split.set := sp;
  endif;

  hold := stall;
  forget_invalid();

  -- The hit-way register does not load in a held cycle, so no response
  assert !(was_held & resp.valid) "response repeated";

  -- Every lookup is kept exactly once until it leaves
  if accepted then
    assert lookups_held() = before + 1 - departed "lookup lost or duplicated";
  else
    assert lookups_held() = before - departed "lookup lost or duplicated";
  endif;
end;

-- rn_ready is low only while the rename output register is full, and no
-- lookup is offered while held, because neither changes anything otherwise.
ruleset lk : lookup_in_t; start : start_in_t; sp : split_in_t;
        watch : boolean; ready : boolean do
  rule "cycle"
    (watch -> (sp < LOOKUP_SETS & !observed))
    & (!ready -> out_valid)
    & (hold -> lk = LOOKUP_SETS)
  ==>
  var victim : way_t;
  begin
    undefine victim;
    clock(lk, start, false, 0, victim, sp, watch, ready);
  end;
end;

-- Lines of set 1 are never looked up, so they carry block 0 only
ruleset lk : lookup_in_t; content : block_t; way : way_t; sp : split_in_t;
        watch : boolean; ready : boolean do
  rule "cycle, block ends"
    asm.valid
    & (content != 0 -> asm.set < LOOKUP_SETS)
    & (watch -> (sp < LOOKUP_SETS & !observed))
    & (!ready -> out_valid)
    & (hold -> lk = LOOKUP_SETS)
  ==>
  var victim : way_t;
  begin
    victim := way;
    clock(lk, SETS, true, content, victim, sp, watch, ready);
  end;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- The first cycle of reset may or may not still write the SRAMs from W1 and
-- W2. Reset empties every register and leaves the SRAM contents.
ruleset written : boolean do
  rule "core reset"
  var slot_we : enable_t;
      tag_we  : enable_t;
  begin
    for w : way_t do
      slot_we[w] := false;
      tag_we[w] := false;
    end;
    if written then
      write_enables(slot_we, tag_we);
      write_lines(slot_we, tag_we);
    endif;

    if RESET_CLEARS then
      for s : set_t do
        for w : way_t do
          valid[s][w] := false;
        end;
      end;
    else
      update_valid(slot_we);
    endif;

    hold := false;
    clear_lookup(lk0);
    clear_lookup(lk1);
    clear_match(lk2);
    clear_result(lk3);
    clear_result(resp);
    out_valid := false;
    skid_valid := false;
    clear_fill(asm);
    clear_fill(w1);
    clear_fill(w2);
    clear_split(split);
    if REDUCE then
      undefine tag_out;
      undefine rd_out;
    endif;
    forget_invalid();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A valid stale line may exist only until the clear of its split has landed.
invariant "no valid line after its split has landed"
  forall s : set_t do forall w : way_t do
    (valid[s][w] & !isundefined(slots[s][w].stale))
    -> (!slots[s][w].stale | (split.valid & split.set = s))
  endforall endforall;
