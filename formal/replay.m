-- ---------------------------------------------------------------------------
-- replay.m : lookup, queue and replay pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  NUM_PORTS     : 2;
  NUM_WAYS      : 2;                   -- one set
  NUM_PAGES     : 3;                   -- one word each, page p in bank p mod 2
  NUM_VALUES    : 2;
  QUEUE_DEPTH   : 4;
  MAX_IN_FLIGHT : 3;                   -- requests captured and not yet done
  WRITTEN_PAGES : 2;                   -- the third page is only read
  STOP_EDGES    : 4;                   -- controller stops within four edges
  WITH_CONFIG   : false;               -- flush and invalidate packets
  STUCK_LIMIT   : 8;                   -- edges of a stop without progress

type
  PortId    : 0..NUM_PORTS-1;
  Way       : 0..NUM_WAYS-1;
  Page      : 0..NUM_PAGES-1;
  Value     : 0..NUM_VALUES-1;
  Count     : 0..QUEUE_DEPTH;
  Entry     : 0..QUEUE_DEPTH-1;
  Age       : 0..STOP_EDGES-1;
  Request   : 0..2*NUM_PAGES;          -- 0 none, 1..3 read, 4..6 write
  Action    : enum { NO_ACTION, FLUSH, INVALIDATE };
  Phase     : enum { IDLE, INJECT, WAIT, WRITEBACK, FETCH, TAGWRITE, ACT };

  Op : record
    write  : boolean;
    page   : Page;
    value  : Value;                    -- write data, or what a read must return
    replay : boolean;
  end;

  InputSlot : record
    full : boolean;
    op   : Op;
  end;

  TagSlot : record
    full  : boolean;
    op    : Op;
    match : array [Way] of boolean;    -- tag macro compare, read at edge 1
  end;

  BankSlot : record
    full : boolean;
    op   : Op;
    way  : Way;
  end;

var
  -- stall register and the clock controller's view of it
  stall       : boolean;
  stall_age   : Age;                   -- edges since the rise, saturating
  queued_flag : boolean;               -- a request was queued at the last edge

  -- hit pipeline: edge 0 input, 1 tag read, 2 lookup, 3 bank input, 4 bank
  input_reg    : array [PortId] of InputSlot;
  tag_stage    : array [PortId] of TagSlot;
  lookup_stage : array [PortId] of BankSlot;
  bank_stage   : array [PortId] of BankSlot;

  -- tag macro, tag state flops and frame banks
  tag   : array [Way] of Page;
  valid : array [Way] of boolean;
  dirty : array [Way] of boolean;
  lru   : Way;                         -- least recently used way
  frame : array [Way] of Value;

  -- board memory
  board : array [Page] of Value;

  -- replay queue, staging buffer included
  queue         : array [Entry] of Op;
  queue_count   : Count;
  in_flight     : 0..4*NUM_PORTS+QUEUE_DEPTH;

  -- miss handler
  phase  : Phase;
  victim : Way;
  config : Action;

  -- checker state
  reference   : array [Page] of Value; -- after every captured request
  performed   : array [Page] of Value; -- after every write done in a bank
  head_missed : boolean;               -- the replayed head has had its fill
  stuck_edges : 0..STUCK_LIMIT;        -- edges of the stop without progress

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank_of(p : Page) : 0..1;
begin
  return p % 2;
end;

function other(w : Way) : Way;
begin
  return 1 - w;
end;

function pipeline_empty() : boolean;
begin
  for p : PortId do
    if input_reg[p].full | tag_stage[p].full | lookup_stage[p].full | bank_stage[p].full then
      return false;
    end;
  end;
  return true;
end;

function replay_read_in_flight() : boolean;
begin
  for p : PortId do
    if input_reg[p].full & input_reg[p].op.replay then
      return true;
    end;
    if tag_stage[p].full & tag_stage[p].op.replay then
      return true;
    end;
    if lookup_stage[p].full & lookup_stage[p].op.replay & !lookup_stage[p].op.write then
      return true;
    end;
    if bank_stage[p].full & bank_stage[p].op.replay & !bank_stage[p].op.write then
      return true;
    end;
  end;
  return false;
