-- Trieste-MPS request messages

const
  LINES : 2;
  READ_SLOTS : 2;
  WRITE_SLOTS : 2;
  FORWARD_ENTRIES : 2;
  ORDER_DEPTH : 4;
  MEDIA_DEPTH : 4;
  MAX_RESETS : 2;

  -- Selects a deliberately broken variant for the self-test (0 is the design).
  --   1  a line cut by the flush still reports its done event
  --   2  the host link starts lines between the stop and the end of the flush
  --   3  the flush leaves the issued bits set
  --   4  a new write does not wait for older reads of its line
  --   5  the hold ends while read data from before the reset is in flight
  --   6  the flush forgets the beats owed for flushed writes
  --   7  the flush loads the timers from the timing registers
  FAULT : 0;

  -- Timing in ticks, both lines in one partition. The media keeps its programmed
  -- times through every reset, and the registers start out holding them.
  MEDIA_T_WRITE : 2;
  MEDIA_T_WTR : 1;
  DEFAULT_T_WRITE : 1;
  DEFAULT_T_WTR : 0;
  LONGEST_BUSY : 2;
  LONGEST_RECOVERY : 3;

type
  Line : 0..LINES - 1;
  ReadSlot : 0..READ_SLOTS - 1;
  WriteSlot : 0..WRITE_SLOTS - 1;
  AnySlot : 0..1;
  Value : 0..3;
  Bit : 0..1;

  Kind : enum { READ, WRITE };
  Phase : enum { RUN, STOP, FLUSH, HOLD };
  ReadState : enum { R_FREE, R_QUEUED, R_ISSUED, R_RETURN_LIST, R_RETURNING };
  WriteState : enum { W_FREE, W_QUEUED, W_PICKED, W_SENT };

  ReadEntry : record
    state : ReadState;
    line : Line;
    successor : WriteSlot;
    expected : Value;
    tracked : boolean;
  end;

  WriteEntry : record
    state : WriteState;
    line : Line;
    value : Value;
    complete : boolean;
    read_waits : 0..READ_SLOTS;
    write_wait : boolean;
    successor : WriteSlot;
    forwards : 0..FORWARD_ENTRIES + 2;
  end;

  OrderEntry : record
    kind : Kind;
    slot : AnySlot;
  end;

  MediaEntry : record
    kind : Kind;
    slot : AnySlot;
    line : Line;
    stale : boolean;
  end;

  ReadData : record
    value : Value;
    stale : boolean;
  end;

  HalfLines : record
    low : Bit;
    high : Bit;
  end;

  ForwardEntry : record
    slot : WriteSlot;
    expected : Value;
    tracked : boolean;
  end;

  ReturnLine : record
    kind : Kind;
    slot : AnySlot;
    value : Value;
    expected : Value;
    tracked : boolean;
    cut : boolean;
  end;

var
  phase : Phase;

  -- queues and links
  reads : array [ReadSlot] of ReadEntry;
  writes : array [WriteSlot] of WriteEntry;
  order : array [0..ORDER_DEPTH - 1] of OrderEntry;
  order_count : 0..ORDER_DEPTH;
  issued : array [ReadSlot] of boolean;

  -- events between units, one in flight per kind
  complete_event : WriteSlot;
  sent_event : WriteSlot;
  arrived_event : ReadSlot;
  return_done_event : ReadSlot;
  forward_done_event : WriteSlot;

  -- line buffers
  write_buffer : array [WriteSlot] of HalfLines;
  read_buffer : array [ReadSlot] of Value;

  -- media side
  media_queue : array [0..MEDIA_DEPTH - 1] of MediaEntry;
  media_count : 0..MEDIA_DEPTH;
  read_flight : array [ReadSlot] of ReadData;
  media_store : array [Line] of Value;

  -- host link
  beat_list : array [WriteSlot] of WriteSlot;
  beat_count : 0..WRITE_SLOTS;
  head_beats : Bit;
  discard : 0..2 * WRITE_SLOTS;
  forward_queue : array [0..FORWARD_ENTRIES - 1] of ForwardEntry;
  forward_count : 0..FORWARD_ENTRIES;
  return_line : ReturnLine;

  -- timing registers and the picker's timers
  registers_default : boolean;
  busy_timer : 0..LONGEST_BUSY;
  recovery_timer : 0..LONGEST_RECOVERY;

  -- reference data
  media_busy : 0..MEDIA_T_WRITE;
  media_recovery : 0..MEDIA_T_WRITE + MEDIA_T_WTR;
  last_value : array [Line] of Value;
  mark_used : boolean;
  host_owed : 0..2 * WRITE_SLOTS;
  resets_left : 0..MAX_RESETS;

