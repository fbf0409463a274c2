-- Message model of the channel front end: L2 requests and responses, the
-- scheduler's commands, credits and read data (fills included), the metadata
-- cache's ways, miss queue and victim register, and the reorder buffer.
--
-- Size. One set of a two-way cache is shared by entries 0, 1 and 2, and entry
-- 0 holds lines 0 and 1. Four L2 requests and one prefetch are made in a run,
-- in four ROB slots, with two credits, a miss queue of four and a trimmer
-- queue of four. This is the smallest size at which a miss can find no
-- eligible way while both ways are held by requests parked behind it, which
-- takes two fills started and three more requests. The same size also holds a
-- write and a read of two lines in one entry, three entries competing for two
-- ways, a dirty eviction whose entry is asked for again before its writeback
-- is written, fills returned out of order, slot and tag reuse, and credits at
-- zero with fills, writebacks and data commands queued. A third way or a
-- second set adds no new kind of meeting to these rules.
--
-- Left out. Each lookup, replay and install is one atomic step, so the lookup
-- pipeline, the merge buffer and the post-reset tag sweep are not modelled.
-- The sectors of a line travel as one command and one read beat, and a
-- response is one message. The scheduler's read data reach the block in the
-- step that executes the command, and its credit comes back in the same step.
-- The trimmer issues as soon as it has a credit. Retires and fill issues are
-- taken before any other step, since they commute with all of them. The L2
-- write data are bound to their write when it is accepted. Every write sets
-- its line to the size that it did not have at reset, so a lost size update
-- of a second write to one line would go unseen. Resets, lane errors and
-- response back-pressure are not modelled.

const
  REQUESTS : 4;
  PREFETCHES : 1;
  OPS : 5;
  SLOTS : 4;
  CREDITS : 2;
  MISS_QUEUE : 4;
  WORK_QUEUE : 4;
  WAYS : 2;
  ENTRIES : 3;
  LINES : 4;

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
  way_index : 0..WAYS - 1;
  way_count : 0..WAYS;
  slot_index : 0..SLOTS - 1;
  credit_count : 0..CREDITS;
  work_count_range : 0..WORK_QUEUE;
  size_word : array [offset_index] of size_field;

  op_kind : enum { READ, WRITE, PREFETCH };
  op_phase : enum { PARKED, FILLING, READING, COMPLETE };
  way_status : enum { INVALID, VALID, PENDING };
  command_kind : enum { DATA_READ, DATA_WRITE, META_FILL, META_WRITEBACK };

  operation : record
    kind : op_kind;
    id : token;
    line : line_index;
    entry : entry_index;
    size : size_field;
    phase : op_phase;
    arrived : boolean;
    data : token;
    expect_size : size_field;
    expect_data : token;
  end;

  way_record : record
    status : way_status;
    entry : entry_index;
    dirty : boolean;
    word : size_word;
    fill_slot : slot_index;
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

  ways : array [way_index] of way_record;
  victim : victim_record;

  work : array [0..WORK_QUEUE - 1] of work_item;
  work_count : work_count_range;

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

function op_in_slot(slot : slot_index) : op_count;
begin
  for o : op_index do
    if live(o) & o % SLOTS = slot then
      return o;
    end;
  end;
  return OPS;
end;

function way_holding(entry : entry_index) : way_count;
begin
  for w : way_index do
    if ways[w].status != INVALID & ways[w].entry = entry then
      return w;
    end;
  end;
  return WAYS;
end;

function installed(entry : entry_index) : boolean;
var w : way_count;
begin
  w := way_holding(entry);
  return w < WAYS & ways[w].status = VALID;
end;

function parked_before(entry : entry_index; limit : op_count) : boolean;
begin
  for o : op_index do
    if live(o) & o < limit & ops[o].phase = PARKED & ops[o].entry = entry then
      return true;
    end;
  end;
  return false;
end;

function parked_count() : op_count;
var count : op_count;
begin
  count := 0;
  for o : op_index do
    if live(o) & ops[o].phase = PARKED then
      count := count + 1;
    end;
  end;
  return count;
end;

function fill_pending_for_slot(slot : slot_index) : boolean;
begin
  return exists w : way_index do ways[w].status = PENDING & ways[w].fill_slot = slot end;
end;

function eligible(w : way_index) : boolean;
begin
  if ways[w].status = PENDING then
    return false;
  end;
  if ways[w].status = VALID & parked_before(ways[w].entry, OPS) then
    return false;
  end;
  return true;
