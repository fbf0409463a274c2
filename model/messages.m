-- Message model of the channel front end: L2 requests and responses, the
-- scheduler's commands, credits and read data (fills included), the metadata
-- cache's ways, miss queue and victim register, the write buffer, the reorder
-- buffer and the request port's slot allocation.
--
-- Order. The miss queue is the design's. A request parks at its tail, and
-- only the head replays. A new lookup parks behind a parked request to its
-- entry, and a new write parks behind any parked write. A miss takes a victim
-- way and reserves it, and the oldest reserved miss issues its fill. The fill
-- issue rewrites the way's tag, so the evicted entry stays present until
-- then. The head replays when its entry is installed or, as a follower, at
-- once. A miss that found no eligible way replays when a way of its set has
-- no fill pending, and a replay may evict an entry on which younger requests
-- are parked. A replay that misses updates the head in place.
--
-- Prefetch. A read or write whose lookup is the first use of its entry E asks
-- for prefetches of E + 1 and E + 2, taken modulo the four entries. The pair
-- is asked for at once when no earlier prefetch waits for its slot. Otherwise
-- the lookup is kept, with E, in the one-entry asker register, and its pair
-- is asked for in the step in which the last waiting prefetch takes its slot.
-- A lookup that asks while the register is full and a prefetch waits is lost.
-- An entry that the previous asking lookup named is left out of a pair. The
-- port serves prefetches first, so at most one request goes ahead of each
-- pair. A list of the asking lookups still owed a pair, kept by the loss rule
-- alone, checks that each pair is asked for exactly once and never after a
-- newer one. A prefetch completes in the ROB at its lookup. One that parks
-- for its fill holds its slot's tag until the install, and the request port
-- passes over a held slot: the slot is entered in the ROB as complete, with
-- no beat, and the next one is taken. The prefetch's replay after the install
-- leaves the ROB alone. CTRL.prefetch_en is chosen for each lookup that would
-- ask.
--
-- Size. One set of a two-way cache is shared by entries 0 to 3, and entry 0
-- holds lines 0 and 1. Three L2 requests and at most three prefetches are
-- made in a run, in three ROB slots, with two credits, a miss queue of three
-- and a trimmer queue of four. A pair asked for beyond the third prefetch is
-- cut short, so a kept pair or a second asking lookup gives one prefetch. A
-- parked prefetch holds a way but no slot, so three requests and the two
-- prefetches of one asking lookup are enough for the head to find both ways
-- reserved by younger misses when it replays, and for its next replay to
-- evict the entry that a parked request waits on. Three slots let the port
-- wrap onto a held slot and take the one after it, and let a request find the
-- miss queue full while a prefetch that has left the ROB is parked. With four
-- slots neither a slot after a passed one nor a prefetch's slot reused before
-- its replay is reached. The same size also holds a write and a read of two
-- lines in one entry, hits on a way reserved for another entry, a dirty
-- eviction whose entry is asked for again before its writeback is written,
-- fills returned out of order, a prefetch parked while the victim register is
-- busy, slot and tag reuse, and credits at zero with fills, writebacks and
-- data commands queued. A third way or a second set adds no new kind of
-- meeting to these rules. No lookup finds the asker register full, because
-- only one request goes ahead of a pair, so the loss of a pair is not
-- reached.
--
-- Left out. Each lookup, replay, fill issue and install is one atomic step,
-- so the lookup pipeline, the merge buffer, the post-reset tag sweep and the
-- wait of new lookups between two replays are not modelled. The design lets a
-- ready fill go before any lookup and a ready replay go before a new lookup,
-- except that a lookup can start in the cycle after a reservation or an
-- install. Here these steps interleave freely, which covers those cycles and
-- more. The pseudo-LRU order is not modelled: a miss takes an empty eligible
-- way if there is one, else any eligible way. The sectors of a line travel as
-- one command and one read beat, and a response is one message. The
-- scheduler's read data reach the block in the step that executes the
-- command, and its credit comes back in the same step. The trimmer issues as
-- soon as it has a credit. Retires are taken before any other step, since
-- they commute with all of them. Every write sets its line to the size that
-- it did not have at reset, so a lost size update of a second write to one
-- line would go unseen. Resets, lane errors and response back-pressure are
-- not modelled.

const
  REQUESTS : 3;
  PREFETCHES : 3;
  OPS : 6;
  SLOTS : 3;
  CREDITS : 2;
  MISS_QUEUE : 3;
  WORK_QUEUE : 4;
  WAYS : 2;
  ENTRIES : 4;
  LINES : 5;