-- Helpers

function low_bit(v : Value) : Bit;
begin
  return v % 2;
end;

function high_bit(v : Value) : Bit;
begin
  return v / 2;
end;

function has_free_read() : boolean;
begin
  return exists s : ReadSlot do reads[s].state = R_FREE endexists;
end;

function has_free_write() : boolean;
begin
  return exists s : WriteSlot do writes[s].state = W_FREE endexists;
end;

function lowest_free_read() : ReadSlot;
begin
  for s : ReadSlot do
    if reads[s].state = R_FREE then return s; end;
  end;
  error "no free read slot";
end;

function lowest_free_write() : WriteSlot;
begin
  for s : WriteSlot do
    if writes[s].state = W_FREE then return s; end;
  end;
  error "no free write slot";
end;

function in_beat_list(s : WriteSlot) : boolean;
begin
  for i := 0 to WRITE_SLOTS - 1 do
    if i < beat_count then
      if beat_list[i] = s then return true; end;
    end;
  end;
  return false;
end;

function order_position(k : Kind; s : AnySlot) : 0..ORDER_DEPTH - 1;
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order_count then
      if order[i].kind = k & order[i].slot = s then return i; end;
    end;
  end;
  error "picked command is not in the acceptance order";
end;

function entry_line(e : OrderEntry) : Line;
begin
  if e.kind = READ then
    return reads[e.slot].line;
  else
    return writes[e.slot].line;
  end;
end;

procedure order_push(k : Kind; s : AnySlot);
begin
  assert order_count < ORDER_DEPTH "acceptance order overflow";
  order[order_count].kind := k;
  order[order_count].slot := s;
  order_count := order_count + 1;
end;

-- Check that nothing older to the same line conflicts, then drop the entry
procedure order_pick(k : Kind; s : AnySlot; l : Line);
var position : 0..ORDER_DEPTH - 1;
begin
  position := order_position(k, s);
  for i := 0 to ORDER_DEPTH - 1 do
    if i < position then
      if entry_line(order[i]) = l & (k = WRITE | order[i].kind = WRITE) then
        error "same-line commands leave out of acceptance order";
      end;
    end;
  end;
  for i := 0 to ORDER_DEPTH - 2 do
    if i >= position & i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure media_push(k : Kind; s : AnySlot; l : Line);
begin
  assert media_count < MEDIA_DEPTH "media queue overflow";
  media_queue[media_count].kind := k;
  media_queue[media_count].slot := s;
  media_queue[media_count].line := l;
  media_queue[media_count].stale := false;
  media_count := media_count + 1;
end;

procedure media_pop();
begin
  for i := 0 to MEDIA_DEPTH - 2 do
    if i + 1 < media_count then
      media_queue[i] := media_queue[i + 1];
    end;
  end;
  media_count := media_count - 1;
  undefine media_queue[media_count];
end;

procedure free_read(s : ReadSlot);
begin
  undefine reads[s];
  reads[s].state := R_FREE;
  undefine read_buffer[s];
end;

procedure free_write(s : WriteSlot);
begin
  undefine writes[s];
  writes[s].state := W_FREE;
  undefine write_buffer[s];
