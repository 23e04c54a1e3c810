-- Trieste-MPS picker pipeline

const
  -- Lines 0 and 1 are in partition 0 and line 2 in partition 2, and partitions 0 and 1
  -- form pair 0 and partition 2 pair 1, all in one die. SPLIT_PAIR moves line 1 to
  -- partition 1, the other half of pair 0.
  SPLIT_PAIR : false;
  LINES : 3;
  PARTITIONS : 3;
  PAIRS : 2;
  READ_SLOTS : 2;
  WRITE_SLOTS : 2;
  WINDOW : 2;
  FORWARD_ENTRIES : 1;

  -- Writes go to two lines only, to keep every run within the time limit. Line 1 takes
  -- reads only, and with SPLIT_PAIR line 2 does instead.
  READ_ONLY_LINE : (SPLIT_PAIR ? 2 : 1);

  -- Selects a deliberately broken variant for the self-test (0 is the design).
  --   1  the line match still counts the registered pick as queued
  --   2  a read grant at a group boundary does not clear the next group's write bit
  --   3  the busy bits are computed without the bookkeeping of the registered pick
  --   4  the even-cycle rule is removed
  --   5  T_WRITE of 1, where the registered recovery bit lags the grant
  --   6  a ready aged write below the watermark does not put the picker in write-first mode
  --   7  an aged write reserves its tile pair before it is ready
  --   8  a ready aged write closes its pair to every read, whatever the turns
  --   9  a read pick leaves its partition's turn set
  FAULT : 0;

  -- register values
  T_READ : 2;
  T_WRITE : (FAULT = 5 ? 1 : 3);
  T_WTR : (FAULT = 5 ? 2 : 1);
  READ_LATENCY : 3;
  DIE_WRITE_LIMIT : 1;
  WRITE_WATERMARK : 1;
  AGE_LIMIT : 1;

  BUSY_READ : (T_READ = 0 ? 1 : T_READ);
  BUSY_WRITE : (T_WRITE = 0 ? 1 : T_WRITE);
  RECOVERY : BUSY_WRITE + T_WTR;
  RING : READ_LATENCY + 3;
  LONGEST_BUSY : (BUSY_READ > BUSY_WRITE ? BUSY_READ : BUSY_WRITE);
  STARVE_LIMIT : RING;
  IDLE_LIMIT : 4;

  -- Wait bounds in core cycles, with an age step of one clk_dfi cycle in place of
  -- 16 core cycles and without the older-read term, which leaves the checks 8 core cycles
  -- stricter than the specification's for the model's one other read. Each wait is counted
  -- in clk_dfi cycles, to within one of them.
  AGE_STEP : 4;
  LONGEST_CLAIM : 4 * READ_LATENCY;
  PAIR_CLEAR : (LONGEST_CLAIM > LONGEST_BUSY ? LONGEST_CLAIM : LONGEST_BUSY) + T_WRITE + 16;
  WRITE_WAIT_BOUND : (AGE_LIMIT + 1) * AGE_STEP + RECOVERY + 2 * (T_READ + 16) + PAIR_CLEAR;
  READ_WAIT_BOUND : (AGE_LIMIT + 1) * AGE_STEP + 2 * (RECOVERY + T_READ + 16) + PAIR_CLEAR;
  WRITE_WAIT_EDGES : (WRITE_WAIT_BOUND + 3) / 4;
  READ_WAIT_EDGES : (READ_WAIT_BOUND + 3) / 4;

type
  Phase : 0..3;
  Line : 0..LINES - 1;
  Partition : 0..PARTITIONS - 1;
  Pair : 0..PAIRS - 1;
  ReadSlot : 0..READ_SLOTS - 1;
  WriteSlot : 0..WRITE_SLOTS - 1;
  AnySlot : 0..1;
  Offset : 0..RING - 1;
  Timer : 0..RECOVERY;
  PairSince : 0..LONGEST_BUSY;
  WriteSince : 0..RECOVERY;
  Kind : enum { READ, WRITE };
  SlotState : enum { FREE, TAKEN, QUEUED, PICKED };

  ReadEntry : record
    state : SlotState;
    line : Line;
    successor : WriteSlot;
    age : 0..AGE_LIMIT + 1;
  end;

  WriteEntry : record
    state : SlotState;
    line : Line;
    complete : boolean;
    read_waits : 0..READ_SLOTS;
    write_wait : boolean;
    successor : WriteSlot;
    forwards : 0..FORWARD_ENTRIES;
    age : 0..AGE_LIMIT + 1;
  end;

  Stage : record
    kind : Kind;
    line : Line;
    slot : AnySlot;
  end;

  Pick : record
    kind : Kind;
    slot : AnySlot;
    partition : Partition;
    offset : Offset;
  end;

  OrderEntry : record
    kind : Kind;
    slot : AnySlot;
  end;

