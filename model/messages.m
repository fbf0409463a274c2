-- Message model of the channel front end: L2 requests and responses, the
-- scheduler's commands, credits and read data (fills included), the metadata
-- cache's ways, miss queue and victim register, the write buffer and the
-- reorder buffer.
--
-- Order. The miss queue is the design's. A request parks at its tail, and
-- only the head replays. A new lookup parks behind a parked request to its
-- entry, and a new write parks behind any parked write. A miss takes a victim
-- way and reserves it, and the oldest reserved miss issues its fill. The fill
-- issue rewrites the way's tag, so the evicted entry stays present until
-- then. The head replays when its entry is installed or, as a follower, at
-- once. A miss that found no eligible way replays when a way of its set has
-- no fill pending, and a replay may evict an entry on which younger requests
-- are parked. A replay that misses updates the head in place. The first
-- lookup of line 1, the upper half of entry 0, asks for a prefetch of entry
-- 1, which parks like a miss and completes at its own replay.
--
-- Size. One set of a two-way cache is shared by entries 0 to 3, and entry 0
-- holds lines 0 and 1. Four L2 requests and one prefetch are made in a run, in
-- four ROB slots, with two credits, a miss queue of three and a trimmer queue
-- of four. This is the smallest size at which the head finds both ways
-- reserved by younger misses when it replays. That takes a write that misses,
-- a write parked behind it, a read that misses and, once the first write has
-- left, a miss of a fourth entry. The head's next replay then evicts the entry
-- that the parked read waits on. A miss queue shorter than the ROB lets a full
-- queue stall new lookups and drop a prefetch. The same size also holds a
-- write and a read of two lines in one entry, hits on a way reserved for
-- another entry, a dirty eviction whose entry is asked for again before its
-- writeback is written, fills returned out of order, slot and tag reuse, and
-- credits at zero with fills, writebacks and data commands queued. A third
-- way or a second set adds no new kind of meeting to these rules.
--
-- Left out. Each lookup, replay, fill issue and install is one atomic step,
-- so the lookup pipeline, the merge buffer and the post-reset tag sweep are
-- not modelled. The design lets a ready fill go before any lookup and a ready
-- replay go before a new lookup, except that a lookup can start in the cycle
-- after a reservation or an install. Here these steps interleave freely,
-- which covers those cycles and more. The pseudo-LRU order is not modelled:
-- a miss takes an empty eligible way if there is one, else any eligible way.
-- A prefetch that has been asked for is looked up at any later time, before
-- or after further L2 requests, and prefetching stays enabled. The sectors of
-- a line travel as one command and one read beat, and a response is one
-- message. The scheduler's read data reach the block in the step that
-- executes the command, and its credit comes back in the same step. The
-- trimmer issues as soon as it has a credit. Retires are taken before any
-- other step, since they commute with all of them. Every write sets its line
-- to the size that it did not have at reset, so a lost size update of a
-- second write to one line would go unseen. Resets, lane errors and response
-- back-pressure are not modelled.

const
  REQUESTS : 4;
  PREFETCHES : 1;
  OPS : 5;
  SLOTS : 4;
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
    phase : op_phase;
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
  prefetch_asked : boolean;
  prefetch_entry : entry_index;
  created : op_count;
  retired : op_count;
  responses : request_count;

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

-- every write sets the size that its line did not have at reset
function memory_size(line : line_index) : size_field;
begin
  if line = 1 then
    return 0;
  end;
  return 1;
end;

-- table queries

function live(o : op_index) : boolean;
begin
  return o >= retired & o < created;
end;

function queued(o : op_index) : boolean;
begin
  return live(o) & ops[o].phase = PARKED;
end;

function op_in_slot(slot : slot_index) : op_count;
begin
  for o : op_index do
    if live(o) & o % SLOTS = slot then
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

function write_parked() : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].kind = WRITE end;
end;

function waiting_in_set() : boolean;
begin
  return exists o : op_index do queued(o) & ops[o].park = NO_VICTIM end;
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
  if kind = PREFETCH & (replay | queue_count() = MISS_QUEUE | victim.busy) then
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

function filling_in_slot(slot : slot_index) : boolean;
var o : op_count;
begin
  o := op_in_slot(slot);
  return o < OPS & ops[o].phase = PARKED & ops[o].park = FILLING;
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
  return retired < created
    & (ops[retired].phase = COMPLETE | (ops[retired].phase = READING & ops[retired].arrived));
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
begin
  kind := ops[o].kind;
  if kind != PREFETCH then
    id := ops[o].id;
  end;
  undefine ops[o];
  ops[o].kind := kind;
  if kind != PREFETCH then
    ops[o].id := id;
  end;
  ops[o].phase := COMPLETE;
end;

procedure park(o : op_index; state : park_state);
begin
  ops[o].phase := PARKED;
  ops[o].park := state;
  undefine ops[o].way;
end;