end;

-- a parked request whose entry has no way, and no older parked request for it
function oldest_waiting_miss() : op_count;
begin
  for o : op_index do
    if live(o) & ops[o].phase = PARKED then
      if way_holding(ops[o].entry) = WAYS & !parked_before(ops[o].entry, o) then
        return o;
      end;
    end;
  end;
  return OPS;
end;

-- oldest parked request whose entry is installed, in acceptance order within each entry only
function replay_candidate() : op_count;
begin
  for o : op_index do
    if live(o) & ops[o].phase = PARKED then
      if installed(ops[o].entry) & !parked_before(ops[o].entry, o) then
        return o;
      end;
    end;
  end;
  return OPS;
end;

function hits(o : op_index) : boolean;
begin
  return installed(ops[o].entry) & !parked_before(ops[o].entry, OPS);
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
    if live(o) & ops[o].kind != PREFETCH then
      if ops[o].phase = PARKED & ops[o].line = line & ops[o].id < id then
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

function fill_ready() : boolean;
begin
  return oldest_waiting_miss() < OPS & !victim.busy & work_room(2)
    & exists w : way_index do eligible(w) end;
end;

-- retires and fill issues commute with every other step, so they are taken first
function settled() : boolean;
begin
  return !retire_ready() & !fill_ready();
end;

-- trimmer queue

procedure push_item(kind : command_kind; slot : slot_index; line : line_index; entry : entry_index; size : size_field; id : token);
begin
  assert work_count < WORK_QUEUE "trimmer queue overflow";
  undefine work[work_count];
  work[work_count].kind := kind;
  work[work_count].slot := slot;
  work[work_count].entry := entry;
  if kind = DATA_READ | kind = DATA_WRITE then
    work[work_count].line := line;
    work[work_count].size := size;
    work[work_count].id := id;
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

-- lookup outcomes