var
  phase : Phase;
  parity : 0..1;

  -- partition state
  busy_timer : array [Partition] of Timer;
  recovery_timer : array [Partition] of Timer;
  write_running : array [Partition] of boolean;
  ring : array [Offset] of boolean;
  turn : array [Partition] of boolean;

  -- flops read by the picker loop
  busy : array [Pair] of boolean;
  die_full : boolean;
  read_bus_free : boolean;
  write_bus_free : boolean;
  recovered : array [Partition] of boolean;
  read_aged : array [Partition] of boolean;
  write_aged : array [Pair] of boolean;
  read_closed : array [Partition] of boolean;
  write_closed : array [Pair] of boolean;
  aged_write_waits : boolean;
  ready : array [WriteSlot] of boolean;

  -- queues, windows and links
  reads : array [ReadSlot] of ReadEntry;
  writes : array [WriteSlot] of WriteEntry;
  read_list : array [0..READ_SLOTS - 1] of ReadSlot;
  read_count : 0..READ_SLOTS;
  write_list : array [0..WRITE_SLOTS - 1] of WriteSlot;
  write_count : 0..WRITE_SLOTS;

  -- command pipeline and registered pick
  match_stage : Stage;
  insert_stage : Stage;
  registered_pick : Pick;

  -- reference state for the checks
  order : array [0..READ_SLOTS + WRITE_SLOTS] of OrderEntry;
  order_count : 0..READ_SLOTS + WRITE_SLOTS + 1;
  youngest_write : array [Line] of WriteSlot;
  bus_used : array [Offset] of boolean;
  pair_since : array [Pair] of PairSince;
  pair_kind : array [Pair] of Kind;
  write_since : array [Partition] of WriteSince;
  starve : 0..STARVE_LIMIT;
  idle_wait : 0..IDLE_LIMIT;
  head_wait : 0..WRITE_WAIT_EDGES;
  read_wait : 0..READ_WAIT_EDGES;

-- Helpers

function partition_of(l : Line) : Partition;
begin
  if SPLIT_PAIR then return l; end;
  return (l = 2 ? 2 : 0);
end;

function takes_writes(l : Line) : boolean;
begin
  return l != READ_ONLY_LINE;
end;

function pair_of(p : Partition) : Pair;
begin
  return p / 2;
end;

function read_partition(r : ReadSlot) : Partition;
begin
  return partition_of(reads[r].line);
end;

function write_partition(w : WriteSlot) : Partition;
begin
  return partition_of(writes[w].line);
end;

function read_is_aged(r : ReadSlot) : boolean;
begin
  return AGE_LIMIT != 0 & reads[r].age > AGE_LIMIT;
end;

function write_is_aged(w : WriteSlot) : boolean;
begin
  return AGE_LIMIT != 0 & writes[w].age > AGE_LIMIT;
end;

-- A pair with one line never holds a ready aged write beside a queued read, since a write
-- waits for the older reads of its line and a younger read is forwarded. Its turns could
-- not matter, so they are left out, and so are those of a partition without lines.
function keeps_turn(p : Partition) : boolean;
var n : 0..LINES;
begin
  n := 0;
  for l : Line do
    if pair_of(partition_of(l)) = pair_of(p) then n := n + 1; end;
  end;
  return n > 1 & exists l : Line do partition_of(l) = p endexists;
end;

function pair_read_aged(q : Pair) : boolean;
begin
  return exists p : Partition do pair_of(p) = q & read_aged[p] endexists;
end;

function reserved(q : Pair) : boolean;
begin
  return pair_read_aged(q) | write_aged[q];
end;

-- No write to another tile pair ahead of the writes to this one
function writes_in_pair_order(q : Pair) : boolean;
begin
  return forall i : 0..WRITE_SLOTS - 1 do
           forall j : 0..WRITE_SLOTS - 1 do
             !(i < j & j < write_count & j < WINDOW
               & pair_of(write_partition(write_list[i])) != q
               & pair_of(write_partition(write_list[j])) = q)
           endforall
         endforall;
end;

-- Line complete and no older command to its line queued
function write_ready(w : WriteSlot) : boolean;
begin
  return writes[w].state = QUEUED & writes[w].complete
         & writes[w].read_waits = 0 & !writes[w].write_wait;
end;

function decrement(t : Timer) : Timer;
begin
  return (t = 0 ? 0 : t - 1);
end;