end;

-- Youngest queued write to a line, or -1
function youngest_write(l : Line) : -1..WRITE_SLOTS - 1;
var found : -1..WRITE_SLOTS - 1;
begin
  found := -1;
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order_count then
      if order[i].kind = WRITE then
        if writes[order[i].slot].line = l then found := order[i].slot; end;
      end;
    end;
  end;
  return found;
end;

function register_t_write() : 0..LONGEST_BUSY;
begin
  return registers_default ? DEFAULT_T_WRITE : MEDIA_T_WRITE;
end;

function register_t_wtr() : 0..LONGEST_RECOVERY;
begin
  return registers_default ? DEFAULT_T_WTR : MEDIA_T_WTR;
end;

function media_idle() : boolean;
begin
  return media_count = 0 & forall s : ReadSlot do isundefined(read_flight[s].value) endforall;
end;

function stale_in_flight() : boolean;
begin
  return (exists i : 0..MEDIA_DEPTH - 1 do i < media_count & media_queue[i].stale endexists)
       | (exists s : ReadSlot do !isundefined(read_flight[s].value) & read_flight[s].stale endexists);
end;

function writes_in_media() : boolean;
begin
  return exists i : 0..MEDIA_DEPTH - 1 do i < media_count & media_queue[i].kind = WRITE endexists;
end;

function owed_beats() : 0..2 * WRITE_SLOTS;
begin
  return discard + 2 * beat_count - head_beats;
end;

function linked_reads(w : WriteSlot) : 0..READ_SLOTS;
var n : 0..READ_SLOTS;
begin
  n := 0;
  for r : ReadSlot do
    if reads[r].state = R_QUEUED & !isundefined(reads[r].successor) then
      if reads[r].successor = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function pending_forwards(w : WriteSlot) : 0..FORWARD_ENTRIES + 2;
var n : 0..FORWARD_ENTRIES + 2;
begin
  n := 0;
  for i := 0 to FORWARD_ENTRIES - 1 do
    if i < forward_count then
      if forward_queue[i].slot = w then n := n + 1; end;
    end;
  end;
  if !isundefined(return_line.kind) then
    if return_line.kind = WRITE & return_line.slot = w & !return_line.cut then n := n + 1; end;
  end;
  if !isundefined(forward_done_event) then
    if forward_done_event = w then n := n + 1; end;
  end;
  return n;
end;

-- Start

ruleset budget : 0..MAX_RESETS do
startstate
begin
  resets_left := budget;
  phase := RUN;
  for s : ReadSlot do free_read(s); issued[s] := false; undefine read_flight[s]; end;
  for s : WriteSlot do free_write(s); undefine beat_list[s]; end;
  undefine order;
  order_count := 0;
  undefine complete_event;
  undefine sent_event;
  undefine arrived_event;
  undefine return_done_event;
  undefine forward_done_event;
  undefine media_queue;
  media_count := 0;
  for l : Line do media_store[l] := 0; last_value[l] := 0; end;
  beat_count := 0;
  head_beats := 0;
  discard := 0;
  undefine forward_queue;
  forward_count := 0;
  undefine return_line;
  mark_used := false;
  host_owed := 0;
  registers_default := false;
  busy_timer := 0;
  recovery_timer := 0;
  media_busy := 0;
  media_recovery := 0;
end;
end;

-- Host commands

ruleset l : Line do
  rule "accept read"
    (phase = RUN | phase = HOLD) & !registers_default & has_free_read() & has_free_write()
    & forward_count < FORWARD_ENTRIES
  ==>
  var source : -1..WRITE_SLOTS - 1;
  var s : ReadSlot;
  begin
    source := youngest_write(l);
    if source >= 0 then
      -- forward from the youngest queued write
      assert writes[source].value = last_value[l] "forwarded from a write that is not the latest";
      forward_queue[forward_count].slot := source;
      forward_queue[forward_count].expected := last_value[l];
      forward_queue[forward_count].tracked := true;
      forward_count := forward_count + 1;
      writes[source].forwards := writes[source].forwards + 1;
    else
      s := lowest_free_read();
      assert !issued[s] "read slot taken while it is issued";
      reads[s].state := R_QUEUED;
      reads[s].line := l;
      reads[s].expected := last_value[l];
      reads[s].tracked := true;
      order_push(READ, s);
    end;
  end;
