-- sizes
const
  NBUF: 2;
  NSLOT: 2;
  NGRID: 2;
  NENGINE: 2;
  FIFO_DEPTH: 1;
  RESULTS: 2;

  -- pacing: a frame or junk run starts only while fewer sequence numbers
  -- than this wait for their results, frame starts in the FIFO included
  PACE: 4;

  SPAN: 7;
  QUEUE: 6;
  COUNT_MAX: 6;

  -- domains that can be reset
  INGRESS_RESETS: true;
  CORE_RESETS: true;
  ENGINE_RESETS: true;

  -- a reset either stays asserted for a while or is a pulse, and a run
  -- holds a limited number of them
  HELD_RESETS: true;
  RESET_BUDGET: 2;

  -- earlier rules, kept so that the model can show their failures
  TABLE_BY_SEQUENCE: false;
  MERGE_AS_WRITTEN: false;
  OPEN_FRAME_IN_RECEIVER: false;
  FRAMER_KEEPS_ALIGNMENT: false;
  SEPARATE_ENGINE_FLUSHES: false;
  FLUSH_AT_ONCE: false;

  -- every frame fails its CRC, so that only errors reach the queue
  ERRORS_ONLY: false;

  NORMAL: 0;
  HEADER_ERROR: 1;
  CRC_ERROR: 2;
  TRUNCATED: 3;
  REFUSED: 5;
  LOST: 6;
  JUNK: 7;

type
  buffer_t: 0..NBUF-1;
  slot_t: 0..NSLOT-1;
  grid_t: 0..NGRID-1;
  engine_t: 0..NENGINE-1;
  -- a report tag is reduced to one mark: at most one frame of a run
  -- carries it, and every check compares marks
  tag_t: boolean;
  seq_t: 0..SPAN-1;
  next_t: 0..SPAN;
  count_t: 1..COUNT_MAX;
  status_t: 0..7;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  queue_count_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;
  result_count_t: 0..RESULTS;
  result_index_t: 0..RESULTS-1;

  -- flush of a FIFO pair: requested by the core side, by the far side,
  -- or cleared on both sides and waiting for the acknowledge
  flush_t: enum { OPEN, FROM_CORE, FROM_FAR, CLEARED };

  -- the payload words of a frame are one word, and the CRC word carries
  -- the frame's data mark
  word_kind_t: enum { W_SYNC, W_HDR_OK, W_HDR_BAD, W_EOF_GOOD, W_EOF_BAD, W_JUNK };
  word_t: record
    kind: word_kind_t;
    tag: tag_t;
  end;

  sender_t: enum { S_IDLE, S_HEADER, S_PAYLOAD };
  receive_t: enum { R_IDLE, R_HEADER, R_PAYLOAD, R_SKIP };

  open_t: record
    active: boolean;
    seq: seq_t;
    accepted: boolean;
    lost: boolean;
    tag_valid: boolean;
    tag: tag_t;
    buffer: buffer_t;
    slot: slot_t;
  end;

  buffer_state_t: enum { B_FREE, B_FILL, B_READY };
  buffer_rec_t: record
    state: buffer_state_t;
    slot: slot_t;
    data: tag_t;
  end;

  slot_state_t: enum { T_FREE, T_RECEIVE, T_WAIT, T_GRID, T_FILLING, T_FULL, T_LOST };
  slot_rec_t: record
    state: slot_state_t;
    owner: tag_t;
    list: tag_t;
  end;

  transform_state_t: enum { X_IDLE, X_WRITE, X_WRITTEN };
  transform_t: record
    state: transform_state_t;
    slot: slot_t;
    data: tag_t;
  end;

  stream_kind_t: enum { FIRST, LAST };
  stream_word_t: record
    kind: stream_kind_t;
    slot: slot_t;
    data: tag_t;
  end;
  stream_t: record
    count: fifo_count_t;
    word: array[fifo_index_t] of stream_word_t;
  end;

  grid_state_t: enum { P_FREE, P_FILL, P_FULL, P_BUSY };
  grid_rec_t: record
    state: grid_state_t;
    slot: slot_t;
    data: tag_t;
  end;

  engine_state_t: enum { E_IDLE, E_BUSY, E_SENDING };
  engine_rec_t: record
    state: engine_state_t;
    grid: grid_t;
    slot: slot_t;
    data: tag_t;
  end;

  entry_kind_t: enum { K_REPORT, K_ERROR };
  entry_t: record
    kind: entry_kind_t;
    seq: seq_t;
    count: count_t;
    status: status_t;
    tag_valid: boolean;
    tag: tag_t;
    slot: slot_t;
  end;

  result_t: record
    seq: seq_t;
    count: count_t;
    status: status_t;
    tag_valid: boolean;
    tag: tag_t;
    data: tag_t;
  end;

  expect_t: record
    tagged: boolean;
    tag: tag_t;
  end;