end;

function count_in_flight() : 0..4*NUM_PORTS+QUEUE_DEPTH;
var n : 0..4*NUM_PORTS+QUEUE_DEPTH;
begin
  n := queue_count;
  for p : PortId do
    if input_reg[p].full & !input_reg[p].op.replay then n := n + 1; end;
    if tag_stage[p].full & !tag_stage[p].op.replay then n := n + 1; end;
    if lookup_stage[p].full & !lookup_stage[p].op.replay then n := n + 1; end;
    if bank_stage[p].full & !bank_stage[p].op.replay then n := n + 1; end;
  end;
  return n;
end;

function request_count(r : Request) : 0..1;
begin
  if r = 0 then return 0; else return 1; end;
end;

procedure clear_input(var s : InputSlot);
begin
  s.full := false;
  undefine s.op;
end;

procedure clear_tag(var s : TagSlot);
begin
  s.full := false;
  undefine s.op;
  undefine s.match;
end;

procedure clear_bank(var s : BankSlot);
begin
  s.full := false;
  undefine s.op;
  undefine s.way;
end;

procedure drop_way(w : Way);
begin
  valid[w] := false;
  dirty[w] := false;
  undefine tag[w];
  undefine frame[w];
end;

-- ===========================================================================
-- One core clock edge
-- ===========================================================================

-- Every part reads the state from before the edge (the old_ copies) and
-- writes the state after it, as the registers do.
procedure clock_edge(request0 : Request; request1 : Request);
var
  old_stall        : boolean;
  old_age          : Age;
  old_queued_flag  : boolean;
  old_input        : array [PortId] of InputSlot;
  old_tag_stage    : array [PortId] of TagSlot;
  old_lookup       : array [PortId] of BankSlot;
  old_tag          : array [Way] of Page;
  old_valid        : array [Way] of boolean;
  old_dirty        : array [Way] of boolean;
  old_lru          : Way;
  old_frame        : array [Way] of Value;
  old_board        : array [Page] of Value;
  old_count        : Count;
  old_phase        : Phase;
  old_config       : Action;
  old_replay_read  : boolean;
  old_empty        : boolean;
  can_start        : boolean;
  requests         : array [PortId] of Request;
  op               : Op;
  hit              : boolean;
  hit_way          : Way;
  lower_used       : boolean;
  lower_bank       : 0..1;
  lower_queued     : boolean;
  new_queued       : boolean;
  popped           : boolean;
  injected         : boolean;