end;

ruleset l : Line; marked : boolean do
  rule "accept write"
    (phase = RUN | phase = HOLD) & !registers_default & has_free_read() & has_free_write()
    & forward_count < FORWARD_ENTRIES & (!marked | !mark_used)
    & owed_beats() + 2 <= 2 * WRITE_SLOTS
  ==>
  var predecessor : -1..WRITE_SLOTS - 1;
  var s : WriteSlot;
  begin
    predecessor := youngest_write(l);
    s := lowest_free_write();
    assert !in_beat_list(s) "write slot taken while beats are owed to it";
    assert forall i : 0..FORWARD_ENTRIES - 1 do i >= forward_count | forward_queue[i].slot != s endforall
      "write slot taken while a forwarded read needs it";

    writes[s].state := W_QUEUED;
    writes[s].line := l;
    writes[s].value := marked ? 3 : 0;
    writes[s].complete := false;
    writes[s].forwards := 0;
    writes[s].write_wait := false;
    writes[s].read_waits := 0;

    -- link behind the youngest queued write
    if predecessor >= 0 then
      assert isundefined(writes[predecessor].successor) "write already has a successor";
      writes[predecessor].successor := s;
      writes[s].write_wait := true;
    end;

    -- count the older reads that have no successor yet
    if FAULT != 4 then
      for r : ReadSlot do
        if reads[r].state = R_QUEUED & reads[r].line = l & isundefined(reads[r].successor) then
          reads[r].successor := s;
          writes[s].read_waits := writes[s].read_waits + 1;
        end;
      end;
    end;

    order_push(WRITE, s);
    last_value[l] := writes[s].value;
    if marked then mark_used := true; end;
    beat_list[beat_count] := s;
    beat_count := beat_count + 1;
    host_owed := host_owed + 2;
  end;
end;

-- Host write beats

rule "write beat"
  host_owed > 0 & owed_beats() > 0 & isundefined(complete_event)
==>
var s : WriteSlot;
begin
  host_owed := host_owed - 1;
  if discard > 0 then
    discard := discard - 1;
  else
    s := beat_list[0];
    assert writes[s].state = W_QUEUED & !writes[s].complete "beat for a slot that does not wait for one";
    if head_beats = 0 then
      write_buffer[s].low := low_bit(writes[s].value);
      head_beats := 1;
    else
      write_buffer[s].high := high_bit(writes[s].value);
      head_beats := 0;
      for i := 0 to WRITE_SLOTS - 2 do
        if i + 1 < beat_count then beat_list[i] := beat_list[i + 1]; end;
      end;
      beat_count := beat_count - 1;
      undefine beat_list[beat_count];
      complete_event := s;
    end;
  end;
end;

rule "line complete"
  !isundefined(complete_event)
==>
begin
  assert writes[complete_event].state = W_QUEUED & !writes[complete_event].complete
    "line-complete event for a slot that does not expect it";
  writes[complete_event].complete := true;
  undefine complete_event;
end;

-- Picker

ruleset s : ReadSlot do
  rule "pick read"
    phase = RUN & reads[s].state = R_QUEUED & busy_timer = 0 & recovery_timer = 0
  ==>
  begin
    assert media_busy = 0 & media_recovery = 0 "read sent before the media's programmed times have passed";
    order_pick(READ, s, reads[s].line);
    if !isundefined(reads[s].successor) then
      assert writes[reads[s].successor].read_waits > 0 "write-wait count underflow";
      writes[reads[s].successor].read_waits := writes[reads[s].successor].read_waits - 1;
      undefine reads[s].successor;
    end;
    assert !issued[s] "read slot issued twice";
    issued[s] := true;
    reads[s].state := R_ISSUED;
    media_push(READ, s, reads[s].line);
  end;