var
  -- environment
  quiet: boolean;
  ingress_reset: boolean;
  core_reset: boolean;
  engine_reset: boolean;
  resets_left: 0..RESET_BUDGET;

  -- sender and framer (rx_clk)
  sender: sender_t;
  sender_tag: tag_t;
  mark_used: boolean;
  hunting: boolean;

  -- ingress close: the framer has stopped at the cut and the receiver
  -- still takes the words in the elastic FIFO
  closing: boolean;

  -- elastic FIFO
  ingress_flush: flush_t;
  ingress_count: fifo_count_t;
  ingress_word: array[fifo_index_t] of word_t;

  -- sequence block, cleared by the board reset only
  next_seq: next_t;
  open: open_t;
  queue: array[queue_index_t] of entry_t;
  queued: queue_count_t;
  issued: queue_count_t;
  slot_base: slot_t;

  -- core domain
  receive: receive_t;
  buffers: array[buffer_t] of buffer_rec_t;
  slots: array[slot_t] of slot_rec_t;
  transform: transform_t;
  list_active: boolean;
  list_slot: slot_t;
  results: array[result_index_t] of result_t;
  result_count: result_count_t;

  -- engine FIFO pair
  engine_flush: flush_t;
  grid_flush_seen: boolean;
  list_flush_seen: boolean;
  grid_fifo: stream_t;
  list_fifo: stream_t;

  -- engine domain
  grids: array[grid_t] of grid_rec_t;
  fill_active: boolean;
  fill_grid: grid_t;
  engines: array[engine_t] of engine_rec_t;

  -- what each sequence number must yield, relative to the next result
  expect: array[seq_t] of expect_t;

-- sequence queue
function like_untagged(e: entry_t; n: entry_t): boolean;
begin
  return e.kind = K_ERROR & n.kind = K_ERROR & !e.tag_valid & !n.tag_valid;
end;

-- with marks the model cannot tell consecutive tags, so it never merges
-- two tagged errors
function like_tagged(e: entry_t; n: entry_t): boolean;
begin
  return false;
end;

procedure merge(e: entry_t; clear_tag: boolean);
begin
  assert queue[queued - 1].count + e.count <= COUNT_MAX "merged count overflow";
  queue[queued - 1].count := queue[queued - 1].count + e.count;
  if clear_tag then
    queue[queued - 1].tag_valid := false;
    undefine queue[queued - 1].tag;
  end;
end;

procedure push(e: entry_t);
var newest_open: boolean;
begin
  newest_open := queued > issued;

  if MERGE_AS_WRITTEN then
    if queued < QUEUE then
      queue[queued] := e;
      queued := queued + 1;
    elsif newest_open & queue[queued - 1].kind = K_ERROR & e.kind = K_ERROR then
      merge(e, !(like_untagged(e, queue[queued - 1]) | like_tagged(e, queue[queued - 1])));
    else
      error "sequence queue full with nothing to merge into";
    end;
    return;
  end;

  -- untagged errors merge at once, tagged ones only into a full queue
  if newest_open & like_untagged(e, queue[queued - 1]) then
    merge(e, false);
  elsif queued = QUEUE & newest_open & like_tagged(e, queue[queued - 1]) then
    merge(e, false);
  elsif queued < QUEUE then
    queue[queued] := e;
    queued := queued + 1;
  else
    error "sequence queue overflow";
  end;
end;

procedure push_error(seq: seq_t; status: status_t; tag_valid: boolean; tag: tag_t);
var e: entry_t;
begin
  undefine e;
  e.kind := K_ERROR;
  e.seq := seq;
  e.count := 1;
  e.status := status;
  e.tag_valid := tag_valid;
  if tag_valid then
    e.tag := tag;
  end;
  push(e);
end;

