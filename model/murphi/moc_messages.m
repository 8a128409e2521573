-- ----------------------------------------------------------------------------
-- moc_messages.m: fill, lookup and invalidation messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SETS   : 2;
  WAYS   : 2;
  FILLS  : 2;
  BLOCKS : 3;
  LINES  : 6;

  -- Line bits of a set index wrap at this count (index bits above the line offset)
  SET_LINES : 4;

  SPLIT_CLEARS_SET   : true;
  CANCEL_LINE_BEFORE : true;
  MARK_W2            : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  set_t   : 0 .. SETS - 1;
  way_t   : 0 .. WAYS - 1;
  fill_t  : scalarset(FILLS);
  block_t : 0 .. BLOCKS - 1;
  line_t  : 0 .. LINES - 1;

  stage_t : enum { IDLE, OPEN, PIPE, W1, W2 };

  fill_r : record
    stage  : stage_t;
    block  : block_t;
    way    : way_t;
    cancel : boolean;
    stale  : boolean;
    doomed : boolean;
  end;

  entry_r : record
    valid : boolean;
    block : block_t;
    stale : boolean;
  end;

  inv_kind_t : enum { INV_NONE, INV_SPLIT, INV_ICINV, INV_FLUSH };

  inv_r : record
    kind  : inv_kind_t;
    set   : set_t;
    way   : way_t;
    block : block_t;
    line  : line_t;
  end;

  csr_t : enum { CSR_IDLE, CSR_WAIT };

-- ============================================================================
-- State
-- ============================================================================

var
  entry      : array [set_t] of array [way_t] of entry_r;
  fill       : array [fill_t] of fill_r;
  inv_bus    : inv_r;
  csr        : csr_t;
  flush_req  : boolean;
  flush_done : boolean;

-- ============================================================================
-- Block placement
-- ============================================================================

-- Blocks 0 and 1 share set 0 with different tags, block 2 sits in set 1.
function set_of(b : block_t) : set_t;
begin
  if b = 2 then return 1; endif;
  return 0;
end;

function line_of(b : block_t) : line_t;
begin
  if b = 0 then return 0; endif;
  if b = 1 then return 4; endif;
  return 1;
end;

function set_line(s : set_t) : 0 .. SET_LINES - 1;
begin
  return s;
end;

-- A block of up to 16 instructions can reach into the next line.
function holds_line(b : block_t; l : line_t) : boolean;
begin
  return line_of(b) = l | line_of(b) + 1 = l;
end;

function icinv_clears_set(l : line_t; s : set_t) : boolean;
begin
  return set_line(s) = l % SET_LINES
       | set_line(s) = (l + SET_LINES - 1) % SET_LINES;
end;

function icinv_cancels(l : line_t; b : block_t) : boolean;
begin
  if line_of(b) = l then return true; endif;
  if CANCEL_LINE_BEFORE then
    return line_of(b) + 1 = l;
  else
    return line_of(b) = l + 1;
  endif;
end;

function in_flight(st : stage_t) : boolean;
begin
  return st != IDLE;
end;

function markable(st : stage_t) : boolean;
begin
  return st = OPEN | st = PIPE | st = W1 | (MARK_W2 & st = W2);
end;

function stage_taken(st : stage_t) : boolean;
begin
  return exists f : fill_t do fill[f].stage = st endexists;
end;

-- ============================================================================
-- Idle fields
-- ============================================================================

procedure retire(f : fill_t);
begin
  undefine fill[f];
  fill[f].stage := IDLE;
end;

procedure drop_entry(s : set_t; w : way_t);
begin
  undefine entry[s][w];
  entry[s][w].valid := false;
end;

procedure free_bus();
begin
  undefine inv_bus;
  inv_bus.kind := INV_NONE;
end;

-- ============================================================================
-- Invalidation bus, taken by the valid array and the fill unit together
-- ============================================================================

procedure cancel_fill(f : fill_t; removes : boolean);
begin
  if markable(fill[f].stage) then
    fill[f].cancel := true;
  endif;
  if removes then
    fill[f].stale := true;
    fill[f].doomed := true;
  endif;
end;

procedure take_split(s : set_t; w : way_t; b : block_t);
begin
  for v : way_t do
    if entry[s][v].valid & entry[s][v].block = b then
      entry[s][v].stale := true;
    endif;
    if SPLIT_CLEARS_SET | v = w then
      drop_entry(s, v);
    endif;
  end;

  for f : fill_t do
    if in_flight(fill[f].stage) & set_of(fill[f].block) = s then
      cancel_fill(f, fill[f].block = b);
    endif;
  end;

  for v : way_t do
    assert !(entry[s][v].valid & entry[s][v].block = b) "copy of a split block survives";
  end;
end;

procedure take_icinv(l : line_t);
begin
  for s : set_t do
    for w : way_t do
      if entry[s][w].valid & holds_line(entry[s][w].block, l) then
        entry[s][w].stale := true;
      endif;
      if icinv_clears_set(l, s) then
        drop_entry(s, w);
      endif;
    end;
  end;

  for f : fill_t do
    if in_flight(fill[f].stage) then
      if icinv_cancels(l, fill[f].block) then
        cancel_fill(f, holds_line(fill[f].block, l));
      elsif holds_line(fill[f].block, l) then
        fill[f].stale := true;
        fill[f].doomed := true;
      endif;
    endif;
  end;