function slot_offset(ph : Phase) : Offset;
begin
  return (ph = 3 ? 2 : 1);
end;

function data_offset(ph : Phase; k : Kind) : Offset;
begin
  return slot_offset(ph) + (k = READ ? READ_LATENCY : 2);
end;

function queued_writes() : 0..WRITE_SLOTS;
var n : 0..WRITE_SLOTS;
begin
  n := 0;
  for w : WriteSlot do
    if writes[w].state = QUEUED then n := n + 1; end;
  end;
  return n;
end;

function linked_reads(w : WriteSlot) : 0..READ_SLOTS;
var n : 0..READ_SLOTS;
begin
  n := 0;
  for r : ReadSlot do
    if reads[r].state = QUEUED & !isundefined(reads[r].successor) then
      if reads[r].successor = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function linked_writes(w : WriteSlot) : 0..WRITE_SLOTS;
var n : 0..WRITE_SLOTS;
begin
  n := 0;
  for v : WriteSlot do
    if writes[v].state = QUEUED & !isundefined(writes[v].successor) then
      if writes[v].successor = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function total_forwards() : 0..FORWARD_ENTRIES * WRITE_SLOTS;
var n : 0..FORWARD_ENTRIES * WRITE_SLOTS;
begin
  n := 0;
  for w : WriteSlot do
    if writes[w].state != FREE then n := n + writes[w].forwards; end;
  end;
  return n;
end;

-- The line match sees queued entries, less the one being booked
function match_sees(k : Kind; s : AnySlot) : boolean;
begin
  if k = READ then
    if reads[s].state != QUEUED then return false; end;
  else
    if writes[s].state != QUEUED then return false; end;
  end;
  if FAULT = 1 | isundefined(registered_pick.kind) then return true; end;
  return !(registered_pick.kind = k & registered_pick.slot = s);
end;

function order_position(k : Kind; s : AnySlot) : 0..READ_SLOTS + WRITE_SLOTS;
begin
  for i := 0 to READ_SLOTS + WRITE_SLOTS do
    if i < order_count then
      if order[i].kind = k & order[i].slot = s then return i; end;
    end;
  end;
  error "command missing from the acceptance order";
end;

function order_line(i : 0..READ_SLOTS + WRITE_SLOTS) : Line;
begin
  if order[i].kind = READ then return reads[order[i].slot].line; end;
  return writes[order[i].slot].line;
end;

procedure order_remove(position : 0..READ_SLOTS + WRITE_SLOTS);
begin
  for i := 0 to READ_SLOTS + WRITE_SLOTS - 1 do
    if i >= position & i + 1 < order_count then order[i] := order[i + 1]; end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure free_read(r : ReadSlot);
begin
  undefine reads[r];
  reads[r].state := FREE;
end;

procedure free_write(w : WriteSlot);
begin
  undefine writes[w];
  writes[w].state := FREE;
  ready[w] := false;
  for l : Line do
    if !isundefined(youngest_write[l]) then
      if youngest_write[l] = w then undefine youngest_write[l]; end;
    end;
  end;
end;

-- Start

startstate
begin
  phase := 0;
  parity := 0;
  for p : Partition do
    busy_timer[p] := 0;
    recovery_timer[p] := 0;
    write_running[p] := false;
    recovered[p] := true;
    write_since[p] := RECOVERY;
    turn[p] := false;
    read_aged[p] := false;
    read_closed[p] := false;
  end;
  undefine youngest_write;
  for i : Offset do ring[i] := false; bus_used[i] := false; end;
  for q : Pair do
    busy[q] := false;
    write_aged[q] := false;
    write_closed[q] := false;
    pair_since[q] := LONGEST_BUSY;
    pair_kind[q] := READ;
  end;
  aged_write_waits := false;
  die_full := false;
  read_bus_free := true;
  write_bus_free := true;
  for r : ReadSlot do free_read(r); end;
  for w : WriteSlot do free_write(w); end;
  undefine read_list;
  read_count := 0;
  undefine write_list;
  write_count := 0;
  undefine match_stage;
  undefine insert_stage;
  undefine registered_pick;
  undefine order;
  order_count := 0;
  starve := 0;
  idle_wait := 0;
  head_wait := 0;
  read_wait := 0;
end;

-- One core cycle
--   arrival 0 is none, 1..LINES a read, LINES+1..2*LINES a write
--   event 0 is none, then a line complete or a forwarded read done for each write slot
--   commands and events from clk_h logic are seen in phases 0 and 2 only
--   a read slot is freed when booked, and a write slot when booked with no forward pending