-- receiver
procedure open_frame();
var buffer_found: boolean; slot_found: boolean; b: buffer_t; s: slot_t; busy: 0..NSLOT;
begin
  assert next_seq < SPAN "sequence span too small";
  undefine open;
  open.active := true;
  open.seq := next_seq;
  open.tag_valid := false;
  next_seq := next_seq + 1;

  undefine expect[open.seq];
  expect[open.seq].tagged := false;

  buffer_found := false;
  for i: buffer_t do
    if !buffer_found & buffers[i].state = B_FREE then
      buffer_found := true;
      b := i;
    end;
  end;

  slot_found := false;
  if TABLE_BY_SEQUENCE then
    busy := 0;
    for i: slot_t do
      if slots[i].state != T_FREE then
        busy := busy + 1;
      end;
    end;
    if busy < NSLOT then
      slot_found := true;
      s := (slot_base + open.seq) % NSLOT;
    end;
  else
    for i: slot_t do
      if !slot_found & slots[i].state = T_FREE then
        slot_found := true;
        s := i;
      end;
    end;
  end;

  -- a frame that opens while the core is in reset takes no buffer half
  open.lost := core_reset & !FLUSH_AT_ONCE;
  open.accepted := buffer_found & slot_found & !open.lost;
  if open.accepted then
    assert slots[s].state = T_FREE "reorder table entry shared by two reports";
    open.buffer := b;
    open.slot := s;
    buffers[b].state := B_FILL;
    buffers[b].slot := s;
    slots[s].state := T_RECEIVE;
  end;
  receive := R_HEADER;
end;

procedure close_frame(status: status_t);
var outcome: status_t;
begin
  outcome := status;
  if open.accepted then
    undefine buffers[open.buffer];
    buffers[open.buffer].state := B_FREE;
    undefine slots[open.slot];
    slots[open.slot].state := T_FREE;
  elsif open.lost then
    outcome := LOST;
  else
    outcome := REFUSED;
  end;
  if open.tag_valid then
    push_error(open.seq, outcome, true, open.tag);
  else
    push_error(open.seq, outcome, false, false);
  end;
  undefine open;
  open.active := false;
end;

procedure receive_stop();
begin
  switch receive
  case R_HEADER, R_PAYLOAD:
    close_frame(TRUNCATED);
  else
  end;
  receive := R_IDLE;
end;

procedure receive_word(w: word_t);
var e: entry_t;
begin
  -- a sync word ends an open frame and starts the next
  if w.kind = W_SYNC then
    switch receive
    case R_HEADER, R_PAYLOAD:
      close_frame(TRUNCATED);
    else
    end;
    open_frame();
    return;
  end;

  switch receive
  case R_IDLE:
    if w.kind = W_JUNK then
      assert next_seq < SPAN "sequence span too small";
      undefine expect[next_seq];
      expect[next_seq].tagged := false;
      push_error(next_seq, JUNK, false, false);
      next_seq := next_seq + 1;
    else
      error "receiver idle: unexpected word";
    end;

  case R_HEADER:
    if w.kind = W_HDR_OK then
      open.tag_valid := true;
      open.tag := w.tag;
      expect[open.seq].tagged := true;
      expect[open.seq].tag := w.tag;
      if open.lost then
        close_frame(LOST);
        receive := R_SKIP;
      elsif open.accepted then
        slots[open.slot].owner := w.tag;
        receive := R_PAYLOAD;
      else
        close_frame(REFUSED);
        receive := R_SKIP;
      end;
    elsif w.kind = W_HDR_BAD then
      close_frame(HEADER_ERROR);
      receive := R_IDLE;
    else
      error "receiver header: unexpected word";
    end;

  case R_PAYLOAD:
    if w.kind = W_EOF_GOOD then
      buffers[open.buffer].data := w.tag;
      buffers[open.buffer].state := B_READY;
      slots[open.slot].state := T_WAIT;
      undefine e;
      e.kind := K_REPORT;
      e.seq := open.seq;
      e.count := 1;
      e.tag_valid := true;
      e.tag := open.tag;
      e.slot := open.slot;
      push(e);
      undefine open;
      open.active := false;
      receive := R_IDLE;
    elsif w.kind = W_EOF_BAD then
      close_frame(CRC_ERROR);
      receive := R_IDLE;
    else
      error "receiver payload: unexpected word";
    end;

  -- the rest of a frame that was closed at its header or by a core reset
  case R_SKIP:
    if w.kind = W_EOF_GOOD | w.kind = W_EOF_BAD | w.kind = W_HDR_BAD then
      receive := R_IDLE;
    elsif w.kind != W_HDR_OK then
      error "skipped frame: unexpected word";
    end;
  end;
end;