end;

ruleset s : WriteSlot do
  rule "pick write"
    phase = RUN & writes[s].state = W_QUEUED & writes[s].complete
    & writes[s].read_waits = 0 & !writes[s].write_wait & busy_timer = 0
  ==>
  begin
    assert media_busy = 0 "write sent before the media's programmed busy time has passed";
    busy_timer := register_t_write();
    recovery_timer := register_t_write() + register_t_wtr();
    media_busy := MEDIA_T_WRITE;
    media_recovery := MEDIA_T_WRITE + MEDIA_T_WTR;
    order_pick(WRITE, s, writes[s].line);
    if !isundefined(writes[s].successor) then
      assert writes[writes[s].successor].write_wait "successor does not wait";
      writes[writes[s].successor].write_wait := false;
      undefine writes[s].successor;
    end;
    writes[s].state := W_PICKED;
    media_push(WRITE, s, writes[s].line);
  end;
end;

-- Time

-- Time is let pass only while a queued command waits for a timer. Ticks spent
-- elsewhere would only shorten what the media still needs after a reset.
rule "tick"
  phase = RUN & order_count > 0 & (busy_timer > 0 | recovery_timer > 0)
==>
begin
  if busy_timer > 0 then busy_timer := busy_timer - 1; end;
  if recovery_timer > 0 then recovery_timer := recovery_timer - 1; end;
  if media_busy > 0 then media_busy := media_busy - 1; end;
  if media_recovery > 0 then media_recovery := media_recovery - 1; end;
end;

-- Media port and media

rule "media write"
  media_count > 0 & media_queue[0].kind = WRITE & isundefined(sent_event)
==>
var s : WriteSlot;
begin
  s := media_queue[0].slot;
  assert writes[s].state = W_PICKED "write data fetched for a slot that was not picked";
  assert write_buffer[s].low = low_bit(writes[s].value) & write_buffer[s].high = high_bit(writes[s].value)
    "write buffer line overwritten before it was sent";
  media_store[media_queue[0].line] := writes[s].value;
  sent_event := s;
  media_pop();
end;

rule "media read"
  media_count > 0 & media_queue[0].kind = READ
==>
var s : ReadSlot;
begin
  s := media_queue[0].slot;
  assert isundefined(read_flight[s].value) "two reads of one slot in flight";
  read_flight[s].value := media_store[media_queue[0].line];
  read_flight[s].stale := media_queue[0].stale;
  media_pop();
end;

ruleset s : ReadSlot do
  rule "read data"
    !isundefined(read_flight[s].value) & isundefined(arrived_event)
  ==>
  begin
    if phase = FLUSH then
      -- ignored while flushing
    elsif issued[s] then
      assert reads[s].state = R_ISSUED "read data for a slot that does not expect it";
      issued[s] := false;
      read_buffer[s] := read_flight[s].value;
      arrived_event := s;
    else
      -- dropped and counted
    end;
    undefine read_flight[s];
  end;
end;

-- Events into the core

rule "line sent"
  !isundefined(sent_event)
==>
begin
  assert writes[sent_event].state = W_PICKED "sent event for a slot that does not expect it";
  if writes[sent_event].forwards = 0 then
    free_write(sent_event);
  else
    writes[sent_event].state := W_SENT;
  end;
  undefine sent_event;
end;

rule "read arrived"
  !isundefined(arrived_event)
==>
begin
  assert reads[arrived_event].state = R_ISSUED "arrived event for a slot that does not expect it";
  reads[arrived_event].state := R_RETURN_LIST;
  undefine arrived_event;
end;