type
  op_index : 0..OPS - 1;
  op_count : 0..OPS;
  request_count : 0..REQUESTS;
  prefetch_count : 0..PREFETCHES;
  token : 0..REQUESTS;
  size_field : 0..1;
  line_index : 0..LINES - 1;
  entry_index : 0..ENTRIES - 1;
  offset_index : 0..1;
  way_index : scalarset(WAYS);
  slot_index : 0..SLOTS - 1;
  slot_count : 0..SLOTS;
  credit_count : 0..CREDITS;
  work_count_range : 0..WORK_QUEUE;
  size_word : array [offset_index] of size_field;

  op_kind : enum { READ, WRITE, PREFETCH };
  op_phase : enum { PARKED, READING, COMPLETE };
  park_state : enum { FOLLOWER, NO_VICTIM, RESERVED, FILLING, INSTALLED };
  way_status : enum { INVALID, VALID, TAG_ONLY };
  command_kind : enum { DATA_READ, DATA_WRITE, META_FILL, META_WRITEBACK };

  operation : record
    kind : op_kind;
    id : token;
    line : line_index;
    entry : entry_index;
    size : size_field;
    slot : slot_index;
    phase : op_phase;
    queued : boolean;
    park : park_state;
    way : way_index;
    arrived : boolean;
    data : token;
    expect_size : size_field;
    expect_data : token;
  end;

  way_record : record
    status : way_status;
    reserved : boolean;
    entry : entry_index;
    dirty : boolean;
    prefetched : boolean;
    word : size_word;
  end;

  victim_record : record
    busy : boolean;
    entry : entry_index;
    word : size_word;
  end;

  work_item : record
    kind : command_kind;
    slot : slot_index;
    id : token;
    line : line_index;
    entry : entry_index;
    size : size_field;
  end;

  command : record
    kind : command_kind;
    slot : slot_index;
    id : token;
    line : line_index;
    size : size_field;
    entry : entry_index;
    word : size_word;
  end;

var
  ops : array [op_index] of operation;
  requests_made : request_count;
  prefetches_made : prefetch_count;
  created : op_count;
  retired : op_count;
  responses : request_count;

  prefetch_waiting : prefetch_count;
  prefetch_entry : entry_index;
  request_ahead : boolean;
  asker_waiting : boolean;
  asker_entry : entry_index;
  asked_from_valid : boolean;
  asked_from : entry_index;

  -- asking lookups whose pair is still owed, oldest first, by the rule alone
  owed : array [0..1] of entry_index;
  owed_count : 0..2;

  rob_head : slot_index;
  rob_count : slot_count;
  passed : array [slot_index] of boolean;
  held : array [slot_index] of boolean;

  ways : array [way_index] of way_record;
  victim : victim_record;

  work : array [0..WORK_QUEUE - 1] of work_item;
  work_count : work_count_range;

  write_order : array [0..REQUESTS - 1] of token;
  writes_accepted : request_count;
  writes_sent : request_count;

  credits : credit_count;
  scheduler : array [0..CREDITS - 1] of command;
  scheduler_count : credit_count;

  memory_data : array [line_index] of token;
  memory_meta : array [entry_index] of size_word;

  last_size : array [line_index] of size_field;
  last_data : array [line_index] of token;
  merged : array [entry_index] of size_word;

-- address map

function entry_of(line : line_index) : entry_index;
begin
  if line < 2 then
    return 0;
  end;
  return line - 1;
end;

function offset_of(line : line_index) : offset_index;
begin
  if line = 1 then
    return 1;
  end;
  return 0;
end;

function entry_after(entry : entry_index; step : entry_index) : entry_index;
begin
  return (entry + step) % ENTRIES;
end;

-- every write sets the size that its line did not have at reset
function memory_size(line : line_index) : size_field;
begin
  if line = 1 then
    return 0;
  end;
  return 1;
end;

-- table queries

-- in the ROB
function live(o : op_index) : boolean;
begin
  return o >= retired & o < created;
end;

-- in the miss queue, which a prefetch may still be after it has left the ROB
function queued(o : op_index) : boolean;
begin
  return o < created & ops[o].queued;
end;

function next_slot() : slot_index;
begin
  return (rob_head + rob_count) % SLOTS;
end;

function op_in_slot(slot : slot_index) : op_count;
begin
  for o : op_index do
    if live(o) & ops[o].slot = slot then
      return o;
    end;
  end;
  return OPS;
end;

-- the tags hold an entry from its fill issue on
function tagged(w : way_index; entry : entry_index) : boolean;
begin
  return ways[w].status != INVALID & ways[w].entry = entry;
end;

function present(entry : entry_index) : boolean;
begin
  return exists w : way_index do tagged(w, entry) end;
end;

function installed(entry : entry_index) : boolean;
begin
  return exists w : way_index do tagged(w, entry) & ways[w].status = VALID end;