ruleset arrival : 0..2 * LINES; event : 0..2 * WRITE_SLOTS do
rule "core cycle"
  (arrival = 0 | (phase = 0 | phase = 2)
     & (arrival <= LINES
          ? (exists r : ReadSlot do reads[r].state = FREE endexists) & total_forwards() < FORWARD_ENTRIES
          : (exists w : WriteSlot do writes[w].state = FREE endexists)
            & takes_writes(arrival - LINES - 1)))
  & (event = 0
     | (phase = 0 | phase = 2) & event <= WRITE_SLOTS
         & (writes[event - 1].state = TAKEN | writes[event - 1].state = QUEUED)
         & !writes[event - 1].complete
     | (phase = 0 | phase = 2) & event > WRITE_SLOTS
         & writes[event - WRITE_SLOTS - 1].state != FREE & writes[event - WRITE_SLOTS - 1].forwards > 0)
==>
var read_pick : -1..READ_SLOTS - 1;
var write_pick : -1..WRITE_SLOTS - 1;
var above : boolean;
var write_first : boolean;
var head_ready : boolean;
var read_head : boolean;
var even : boolean;
var eligible : boolean;
var grant_kind : Kind;
var grant_slot : -1..1;
var grant_partition : Partition;
var grant_offset : Offset;
var next_busy : array [Partition] of Timer;
var next_recovery : array [Partition] of Timer;
var next_running : array [Partition] of boolean;
var next_ring : array [Offset] of boolean;
var next_ready : array [WriteSlot] of boolean;
var read_was_free : array [ReadSlot] of boolean;
var write_was_free : array [WriteSlot] of boolean;
var running_count : 0..PARTITIONS;
var source : -1..WRITE_SLOTS - 1;
var linked : array [ReadSlot] of boolean;
var link_count : 0..READ_SLOTS;
var position : 0..READ_SLOTS + WRITE_SLOTS;
var slot : AnySlot;
var matched : Stage;
var dfi_edge : boolean;
var insert_next : boolean;
begin
  dfi_edge := (phase = 3);
  insert_next := false;

  -- take what the registers hold at the start of the cycle
  for r : ReadSlot do read_was_free[r] := reads[r].state = FREE; end;
  for w : WriteSlot do
    write_was_free[w] := writes[w].state = FREE;
    next_ready[w] := write_ready(w);
  end;
  head_ready := write_count > 0 & write_ready(write_list[0]);
  read_head := read_count > 0;
  if read_head then
    read_head := writes_in_pair_order(pair_of(read_partition(read_list[0])));
  end;

  ---------------------------------------------------------------- pick

  above := queued_writes() > WRITE_WATERMARK;
  write_first := above | aged_write_waits & FAULT != 6;
  even := ((parity + slot_offset(phase) + READ_LATENCY) % 2 = 0);

  -- oldest eligible read
  read_pick := -1;
  for i := 0 to READ_SLOTS - 1 do
    if read_pick < 0 & i < read_count & i < WINDOW then
      slot := read_list[i];
      eligible := !busy[pair_of(read_partition(slot))]
                  & recovered[read_partition(slot)]
                  & read_bus_free
                  & (!write_first | even | FAULT = 4)
                  & !read_closed[read_partition(slot)]
                  & (!reserved(pair_of(read_partition(slot))) | read_is_aged(slot));
      if eligible then read_pick := slot; end;
    end;
  end;

  -- oldest eligible write
  write_pick := -1;
  for i := 0 to WRITE_SLOTS - 1 do
    if write_pick < 0 & i < write_count & i < WINDOW then
      slot := write_list[i];
      eligible := ready[slot]
                  & !busy[pair_of(write_partition(slot))]
                  & !die_full
                  & write_bus_free
                  & !write_closed[pair_of(write_partition(slot))]
                  & (!reserved(pair_of(write_partition(slot))) | write_is_aged(slot));
      if eligible then write_pick := slot; end;
    end;
  end;

  grant_slot := -1;
  if write_pick >= 0 & (read_pick < 0 | write_first) then
    grant_kind := WRITE;
    grant_slot := write_pick;
    grant_partition := write_partition(write_pick);
  elsif read_pick >= 0 then
    grant_kind := READ;
    grant_slot := read_pick;
    grant_partition := read_partition(read_pick);
  end;

  ---------------------------------------------------------------- check the grant

  if grant_slot >= 0 then
    grant_offset := data_offset(phase, grant_kind);

    -- one line per bus cycle
    assert !bus_used[grant_offset] "two commands share a data cycle";
    bus_used[grant_offset] := true;

    -- busy, recovery and die writes
    if pair_kind[pair_of(grant_partition)] = READ then
      assert pair_since[pair_of(grant_partition)] >= BUSY_READ "tile pair picked while busy after a read";
    else
      assert pair_since[pair_of(grant_partition)] >= BUSY_WRITE "tile pair picked while busy after a write";
    end;
    if grant_kind = READ then
      assert write_since[grant_partition] >= RECOVERY "read picked before write-to-read recovery";
    else
      running_count := 0;
      for p : Partition do
        if write_since[p] < BUSY_WRITE then running_count := running_count + 1; end;
      end;
      assert running_count < DIE_WRITE_LIMIT "die write limit exceeded";
    end;

    -- acceptance order of one line
    position := order_position(grant_kind, grant_slot);
    for i := 0 to READ_SLOTS + WRITE_SLOTS do
      if i < position then
        if order_line(i) = (grant_kind = READ ? reads[grant_slot].line : writes[grant_slot].line)
           & (grant_kind = WRITE | order[i].kind = WRITE) then
          error "same-line commands picked out of acceptance order";
        end;
      end;
    end;
    order_remove(position);
  end;

  -- writes above the watermark keep draining, counted in clk_dfi cycles
  if !above | grant_slot >= 0 & grant_kind = WRITE
     | !(exists i : 0..WRITE_SLOTS - 1 do i < write_count & i < WINDOW & ready[write_list[i]] endexists) then
    starve := 0;
  elsif phase = 3 then
    assert starve < STARVE_LIMIT "ready writes above the watermark are never picked";
    starve := starve + 1;
  end;

  -- with the timers and the ring idle, ready work in the window is picked soon
  if grant_slot < 0 & isundefined(registered_pick.kind)
     & (read_count > 0 | write_count > 0)
     & (forall p : Partition do busy_timer[p] = 0 & recovery_timer[p] = 0 endforall)
     & (forall i : Offset do !ring[i] endforall)
     & (forall i : 0..WRITE_SLOTS - 1 do i >= write_count | i >= WINDOW | writes[write_list[i]].complete endforall) then
    assert idle_wait < IDLE_LIMIT "queued command never picked";
    idle_wait := idle_wait + 1;
  else
    idle_wait := 0;
  end;

  -- a ready write at the head of its window is picked within the bound, whatever reads come
  if !head_ready | grant_slot >= 0 & grant_kind = WRITE & grant_slot = write_list[0] then
    head_wait := 0;
  elsif phase = 3 then
    assert head_wait < WRITE_WAIT_EDGES "ready write waits past the write wait bound";
    head_wait := head_wait + 1;
  end;

  -- so is the read at the head of its window, whatever writes come to its pair
  if !read_head | grant_slot >= 0 & grant_kind = READ & grant_slot = read_list[0] then
    read_wait := 0;
  elsif phase = 3 then
    assert read_wait < READ_WAIT_EDGES "read waits past the read wait bound";
    read_wait := read_wait + 1;
  end;

  ---------------------------------------------------------------- line match, from the state at the start of the cycle

  undefine matched;
  source := -1;
  link_count := 0;
  for r : ReadSlot do linked[r] := false; end;
  if !isundefined(match_stage.kind) then
    matched := match_stage;

    -- the youngest queued write to the line is the one with no successor
    for w : WriteSlot do
      if match_sees(WRITE, w) then
        if writes[w].line = matched.line & isundefined(writes[w].successor) then
          assert source < 0 "two queued writes to one line without a link";
          source := w;
        end;
      end;
    end;

    -- a new write waits for the older reads that have no successor yet
    if matched.kind = WRITE then
      for r : ReadSlot do
        if match_sees(READ, r) then
          if reads[r].line = matched.line & isundefined(reads[r].successor) then
            linked[r] := true;
            link_count := link_count + 1;
          end;
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- book the registered pick

  for p : Partition do
    next_busy[p] := decrement(busy_timer[p]);
    next_recovery[p] := decrement(recovery_timer[p]);
    next_running[p] := write_running[p] & next_busy[p] != 0;
  end;
  for i : Offset do next_ring[i] := ring[i]; end;

  if !isundefined(registered_pick.kind) then
    slot := registered_pick.slot;
    if registered_pick.kind = READ then
      next_busy[registered_pick.partition] := BUSY_READ - 1;
      if !isundefined(reads[slot].successor) then
        assert writes[reads[slot].successor].read_waits > 0 "write-wait count underflow";
        writes[reads[slot].successor].read_waits := writes[reads[slot].successor].read_waits - 1;
      end;
      free_read(slot);
    else
      next_busy[registered_pick.partition] := BUSY_WRITE - 1;
      next_recovery[registered_pick.partition] := RECOVERY - 1;
      next_running[registered_pick.partition] := BUSY_WRITE > 1;
      if !isundefined(writes[slot].successor) then
        assert writes[writes[slot].successor].write_wait "successor does not wait";
        writes[writes[slot].successor].write_wait := false;
      end;
      if writes[slot].forwards = 0 then
        free_write(slot);
      else
        writes[slot].state := PICKED;
        undefine writes[slot].successor;
        undefine writes[slot].age;
      end;
    end;
    assert !next_ring[registered_pick.offset] "ring cycle claimed twice";
    next_ring[registered_pick.offset] := true;
  end;

  ---------------------------------------------------------------- apply the line match

  if !isundefined(matched.kind) then
    slot := matched.slot;
    if matched.kind = READ then
      if source >= 0 then
        -- forwarded, so the read slot goes back
        assert writes[source].state != FREE "forwarded from a freed write slot";
        assert !isundefined(youngest_write[matched.line]) "forwarded with no write accepted";
        assert youngest_write[matched.line] = source "forwarded from a write that is not the latest";
        writes[source].forwards := writes[source].forwards + 1;
        free_read(slot);
        order_remove(order_position(READ, slot));
      else
        reads[slot].state := QUEUED;
        insert_next := true;
      end;
    else
      writes[slot].state := QUEUED;
      writes[slot].read_waits := link_count;
      writes[slot].write_wait := source >= 0;
      if source >= 0 then
        -- a link to a slot booked this cycle is lost
        if writes[source].state = QUEUED then
          assert isundefined(writes[source].successor) "write already has a successor";
          writes[source].successor := slot;
        end;
      end;
      for r : ReadSlot do
        if linked[r] & reads[r].state = QUEUED then reads[r].successor := slot; end;
      end;
      insert_next := true;
    end;
  end;

  ---------------------------------------------------------------- registers read by the next pick

  running_count := 0;
  for p : Partition do
    if next_running[p] then running_count := running_count + 1; end;
  end;

  for q : Pair do busy[q] := false; end;
  for p : Partition do
    if FAULT = 3 then
      if decrement(busy_timer[p]) != 0 then busy[pair_of(p)] := true; end;
    else
      if next_busy[p] != 0 then busy[pair_of(p)] := true; end;
    end;
    recovered[p] := recovery_timer[p] = 0;
  end;
  if grant_slot >= 0 then busy[pair_of(grant_partition)] := true; end;
  die_full := running_count + (grant_slot >= 0 & grant_kind = WRITE ? 1 : 0) >= DIE_WRITE_LIMIT;

  -- the mode follows the registered pairs of ready aged writes that no read's turn closes, one cycle later
  aged_write_waits := exists q : Pair do write_aged[q] & !write_closed[q] endexists;

  for p : Partition do read_aged[p] := false; end;
  for q : Pair do write_aged[q] := false; end;
  for i := 0 to READ_SLOTS - 1 do
    if i < read_count & i < WINDOW then
      if read_is_aged(read_list[i]) then
        read_aged[read_partition(read_list[i])] := true;
      end;
    end;
  end;
  for i := 0 to WRITE_SLOTS - 1 do
    if i < write_count & i < WINDOW then
      if write_is_aged(write_list[i]) & (next_ready[write_list[i]] | FAULT = 7) then
        write_aged[pair_of(write_partition(write_list[i]))] := true;
      end;
    end;
  end;

  for w : WriteSlot do ready[w] := next_ready[w] & writes[w].state = QUEUED; end;

  -- bus bits of the next pick group
  if phase = 2 then
    read_bus_free := !next_ring[2 + READ_LATENCY];
    write_bus_free := !next_ring[4];
    if grant_slot >= 0 then
      if grant_offset = 2 + READ_LATENCY then read_bus_free := false; end;
      if grant_offset = 4 & (grant_kind = WRITE | FAULT != 2) then write_bus_free := false; end;
    end;
  else
    if grant_slot >= 0 then
      if grant_kind = READ then read_bus_free := false; else write_bus_free := false; end;
    end;
  end;

  ---------------------------------------------------------------- windows and queues

  if grant_slot >= 0 then
    if grant_kind = READ then
      position := 0;
      for i := 0 to READ_SLOTS - 1 do
        if i < read_count then
          if read_list[i] = grant_slot then position := i; end;
        end;
      end;
      for i := 0 to READ_SLOTS - 2 do
        if i >= position & i + 1 < read_count then read_list[i] := read_list[i + 1]; end;
      end;
      read_count := read_count - 1;
      undefine read_list[read_count];
    else
      position := 0;
      for i := 0 to WRITE_SLOTS - 1 do
        if i < write_count then
          if write_list[i] = grant_slot then position := i; end;
        end;
      end;
      for i := 0 to WRITE_SLOTS - 2 do
        if i >= position & i + 1 < write_count then write_list[i] := write_list[i + 1]; end;
      end;
      write_count := write_count - 1;
      undefine write_list[write_count];
    end;
  end;

  -- age both windows once per clk_dfi cycle
  if dfi_edge then
    for i := 0 to READ_SLOTS - 1 do
      if i < read_count & i < WINDOW then
        if reads[read_list[i]].age <= AGE_LIMIT then
          reads[read_list[i]].age := reads[read_list[i]].age + 1;
        end;
      end;
    end;
    for i := 0 to WRITE_SLOTS - 1 do
      if i < write_count & i < WINDOW then
        if writes[write_list[i]].age <= AGE_LIMIT then
          writes[write_list[i]].age := writes[write_list[i]].age + 1;
        end;
      end;
    end;
  end;

  -- insert the command matched last cycle
  if !isundefined(insert_stage.kind) then
    if insert_stage.kind = READ then
      read_list[read_count] := insert_stage.slot;
      read_count := read_count + 1;
      reads[insert_stage.slot].age := 0;
    else
      write_list[write_count] := insert_stage.slot;
      write_count := write_count + 1;
      writes[insert_stage.slot].age := 0;
    end;
  end;
  undefine insert_stage;
  if insert_next then insert_stage := matched; end;

  ---------------------------------------------------------------- decode a new command

  undefine match_stage;
  if arrival > 0 then
    if arrival <= LINES then
      for r : ReadSlot do
        if isundefined(match_stage.kind) & read_was_free[r] then
          match_stage.kind := READ;
          match_stage.slot := r;
          reads[r].state := TAKEN;
          reads[r].line := arrival - 1;
        end;
      end;
    else
      for w : WriteSlot do
        if isundefined(match_stage.kind) & write_was_free[w] then
          match_stage.kind := WRITE;
          match_stage.slot := w;
          writes[w].state := TAKEN;
          writes[w].line := arrival - LINES - 1;
          writes[w].complete := false;
          writes[w].forwards := 0;
          youngest_write[arrival - LINES - 1] := w;
        end;
      end;
    end;
    match_stage.line := (arrival <= LINES ? arrival - 1 : arrival - LINES - 1);
    order[order_count].kind := match_stage.kind;
    order[order_count].slot := match_stage.slot;
    order_count := order_count + 1;
  end;

  ---------------------------------------------------------------- environment events

  if event > 0 then
    if event <= WRITE_SLOTS then
      writes[event - 1].complete := true;
    else
      slot := event - WRITE_SLOTS - 1;
      writes[slot].forwards := writes[slot].forwards - 1;
      if writes[slot].state = PICKED & writes[slot].forwards = 0 then free_write(slot); end;
    end;
  end;

  ---------------------------------------------------------------- turns

  -- Close pairs by turn, from the aged bits just registered and the turns of this cycle.
  -- Each closing bit also needs an aged command in the window that it could hold back,
  -- because the pair is reserved for the others anyway. The write bit also stays set with
  -- its pair's registered aged bit, so the mode sees the picker's own closing term.
  for p : Partition do
    read_closed[p] := write_aged[pair_of(p)] & (!turn[p] | FAULT = 8)
                      & exists i : 0..READ_SLOTS - 1 do
                          i < read_count & i < WINDOW & read_partition(read_list[i]) = p
                          & read_is_aged(read_list[i])
                        endexists;
  end;
  for q : Pair do
    write_closed[q] := FAULT != 8
                       & (exists p : Partition do pair_of(p) = q & read_aged[p] & turn[p] endexists)
                       & (write_aged[q]
                          | exists i : 0..WRITE_SLOTS - 1 do
                              i < write_count & i < WINDOW & pair_of(write_partition(write_list[i])) = q
                              & write_is_aged(write_list[i]) & ready[write_list[i]]
                            endexists);
  end;

  -- pass the turns from the registered pick
  if !isundefined(registered_pick.kind) then
    if registered_pick.kind = WRITE then
      for p : Partition do
        if pair_of(p) = pair_of(registered_pick.partition) & keeps_turn(p) then turn[p] := true; end;
      end;
    elsif FAULT != 9 then
      turn[registered_pick.partition] := false;
    end;
  end;

  ---------------------------------------------------------------- register the pick and advance time

  undefine registered_pick;
  if grant_slot >= 0 then
    registered_pick.kind := grant_kind;
    registered_pick.slot := grant_slot;
    registered_pick.partition := grant_partition;
    registered_pick.offset := (dfi_edge ? grant_offset - 1 : grant_offset);
  end;

  for p : Partition do
    busy_timer[p] := next_busy[p];
    recovery_timer[p] := next_recovery[p];
    write_running[p] := next_running[p];
  end;

  for q : Pair do
    if pair_since[q] < LONGEST_BUSY then pair_since[q] := pair_since[q] + 1; end;
  end;
  for p : Partition do
    if write_since[p] < RECOVERY then write_since[p] := write_since[p] + 1; end;
  end;
  if grant_slot >= 0 then
    pair_since[pair_of(grant_partition)] := 1;
    pair_kind[pair_of(grant_partition)] := grant_kind;
    if grant_kind = WRITE then write_since[grant_partition] := 1; end;
  end;

  if dfi_edge then
    for i := 0 to RING - 2 do
      next_ring[i] := next_ring[i + 1];
      bus_used[i] := bus_used[i + 1];
    end;
    next_ring[RING - 1] := false;
    bus_used[RING - 1] := false;
    parity := 1 - parity;
  end;
  for i : Offset do ring[i] := next_ring[i]; end;

  phase := (phase + 1) % 4;