rule "return done"
  !isundefined(return_done_event)
==>
begin
  assert reads[return_done_event].state = R_RETURNING "return done for a slot that does not expect it";
  free_read(return_done_event);
  undefine return_done_event;
end;

rule "forward done"
  !isundefined(forward_done_event)
==>
var s : WriteSlot;
begin
  s := forward_done_event;
  assert writes[s].state != W_FREE & writes[s].forwards > 0 "forward done for a slot with no pending forward";
  writes[s].forwards := writes[s].forwards - 1;
  if writes[s].state = W_SENT & writes[s].forwards = 0 then
    free_write(s);
  end;
  undefine forward_done_event;
end;

-- Host link read return

ruleset s : ReadSlot do
  rule "start return"
    (phase = RUN | phase = HOLD | FAULT = 2) & isundefined(return_line.kind)
    & reads[s].state = R_RETURN_LIST
  ==>
  begin
    assert reads[s].tracked "line returned for a read the host no longer tracks";
    return_line.kind := READ;
    return_line.slot := s;
    return_line.value := read_buffer[s];
    return_line.expected := reads[s].expected;
    return_line.tracked := reads[s].tracked;
    return_line.cut := false;
    reads[s].state := R_RETURNING;
  end;
end;

rule "start forward"
  (phase = RUN | phase = HOLD | FAULT = 2) & isundefined(return_line.kind)
  & forward_count > 0 & !in_beat_list(forward_queue[0].slot)
==>
var s : WriteSlot;
var position : 0..FORWARD_ENTRIES;
begin
  s := forward_queue[0].slot;
  assert forward_queue[0].tracked "line returned for a read the host no longer tracks";
  assert writes[s].state != W_FREE & writes[s].forwards > 0 "forwarded read of a slot it does not hold";
  return_line.kind := WRITE;
  return_line.slot := s;
  return_line.value := write_buffer[s].low + 2 * write_buffer[s].high;
  return_line.expected := forward_queue[0].expected;
  return_line.tracked := true;
  return_line.cut := false;
  position := 0;
  while position + 1 < forward_count do
    forward_queue[position] := forward_queue[position + 1];
    position := position + 1;
  end;
  forward_count := forward_count - 1;
  undefine forward_queue[forward_count];
end;

rule "finish return"
  !isundefined(return_line.kind)
  & (return_line.kind = READ & isundefined(return_done_event)
     | return_line.kind = WRITE & isundefined(forward_done_event))
==>
begin
  assert return_line.value = return_line.expected "read returns the wrong data";
  if !return_line.cut | FAULT = 1 then
    if return_line.kind = READ then
      return_done_event := return_line.slot;
    else
      forward_done_event := return_line.slot;
    end;
  end;
  undefine return_line;
end;

-- Resets

procedure forget_requests();
begin
  for s : ReadSlot do
    if reads[s].state != R_FREE then reads[s].tracked := false; end;
  end;
  for i := 0 to FORWARD_ENTRIES - 1 do
    if i < forward_count then forward_queue[i].tracked := false; end;
  end;
  if !isundefined(return_line.kind) then return_line.tracked := false; end;
end;

rule "core reset"
  (phase = RUN | phase = HOLD) & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := STOP;
  forget_requests();
end;

rule "host reset"
  (phase = RUN | phase = HOLD) & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := STOP;
  forget_requests();

  -- the registers, the host link and the transaction layer restart at once
  registers_default := true;
  host_owed := 0;
  beat_count := 0;
  head_beats := 0;
  undefine beat_list;
  discard := 0;
  undefine return_line;
  forward_count := 0;
  undefine forward_queue;
end;

rule "flush"
  phase = STOP & !writes_in_media()