-- FIFO helpers
procedure send_word(kind: word_kind_t; tag: tag_t);
begin
  -- a word the framer cannot pass on is lost
  if !ingress_reset & !hunting & !closing & (ingress_flush = OPEN | ingress_flush = FROM_CORE) then
    ingress_word[ingress_count].kind := kind;
    if kind = W_HDR_OK | kind = W_EOF_GOOD then
      ingress_word[ingress_count].tag := tag;
    end;
    ingress_count := ingress_count + 1;
  end;
end;

-- the framer_keeps_alignment configuration also flushes frame starts, and
-- skips this check so that its own failure shows
procedure clear_ingress();
begin
  for i: fifo_index_t do
    if i < ingress_count & !FRAMER_KEEPS_ALIGNMENT then
      assert ingress_word[i].kind != W_SYNC & ingress_word[i].kind != W_JUNK
        "frame start without a sequence number";
    end;
  end;
  ingress_count := 0;
  undefine ingress_word;
end;

procedure pop_ingress();
begin
  for i: fifo_index_t do
    if i < FIFO_DEPTH - 1 then
      ingress_word[i] := ingress_word[i + 1];
    end;
  end;
  undefine ingress_word[FIFO_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

procedure push_stream(var f: stream_t; kind: stream_kind_t; slot: slot_t; data: tag_t);
begin
  f.word[f.count].kind := kind;
  if kind = FIRST then
    f.word[f.count].slot := slot;
    f.word[f.count].data := data;
  end;
  f.count := f.count + 1;
end;

procedure pop_stream(var f: stream_t);
begin
  for i: fifo_index_t do
    if i < FIFO_DEPTH - 1 then
      f.word[i] := f.word[i + 1];
    end;
  end;
  undefine f.word[FIFO_DEPTH - 1];
  f.count := f.count - 1;
end;

procedure clear_engine_fifos();
begin
  undefine grid_fifo;
  grid_fifo.count := 0;
  undefine list_fifo;
  list_fifo.count := 0;
end;

procedure clear_engine_domain();
begin
  for g: grid_t do
    undefine grids[g];
    grids[g].state := P_FREE;
  end;
  for e: engine_t do
    undefine engines[e];
    engines[e].state := E_IDLE;
  end;
  fill_active := false;
  undefine fill_grid;
end;

-- the core side loses every report whose grid has started and whose
-- pair list has not come back in full
procedure core_sees_engine_flush();
begin
  clear_engine_fifos();
  for s: slot_t do
    if slots[s].state = T_GRID | slots[s].state = T_FILLING then
      slots[s].state := T_LOST;
      undefine slots[s].list;
    end;
  end;
  list_active := false;
  undefine list_slot;
  if transform.state = X_WRITTEN then
    undefine transform;
    transform.state := X_IDLE;
  end;
end;

function in_flight(): 0..SPAN + FIFO_DEPTH;
var n: 0..SPAN + FIFO_DEPTH;
begin
  n := next_seq;
  for i: fifo_index_t do
    if i < ingress_count then
      if ingress_word[i].kind = W_SYNC | ingress_word[i].kind = W_JUNK then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a result leaves: check it against what its sequence numbers must
-- yield, then count every sequence number from the next one
procedure check_result(r: result_t);
begin
  assert r.seq = 0 "result out of sequence order";
  assert r.count <= next_seq "result for a sequence number not given";
  for i: seq_t do
    if i < r.count then
      if r.tag_valid then
        assert expect[i].tagged "tag on a report whose header was not seen";
        assert expect[i].tag = r.tag "result tag differs from the report tag";
      else
        assert !expect[i].tagged "merged error hides the tag of a failed report";
      end;
    end;
  end;
  if r.status = NORMAL then
    assert r.count = 1 & r.tag_valid "normal result without its own tag";
    assert r.data = r.tag "result carries the pair list of another report";
  end;
end;

procedure rebase(c: count_t);
begin
  next_seq := next_seq - c;
  if open.active then
    open.seq := open.seq - c;
  end;
  for i: queue_index_t do
    if i < queued then
      queue[i].seq := queue[i].seq - c;
    end;
  end;
  for i: result_index_t do
    if i < result_count then
      results[i].seq := results[i].seq - c;
    end;
  end;
  for i: seq_t do
    if i + c < SPAN then
      expect[i] := expect[i + c];
    else
      undefine expect[i];
    end;
  end;
  if TABLE_BY_SEQUENCE then
    slot_base := (slot_base + c) % NSLOT;
  end;
end;

startstate
begin
  undefine ingress_word;
  undefine open;
  undefine queue;
  undefine buffers;
  undefine slots;
  undefine transform;
  undefine list_slot;
  undefine results;
  undefine grid_fifo;
  undefine list_fifo;
  undefine grids;
  undefine fill_grid;
  undefine engines;
  undefine expect;

  quiet := false;
  ingress_reset := false;
  core_reset := false;
  engine_reset := false;
  resets_left := RESET_BUDGET;
  sender := S_IDLE;
  undefine sender_tag;
  mark_used := false;
  hunting := false;
  closing := false;
  ingress_flush := OPEN;
  ingress_count := 0;
  next_seq := 0;
  open.active := false;
  queued := 0;
  issued := 0;
  slot_base := 0;
  receive := R_IDLE;
  for b: buffer_t do
    buffers[b].state := B_FREE;
  end;
  for s: slot_t do
    slots[s].state := T_FREE;
  end;
  transform.state := X_IDLE;
  list_active := false;
  result_count := 0;
  engine_flush := OPEN;
  grid_flush_seen := false;
  list_flush_seen := false;
  grid_fifo.count := 0;
  list_fifo.count := 0;
  clear_engine_domain();
end;

-- sender
function ingress_room(): boolean;
begin
  return ingress_count < FIFO_DEPTH;
end;

ruleset mark: boolean do
  rule "sender sync"
    !quiet & ingress_room() & in_flight() < PACE & !(mark & mark_used)
  ==>
  begin
    sender_tag := mark;
    if mark then
      mark_used := true;
    end;
    send_word(W_SYNC, sender_tag);
    sender := S_HEADER;
  end;
end;

rule "sender junk"
  !quiet & sender = S_IDLE & ingress_room() & in_flight() < PACE
==>
begin
  send_word(W_JUNK, false);
end;

rule "sender header good"
  sender = S_HEADER & ingress_room()
==>
begin
  send_word(W_HDR_OK, sender_tag);
  sender := S_PAYLOAD;
end;

rule "sender header bad"
  sender = S_HEADER & ingress_room()
==>
begin
  send_word(W_HDR_BAD, false);
  undefine sender_tag;
  sender := S_IDLE;
end;

rule "sender crc good"
  !ERRORS_ONLY & sender = S_PAYLOAD & ingress_room()
==>
begin
  send_word(W_EOF_GOOD, sender_tag);
  undefine sender_tag;
  sender := S_IDLE;
end;

rule "sender crc bad"
  sender = S_PAYLOAD & ingress_room()
==>
begin
  send_word(W_EOF_BAD, false);
  undefine sender_tag;
  sender := S_IDLE;
end;

-- framer realigns on an idle word after every flush
rule "framer aligned"
  hunting & !ingress_reset & ingress_flush = OPEN & sender = S_IDLE
==>
begin
  hunting := false;
end;

-- resets
rule "ingress reset"
  INGRESS_RESETS & !quiet & !ingress_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ingress_reset := true;
  if FLUSH_AT_ONCE then
    hunting := true;
    switch ingress_flush
    case OPEN:
      ingress_flush := FROM_FAR;
    case FROM_CORE:
      clear_ingress();
      ingress_flush := CLEARED;
    else
    end;
  elsif !hunting then
    closing := true;
  end;

  if !HELD_RESETS then
    ingress_reset := false;
  end;
end;

rule "ingress reset release"
  ingress_reset
==>
begin
  ingress_reset := false;
end;

rule "core reset"
  CORE_RESETS & !quiet & !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;

  -- sequence block keeps every sequence number and its tag. a frame
  -- without its header stays open for it and gives up its buffer half.
  if open.active & OPEN_FRAME_IN_RECEIVER then
    undefine open;
    open.active := false;
    receive := R_SKIP;
  elsif open.active & (open.tag_valid | FLUSH_AT_ONCE) then
    if open.tag_valid then
      push_error(open.seq, LOST, true, open.tag);
    else
      push_error(open.seq, LOST, false, false);
    end;
    undefine open;
    open.active := false;
    receive := R_SKIP;
  elsif open.active then
    open.lost := true;
    open.accepted := false;
    undefine open.buffer;
    undefine open.slot;
  end;
  for i: queue_index_t do
    if i < queued then
      if queue[i].kind = K_REPORT then
        queue[i].kind := K_ERROR;
        queue[i].status := LOST;
        undefine queue[i].slot;
      end;
    end;
  end;
  issued := 0;

  -- core domain
  if FLUSH_AT_ONCE then
    receive := R_IDLE;
  end;
  for b: buffer_t do
    undefine buffers[b];
    buffers[b].state := B_FREE;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := T_FREE;
  end;
  undefine transform;
  transform.state := X_IDLE;
  list_active := false;
  undefine list_slot;
  undefine results;
  result_count := 0;

  -- flush requests
  if FLUSH_AT_ONCE then
    switch ingress_flush
    case OPEN:
      ingress_flush := FROM_CORE;
    case FROM_FAR:
      clear_ingress();
      ingress_flush := CLEARED;
    else
    end;
  elsif !hunting then
    closing := true;
  end;
  switch engine_flush
  case OPEN:
    engine_flush := FROM_CORE;
  case FROM_FAR:
    clear_engine_fifos();
    engine_flush := CLEARED;
  else
  end;
  grid_flush_seen := false;
  list_flush_seen := false;

  if !HELD_RESETS then
    core_reset := false;
  end;
end;

rule "core reset release"
  core_reset
==>
begin
  core_reset := false;
end;

rule "engine reset"
  ENGINE_RESETS & !quiet & !engine_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  engine_reset := true;
  clear_engine_domain();
  switch engine_flush
  case OPEN:
    engine_flush := FROM_FAR;
  case FROM_CORE:
    clear_engine_fifos();
    engine_flush := CLEARED;
  else
  end;

  if !HELD_RESETS then
    engine_reset := false;
  end;
end;

rule "engine reset release"
  engine_reset
==>
begin
  engine_reset := false;
end;

-- paired flush of the elastic FIFO
rule "ingress sees core flush"
  ingress_flush = FROM_CORE & !ingress_reset
==>
begin
  clear_ingress();
  hunting := !FRAMER_KEEPS_ALIGNMENT;
  ingress_flush := CLEARED;
end;

rule "core sees ingress flush"
  ingress_flush = FROM_FAR & !core_reset
==>
begin
  clear_ingress();
  receive_stop();
  ingress_flush := CLEARED;
end;

rule "ingress flush acknowledge"
  ingress_flush = CLEARED & !ingress_reset & !core_reset
==>
begin
  ingress_flush := OPEN;
end;

-- the close ends with a STOP word once the receiver has taken every word
-- before the cut, and the ingress reset then flushes the empty FIFO
rule "close end"
  closing & ingress_count = 0 & ingress_flush = OPEN
==>
begin
  receive_stop();
  closing := false;
  hunting := true;
  ingress_flush := CLEARED;
end;

-- paired flush of the grid and pair-list FIFOs
rule "engine sees core flush"
  engine_flush = FROM_CORE & !engine_reset
==>
begin
  clear_engine_fifos();
  clear_engine_domain();
  engine_flush := CLEARED;
end;

rule "core sees engine flush"
  engine_flush = FROM_FAR & !core_reset & !SEPARATE_ENGINE_FLUSHES
==>
begin
  core_sees_engine_flush();
  engine_flush := CLEARED;
end;

-- the earlier rule: each engine-side FIFO flush reaches the core on its
-- own, and slots are marked lost when the grid FIFO flush arrives
rule "core sees grid flush"
  engine_flush = FROM_FAR & !core_reset & SEPARATE_ENGINE_FLUSHES & !grid_flush_seen
==>
begin
  undefine grid_fifo;
  grid_fifo.count := 0;
  for s: slot_t do
    if slots[s].state = T_GRID | slots[s].state = T_FILLING then
      slots[s].state := T_LOST;
      undefine slots[s].list;
    end;
  end;
  if transform.state = X_WRITTEN then
    undefine transform;
    transform.state := X_IDLE;
  end;
  grid_flush_seen := true;
  if list_flush_seen then
    grid_flush_seen := false;
    list_flush_seen := false;
    engine_flush := CLEARED;
  end;
end;

rule "core sees pair-list flush"
  engine_flush = FROM_FAR & !core_reset & SEPARATE_ENGINE_FLUSHES & !list_flush_seen
==>
begin
  undefine list_fifo;
  list_fifo.count := 0;
  list_active := false;
  undefine list_slot;
  list_flush_seen := true;
  if grid_flush_seen then
    grid_flush_seen := false;
    list_flush_seen := false;
    engine_flush := CLEARED;
  end;
end;

rule "engine flush acknowledge"
  engine_flush = CLEARED & !engine_reset & !core_reset
==>
begin
  engine_flush := OPEN;
end;

-- receiver
rule "receive word"
  (!core_reset | !FLUSH_AT_ONCE) & (ingress_flush = OPEN | ingress_flush = FROM_FAR) & ingress_count > 0
==>
var w: word_t;
begin
  w := ingress_word[0];
  pop_ingress();
  receive_word(w);
end;

-- transforms
ruleset b: buffer_t do
  rule "transform take"
    !core_reset & transform.state = X_IDLE & buffers[b].state = B_READY
  ==>
  begin
    assert slots[buffers[b].slot].state = T_WAIT "buffer of a report that is not waiting";
    transform.state := X_WRITE;
    transform.slot := buffers[b].slot;
    transform.data := buffers[b].data;
    undefine buffers[b];
    buffers[b].state := B_FREE;
  end;
end;

function core_engine_port(): boolean;
begin
  return !core_reset & (engine_flush = OPEN | engine_flush = FROM_FAR);
end;

function core_grid_port(): boolean;
begin
  return core_engine_port() & !grid_flush_seen;
end;

function core_list_port(): boolean;
begin
  return core_engine_port() & !list_flush_seen;
end;

function engine_core_port(): boolean;
begin
  return !engine_reset & (engine_flush = OPEN | engine_flush = FROM_CORE);
end;

rule "transform first grid word"
  transform.state = X_WRITE & core_grid_port() & grid_fifo.count < FIFO_DEPTH
==>
begin
  assert slots[transform.slot].state = T_WAIT "grid for a report that is not waiting";
  push_stream(grid_fifo, FIRST, transform.slot, transform.data);
  slots[transform.slot].state := T_GRID;
  transform.state := X_WRITTEN;
end;

rule "transform last grid word"
  transform.state = X_WRITTEN & core_grid_port() & grid_fifo.count < FIFO_DEPTH
==>
begin
  push_stream(grid_fifo, LAST, 0, false);
  undefine transform;
  transform.state := X_IDLE;
end;

-- grid pool
rule "pool first grid word"
  engine_core_port() & grid_fifo.count > 0 & grid_fifo.word[0].kind = FIRST
  & (fill_active | exists g: grid_t do grids[g].state = P_FREE endexists)
==>
var found: boolean;
begin
  if fill_active then
    error "pool: first grid word while a grid is filling";
  end;
  found := false;
  for g: grid_t do
    if !found & grids[g].state = P_FREE then
      found := true;
      fill_active := true;
      fill_grid := g;
      grids[g].state := P_FILL;
      grids[g].slot := grid_fifo.word[0].slot;
      grids[g].data := grid_fifo.word[0].data;
    end;
  end;
  pop_stream(grid_fifo);
end;

rule "pool last grid word"
  engine_core_port() & grid_fifo.count > 0 & grid_fifo.word[0].kind = LAST
==>
begin
  if !fill_active then
    error "pool: last grid word with no grid filling";
  end;
  grids[fill_grid].state := P_FULL;
  fill_active := false;
  undefine fill_grid;
  pop_stream(grid_fifo);
end;

-- engines
ruleset e: engine_t; g: grid_t do
  rule "engine start"
    !engine_reset & engines[e].state = E_IDLE & grids[g].state = P_FULL
  ==>
  begin
    engines[e].state := E_BUSY;
    engines[e].grid := g;
    grids[g].state := P_BUSY;
  end;
end;

ruleset e: engine_t do
  rule "engine first list word"
    engines[e].state = E_BUSY & engine_core_port() & list_fifo.count < FIFO_DEPTH
    & !(exists f: engine_t do engines[f].state = E_SENDING endexists)
  ==>
  var g: grid_t;
  begin
    g := engines[e].grid;
    push_stream(list_fifo, FIRST, grids[g].slot, grids[g].data);
    engines[e].state := E_SENDING;
    engines[e].slot := grids[g].slot;
    engines[e].data := grids[g].data;
    undefine engines[e].grid;
    undefine grids[g];
    grids[g].state := P_FREE;
  end;

  rule "engine last list word"
    engines[e].state = E_SENDING & engine_core_port() & list_fifo.count < FIFO_DEPTH
  ==>
  begin
    push_stream(list_fifo, LAST, 0, false);
    undefine engines[e];
    engines[e].state := E_IDLE;
  end;
end;

-- reorder table
rule "table list word"
  core_list_port() & list_fifo.count > 0
==>
var s: slot_t;
begin
  if list_fifo.word[0].kind = FIRST then
    s := list_fifo.word[0].slot;
    if list_active | slots[s].state != T_GRID then
      error "table: pair list for a slot that does not wait for one";
    end;
    slots[s].state := T_FILLING;
    slots[s].list := list_fifo.word[0].data;
    list_active := true;
    list_slot := s;
  else
    if !list_active then
      error "table: last list word with no list open";
    end;
    slots[list_slot].state := T_FULL;
    list_active := false;
    undefine list_slot;
  end;
  pop_stream(list_fifo);
end;

-- generators take the lists in sequence order
rule "issue result"
  !core_reset & issued < queued & result_count < RESULTS
  & (queue[issued].kind = K_ERROR
     | slots[queue[issued].slot].state = T_FULL
     | slots[queue[issued].slot].state = T_LOST)
==>
var r: result_t; s: slot_t;
begin
  undefine r;
  r.seq := queue[issued].seq;
  r.count := queue[issued].count;
  r.tag_valid := queue[issued].tag_valid;
  if r.tag_valid then
    r.tag := queue[issued].tag;
  end;
  if queue[issued].kind = K_ERROR then
    r.status := queue[issued].status;
  else
    s := queue[issued].slot;
    assert slots[s].owner = queue[issued].tag "reorder table entry owned by another report";
    if slots[s].state = T_FULL then
      r.status := NORMAL;
      r.data := slots[s].list;
    else
      r.status := LOST;
    end;
    undefine slots[s];
    slots[s].state := T_FREE;
    undefine queue[issued].slot;
  end;
  results[result_count] := r;
  result_count := result_count + 1;
  issued := issued + 1;
end;

-- transmitter
rule "transmit"
  !core_reset & result_count > 0
==>
var r: result_t;
begin
  r := results[0];
  check_result(r);

  assert issued > 0 & queue[0].seq = r.seq & queue[0].count = r.count "sequence queue head is not the result sent";
  for i: queue_index_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
  issued := issued - 1;

  for i: result_index_t do
    if i < RESULTS - 1 then
      results[i] := results[i + 1];
    end;
  end;
  undefine results[RESULTS - 1];
  result_count := result_count - 1;

  rebase(r.count);
end;

-- quiet phase: no new frames and no resets, so every report in flight
-- must come out
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

function drained(): boolean;
begin
  return next_seq = 0 & !open.active & ingress_count = 0 & sender = S_IDLE
         & !closing & !ingress_reset & !core_reset & !engine_reset;
end;

rule "resume"
  quiet & drained()
==>
begin
  quiet := false;
end;


-- ownership
function slot_refs(s: slot_t): 0..QUEUE + 1;
var n: 0..QUEUE + 1;
begin
  n := 0;
  if open.active then
    if open.accepted & open.slot = s then
      n := n + 1;
    end;
  end;
  for i: queue_index_t do
    if i >= issued & i < queued then
      if queue[i].kind = K_REPORT then
        if queue[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "slot held by exactly one report"
  forall s: slot_t do
    slot_refs(s) = (slots[s].state = T_FREE ? 0 : 1)
  endforall;

invariant "buffer half owned by one report"
  forall b: buffer_t do
    buffers[b].state = B_FREE
    | ((slots[buffers[b].slot].state = T_RECEIVE | slots[buffers[b].slot].state = T_WAIT)
       & (buffers[b].state = B_FILL -> (open.active & open.accepted & open.buffer = b))
       & forall c: buffer_t do
           b = c | buffers[c].state = B_FREE | buffers[b].slot != buffers[c].slot
         endforall)
  endforall;

function engine_refs(s: slot_t): 0..NGRID + 2 * FIFO_DEPTH;
var n: 0..NGRID + 2 * FIFO_DEPTH;
begin
  n := 0;
  for g: grid_t do
    if grids[g].state != P_FREE then
      if grids[g].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i: fifo_index_t do
    if i < grid_fifo.count then
      if grid_fifo.word[i].kind = FIRST then
        if grid_fifo.word[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
    if i < list_fifo.count then
      if list_fifo.word[i].kind = FIRST then
        if list_fifo.word[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "grid owned by one report"
  engine_flush != OPEN
  | forall s: slot_t do
      engine_refs(s) = (slots[s].state = T_GRID ? 1 : 0)
    endforall;

invariant "grid data belongs to its slot owner"
  engine_flush != OPEN
  | forall g: grid_t do
      grids[g].state = P_FREE | grids[g].data = slots[grids[g].slot].owner
    endforall;