end;

function marked(entry : entry_index) : boolean;
begin
  return exists w : way_index do tagged(w, entry) & ways[w].prefetched end;
end;

function pending(w : way_index) : boolean;
begin
  return ways[w].reserved | ways[w].status = TAG_ONLY;
end;

function queue_count() : op_count;
var count : op_count;
begin
  count := 0;
  for o : op_index do
    if queued(o) then
      count := count + 1;
    end;
  end;
  return count;
end;

function queue_head() : op_count;
begin
  for o : op_index do
    if queued(o) then
      return o;
    end;
  end;
  return OPS;
end;

function entry_parked(entry : entry_index) : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].entry = entry end;
end;

function demand_parked(entry : entry_index) : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].entry = entry & ops[o].kind != PREFETCH end;
end;

function write_parked() : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].kind = WRITE end;
end;

function waiting_in_set() : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].park = NO_VICTIM end;
end;

-- tag {slot, 0} of a fill, in use from the reservation to the install
function fill_tag(o : op_index; slot : slot_index) : boolean;
begin
  return queued(o) & ops[o].slot = slot & (ops[o].park = RESERVED | ops[o].park = FILLING);
end;

function prefetch_holds(slot : slot_index) : boolean;
begin
  return exists o : op_index do fill_tag(o, slot) & ops[o].kind = PREFETCH end;
end;

function tag_users(slot : slot_index) : 0..OPS;
var count : 0..OPS;
begin
  count := 0;
  for o : op_index do
    if fill_tag(o, slot) then
      count := count + 1;
    elsif live(o) & ops[o].slot = slot & ops[o].phase = READING & !ops[o].arrived then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a replay skips the parked-entry test, since no parked request is older than the head
function eligible(w : way_index; replay : boolean) : boolean;
begin
  if pending(w) then
    return false;
  end;
  return replay | ways[w].status = INVALID | !entry_parked(ways[w].entry);
end;

function empty_eligible(replay : boolean) : boolean;
begin
  return exists w : way_index do ways[w].status = INVALID & eligible(w, replay) end;
end;

-- outcome of a lookup: the same decisions as the compare stage
function parks(kind : op_kind; entry : entry_index; replay : boolean) : boolean;
begin
  return !replay & kind != PREFETCH & (entry_parked(entry) | (kind = WRITE & write_parked()));
end;

function prefetch_present(kind : op_kind; entry : entry_index; replay : boolean) : boolean;
begin
  return !replay & kind = PREFETCH & (present(entry) | entry_parked(entry));
end;

function reserves(kind : op_kind; entry : entry_index; replay : boolean) : boolean;
begin
  if parks(kind, entry, replay) | prefetch_present(kind, entry, replay) | present(entry) then
    return false;
  end;
  if kind = PREFETCH & (replay | queue_count() = MISS_QUEUE) then
    return false;
  end;
  if !replay & waiting_in_set() then
    return false;
  end;
  return exists v : way_index do eligible(v, replay) end;
end;

-- an empty way first, then any eligible way in place of the pseudo-LRU one
function victim_choice(replay : boolean; w : way_index) : boolean;
begin
  return eligible(w, replay) & (ways[w].status = INVALID | !empty_eligible(replay));
end;

function head_ready() : boolean;
var h : op_count;
begin
  h := queue_head();
  if h = OPS then
    return false;
  end;
  switch ops[h].park
  case FOLLOWER, INSTALLED:
    return true;
  case NO_VICTIM:
    return exists w : way_index do !pending(w) end;
  else
    return false;
  end;
end;

function oldest_reserved() : op_count;
begin
  for o : op_index do
    if queued(o) & ops[o].park = RESERVED then
      return o;
    end;
  end;
  return OPS;
end;

function filling_in_slot(slot : slot_index) : op_count;
begin
  for o : op_index do
    if queued(o) & ops[o].park = FILLING & ops[o].slot = slot then
      return o;
    end;
  end;
  return OPS;
end;

function work_room(count : work_count_range) : boolean;
begin
  return work_count + count <= WORK_QUEUE;
end;

function writebacks_issued(entry : entry_index) : credit_count;
var count : credit_count;
begin
  count := 0;
  for i : 0..CREDITS - 1 do
    if i < scheduler_count then
      if scheduler[i].kind = META_WRITEBACK & scheduler[i].entry = entry then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owners(entry : entry_index) : 0..CREDITS + 2;
var count : 0..CREDITS + 2;
begin
  count := writebacks_issued(entry);
  if installed(entry) then
    count := count + 1;
  end;
  if victim.busy & victim.entry = entry then
    count := count + 1;
  end;
  return count;
end;

