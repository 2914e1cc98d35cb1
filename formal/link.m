-- ---------------------------------------------------------------------------
-- link.m : board link messages with engine reset
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and protocol options
-- ===========================================================================

const
  NUM_PAGES              : 2;
  NUM_VALUES             : 3;
  DATA_BEATS             : 2;          -- 32 on the real link
  WIRE_DEPTH             : 2;          -- beats in flight each way

  -- Two rules that the model added to the link protocol. Setting one to
  -- false gives back its counterexample.
  BOARD_DROPS_CUT_PACKET : true;       -- board discards a packet cut by reset
  RESET_AFTER_SYNC       : true;       -- no reset before the SYNC came back

type
  Page      : 0..NUM_PAGES-1;
  Value     : 0..NUM_VALUES-1;
  BeatCount : 0..DATA_BEATS;
  Depth     : 0..WIRE_DEPTH;
  Slot      : 0..WIRE_DEPTH-1;
  Tag       : 0..1;

  Kind   : enum { SYNC, READ, WRITE, WRITEBACK, ACK, FILL, CONFIG, DATA };
  Action : enum { STATUS, FLUSH, INVALIDATE };

  -- One beat on the wire, or one packet waiting to be sent
  Beat : record
    kind   : Kind;
    page   : Page;                     -- READ, WRITE fetch page, FILL echo
    victim : Page;                     -- WRITE, WRITEBACK
    value  : Value;                    -- DATA, and the packet's data
    action : Action;                   -- CONFIG
    tag    : Tag;                      -- checker only, CONFIG and ACK
    stale  : boolean;                  -- FILL side: requested before a reset
  end;

  Wire : record
    count : Depth;
    beats : array [Slot] of Beat;
  end;

  Sender : record
    active      : boolean;
    header_sent : boolean;
    left        : BeatCount;
    packet      : Beat;
  end;

  Receiver : record
    in_data : boolean;                 -- inside a packet's data beats
    left    : BeatCount;
    accept  : boolean;                 -- engine: FILL matched; board: unused
    packet  : Beat;
  end;

var
  -- engine side
  engine_started : boolean;
  frame_valid    : boolean;
  frame_dirty    : boolean;
  frame_page     : Page;
  frame_value    : Value;
  fetch_busy     : boolean;
  fetch_page     : Page;
  config_pending : boolean;            -- one-entry pending register
  pending_action : Action;
  pending_tag    : Tag;
  ack_due        : boolean;            -- action done, ACK not yet sent
  ack_tag        : Tag;
  engine_tx      : Sender;
  engine_rx      : Receiver;

  -- wires
  outbound : Wire;
  inbound  : Wire;

  -- board side
  memory            : array [Page] of Value;
  board_rx          : Receiver;
  board_fetch_busy  : boolean;
  board_fetch_page  : Page;
  board_fetch_stale : boolean;
  board_config_busy : boolean;
  board_config_tag  : Tag;
  board_next_tag    : Tag;
  board_sync_due    : boolean;
  board_tx          : Sender;

  -- checker state
  latest         : array [Page] of Value;    -- undefined after a loss
  resets_enabled : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_sender(var s : Sender);
begin
  s.active := false;
  s.header_sent := false;
  s.left := 0;
  undefine s.packet;
end;

procedure clear_receiver(var r : Receiver);
begin
  r.in_data := false;
  r.left := 0;
  r.accept := false;
  undefine r.packet;
end;

procedure push(var w : Wire; b : Beat);
begin
  assert w.count < WIRE_DEPTH "wire overflow";
  w.beats[w.count] := b;
  w.count := w.count + 1;
end;