procedure hit(o : op_index; w : way_index);
var offset : offset_index;
begin
  assert ways[w].status = VALID "hit on an entry whose fill is outstanding";
  undefine ops[o].park;
  undefine ops[o].way;
  offset := offset_of(ops[o].line);
  if ops[o].kind = READ then
    cover "read hit on a reserved way" ways[w].reserved;
    ops[o].size := ways[w].word[offset];
    ops[o].phase := READING;
    ops[o].arrived := false;
    push_item(DATA_READ, o % SLOTS, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
  else
    cover "write hit on a reserved way" ways[w].reserved;
    ways[w].word[offset] := ops[o].size;
    ways[w].dirty := true;
    merged[ops[o].entry][offset] := ops[o].size;
    push_item(DATA_WRITE, o % SLOTS, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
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
      cover "prefetch completes at its replay" replay;
      complete(o);
    else
      for v : way_index do
        if tagged(v, entry) then
          hit(o, v);
        end;
      end;
    end;
  elsif kind = PREFETCH then
    cover "prefetch evicted before its replay" replay;
    cover "prefetch dropped for a full queue or a busy victim register"
      !replay & (queue_count() = MISS_QUEUE | victim.busy);
    complete(o);
  else
    if replay & ops[o].park = NO_VICTIM then
      error "ready head replays without progress";
    end;
    cover "head replay finds no eligible way" replay;
    park(o, NO_VICTIM);
  end;
end;

-- compare stage: a miss reserves its victim way
procedure reserve(o : op_index; replay : boolean; w : way_index);
begin
  assert reserves(ops[o].kind, ops[o].entry, replay) & victim_choice(replay, w) "victim way not allowed";
  cover "replay evicts an entry that a younger request waits on"
    replay & ways[w].status = VALID & exists p : op_index do p != o & queued(p) & ops[p].entry = ways[w].entry end;
  ways[w].reserved := true;
  park(o, RESERVED);
  ops[o].way := w;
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
  prefetch_asked := false;
  undefine prefetch_entry;
  created := 0;
  retired := 0;
  responses := 0;
  for w : way_index do
    undefine ways[w];
    ways[w].status := INVALID;
    ways[w].reserved := false;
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

-- l2 request, accepted and looked up together

function l2_accept() : boolean;
begin
  return !retire_ready() & requests_made < REQUESTS & created - retired < SLOTS
    & work_room(1) & queue_count() < MISS_QUEUE;
end;

function request_kind(write : boolean) : op_kind;
begin
  if write then
    return WRITE;
  end;
  return READ;
end;

procedure accept_request(line : line_index; write : boolean);
var o : op_index;
begin
  o := created;
  undefine ops[o];
  ops[o].id := requests_made;
  ops[o].line := line;
  ops[o].entry := entry_of(line);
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

  if offset_of(line) = 1 & !prefetch_asked & prefetches_made < PREFETCHES & entry_of(line) < ENTRIES - 1 then
    prefetch_asked := true;
    prefetch_entry := entry_of(line) + 1;
  end;
end;

ruleset line : line_index; write : boolean do
  rule "l2 request"
    l2_accept() & !reserves(request_kind(write), entry_of(line), false)
  ==>
  begin
    accept_request(line, write);
    look_up(created, false);
    created := created + 1;
    issue_commands();
  end;

  ruleset w : way_index do
    rule "l2 request that misses"
      l2_accept() & reserves(request_kind(write), entry_of(line), false) & victim_choice(false, w)
    ==>
    begin
      accept_request(line, write);
      reserve(created, false, w);
      created := created + 1;
      issue_commands();
    end;
  end;
end;

-- prefetch of the next entry, asked for by a lookup in the upper half of an entry

function prefetch_accept() : boolean;
begin
  return !retire_ready() & prefetch_asked & created - retired < SLOTS & work_room(1);
end;

procedure accept_prefetch();
begin
  undefine ops[created];
  ops[created].kind := PREFETCH;
  ops[created].entry := prefetch_entry;
  prefetches_made := prefetches_made + 1;
  prefetch_asked := false;
  undefine prefetch_entry;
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
  ways[w].entry := ops[o].entry;
  ops[o].park := FILLING;
  push_item(META_FILL, o % SLOTS, 0, ops[o].entry, 0, 0);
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
      if filling_in_slot(c.slot) then
        error "read data under the tag of a pending fill";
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
      if !filling_in_slot(c.slot) then
        error "fill data with no fill pending";
      end;
      o := op_in_slot(c.slot);
      w := ops[o].way;
      if ways[w].status != TAG_ONLY | ways[w].entry != c.entry then
        error "fill data for another entry";
      end;
      cover "fills returned out of order" exists j : 0..CREDITS - 1 do j < i & scheduler[j].kind = META_FILL end;
      ways[w].status := VALID;
      ways[w].dirty := false;
      ways[w].word := memory_meta[c.entry];
      ops[o].park := INSTALLED;
      undefine ops[o].way;
    end;
    issue_commands();
  end;
end;

-- reorder buffer, retire in slot order

rule "retire"
  retire_ready()
==>
begin
  if ops[retired].kind != PREFETCH then
    assert ops[retired].id = responses "response out of request order";
    responses := responses + 1;
  end;
  if ops[retired].kind = READ then
    assert ops[retired].size = ops[retired].expect_size "read returns a stale size";
    assert ops[retired].data = ops[retired].expect_data "read returns stale data";
  end;
  undefine ops[retired];
  retired := retired + 1;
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

-- progress
-- A ready head leaves its state at every replay, so no step repeats a state, and a state with no
-- step left other than this one is a deadlock, which the verifier reports.

rule "run complete"
  requests_made = REQUESTS & retired = created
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
  queue_count() = MISS_QUEUE & requests_made < REQUESTS & created - retired < SLOTS;

cover "slot reused"
  created > SLOTS;