end;

procedure take_flush();
begin
  for s : set_t do
    for w : way_t do
      drop_entry(s, w);
    end;
  end;

  for f : fill_t do
    if in_flight(fill[f].stage) then
      cancel_fill(f, true);
    endif;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      drop_entry(s, w);
    end;
  end;
  for f : fill_t do
    retire(f);
  end;
  free_bus();
  csr := CSR_IDLE;
  flush_req := false;
  flush_done := false;
end;

-- ============================================================================
-- Fill port and fill unit
-- ============================================================================

-- A new block discards the block still in assembly.
ruleset f : fill_t; b : block_t do
  rule "fill start"
    fill[f].stage = IDLE
  ==>
  begin
    for g : fill_t do
      if fill[g].stage = OPEN then
        retire(g);
      endif;
    end;
    fill[f].stage := OPEN;
    fill[f].block := b;
    fill[f].cancel := false;
    fill[f].stale := false;
    fill[f].doomed := false;
  end;
end;

ruleset f : fill_t do
  rule "fill end"
    fill[f].stage = OPEN
  ==>
  begin
    fill[f].stage := PIPE;
  end;
end;

-- The line-write register takes the next line only when it is free, else the
-- line is discarded (a held register cannot stall the fill port).
ruleset f : fill_t; w : way_t do
  rule "line complete"
    fill[f].stage = PIPE
  ==>
  begin
    if stage_taken(W1) then
      retire(f);
    else
      fill[f].stage := W1;
      fill[f].way := w;
    endif;
  end;
end;

ruleset f : fill_t do
  rule "W1 to W2"
    fill[f].stage = W1 & !stage_taken(W2)
  ==>
  begin
    fill[f].stage := W2;
  end;
end;

-- ============================================================================
-- Line write
-- ============================================================================

ruleset f : fill_t do
  rule "line write"
    fill[f].stage = W2
  ==>
  var s : set_t;
      w : way_t;
  begin
    s := set_of(fill[f].block);
    w := fill[f].way;

    switch fill[f].stage
    case W2:
      if fill[f].cancel then
        drop_entry(s, w);
      else
        assert !fill[f].doomed "cancelled fill becomes valid";
        entry[s][w].valid := true;
        entry[s][w].block := fill[f].block;
        entry[s][w].stale := fill[f].stale;
      endif;
    else
      error "line write from an empty write register";
    endswitch;

    retire(f);
  end;
end;

-- ============================================================================
-- Lookup
-- ============================================================================

-- Lowest valid way with the block wins.
ruleset b : block_t do
  rule "lookup"
    true
  ==>
  var s : set_t;
      found : boolean;
  begin
    s := set_of(b);
    found := false;
    for w : way_t do
      if !found & entry[s][w].valid & entry[s][w].block = b then
        found := true;
        assert !entry[s][w].stale "lookup hits a removed line";
      endif;
    end;
  end;
end;

-- ============================================================================
-- Invalidation ports
-- ============================================================================

-- The core reports a split for the way that delivered the block.
ruleset s : set_t; w : way_t; b : block_t do
  rule "split report"
    inv_bus.kind = INV_NONE & set_of(b) = s
    & entry[s][w].valid & entry[s][w].block = b
  ==>
  begin
    inv_bus.kind := INV_SPLIT;
    inv_bus.set := s;
    inv_bus.way := w;
    inv_bus.block := b;
  end;
end;

ruleset l : line_t do
  rule "icache invalidate"
    inv_bus.kind = INV_NONE
  ==>
  begin
    inv_bus.kind := INV_ICINV;
    inv_bus.line := l;
  end;
end;

rule "inv bus"
  inv_bus.kind != INV_NONE
==>
begin
  switch inv_bus.kind
  case INV_SPLIT:
    take_split(inv_bus.set, inv_bus.way, inv_bus.block);
  case INV_ICINV:
    take_icinv(inv_bus.line);
  case INV_FLUSH:
    take_flush();
    if flush_done then
      error "flush done while the last one is unanswered";
    endif;
    flush_done := true;
  else
    error "unknown event on the invalidation bus";
  endswitch;
  free_bus();
end;

-- ============================================================================
-- Flush through the register slave
-- ============================================================================

rule "CTRL.flush write"
  csr = CSR_IDLE
==>
begin
  if flush_req then
    error "flush request while the last one is pending";
  endif;
  csr := CSR_WAIT;
  flush_req := true;
end;

rule "flush request"
  flush_req & inv_bus.kind = INV_NONE
==>
begin
  flush_req := false;
  inv_bus.kind := INV_FLUSH;
end;

rule "flush response"
  flush_done
==>
begin
  switch csr
  case CSR_WAIT:
    csr := CSR_IDLE;
  else
    error "flush done without a flush in progress";
  endswitch;
  flush_done := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no valid line that an invalidation removed"
  forall s : set_t do forall w : way_t do
    entry[s][w].valid -> !entry[s][w].stale
  endforall endforall;

invariant "one block in assembly"
  forall f : fill_t do forall g : fill_t do
    (f != g & fill[f].stage = OPEN) -> fill[g].stage != OPEN
  endforall endforall;

liveness "flush completes"
  csr = CSR_IDLE;

liveness "fills drain"
  forall f : fill_t do fill[f].stage = IDLE endforall;