procedure pop(var w : Wire);
begin
  for i : Slot do
    if i < WIRE_DEPTH - 1 then
      w.beats[i] := w.beats[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.beats[WIRE_DEPTH - 1];
end;

procedure load(var s : Sender; b : Beat);
begin
  assert !s.active "sender busy";
  s.active := true;
  s.header_sent := false;
  s.left := 0;
  s.packet := b;
end;

function has_data(k : Kind) : boolean;
begin
  return k = WRITE | k = WRITEBACK | k = FILL;
end;

-- Sends the header, then the data beats of a packet
procedure send_beat(var s : Sender; var w : Wire);
var b : Beat;
begin
  if !s.header_sent then
    b := s.packet;
    if b.kind != WRITE & b.kind != WRITEBACK & b.kind != FILL then
      undefine b.value;
    end;
    push(w, b);
    s.header_sent := true;
    if has_data(s.packet.kind) then
      s.left := DATA_BEATS;
    else
      clear_sender(s);
    end;
  else
    undefine b;
    b.kind := DATA;
    b.value := s.packet.value;
    b.stale := s.packet.stale;
    push(w, b);
    s.left := s.left - 1;
    if s.left = 0 then
      clear_sender(s);
    end;
  end;
end;

function engine_quiet() : boolean;
begin
  return !fetch_busy & !config_pending & !ack_due;
end;

procedure clear_config_state();
begin
  config_pending := false;
  undefine pending_action;
  undefine pending_tag;
  ack_due := false;
  undefine ack_tag;
end;

-- ===========================================================================
-- Start state: engine just out of reset, board idle
-- ===========================================================================

startstate "power up"
var b : Beat;
begin
  engine_started := false;
  frame_valid := false;
  frame_dirty := false;
  undefine frame_page;
  undefine frame_value;
  fetch_busy := false;
  undefine fetch_page;
  clear_config_state();
  clear_sender(engine_tx);
  clear_receiver(engine_rx);
  undefine b;
  b.kind := SYNC;
  b.stale := false;
  load(engine_tx, b);

  outbound.count := 0;
  undefine outbound.beats;
  inbound.count := 0;
  undefine inbound.beats;

  for p : Page do
    memory[p] := 0;
    latest[p] := 0;
  end;
  clear_receiver(board_rx);
  board_fetch_busy := false;
  undefine board_fetch_page;
  board_fetch_stale := false;
  board_config_busy := false;
  undefine board_config_tag;
  board_next_tag := 0;
  board_sync_due := false;
  clear_sender(board_tx);

  resets_enabled := true;
end;

-- ===========================================================================
-- Engine: emulation accesses
-- ===========================================================================

rule "engine write hit"
  engine_started & frame_valid & !ack_due
==>
begin
  frame_value := (frame_value + 1) % NUM_VALUES;
  frame_dirty := true;
  latest[frame_page] := frame_value;
end;

ruleset p : Page do
  rule "engine miss"
    engine_started & !fetch_busy & !ack_due & !engine_tx.active
    & !(frame_valid & frame_page = p)
  ==>
  var b : Beat;
  begin
    undefine b;
    b.page := p;
    b.stale := false;
    if frame_valid & frame_dirty then
      b.kind := WRITE;
      b.victim := frame_page;
      b.value := frame_value;
    else
      b.kind := READ;
    end;
    load(engine_tx, b);
    frame_valid := false;
    frame_dirty := false;
    undefine frame_page;
    undefine frame_value;
    fetch_busy := true;
    fetch_page := p;
  end;
end;

-- ===========================================================================
-- Engine: configuration actions
-- ===========================================================================

rule "engine runs CONFIG"
  config_pending & !ack_due & !fetch_busy & !engine_tx.active
==>
var b : Beat;
begin
  switch pending_action
  case FLUSH:
    if frame_valid & frame_dirty then
      undefine b;
      b.kind := WRITEBACK;
      b.victim := frame_page;
      b.value := frame_value;
      b.stale := false;
      load(engine_tx, b);
    end;
    frame_valid := false;
    frame_dirty := false;
    undefine frame_page;
    undefine frame_value;
  case INVALIDATE:
    if frame_valid & frame_dirty then
      undefine latest[frame_page];
    end;
    frame_valid := false;
    frame_dirty := false;
    undefine frame_page;
    undefine frame_value;
  case STATUS:
  end;
  ack_due := true;
  ack_tag := pending_tag;
  config_pending := false;
  undefine pending_action;
  undefine pending_tag;
end;

rule "engine sends ACK"
  ack_due & !engine_tx.active
==>
var b : Beat;
begin
  undefine b;
  b.kind := ACK;
  b.tag := ack_tag;
  b.stale := false;
  load(engine_tx, b);
  ack_due := false;
  undefine ack_tag;
end;

-- ===========================================================================
-- Engine: link transmit and receive
-- ===========================================================================

rule "engine sends beat"
  engine_tx.active & outbound.count < WIRE_DEPTH
==>
begin
  send_beat(engine_tx, outbound);
end;

rule "engine takes beat"
  inbound.count > 0
==>
var b : Beat;
begin
  b := inbound.beats[0];
  pop(inbound);

  if engine_rx.in_data then
    assert b.kind = DATA "engine: header inside a FILL";
    engine_rx.left := engine_rx.left - 1;
    if engine_rx.left = 0 then
      if engine_rx.accept then
        assert !b.stale "engine: FILL from before a reset accepted";
        assert fetch_busy & fetch_page = engine_rx.packet.page "engine: FILL without fetch";
        if isundefined(latest[fetch_page]) then
          latest[fetch_page] := b.value;
        end;
        assert b.value = latest[fetch_page] "engine: FILL data is not the last write";
        frame_valid := true;
        frame_dirty := false;
        frame_page := fetch_page;
        frame_value := b.value;
        fetch_busy := false;
        undefine fetch_page;
      end;
      clear_receiver(engine_rx);
    end;
  else
    switch b.kind
    case DATA:
      error "engine: data beat where a header was due";
    case SYNC:
      assert !engine_started "engine: SYNC after the link started";
      engine_started := true;
    case FILL:
      engine_rx.in_data := true;
      engine_rx.left := DATA_BEATS;
      engine_rx.packet := b;
      engine_rx.accept := engine_started & fetch_busy & fetch_page = b.page;
    case CONFIG:
      if engine_started then
        -- a CONFIG that finds the pending register full is dropped
        assert !config_pending "engine: CONFIG dropped, pending register full";
        config_pending := true;
        pending_action := b.action;
        pending_tag := b.tag;
      end;
    else
      error "engine: board sent an engine packet";
    end;
  end;
end;

-- ===========================================================================
-- Engine reset, at any point
-- ===========================================================================

rule "engine reset"
  resets_enabled & (engine_started | !RESET_AFTER_SYNC)
==>
var b : Beat;
begin
  -- dirty data that never reached the board is lost
  if frame_valid & frame_dirty then
    undefine latest[frame_page];
  end;
  if engine_tx.active & (engine_tx.packet.kind = WRITE | engine_tx.packet.kind = WRITEBACK) then
    undefine latest[engine_tx.packet.victim];
  end;

  -- every answer to a request sent so far is stale
  for i : Slot do
    if i < outbound.count then
      outbound.beats[i].stale := true;
    end;
    if i < inbound.count then
      inbound.beats[i].stale := true;
    end;
  end;
  if board_rx.in_data then
    board_rx.packet.stale := true;
  end;
  board_fetch_stale := true;
  if board_tx.active then
    board_tx.packet.stale := true;
  end;

  -- The link controller is reset with the engine. It drops the rest of an
  -- inbound packet cut by the reset, and the rest of the outbound one.
  if engine_rx.in_data then
    engine_rx.accept := false;
  else
    clear_receiver(engine_rx);
  end;
  clear_sender(engine_tx);

  engine_started := false;
  frame_valid := false;
  frame_dirty := false;
  undefine frame_page;
  undefine frame_value;
  fetch_busy := false;
  undefine fetch_page;
  clear_config_state();

  undefine b;
  b.kind := SYNC;
  b.stale := false;
  load(engine_tx, b);
end;

-- Resets stop for good, so that progress is checked without their help
rule "no more resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- ===========================================================================
-- Board
-- ===========================================================================

rule "board takes beat"
  outbound.count > 0
==>
var b : Beat;
begin
  b := outbound.beats[0];
  pop(outbound);

  if board_rx.in_data & b.kind != DATA then
    assert BOARD_DROPS_CUT_PACKET "board: header inside a WRITE or WRITEBACK";
    clear_receiver(board_rx);
  end;

  if board_rx.in_data then
    board_rx.left := board_rx.left - 1;
    if board_rx.left = 0 then
      -- the victim is stored whole, before the fetch is served
      memory[board_rx.packet.victim] := b.value;
      if board_rx.packet.kind = WRITE then
        assert !board_fetch_busy "board: second fetch outstanding";
        board_fetch_busy := true;
        board_fetch_page := board_rx.packet.page;
        board_fetch_stale := b.stale;
      end;
      clear_receiver(board_rx);
    end;
  else
    switch b.kind
    case DATA:
      error "board: data beat where a header was due";
    case SYNC:
      board_fetch_busy := false;
      undefine board_fetch_page;
      board_fetch_stale := false;
      board_config_busy := false;
      undefine board_config_tag;
      board_sync_due := true;
    case READ:
      assert !board_fetch_busy "board: second fetch outstanding";
      board_fetch_busy := true;
      board_fetch_page := b.page;
      board_fetch_stale := b.stale;
    case WRITE, WRITEBACK:
      board_rx.in_data := true;
      board_rx.left := DATA_BEATS;
      board_rx.packet := b;
    case ACK:
      assert board_config_busy "board: ACK with no CONFIG outstanding";
      assert board_config_tag = b.tag "board: ACK answers an older CONFIG";
      board_config_busy := false;
      undefine board_config_tag;
    else
      error "board: engine sent a board packet";
    end;
  end;
end;

rule "board answers SYNC"
  board_sync_due & !board_tx.active
==>
var b : Beat;
begin
  undefine b;
  b.kind := SYNC;
  b.stale := false;
  load(board_tx, b);
  board_sync_due := false;
end;

rule "board serves fetch"
  board_fetch_busy & !board_tx.active & !board_sync_due
==>
var b : Beat;
begin
  undefine b;
  b.kind := FILL;
  b.page := board_fetch_page;
  b.value := memory[board_fetch_page];
  b.stale := board_fetch_stale;
  load(board_tx, b);
  board_fetch_busy := false;
  undefine board_fetch_page;
  board_fetch_stale := false;
end;

ruleset a : Action do
  rule "board sends CONFIG"
    !board_config_busy & !board_tx.active & !board_sync_due
  ==>
  var b : Beat;
  begin
    undefine b;
    b.kind := CONFIG;
    b.action := a;
    b.tag := board_next_tag;
    b.stale := false;
    load(board_tx, b);
    board_config_busy := true;
    board_config_tag := board_next_tag;
    board_next_tag := 1 - board_next_tag;
  end;
end;

rule "board sends beat"
  board_tx.active & inbound.count < WIRE_DEPTH
==>
begin
  send_beat(board_tx, inbound);
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "frame holds the last write"
  frame_valid -> (isundefined(latest[frame_page]) | frame_value = latest[frame_page]);

-- From every state the link can finish its work and fall quiet
liveness "link settles"
  engine_started & engine_quiet() & !engine_tx.active & !engine_rx.in_data
  & outbound.count = 0 & inbound.count = 0
  & !board_rx.in_data & !board_fetch_busy & !board_config_busy
  & !board_sync_due & !board_tx.active;