function same_address(a : command; b : command) : boolean;
begin
  if a.kind = META_FILL | a.kind = META_WRITEBACK then
    return (b.kind = META_FILL | b.kind = META_WRITEBACK) & a.entry = b.entry;
  end;
  return (b.kind = DATA_READ | b.kind = DATA_WRITE) & a.line = b.line;
end;

-- an older request to the line whose commands are still to be issued
function older_waiting(line : line_index; id : token) : boolean;
begin
  for o : op_index do
    if queued(o) & ops[o].kind != PREFETCH then
      if ops[o].line = line & ops[o].id < id then
        return true;
      end;
    end;
  end;
  for i : 1..WORK_QUEUE - 1 do
    if i < work_count then
      if (work[i].kind = DATA_READ | work[i].kind = DATA_WRITE) & work[i].line = line & work[i].id < id then
        return true;
      end;
    end;
  end;
  return false;
end;

function retire_ready() : boolean;
begin
  if rob_count = 0 then
    return false;
  end;
  if passed[rob_head] then
    return true;
  end;
  return ops[retired].phase = COMPLETE | (ops[retired].phase = READING & ops[retired].arrived);
end;

-- trimmer queue

procedure push_item(kind : command_kind; slot : slot_index; line : line_index; entry : entry_index; size : size_field; id : token);
begin
  assert work_count < WORK_QUEUE "trimmer queue overflow";
  undefine work[work_count];
  work[work_count].kind := kind;
  switch kind
  case DATA_READ:
    work[work_count].slot := slot;
    work[work_count].line := line;
    work[work_count].size := size;
    work[work_count].id := id;
  case DATA_WRITE:
    work[work_count].line := line;
    work[work_count].size := size;
    work[work_count].id := id;
  case META_FILL:
    work[work_count].slot := slot;
    work[work_count].entry := entry;
  case META_WRITEBACK:
    work[work_count].entry := entry;
  end;
  work_count := work_count + 1;
end;

procedure pop_item();
begin
  for i : 0..WORK_QUEUE - 2 do
    work[i] := work[i + 1];
  end;
  undefine work[WORK_QUEUE - 1];
  work_count := work_count - 1;
end;

-- request table updates

procedure complete(o : op_index);
var kind : op_kind;
var id : token;
var slot : slot_index;
begin
  kind := ops[o].kind;
  slot := ops[o].slot;
  if kind != PREFETCH then
    id := ops[o].id;
  end;
  undefine ops[o];
  ops[o].kind := kind;
  ops[o].slot := slot;
  if kind != PREFETCH then
    ops[o].id := id;
  end;
  ops[o].phase := COMPLETE;
  ops[o].queued := false;
end;

procedure park(o : op_index; state : park_state);
begin
  if ops[o].kind != PREFETCH then
    ops[o].phase := PARKED;
  end;
  ops[o].queued := true;
  ops[o].park := state;
  undefine ops[o].way;
end;

-- a prefetch's replay leaves the queue, and the ROB too if the prefetch has retired
procedure leave_queue(o : op_index);
begin
  if o < retired then
    undefine ops[o];
    ops[o].queued := false;
  else
    complete(o);
  end;
end;

-- a read or write that finds its entry clears the prefetch mark
procedure seen(entry : entry_index);
begin
  for w : way_index do
    if tagged(w, entry) then
      ways[w].prefetched := false;
    end;
  end;
end;