begin
  old_stall := stall;
  old_age := stall_age;
  old_queued_flag := queued_flag;
  old_input := input_reg;
  old_tag_stage := tag_stage;
  old_lookup := lookup_stage;
  old_tag := tag;
  old_valid := valid;
  old_dirty := dirty;
  old_lru := lru;
  old_frame := frame;
  old_board := board;
  old_count := queue_count;
  old_phase := phase;
  old_config := config;
  old_replay_read := replay_read_in_flight();
  old_empty := pipeline_empty();
  requests[0] := request0;
  requests[1] := request1;

  -- miss handler
  -- Replay and actions start once no capture can come (edge s+4 or later)
  -- and the hit pipeline is empty.
  can_start := old_stall & old_age = STOP_EDGES - 1 & old_empty;
  injected := false;
  switch old_phase
  case IDLE:
    if can_start & old_count > 0 then
      input_reg[0].full := true;
      input_reg[0].op := queue[0];
      input_reg[0].op.replay := true;
      injected := true;
      phase := WAIT;
    elsif can_start & old_config != NO_ACTION then
      phase := ACT;
    end;
  case INJECT:
    assert old_count > 0 "replay: queue empty";
    input_reg[0].full := true;
    input_reg[0].op := queue[0];
    input_reg[0].op.replay := true;
    injected := true;
    phase := WAIT;
  case WAIT:
  case WRITEBACK:
    if old_valid[victim] & old_dirty[victim] then
      board[old_tag[victim]] := old_frame[victim];
    end;
    phase := FETCH;
  case FETCH:
    frame[victim] := old_board[queue[0].page];
    phase := TAGWRITE;
  case TAGWRITE:
    tag[victim] := queue[0].page;
    valid[victim] := true;
    dirty[victim] := false;
    lru := other(victim);
    undefine victim;
    phase := INJECT;
  case ACT:
    for w : Way do
      if old_valid[w] then
        if old_dirty[w] then
          if old_config = FLUSH then
            board[old_tag[w]] := old_frame[w];
          else
            -- invalidate discards the page's writes on purpose
            performed[old_tag[w]] := old_board[old_tag[w]];
            reference[old_tag[w]] := old_board[old_tag[w]];
          end;
        end;
        drop_way(w);
      end;
    end;
    config := NO_ACTION;
    phase := IDLE;
  end;

  -- edge 4: bank access
  for p : PortId do
    if bank_stage[p].full then
      op := bank_stage[p].op;
      assert old_valid[bank_stage[p].way] & old_tag[bank_stage[p].way] = op.page
        "bank access: the way no longer holds the page";
      if op.write then
        frame[bank_stage[p].way] := op.value;
        performed[op.page] := op.value;
      else
        assert old_frame[bank_stage[p].way] = op.value "read does not return the last write";
      end;
    end;
    bank_stage[p] := old_lookup[p];
  end;

  -- edge 2: lookup and queue decision, in request order
  lower_used := false;
  lower_bank := 0;
  lower_queued := false;
  new_queued := false;
  popped := false;
  for p : PortId do
    clear_bank(lookup_stage[p]);
    if old_tag_stage[p].full then
      op := old_tag_stage[p].op;
      hit := false;
      for w : Way do
        if old_valid[w] & old_tag_stage[p].match[w] then
          hit := true;
          hit_way := w;
        end;
      end;

      if op.replay then
        if hit then
          lookup_stage[p].full := true;
          lookup_stage[p].op := op;
          lookup_stage[p].way := hit_way;
          lru := other(hit_way);
          if op.write then dirty[hit_way] := true; end;
          popped := true;
          if old_count > 1 then
            phase := INJECT;
          else
            phase := IDLE;
          end;
          head_missed := false;
        else
          -- The head's page was filled just before, so it must hit now
          assert !head_missed "replay: head missed again after its fill";
          head_missed := true;

          -- an invalid way first, else the least recently used one
          if !old_valid[0] then
            victim := 0;
          elsif !old_valid[1] then
            victim := 1;
          else
            victim := old_lru;
          end;
          phase := WRITEBACK;
        end;
      elsif !hit | (lower_used & lower_bank = bank_of(op.page)) | lower_queued
            | old_count > 0 | old_phase != IDLE then
        assert queue_count < QUEUE_DEPTH "queue overflow";
        queue[queue_count] := op;
        queue_count := queue_count + 1;
        lower_queued := true;
        new_queued := true;
      else
        lookup_stage[p].full := true;
        lookup_stage[p].op := op;
        lookup_stage[p].way := hit_way;
        lru := other(hit_way);
        if op.write then dirty[hit_way] := true; end;
      end;
      lower_used := true;
      lower_bank := bank_of(op.page);
    end;
  end;

  -- queue pop
  if popped then
    for i : Entry do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;

  -- edge 1: tag macro read
  for p : PortId do
    clear_tag(tag_stage[p]);
    if old_input[p].full then
      tag_stage[p].full := true;
      tag_stage[p].op := old_input[p].op;
      for w : Way do
        if isundefined(old_tag[w]) then
          tag_stage[p].match[w] := false;
        else
          tag_stage[p].match[w] := old_tag[w] = old_input[p].op.page;
        end;
      end;
    end;
  end;

  -- edge 0: capture at an emulation edge, in request order
  for p : PortId do
    if !(p = 0 & injected) then
      clear_input(input_reg[p]);
    end;
    if requests[p] != 0 then
      assert !input_reg[p].full "capture collides with a replay";
      undefine op;
      op.replay := false;
      if requests[p] <= NUM_PAGES then
        op.write := false;
        op.page := requests[p] - 1;
        op.value := reference[op.page];
      else
        op.write := true;
        op.page := requests[p] - NUM_PAGES - 1;
        op.value := (reference[op.page] + 1) % NUM_VALUES;
        reference[op.page] := op.value;
      end;
      input_reg[p].full := true;
      input_reg[p].op := op;
    end;
  end;

  in_flight := count_in_flight();

  -- progress of a stop, once no capture can come
  if stall & old_stall & old_age = STOP_EDGES - 1
     & phase = old_phase & queue_count = old_count then
    assert stuck_edges < STUCK_LIMIT - 1 "stop makes no progress";
    stuck_edges := stuck_edges + 1;
  else
    stuck_edges := 0;
  end;

  -- edge 3: stall register
  queued_flag := new_queued;
  if old_queued_flag | old_config != NO_ACTION then
    stall := true;
  elsif old_stall & old_count = 0 & old_phase = IDLE & !old_replay_read then
    stall := false;
  end;
  if stall & !old_stall then
    stall_age := 0;
  elsif stall & old_age < STOP_EDGES - 1 then
    stall_age := old_age + 1;
  end;
  if !stall then
    stall_age := 0;
  end;