end;
end;

-- Properties

invariant "write-wait counts match the links"
  forall w : WriteSlot do
    writes[w].state = QUEUED ->
      writes[w].read_waits = linked_reads(w)
      & (writes[w].write_wait ? 1 : 0) = linked_writes(w)
  endforall;

invariant "the ring holds every claimed data cycle"
  forall i : Offset do
    bus_used[i] -> ring[i]
                   | !isundefined(registered_pick.kind) & registered_pick.offset = i
  endforall;

-- Reachability of the cases the checks are for

cover "a write waits for an older read"
  exists w : WriteSlot do writes[w].state = QUEUED & writes[w].read_waits > 0 endexists;

cover "a write waits for an older write"
  exists w : WriteSlot do writes[w].state = QUEUED & writes[w].write_wait endexists;

cover "a forwarded read holds a booked write slot"
  exists w : WriteSlot do writes[w].state = PICKED endexists;

cover "a read is picked above the watermark"
  !isundefined(registered_pick.kind) & registered_pick.kind = READ & queued_writes() > WRITE_WATERMARK;

cover "a tile pair is reserved for an aged read"
  exists p : Partition do read_aged[p] endexists;

cover "a tile pair is reserved for a ready aged write"
  exists q : Pair do write_aged[q] endexists;

cover "an aged read and a ready aged write wait for one tile pair"
  exists q : Pair do pair_read_aged(q) & write_aged[q] endexists;