procedure hit(o : op_index; w : way_index);
var offset : offset_index;
begin
  assert ways[w].status = VALID "hit on an entry whose fill is outstanding";
  undefine ops[o].park;
  undefine ops[o].way;
  ops[o].queued := false;
  offset := offset_of(ops[o].line);
  if ops[o].kind = READ then
    cover "read hit on a reserved way" ways[w].reserved;
    ops[o].size := ways[w].word[offset];
    ops[o].phase := READING;
    ops[o].arrived := false;
    push_item(DATA_READ, ops[o].slot, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
  else
    cover "write hit on a reserved way" ways[w].reserved;
    ways[w].word[offset] := ops[o].size;
    ways[w].dirty := true;
    merged[ops[o].entry][offset] := ops[o].size;
    push_item(DATA_WRITE, ops[o].slot, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
    complete(o);
  end;
end;

-- compare stage: park, drop, hit or wait for a victim
procedure look_up(o : op_index; replay : boolean);
var kind : op_kind;
var entry : entry_index;
begin
  kind := ops[o].kind;
  entry := ops[o].entry;
  assert !reserves(kind, entry, replay) "lookup that needs a victim way";

  if parks(kind, entry, replay) then
    park(o, FOLLOWER);
  elsif prefetch_present(kind, entry, replay) then
    complete(o);
  elsif present(entry) then
    if kind = PREFETCH then
      cover "prefetch replays after its slot is reused" o < retired & op_in_slot(ops[o].slot) < OPS;
      leave_queue(o);
    else
      if replay then
        seen(entry);
      end;
      for v : way_index do
        if tagged(v, entry) then
          hit(o, v);
        end;
      end;
    end;
  elsif kind = PREFETCH then
    cover "prefetch evicted before its replay" replay;
    if replay then
      leave_queue(o);
    else
      complete(o);
    end;
  else
    if replay & ops[o].park = NO_VICTIM then
      error "ready head replays without progress";
    end;
    cover "head replay finds no eligible way" replay;
    park(o, NO_VICTIM);
  end;
end;

-- compare stage: a miss reserves its victim way, and a prefetch holds its slot's tag
procedure reserve(o : op_index; replay : boolean; w : way_index);
begin
  assert reserves(ops[o].kind, ops[o].entry, replay) & victim_choice(replay, w) "victim way not allowed";
  cover "replay evicts an entry that a younger request waits on"
    replay & ways[w].status = VALID & exists p : op_index do p != o & queued(p) & ops[p].entry = ways[w].entry end;
  ways[w].reserved := true;
  park(o, RESERVED);
  ops[o].way := w;
  if ops[o].kind = PREFETCH then
    cover "prefetch parks while the victim register is busy" victim.busy;
    ops[o].phase := COMPLETE;
    held[ops[o].slot] := true;
  end;
end;

-- trimmer, one command in every step that has a credit

procedure issue_commands();
var c : command;
begin
  while work_count > 0 & credits > 0 do
    undefine c;
    c.kind := work[0].kind;
    switch work[0].kind
    case DATA_READ:
      c.slot := work[0].slot;
      c.line := work[0].line;
      c.size := work[0].size;
      c.id := work[0].id;
      assert !older_waiting(c.line, c.id) "commands to one line out of request order";
    case DATA_WRITE:
      -- the write buffer hands out the oldest write's data
      c.line := work[0].line;
      c.size := work[0].size;
      c.id := write_order[writes_sent];
      assert c.id = work[0].id "write command takes another write's data";
      assert !older_waiting(c.line, c.id) "commands to one line out of request order";
      undefine write_order[writes_sent];
      writes_sent := writes_sent + 1;
    case META_FILL:
      c.slot := work[0].slot;
      c.entry := work[0].entry;
    case META_WRITEBACK:
      assert victim.busy & victim.entry = work[0].entry "writeback without its victim";
      assert victim.word = merged[victim.entry] "writeback carries a stale size word";
      c.entry := victim.entry;
      c.word := victim.word;
      undefine victim;
      victim.busy := false;
    end;
    pop_item();
    scheduler[scheduler_count] := c;
    scheduler_count := scheduler_count + 1;
    credits := credits - 1;
  end;
end;

startstate "reset"
begin
  undefine ops;
  requests_made := 0;
  prefetches_made := 0;
  created := 0;
  retired := 0;
  responses := 0;
  prefetch_waiting := 0;
  undefine prefetch_entry;
  request_ahead := false;
  asker_waiting := false;
  undefine asker_entry;
  asked_from_valid := false;
  undefine asked_from;
  undefine owed;
  owed_count := 0;
  rob_head := 0;
  rob_count := 0;
  for s : slot_index do
    passed[s] := false;
    held[s] := false;
  end;
  for w : way_index do
    undefine ways[w];
    ways[w].status := INVALID;
    ways[w].reserved := false;
    ways[w].prefetched := false;
  end;
  undefine victim;
  victim.busy := false;
  undefine work;
  work_count := 0;
  undefine write_order;
  writes_accepted := 0;
  writes_sent := 0;
  credits := CREDITS;
  undefine scheduler;
  scheduler_count := 0;
  for l : line_index do
    memory_data[l] := REQUESTS;
    last_data[l] := REQUESTS;
  end;
  for l : line_index do
    memory_meta[entry_of(l)][offset_of(l)] := memory_size(l);
  end;
  for e : entry_index do
    if e != 0 then
      memory_meta[e][1] := 0;
    end;
  end;
  merged := memory_meta;
  for l : line_index do
    last_size[l] := memory_meta[entry_of(l)][offset_of(l)];
  end;
end;

-- request port: the next slot, passing over one whose tag a prefetch fill holds

function slot_ready() : boolean;
begin
  return rob_count < SLOTS & !held[next_slot()];
end;

procedure take_slot(o : op_index);
begin
  assert !prefetch_holds(next_slot()) "request given a slot whose tag a prefetch holds";
  cover "slot taken after a passed one" rob_count > 0 & passed[(next_slot() + SLOTS - 1) % SLOTS];
  ops[o].slot := next_slot();
  ops[o].queued := false;
  rob_count := rob_count + 1;
end;

rule "pass a held slot"
  !retire_ready() & rob_count < SLOTS & held[next_slot()]
==>
begin
  cover "slot passed before its prefetch's fill is issued" exists o : op_index do
    queued(o) & ops[o].slot = next_slot() & ops[o].park = RESERVED end;
  passed[next_slot()] := true;
  rob_count := rob_count + 1;
end;

-- A read or write asks for the next two entries at the first use of its entry: the entry is absent
-- with no request waiting, or was installed by a prefetch and not found since, or only prefetches
-- wait on it. Decided from the state before its lookup.
function first_use(entry : entry_index) : boolean;
begin
  if entry_parked(entry) then
    return !demand_parked(entry);
  end;
  return !present(entry) | marked(entry);
end;

function asks(entry : entry_index) : boolean;
begin
  return first_use(entry) & prefetches_made + prefetch_waiting < PREFETCHES;
end;

procedure owe(entry : entry_index);
begin
  assert owed_count < 2 "more than two asking lookups owed";
  owed[owed_count] := entry;
  owed_count := owed_count + 1;
end;

-- E + 1 first, leaving out an entry that the last asking lookup named, within the run's prefetches
procedure ask(entry : entry_index);
var first_wanted : boolean;
var second_wanted : boolean;
var count : prefetch_count;
begin
  assert owed_count > 0 "pair asked for with no asking lookup owed";
  assert owed[0] = entry "pair asked for ahead of an older kept one";
  if owed_count = 2 then
    owed[0] := owed[1];
  else
    undefine owed[0];
  end;
  undefine owed[1];
  owed_count := owed_count - 1;

  first_wanted := !(asked_from_valid & (entry = asked_from | entry = entry_after(asked_from, 1)));
  second_wanted := !(asked_from_valid & (entry = asked_from | entry_after(entry, 1) = asked_from));
  cover "entry named by the last asking lookup left out" !first_wanted | !second_wanted;
  asked_from_valid := true;
  asked_from := entry;

  count := 0;
  if first_wanted then
    prefetch_entry := entry_after(entry, 1);
    count := 1;
    if second_wanted then
      count := 2;
    end;
  elsif second_wanted then
    prefetch_entry := entry_after(entry, 2);
    count := 1;
  end;
  if count > PREFETCHES - prefetches_made then
    count := PREFETCHES - prefetches_made;
  end;
  prefetch_waiting := count;
  if count = 0 then
    undefine prefetch_entry;
  end;
  request_ahead := false;
end;

-- A pair that comes while a prefetch waits is kept in the asker register, and lost if that is full.
procedure trigger(entry : entry_index);
begin
  if !(prefetch_waiting > 0 & owed_count > 0) then
    owe(entry);
  end;

  if prefetch_waiting = 0 then
    ask(entry);
  elsif !asker_waiting then
    cover "prefetch pair kept while one waits" true;
    asker_waiting := true;
    asker_entry := entry;
  end;
end;

-- l2 request, accepted and looked up together
-- One request accepted before the asking lookup's compare stage can go ahead of a prefetch.
function l2_accept() : boolean;
begin
  return !retire_ready() & requests_made < REQUESTS & slot_ready()
    & work_room(1) & queue_count() < MISS_QUEUE & !(prefetch_waiting > 0 & request_ahead);
end;

function request_kind(write : boolean) : op_kind;
begin
  if write then
    return WRITE;
  end;
  return READ;
end;

procedure accept_request(line : line_index; write : boolean; prefetch_en : boolean);
var o : op_index;
var entry : entry_index;
begin
  o := created;
  entry := entry_of(line);
  undefine ops[o];
  take_slot(o);
  ops[o].id := requests_made;
  ops[o].line := line;
  ops[o].entry := entry;
  ops[o].kind := request_kind(write);
  if write then
    ops[o].size := 1 - memory_size(line);
    last_size[line] := ops[o].size;
    last_data[line] := requests_made;
    write_order[writes_accepted] := requests_made;
    writes_accepted := writes_accepted + 1;
  else
    ops[o].expect_size := last_size[line];
    ops[o].expect_data := last_data[line];
  end;
  requests_made := requests_made + 1;
  if prefetch_waiting > 0 then
    request_ahead := true;
  end;

  if prefetch_en then
    trigger(entry);
  end;
  if present(entry) & !entry_parked(entry) then
    seen(entry);
  end;
end;

-- CTRL.prefetch_en is chosen for each lookup that would ask
ruleset line : line_index; write : boolean; prefetch_en : boolean do
  rule "l2 request"
    l2_accept() & !reserves(request_kind(write), entry_of(line), false) & (!prefetch_en | asks(entry_of(line)))
  ==>
  begin
    accept_request(line, write, prefetch_en);
    look_up(created, false);
    created := created + 1;
    issue_commands();
  end;

  ruleset w : way_index do
    rule "l2 request that misses"
      l2_accept() & reserves(request_kind(write), entry_of(line), false) & victim_choice(false, w)
      & (!prefetch_en | asks(entry_of(line)))
    ==>
    begin
      accept_request(line, write, prefetch_en);
      reserve(created, false, w);
      created := created + 1;
      issue_commands();
    end;
  end;
end;

-- prefetch, taken ahead of later requests

function prefetch_accept() : boolean;
begin
  return !retire_ready() & prefetch_waiting > 0 & slot_ready() & work_room(1);
end;

procedure accept_prefetch();
begin
  undefine ops[created];
  take_slot(created);
  ops[created].kind := PREFETCH;
  ops[created].entry := prefetch_entry;
  prefetches_made := prefetches_made + 1;
  prefetch_waiting := prefetch_waiting - 1;
  if prefetch_waiting > 0 then
    prefetch_entry := entry_after(prefetch_entry, 1);
  else
    undefine prefetch_entry;
    request_ahead := false;
  end;

  -- the kept pair is asked for as soon as no prefetch waits
  if prefetch_waiting = 0 & asker_waiting then
    cover "kept prefetch pair asked for" true;
    asker_waiting := false;
    ask(asker_entry);
    undefine asker_entry;
  end;
end;

rule "prefetch lookup"
  prefetch_accept() & !reserves(PREFETCH, prefetch_entry, false)
==>
begin
  accept_prefetch();
  look_up(created, false);
  created := created + 1;
  issue_commands();
end;

ruleset w : way_index do
  rule "prefetch that misses"
    prefetch_accept() & reserves(PREFETCH, prefetch_entry, false) & victim_choice(false, w)
  ==>
  begin
    accept_prefetch();
    reserve(created, false, w);
    created := created + 1;
    issue_commands();
  end;
end;

-- miss queue

function head_reserves() : boolean;
begin
  return reserves(ops[queue_head()].kind, ops[queue_head()].entry, true);
end;

rule "replay"
  !retire_ready() & head_ready() & work_room(1) & !head_reserves()
==>
begin
  look_up(queue_head(), true);
  issue_commands();
end;

ruleset w : way_index do
  rule "replay that misses"
    !retire_ready() & head_ready() & work_room(1) & head_reserves() & victim_choice(true, w)
  ==>
  begin
    reserve(queue_head(), true, w);
    issue_commands();
  end;
end;

rule "issue fill"
  !retire_ready() & oldest_reserved() < OPS & !victim.busy & work_room(2)
==>
var o : op_index;
var w : way_index;
begin
  o := oldest_reserved();
  w := ops[o].way;
  assert ways[w].reserved "fill issued to a way that is not reserved";
  if ways[w].status = VALID & ways[w].dirty then
    victim.busy := true;
    victim.entry := ways[w].entry;
    victim.word := ways[w].word;
    push_item(META_WRITEBACK, 0, 0, ways[w].entry, 0, 0);
  end;
  undefine ways[w];
  ways[w].status := TAG_ONLY;
  ways[w].reserved := false;
  ways[w].prefetched := false;
  ways[w].entry := ops[o].entry;
  ops[o].park := FILLING;
  push_item(META_FILL, ops[o].slot, 0, ops[o].entry, 0, 0);
  issue_commands();
end;

-- scheduler, free order except between commands to one address

ruleset i : 0..CREDITS - 1 do
  rule "execute command"
    !retire_ready() & i < scheduler_count
    & !exists j : 0..CREDITS - 1 do j < i & same_address(scheduler[j], scheduler[i]) end
  ==>
  var c : command;
  var o : op_count;
  var w : way_index;
  begin
    c := scheduler[i];
    for j : 0..CREDITS - 2 do
      if j >= i then
        scheduler[j] := scheduler[j + 1];
      end;
    end;
    undefine scheduler[CREDITS - 1];
    scheduler_count := scheduler_count - 1;
    if credits = CREDITS then
      error "credit beyond the reset count";
    end;
    credits := credits + 1;

    switch c.kind
    case DATA_WRITE:
      memory_data[c.line] := c.id;
    case META_WRITEBACK:
      memory_meta[c.entry] := c.word;
    case DATA_READ:
      if filling_in_slot(c.slot) < OPS then
        error "read data under the tag of a pending fill";
      end;
      if passed[c.slot] then
        error "read data for a passed slot";
      end;
      o := op_in_slot(c.slot);
      if o = OPS then
        error "read data for a free slot";
      end;
      if ops[o].kind != READ | ops[o].phase != READING then
        error "read data for a slot that expects none";
      end;
      if ops[o].arrived | c.line != ops[o].line | c.size != ops[o].size then
        error "read data that is not outstanding";
      end;
      ops[o].arrived := true;
      ops[o].data := memory_data[c.line];
    case META_FILL:
      o := filling_in_slot(c.slot);
      if o = OPS then
        error "fill data with no fill pending";
      end;
      w := ops[o].way;
      if ways[w].status != TAG_ONLY | ways[w].entry != c.entry then
        error "fill data for another entry";
      end;
      cover "fills returned out of order" exists j : 0..CREDITS - 1 do j < i & scheduler[j].kind = META_FILL end;
      cover "prefetch fill returns after its slot is reused" ops[o].kind = PREFETCH & op_in_slot(c.slot) < OPS;
      ways[w].status := VALID;
      ways[w].dirty := false;
      ways[w].prefetched := ops[o].kind = PREFETCH;
      ways[w].word := memory_meta[c.entry];
      ops[o].park := INSTALLED;
      undefine ops[o].way;
      held[c.slot] := false;
    end;
    issue_commands();
  end;
end;

-- reorder buffer, retire in slot order

rule "retire"
  retire_ready()
==>
begin
  if passed[rob_head] then
    passed[rob_head] := false;
  else
    assert ops[retired].slot = rob_head "request retires from another slot";
    if ops[retired].kind != PREFETCH then
      assert ops[retired].id = responses "response out of request order";
      responses := responses + 1;
    end;
    if ops[retired].kind = READ then
      assert ops[retired].size = ops[retired].expect_size "read returns a stale size";
      assert ops[retired].data = ops[retired].expect_data "read returns stale data";
    end;
    if !ops[retired].queued then
      undefine ops[retired];
      ops[retired].queued := false;
    end;
    retired := retired + 1;
  end;
  rob_head := (rob_head + 1) % SLOTS;
  rob_count := rob_count - 1;
end;

-- ownership

invariant "one way per entry"
  forall v : way_index do
    forall w : way_index do
      v = w | ways[v].status = INVALID | ways[w].status = INVALID | ways[v].entry != ways[w].entry
    end
  end;

invariant "one owner per entry"
  forall e : entry_index do
    owners(e) <= 1
  end;

invariant "a pending way has one owner in the queue"
  forall w : way_index do
    pending(w) -> (exists o : op_index do
      queued(o) & (ops[o].park = RESERVED | ops[o].park = FILLING) & ops[o].way = w
    end)
  end;

invariant "a filling entry is parked"
  forall w : way_index do
    ways[w].status = TAG_ONLY -> entry_parked(ways[w].entry)
  end;

-- tags

invariant "one use per tag"
  forall s : slot_index do
    tag_users(s) <= 1
  end;

-- data

invariant "installed word is the newest"
  forall w : way_index do
    ways[w].status = VALID -> ways[w].word = merged[ways[w].entry]
  end;

invariant "clean word matches memory"
  forall w : way_index do
    (ways[w].status = VALID & !ways[w].dirty) -> ways[w].word = memory_meta[ways[w].entry]
  end;

invariant "memory owns every other entry"
  forall e : entry_index do
    owners(e) = 0 -> memory_meta[e] = merged[e]
  end;

invariant "victim holds the newest word"
  victim.busy -> victim.word = merged[victim.entry];

-- credits

invariant "credits conserved"
  credits + scheduler_count = CREDITS;

-- prefetch pairs

invariant "kept pair asked for once no prefetch waits"
  prefetch_waiting = 0 -> owed_count = 0;

-- progress
-- A ready head leaves its state at every replay, so no step repeats a state, and a state with no
-- step left other than this one is a deadlock, which the verifier reports.

rule "run complete"
  requests_made = REQUESTS & retired = created & rob_count = 0 & queue_count() = 0 & prefetch_waiting = 0
==>
begin
end;

cover "credits at zero with a fill outstanding"
  credits = 0 & exists i : 0..CREDITS - 1 do i < scheduler_count & scheduler[i].kind = META_FILL end;

cover "head waits with both ways pending"
  queue_head() < OPS & ops[queue_head()].park = NO_VICTIM & forall w : way_index do pending(w) end;

cover "writeback and fill of one entry in flight together"
  exists e : entry_index do
    writebacks_issued(e) > 0 & present(e)
  end;

cover "request held by a full miss queue"
  queue_count() = MISS_QUEUE & requests_made < REQUESTS & slot_ready();

cover "slot reused"
  created > SLOTS;