procedure hit(o : op_index);
var w : way_count;
var offset : offset_index;
begin
  w := way_holding(ops[o].entry);
  assert w < WAYS & ways[w].status = VALID "hit on an entry that is not installed";
  offset := offset_of(ops[o].line);
  if ops[o].kind = READ then
    ops[o].size := ways[w].word[offset];
    ops[o].phase := READING;
    ops[o].arrived := false;
    push_item(DATA_READ, o % SLOTS, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
  else
    ways[w].word[offset] := ops[o].size;
    ways[w].dirty := true;
    merged[ops[o].entry][offset] := ops[o].size;
    ops[o].phase := COMPLETE;
    push_item(DATA_WRITE, o % SLOTS, ops[o].line, ops[o].entry, ops[o].size, ops[o].id);
  end;
end;

procedure issue_fill(o : op_index; w : way_index; entry : entry_index);
begin
  assert !victim.busy "fill issued while the victim register is busy";
  if ways[w].status = VALID & ways[w].dirty then
    victim.busy := true;
    victim.entry := ways[w].entry;
    victim.word := ways[w].word;
    push_item(META_WRITEBACK, o % SLOTS, 0, ways[w].entry, 0, 0);
  end;
  undefine ways[w];
  ways[w].status := PENDING;
  ways[w].entry := entry;
  ways[w].fill_slot := o % SLOTS;
  push_item(META_FILL, o % SLOTS, 0, entry, 0, 0);
end;

-- trimmer, one command in every step that has a credit

procedure issue_commands();
var c : command;
begin
  while work_count > 0 & credits > 0 do
    undefine c;
    c.kind := work[0].kind;
    c.slot := work[0].slot;
    switch work[0].kind
    case DATA_READ, DATA_WRITE:
      c.line := work[0].line;
      c.size := work[0].size;
      c.id := work[0].id;
      assert !older_waiting(c.line, c.id) "commands to one line out of request order";
    case META_FILL:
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
  for w : way_index do
    undefine ways[w];
    ways[w].status := INVALID;
  end;
  undefine victim;
  victim.busy := false;
  undefine work;
  work_count := 0;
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

function l2_accept(line : line_index) : boolean;
var entry : entry_index;
begin
  if requests_made = REQUESTS | created - retired = SLOTS | replay_candidate() < OPS | !settled() then
    return false;
  end;
  entry := entry_of(line);
  if installed(entry) & !parked_before(entry, OPS) then
    return work_room(1);
  end;
  return parked_count() < MISS_QUEUE;
end;

ruleset line : line_index; write : boolean do
  rule "l2 request"
    l2_accept(line)
  ==>
  var o : op_index;
  begin
    o := created;
    undefine ops[o];
    ops[o].id := requests_made;
    ops[o].line := line;
    ops[o].entry := entry_of(line);
    ops[o].phase := PARKED;
    if write then
      ops[o].kind := WRITE;
      ops[o].size := 1 - memory_size(line);
      last_size[line] := ops[o].size;
      last_data[line] := requests_made;
    else
      ops[o].kind := READ;
      ops[o].expect_size := last_size[line];
      ops[o].expect_data := last_data[line];
    end;
    requests_made := requests_made + 1;
    created := created + 1;
    if installed(ops[o].entry) & !parked_before(ops[o].entry, o) then
      hit(o);
    end;
    issue_commands();
  end;
end;

-- prefetch of an absent entry, in the next slot

function prefetch_fills(entry : entry_index) : boolean;
begin
  return way_holding(entry) = WAYS & !parked_before(entry, OPS) & !victim.busy
    & oldest_waiting_miss() = OPS & work_room(2);
end;

ruleset entry : entry_index; w : way_index do
  rule "prefetch fill"
    prefetches_made < PREFETCHES & created - retired < SLOTS & settled() & replay_candidate() = OPS
    & prefetch_fills(entry) & eligible(w)
  ==>
  var o : op_index;
  begin
    o := created;
    undefine ops[o];
    ops[o].kind := PREFETCH;
    ops[o].entry := entry;
    ops[o].phase := FILLING;
    prefetches_made := prefetches_made + 1;
    created := created + 1;
    issue_fill(o, w, entry);
    issue_commands();
  end;
end;

-- miss queue

ruleset w : way_index do
  rule "issue fill"
    !retire_ready() & oldest_waiting_miss() < OPS & !victim.busy & eligible(w) & work_room(2)
  ==>
  var o : op_index;
  begin
    o := oldest_waiting_miss();
    issue_fill(o, w, ops[o].entry);
    issue_commands();
  end;
end;

rule "replay"
  settled() & replay_candidate() < OPS & work_room(1)
==>
begin
  hit(replay_candidate());
  issue_commands();
end;

-- scheduler, free order except between commands to one address

ruleset i : 0..CREDITS - 1 do
  rule "execute command"
    settled() & i < scheduler_count
    & !exists j : 0..CREDITS - 1 do j < i & same_address(scheduler[j], scheduler[i]) end
  ==>
  var c : command;
  var o : op_count;
  var w : way_count;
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
      if fill_pending_for_slot(c.slot) then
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
      w := WAYS;
      for v : way_index do
        if ways[v].status = PENDING & ways[v].fill_slot = c.slot then
          w := v;
        end;
      end;
      if w = WAYS then
        error "fill data with no fill pending";
      end;
      if ways[w].entry != c.entry then
        error "fill data for another entry";
      end;
      cover "fills returned out of order" exists j : 0..CREDITS - 1 do j < i & scheduler[j].kind = META_FILL end;
      ways[w].status := VALID;
      ways[w].dirty := false;
      ways[w].word := memory_meta[c.entry];
      undefine ways[w].fill_slot;
      o := op_in_slot(c.slot);
      if o < OPS & ops[o].kind = PREFETCH then
        ops[o].phase := COMPLETE;
      end;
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
  forall e : entry_index do
    forall v : way_index do
      forall w : way_index do
        v = w | ways[v].status = INVALID | ways[w].status = INVALID | ways[v].entry != ways[w].entry
      end
    end
  end;

invariant "one owner per entry"
  forall e : entry_index do
    owners(e) <= 1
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
-- every step uses up a request, a fill or a command, so the state graph has no cycle, and a state
-- with no step left other than this one is a deadlock that the verifier reports

rule "run complete"
  requests_made = REQUESTS & retired = created
==>
begin
end;

cover "credits at zero with a fill outstanding"
  credits = 0 & exists i : 0..CREDITS - 1 do i < scheduler_count & scheduler[i].kind = META_FILL end;

cover "miss parked with no eligible way"
  oldest_waiting_miss() < OPS & !exists w : way_index do eligible(w) end;

cover "writeback and fill of one entry in flight together"
  exists e : entry_index do
    writebacks_issued(e) > 0 & way_holding(e) < WAYS
  end;

cover "slot reused"
  created > SLOTS;