==>
begin
  phase := FLUSH;

  -- clear the request state
  for s : ReadSlot do
    free_read(s);
    if FAULT != 3 then issued[s] := false; end;
  end;
  for s : WriteSlot do free_write(s); end;
  undefine order;
  order_count := 0;
  undefine complete_event;
  undefine sent_event;
  undefine arrived_event;
  undefine return_done_event;
  undefine forward_done_event;
  forward_count := 0;
  undefine forward_queue;

  -- beats owed for flushed writes are still taken
  if FAULT != 6 then
    discard := owed_beats();
  end;
  beat_count := 0;
  head_beats := 0;
  undefine beat_list;

  if !isundefined(return_line.kind) then return_line.cut := true; end;

  -- reads already sent to the media come back late
  for i := 0 to MEDIA_DEPTH - 1 do
    if i < media_count then media_queue[i].stale := true; end;
  end;
  for s : ReadSlot do
    if !isundefined(read_flight[s].value) then read_flight[s].stale := true; end;
  end;

  for l : Line do last_value[l] := media_store[l]; end;
end;

rule "flush ends"
  phase = FLUSH
==>
begin
  phase := HOLD;

  -- load the longest times, because the registers may have lost the media's
  if FAULT = 7 then
    busy_timer := register_t_write();
    recovery_timer := register_t_write() + register_t_wtr();
  else
    busy_timer := LONGEST_BUSY;
    recovery_timer := LONGEST_RECOVERY;
  end;
end;

-- Software writes the timing registers again before it sends traffic after a host reset
rule "program registers"
  phase = RUN & registers_default & order_count = 0
==>
begin
  registers_default := false;
end;

rule "hold ends"
  phase = HOLD & (!stale_in_flight() | FAULT = 5)
==>
begin
  phase := RUN;
end;

-- Properties

invariant "issued reads wait for data"
  forall s : ReadSlot do issued[s] -> reads[s].state = R_ISSUED endforall;

invariant "write-wait counts match the links"
  forall w : WriteSlot do
    writes[w].state = W_QUEUED ->
      writes[w].read_waits = linked_reads(w)
      & writes[w].write_wait = (exists v : WriteSlot do writes[v].state = W_QUEUED
                                  & !isundefined(writes[v].successor) & writes[v].successor = w endexists)
  endforall;

invariant "every pending forward is counted"
  forall w : WriteSlot do
    writes[w].state != W_FREE & phase != STOP -> writes[w].forwards = pending_forwards(w)
  endforall;

invariant "the host link counts the beats the host owes"
  owed_beats() = host_owed;

liveness "every request can finish"
  phase = RUN & order_count = 0 & media_idle() & forward_count = 0
  & isundefined(return_line.kind) & owed_beats() = 0
  & (forall s : ReadSlot do reads[s].state = R_FREE endforall)
  & (forall s : WriteSlot do writes[s].state = W_FREE endforall);

-- Reachability of the cases the checks are for

cover "a write waits for an older read"
  exists w : WriteSlot do writes[w].state = W_QUEUED & writes[w].read_waits > 0 endexists;

cover "a write waits for an older write"
  exists w : WriteSlot do writes[w].state = W_QUEUED & writes[w].write_wait endexists;

cover "a sent write slot is held by a forwarded read"
  exists w : WriteSlot do writes[w].state = W_SENT endexists;

cover "the forwarding queue is full"
  forward_count = FORWARD_ENTRIES;

cover "a line is cut by the flush"
  !isundefined(return_line.kind) & return_line.cut;

cover "beats of flushed writes are discarded"
  discard > 0 & phase = RUN;

cover "read data from before the reset arrives in the hold"
  phase = HOLD & exists s : ReadSlot do !isundefined(read_flight[s].value) & read_flight[s].stale endexists;

cover "a host reset leaves a write holding its tile pair in the media"
  phase = FLUSH & registers_default & media_busy > 0;

cover "a command accepted in the hold finds a write picked before the reset in the media"
  phase = HOLD & order_count > 0 & media_busy > 0;

cover "a marked line is returned"
  !isundefined(return_line.kind) & return_line.value = 3;