cover "an aged read with the turn closes its pair to a ready aged write"
  exists q : Pair do write_closed[q] & write_aged[q] endexists;

cover "an aged read without the turn waits for a ready aged write"
  exists p : Partition do read_closed[p] & read_aged[p] endexists;

cover "an aged read is picked while a ready aged write waits for its pair"
  !isundefined(registered_pick.kind) & registered_pick.kind = READ
  & write_aged[pair_of(registered_pick.partition)];

cover "an aged write waits for an older read of its line"
  exists i : 0..WRITE_SLOTS - 1 do
    i < write_count & i < WINDOW & write_is_aged(write_list[i]) & writes[write_list[i]].read_waits > 0
  endexists;

cover "a ready aged write below the watermark holds reads to even data cycles"
  aged_write_waits & queued_writes() <= WRITE_WATERMARK & read_count > 0 & read_bus_free
  & (parity + slot_offset(phase) + READ_LATENCY) % 2 = 1
  & !busy[pair_of(read_partition(read_list[0]))] & recovered[read_partition(read_list[0])]
  & !read_closed[read_partition(read_list[0])] & !write_aged[pair_of(read_partition(read_list[0]))];

cover "the die limit holds back a ready write"
  die_full & exists w : WriteSlot do ready[w] endexists;

cover "a read and a write share a pick group"
  !read_bus_free & !write_bus_free;

cover "the bus holds back an otherwise eligible read"
  read_count > 0 & !read_bus_free
  & !busy[pair_of(read_partition(read_list[0]))] & recovered[read_partition(read_list[0])];

cover "the even-cycle rule holds back an otherwise eligible read"
  read_count > 0 & read_bus_free & queued_writes() > WRITE_WATERMARK
  & (parity + slot_offset(phase) + READ_LATENCY) % 2 = 1
  & !busy[pair_of(read_partition(read_list[0]))] & recovered[read_partition(read_list[0])];