end;

-- ===========================================================================
-- Start state: engine enabled, every frame invalid
-- ===========================================================================

startstate "enabled and empty"
begin
  stall := false;
  stall_age := 0;
  queued_flag := false;
  for p : PortId do
    clear_input(input_reg[p]);
    clear_tag(tag_stage[p]);
    clear_bank(lookup_stage[p]);
    clear_bank(bank_stage[p]);
  end;
  for w : Way do
    drop_way(w);
  end;
  lru := 0;
  for p : Page do
    board[p] := 0;
    reference[p] := 0;
    performed[p] := 0;
  end;
  undefine queue;
  queue_count := 0;
  in_flight := 0;
  phase := IDLE;
  undefine victim;
  config := NO_ACTION;
  head_missed := false;
  stuck_edges := 0;
end;

-- ===========================================================================
-- Clock edges: controller choice, port requests and CONFIG arrival
-- ===========================================================================

-- An edge with no request stands for a suppressed emulation edge too. The
-- controller suppresses every emulation edge in [s+4, f].
ruleset request0 : Request; request1 : Request do
  rule "edge"
    ((request0 = 0 & request1 = 0) | !(stall & stall_age = STOP_EDGES - 1))
    & request0 <= NUM_PAGES + WRITTEN_PAGES & request1 <= NUM_PAGES + WRITTEN_PAGES
    & in_flight + request_count(request0) + request_count(request1) <= MAX_IN_FLIGHT
  ==>
  begin
    clock_edge(request0, request1);
  end;
end;

-- A CONFIG packet reaches the pending register between two edges
ruleset action : Action do
  rule "CONFIG arrives"
    WITH_CONFIG & action != NO_ACTION & config = NO_ACTION & phase != ACT
  ==>
  begin
    config := action;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "a page is in at most one way"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

-- The way being filled holds the new page's data before its tag is written
invariant "frames and board memory hold the last write"
  forall p : Page do
    (forall w : Way do
       (valid[w] & tag[w] = p & !(phase = TAGWRITE & w = victim))
       -> (frame[w] = performed[p] & (dirty[w] | board[p] = performed[p]))
     end)
    &
    ((exists w : Way do
        valid[w] & tag[w] = p & !(phase = TAGWRITE & w = victim)
      end)
     | board[p] = performed[p])
  end;

invariant "every captured write is done once the engine is idle"
  (queue_count = 0 & phase = IDLE & pipeline_empty())
  -> forall p : Page do performed[p] = reference[p] end;
