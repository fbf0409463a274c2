-- Cycle model of the metadata cache pipeline and the request port's slot
-- allocation. One rule is one core_clk cycle: every stage decides from the
-- state at the start of the cycle, and the updates are the edge that ends it.
-- The environment chooses, each cycle, an L2 request or none, a returned fill
-- or none, whether the trimmer takes the head work item (credits), the victim
-- way where a miss takes one and the entry of a prefetch that the port takes.
--
-- Stages. The port gives each lookup the next ROB slot, prefetches first, and
-- passes over a slot whose held bit it read in the cycle before. A lookup
-- that can't start waits in the hold register, and the port takes no other
-- until it has started. S1 arbitrates the macro ports and starts the head's
-- replay, when the registered replay flag is set, or a new lookup, unless the
-- cycle follows a replay start that let the next replay through. When the
-- head was alone in the queue at that start, the next replay is the lookup
-- then in C, if it parked. C compares tags and selects the field (the macros'
-- read data are the arrays as they stand in that cycle, because no other
-- access may use a macro that a lookup reads), decides the prefetch trigger
-- and completes a prefetch's slot. A write that hits an entry not in the
-- merge buffer allocates a loading buffer slot, which reads the hit way's
-- size word when that macro is free and merges it at the next edge. The
-- install register writes a returned fill. Two fill stages push the writeback
-- and the fill after a fill issue. The work queue stands for the cache's own
-- queue and the trimmer's queue together. The ROB retires its head slot at
-- the edge after the slot completed.
--
-- Size. One set of two ways, entries 0 to 2 and two lines per entry, so three
-- entries compete for two ways and two lines meet in one entry. Five lookups
-- per run (L2 reads and writes, and the prefetches that they ask for) in three
-- ROB slots, a miss queue of three, one merge buffer slot and a work queue of
-- three. A parked prefetch holds a way but no slot, so at this size a miss
-- finds both ways pending, the buffer must make room, the port wraps onto a
-- held slot and takes the slot after it, and a parked prefetch's slot is
-- taken again before its replay. With two slots the port never takes the slot
-- after a passed one, and with four lookups no parked prefetch's slot is
-- taken again. A work queue of three lets a lookup start while a writeback
-- and its fill wait for the trimmer, so that a prefetch can park while the
-- victim register is busy. The RTL's four ways, 64 slots, four buffer slots,
-- eight queue entries and four work items repeat the same cases. No lookup
-- finds the asker register full, and none asks in the cycle in which the
-- kept pair is asked for, because the port takes no request while a
-- prefetch waits and at most one lookup is between the port and C.
--
-- Prefetch targets. The model's entries stand for entries of one set, so the
-- two entries that a first use of entry E asks for are the other two, and the
-- environment chooses which is taken first. The last asking lookup's two
-- entries are kept as a set, which gives the RTL's test against the last
-- asking entry. A lookup that asks while a prefetch waits is kept in the
-- one-entry asker register, whose pair is asked for in the next cycle in
-- which no prefetch waits, ahead of a lookup asking in that cycle, which then
-- takes the register. A lookup that asks while the register is full and a
-- prefetch waits is lost. A list of the asking lookups still owed a pair,
-- kept by the loss rule alone, checks that each pair is asked for exactly
-- once, in the first cycle in which no prefetch waits, and never after a
-- newer one. CTRL.prefetch_en is chosen for each L2 request.
--
-- Sizes are abstracted to one flag per copy of a line: true while that copy
-- holds the newest merged size. A merge sets the buffer's copy and clears
-- every other copy of the line (macro word, victim register, a fill in
-- flight, memory). A read must find its copy set, and the copy that a lookup
-- would take must always be set.
--
-- Left out. The tag sweep after reset, the pseudo-LRU order (any eligible way
-- may be taken), other sets, the pin register and skid buffer of the port,
-- read data and beats (a read completes when the trimmer takes its item) and
-- response back-pressure. The victim register is loaded at the fill issue
-- edge, one cycle early, which is exact because no access can reach the
-- victim's size word in between. The RTL frees a slot several cycles after it
-- completes, and the model at the next edge.

const
  WAYS : 2;
  ENTRIES : 3;
  LINES : 2;
  SLOTS : 3;
  MISS_QUEUE : 3;
  WORK_QUEUE : 3;
  REQUESTS : 5;
  DRAIN_CYCLES : 60;

type
  way_index : scalarset(WAYS);
  entry_index : scalarset(ENTRIES);
  line_index : scalarset(LINES);
  slot_index : 0..SLOTS - 1;
  slot_count : 0..SLOTS;
  return_choice : 0..SLOTS;
  queue_index : 0..MISS_QUEUE - 1;
  queue_count : 0..MISS_QUEUE;
  work_count : 0..WORK_QUEUE;
  request_count : 0..REQUESTS;
  size_word : array [line_index] of boolean;

  request_kind : enum { NO_REQUEST, READ, WRITE, PREFETCH, PASSED };
  slot_phase : enum { FREE, WAITING, PUSHED, COMPLETE };
  park_state : enum { FOLLOWER, NO_VICTIM, RESERVED, FILLING, INSTALLED };
  fill_phase : enum { NO_FILL, QUEUED, SENT, RETURNED };
  item_kind : enum { DATA_READ, DATA_WRITE, META_FILL, META_WRITEBACK };

  tag_word : record
    valid : boolean;
    entry : entry_index;
  end;

  slot_record : record
    phase : slot_phase;
    kind : request_kind;
    entry : entry_index;
    line : line_index;
    asks : boolean;
  end;

  queue_record : record
    kind : request_kind;
    slot : slot_index;
    entry : entry_index;
    line : line_index;
    park : park_state;
    way : way_index;
    victim : tag_word;
    fill : fill_phase;
    fill_data : size_word;
  end;

  lookup_stage : record
    valid : boolean;
    replay : boolean;
    slot : slot_index;
  end;

  slot_stage : record
    valid : boolean;
    slot : slot_index;
  end;

  fill_stage : record
    valid : boolean;
    slot : slot_index;
    writeback : boolean;
  end;

  buffer_slot : record
    valid : boolean;
    entry : entry_index;
    way : way_index;
    loading : boolean;
    read_issued : boolean;
    writer : slot_index;
    modified : boolean;
    data : size_word;
  end;

  victim_register : record
    valid : boolean;
    entry : entry_index;
    data : size_word;
  end;

  work_item : record
    kind : item_kind;
    slot : slot_index;
  end;

var
  tags : array [way_index] of tag_word;
  sizes : array [way_index] of size_word;
  dirty : array [way_index] of boolean;
  pending : array [way_index] of boolean;
  prefetched : array [way_index] of boolean;
  rob : array [slot_index] of slot_record;
  rob_head : slot_index;
  rob_count : slot_count;
  queue : array [queue_index] of queue_record;
  queue_length : queue_count;
  head_busy : boolean;
  replay_wanted : boolean;
  replay_next : boolean;
  hold : slot_stage;
  compare : lookup_stage;
  install : slot_stage;
  fill_first : fill_stage;
  fill_second : fill_stage;
  buffer : buffer_slot;
  victim : victim_register;
  work : array [work_count] of work_item;
  work_length : work_count;
  memory : array [entry_index] of size_word;
  held : array [slot_index] of boolean;
  next_held : boolean;
  after_held : boolean;
  wanted : array [entry_index] of boolean;
  asked : array [entry_index] of boolean;
  asker_waiting : boolean;
  asker_entry : entry_index;
  owed : array [0..1] of entry_index;
  owed_count : 0..2;
  made : request_count;
  writeback_open : boolean;
  request : request_kind;
  request_entry : entry_index;
  request_line : line_index;
  request_asks : boolean;

-- ROB ring
function age(slot : slot_index) : slot_count;
begin
  return (slot + SLOTS - rob_head) % SLOTS;
end;

function older(a : slot_index; b : slot_index) : boolean;
begin
  return age(a) < age(b);
end;

function tail() : slot_index;
begin
  return (rob_head + rob_count) % SLOTS;
end;

function slot_after(slot : slot_index) : slot_index;
begin
  return (slot + 1) % SLOTS;
end;

-- request port
function take_free() : boolean;
begin
  if next_held then
    return rob_count + 2 <= SLOTS & !after_held;
  endif;
  return rob_count < SLOTS;
end;

function take_slot() : slot_index;
begin
  if next_held then
    return slot_after(tail());
  endif;
  return tail();
end;

function port_ready() : boolean;
begin
  return !hold.valid & take_free() & made < REQUESTS;
end;

function prefetch_waits() : boolean;
begin
  return exists e : entry_index do wanted[e] endexists;
end;

-- miss queue
function parked_on(e : entry_index) : boolean;
begin
  return exists q : queue_index do q < queue_length & queue[q].entry = e endexists;
end;

function demand_parked_on(e : entry_index) : boolean;
begin
  return exists q : queue_index do
    q < queue_length & queue[q].entry = e & queue[q].kind != PREFETCH
  endexists;
end;

function write_parked() : boolean;
begin
  return exists q : queue_index do q < queue_length & queue[q].kind = WRITE endexists;
end;

function waiting_in_set() : boolean;
begin
  return exists q : queue_index do q < queue_length & queue[q].park = NO_VICTIM endexists;
end;

-- tag {slot, 0} of a fill, in use from the reservation until the fill returns
function fill_tag(q : queue_index; s : slot_index) : boolean;
begin
  return q < queue_length & queue[q].slot = s &
         (queue[q].park = RESERVED | (queue[q].park = FILLING & queue[q].fill != RETURNED));
end;

function prefetch_holds(s : slot_index) : boolean;
begin
  return exists q : queue_index do fill_tag(q, s) & queue[q].kind = PREFETCH endexists;
end;

function owner(s : slot_index; f : fill_phase) : queue_index;
var result : queue_index;
var found : boolean;
begin
  found := false;
  result := 0;
  for q : queue_index do
    if !found & q < queue_length & queue[q].park = FILLING & queue[q].fill = f & queue[q].slot = s then
      result := q;
      found := true;
    endif;
  endfor;
  assert found "no fill of that tag";
  return result;
end;

function owner_exists(s : slot_index; f : fill_phase) : boolean;
begin
  return exists q : queue_index do
    q < queue_length & queue[q].park = FILLING & queue[q].fill = f & queue[q].slot = s
  endexists;
end;

-- the lookup in C
function compare_kind() : request_kind;
begin
  if compare.replay then
    return queue[0].kind;
  endif;
  return rob[compare.slot].kind;
end;

function compare_entry() : entry_index;
begin
  if compare.replay then
    return queue[0].entry;
  endif;
  return rob[compare.slot].entry;
end;

function compare_line() : line_index;
begin
  if compare.replay then
    return queue[0].line;
  endif;
  return rob[compare.slot].line;
end;

function hit_exists(e : entry_index) : boolean;
begin
  return exists w : way_index do tags[w].valid & tags[w].entry = e endexists;
end;

function hit_way(e : entry_index) : way_index;
var result : way_index;
begin
  for w : way_index do
    if tags[w].valid & tags[w].entry = e then
      result := w;
    endif;
  endfor;
  return result;
end;

function buffered(e : entry_index) : boolean;
begin
  return buffer.valid & !buffer.loading & buffer.entry = e;
end;

-- outcome of the lookup in C
function compare_parks() : boolean;
var k : request_kind;
begin
  if !compare.valid | compare.replay then
    return false;
  endif;
  k := compare_kind();
  if k = PREFETCH then
    return false;
  endif;
  if parked_on(compare_entry()) then
    return true;
  endif;
  return k = WRITE & write_parked();
end;

function compare_hits() : boolean;
begin
  if !compare.valid then
    return false;
  endif;
  return !compare_parks() & hit_exists(compare_entry());
end;

function compare_allocates() : boolean;
begin
  return compare_hits() & compare_kind() = WRITE & !buffered(compare_entry());
end;

-- A new miss may take a way with no reservation and no parked request on
-- its entry. The head of the queue is older than every parked request.
function eligible(w : way_index) : boolean;
begin
  if pending[w] then
    return false;
  endif;
  if compare.replay then
    return true;
  endif;
  return !(tags[w].valid & parked_on(tags[w].entry));
end;

function waiting_miss_older() : boolean;
begin
  if compare.replay then
    return false;
  endif;
  return waiting_in_set();
end;

function compare_needs_victim() : boolean;
var k : request_kind;
var e : entry_index;
begin
  if !compare.valid then
    return false;
  endif;
  k := compare_kind();
  e := compare_entry();
  if compare_parks() | hit_exists(e) then
    return false;
  endif;
  if k = PREFETCH then
    if compare.replay | parked_on(e) | queue_length >= MISS_QUEUE then
      return false;
    endif;
  endif;
  if waiting_miss_older() then
    return false;
  endif;
  return exists w : way_index do eligible(w) endexists;
end;

function compare_pops() : boolean;
begin
  if !compare.valid | !compare.replay then
    return false;
  endif;
  return compare_kind() = PREFETCH | hit_exists(compare_entry());
end;

function loading_for(e : entry_index) : boolean;
begin
  return buffer.valid & buffer.loading & buffer.entry = e;
end;

function writes_in_flight() : boolean;
begin
  if buffer.valid & buffer.loading then
    return true;
  endif;
  if !compare.valid then
    return false;
  endif;
  return compare_kind() = WRITE;
end;

function work_claimed() : 0..WORK_QUEUE + 3;
var n : 0..WORK_QUEUE + 3;
begin
  n := work_length;
  if compare.valid then
    n := n + 1;
  endif;
  if fill_first.valid then
    n := n + 1;
    if fill_first.writeback then
      n := n + 1;
    endif;
  endif;
  if fill_second.valid then
    n := n + 1;
  endif;
  return n;
end;

function fill_candidate_exists() : boolean;
begin
  return exists q : queue_index do q < queue_length & queue[q].park = RESERVED endexists;
end;

function fill_candidate() : queue_index;
var best : queue_index;
var found : boolean;
begin
  found := false;
  best := 0;
  for q : queue_index do
    if !found & q < queue_length & queue[q].park = RESERVED then
      best := q;
      found := true;
    endif;
  endfor;
  return best;
end;

function fill_writes_back(q : queue_index) : boolean;
var w : way_index;
begin
  w := queue[q].way;
  return tags[w].valid & dirty[w];
end;

function fill_reads_macro(q : queue_index) : boolean;
var w : way_index;
begin
  w := queue[q].way;
  return fill_writes_back(q) & !buffered(tags[w].entry);
end;

function install_way_is(w : way_index) : boolean;
begin
  return install.valid & queue[owner(install.slot, RETURNED)].way = w;
end;

function load_goes() : boolean;
begin
  return buffer.valid & buffer.loading & !buffer.read_issued & !install_way_is(buffer.way);
end;

function fill_ready() : boolean;
begin
  return fill_candidate_exists() & !victim.valid & !fill_first.valid & !fill_second.valid;
end;

function fill_goes() : boolean;
var q : queue_index;
begin
  if !fill_ready() | writes_in_flight() then
    return false;
  endif;
  if work_claimed() + 2 > WORK_QUEUE then
    return false;
  endif;
  q := fill_candidate();
  return !(fill_reads_macro(q) & install_way_is(queue[q].way));
end;

-- replay readiness of a queue entry, as the RTL's head and second
function ready_at(q : queue_index) : boolean;
begin
  if q >= queue_length then
    return false;
  endif;
  switch queue[q].park
  case FOLLOWER, INSTALLED:
    return true;
  case NO_VICTIM:
    return exists w : way_index do !pending[w] endexists;
  else
    return false;
  endswitch;
end;

function installing_at(q : queue_index) : boolean;
begin
  return install.valid & q < queue_length & queue[q].park = FILLING &
         queue[q].fill = RETURNED & queue[q].slot = install.slot;
end;

-- a write in C takes the buffer slot, by merging or by allocating
function compare_takes_buffer() : boolean;
begin
  return compare_hits() & compare_kind() = WRITE;
end;

function buffer_room(e : entry_index) : boolean;
begin
  if buffered(e) & !compare_allocates() then
    return true;
  endif;
  return !compare_takes_buffer() & (!buffer.valid | (!buffer.loading & !buffer.modified));
end;

-- S1 start conditions for a lookup of kind k on entry e
function lookup_may_start(k : request_kind; e : entry_index; is_replay : boolean) : boolean;
begin
  if fill_ready() then
    return false;
  endif;
  if fill_first.valid & fill_first.writeback then
    return false;
  endif;
  if k = READ & (install.valid | load_goes()) then
    return false;
  endif;
  if work_claimed() + 1 > WORK_QUEUE then
    return false;
  endif;
  if !is_replay & k != PREFETCH then
    if compare.valid & !compare.replay then
      if queue_length + 1 >= MISS_QUEUE then
        return false;
      endif;
    else
      if queue_length >= MISS_QUEUE then
        return false;
      endif;
    endif;
  endif;
  if k = WRITE & !buffer_room(e) then
    return false;
  endif;
  if loading_for(e) then
    return false;
  endif;
  if compare_allocates() then
    if compare_entry() = e then
      return false;
    endif;
  endif;
  return true;
end;

function order_kept(s : slot_index) : boolean;
begin
  return !exists t : slot_index do
    rob[t].phase = WAITING & older(t, s) & (rob[t].kind = READ | rob[t].kind = WRITE) &
    (rob[t].entry = rob[s].entry | (rob[s].kind = WRITE & rob[t].kind = WRITE))
  endexists;
end;

-- A merge makes its line's copy in the buffer the newest, and every other
-- copy of that line stale.
procedure written(e : entry_index; l : line_index);
begin
  buffer.data[l] := true;
  memory[e][l] := false;
  for w : way_index do
    if tags[w].valid & tags[w].entry = e then
      sizes[w][l] := false;
    endif;
  endfor;
  if victim.valid & victim.entry = e then
    victim.data[l] := false;
  endif;
  for q : queue_index do
    if q < queue_length & queue[q].entry = e & (queue[q].fill = SENT | queue[q].fill = RETURNED) then
      queue[q].fill_data[l] := false;
    endif;
  endfor;
end;

procedure push(k : item_kind; s : slot_index);
begin
  assert work_length < WORK_QUEUE "work queue overflow";
  if k = META_FILL then
    writeback_open := false;
  else
    assert !writeback_open "item between a writeback and its fill";
    if k = META_WRITEBACK then
      writeback_open := true;
    endif;
  endif;
  work[work_length].kind := k;
  if k = DATA_WRITE | k = META_WRITEBACK then
    undefine work[work_length].slot;
  else
    work[work_length].slot := s;
  endif;
  work_length := work_length + 1;
end;

-- every ROB update names its own request's slot
procedure finish(s : slot_index; k : request_kind; before : slot_phase; after : slot_phase);
begin
  assert rob[s].phase = before & rob[s].kind = k "ROB update reaches another request's slot";
  rob[s].phase := after;
end;

-- asking lookups still owed a pair, oldest first, by the loss rule alone
procedure owe(e : entry_index);
begin
  assert owed_count < 2 "more than two asking lookups owed";
  owed[owed_count] := e;
  owed_count := owed_count + 1;
end;

-- the other two entries, less those that the last asking lookup named
procedure ask(from : entry_index);
var count : 0..2;
begin
  assert owed_count > 0 "pair asked for with no asking lookup owed";
  assert owed[0] = from "pair asked for ahead of an older kept one";
  if owed_count = 2 then
    owed[0] := owed[1];
  else
    undefine owed[0];
  endif;
  undefine owed[1];
  owed_count := owed_count - 1;

  count := 0;
  for e : entry_index do
    if e != from & !asked[e] then
      count := count + 1;
    endif;
  endfor;
  cover "one lookup asks for two prefetches" count = 2;
  cover "entry named by the last asking lookup not asked again" count = 1;
  for e : entry_index do
    wanted[e] := e != from & !asked[e];
    asked[e] := e != from;
  endfor;
end;

procedure cycle(victim_way : way_index; take : boolean; returned : return_choice);
var cs : slot_index;
var ck : request_kind;
var ce : entry_index;
var cl : line_index;
var cw : way_index;
var fresh : boolean;
var pushes : 0..3;
var fill_go : boolean;
var fill_index : queue_index;
var writeback : boolean;
var mbwb : boolean;
var start : boolean;
var start_replay : boolean;
var start_new : boolean;
var start_slot : slot_index;
var start_kind : request_kind;
var start_entry : entry_index;
var read_ports : boolean;
var install_go : boolean;
var install_index : queue_index;
var load_go : boolean;
var load_merge : boolean;
var retire_go : boolean;
var pass : boolean;
var accept : boolean;
var new_slot : slot_index;
var passed_slot : slot_index;
var new_tail : slot_index;
var next_compare : lookup_stage;
var next_fill_first : fill_stage;
var next_fill_second : fill_stage;
var next_install : slot_stage;
var next_hold : slot_stage;
var next_replay_wanted : boolean;
var next_replay_next : boolean;
var next_head_busy : boolean;
var next_next_held : boolean;
var next_after_held : boolean;
var prefetch_before : boolean;
var trigger : boolean;
var owed_before : 0..2;
var asked_now : boolean;
var seen : boolean;
var pop : boolean;
var queued : boolean;
var entry_record : queue_record;
var item : work_item;
var x : entry_index;
var took_buffer : boolean;
var needs_victim : boolean;
begin
  pushes := 0;
  undefine next_compare;
  next_compare.valid := false;
  undefine next_fill_first;
  next_fill_first.valid := false;
  undefine next_fill_second;
  next_fill_second.valid := false;
  undefine next_install;
  next_install.valid := false;
  undefine next_hold;
  next_hold.valid := false;

  -- decisions from the state at the start of the cycle
  retire_go := rob_count > 0 & rob[rob_head].phase = COMPLETE;
  install_go := install.valid;
  if install_go then
    install_index := owner(install.slot, RETURNED);
  endif;
  load_go := load_goes();
  load_merge := buffer.valid & buffer.loading & buffer.read_issued;
  fill_go := fill_goes();
  if fill_go then
    fill_index := fill_candidate();
    writeback := fill_writes_back(fill_index);
  endif;
  needs_victim := compare_needs_victim();
  pop := compare_pops();
  prefetch_before := prefetch_waits();
  owed_before := owed_count;
  trigger := false;

  -- request port
  accept := request != NO_REQUEST;
  pass := next_held & rob_count < SLOTS;
  passed_slot := tail();
  new_slot := take_slot();
  if accept then
    assert port_ready() "lookup taken with no slot";
    assert request = PREFETCH | !prefetch_before "request taken ahead of a prefetch";
  endif;
  new_tail := tail();
  if pass then
    new_tail := slot_after(new_tail);
  endif;
  if accept then
    new_tail := slot_after(new_tail);
  endif;
  next_next_held := held[new_tail];
  next_after_held := held[slot_after(new_tail)];

  -- lookup or replay start
  start := false;
  start_replay := false;
  start_new := false;
  if replay_wanted then
    assert queue_length > 0 "replay of an empty queue";
    start_slot := queue[0].slot;
    start_kind := queue[0].kind;
    start_entry := queue[0].entry;
    if lookup_may_start(start_kind, start_entry, true) then
      start := true;
      start_replay := true;
    endif;
  elsif hold.valid | accept then
    if hold.valid then
      start_slot := hold.slot;
      start_kind := rob[hold.slot].kind;
      start_entry := rob[hold.slot].entry;
    else
      start_slot := new_slot;
      start_kind := request;
      start_entry := request_entry;
    endif;
    cover "write lookup waits for a buffer slot" start_kind = WRITE & !buffer_room(start_entry);
    if lookup_may_start(start_kind, start_entry, false) then
      if replay_next then
        cover "new lookup waits for the next replay" true;
      else
        start := true;
        start_new := true;
      endif;
    endif;
  endif;
  read_ports := start & start_kind = READ;
  mbwb := buffer.valid & buffer.modified & !buffer.loading & !fill_go & !read_ports &
          !install_way_is(buffer.way);

  -- replay flags, from the queue as it stands
  if compare.valid & compare.replay then
    next_replay_wanted := pop & queue_length > 1 & (ready_at(1) | installing_at(1));
  else
    next_replay_wanted := queue_length != 0 & !head_busy & (ready_at(0) | installing_at(0)) & !start_replay;
  endif;
  -- a lone head's follower is the lookup in C that parks, which is not queued yet
  cover "replay start with a lone head and a parking lookup in C" start_replay & queue_length = 1 & compare_parks();
  next_replay_next := start_replay & ((queue_length > 1 & (ready_at(1) | installing_at(1))) |
                      (queue_length = 1 & compare_parks()));
  next_head_busy := head_busy;
  if start_replay then
    next_head_busy := true;
  elsif compare.valid & compare.replay then
    next_head_busy := false;
  endif;

  -- one access per macro at this edge
  if install_go then
    assert !(load_go & buffer.way = queue[install_index].way) "size port taken twice by a buffer load";
    assert !read_ports "lookup read beside an install";
  endif;
  if fill_go then
    assert !start "lookup beside a fill issue";
    assert !load_go "buffer load beside a fill issue";
  endif;
  if load_go then
    assert !read_ports "lookup read beside a buffer load";
  endif;

  -- trimmer takes the head item
  if take & work_length > 0 then
    item := work[0];
    for i : work_count do
      if i + 1 < work_length then
        work[i] := work[i + 1];
      endif;
    endfor;
    undefine work[work_length - 1];
    work_length := work_length - 1;
    switch item.kind
    case DATA_READ:
      assert !exists q : queue_index do fill_tag(q, item.slot) endexists "read issued under the tag of a pending fill";
      finish(item.slot, READ, PUSHED, COMPLETE);
    case META_FILL:
      x := queue[owner(item.slot, QUEUED)].entry;
      queue[owner(item.slot, QUEUED)].fill_data := memory[x];
      queue[owner(item.slot, QUEUED)].fill := SENT;
    case META_WRITEBACK:
      assert victim.valid "writeback without a victim";
      memory[victim.entry] := victim.data;
      undefine victim;
      victim.valid := false;
    else
    endswitch;
  endif;

  -- fill returned to the install register, which releases its tag
  if returned < SLOTS then
    queue[owner(returned, SENT)].fill := RETURNED;
    next_install.valid := true;
    next_install.slot := returned;
    held[returned] := false;
  endif;

  -- buffer load and merge
  if load_merge then
    buffer.data := sizes[buffer.way];
    written(buffer.entry, rob[buffer.writer].line);
    finish(buffer.writer, WRITE, PUSHED, COMPLETE);
    buffer.loading := false;
    buffer.read_issued := false;
    buffer.modified := true;
    undefine buffer.writer;
  endif;
  if load_go then
    buffer.read_issued := true;
  endif;

  -- buffer write-back, before any merge of this edge
  if mbwb then
    sizes[buffer.way] := buffer.data;
    buffer.modified := false;
  endif;

  -- compare stage
  queued := false;
  if compare.valid then
    cs := compare.slot;
    ck := compare_kind();
    ce := compare_entry();
    if ck != PREFETCH then
      cl := compare_line();
    endif;

    -- prefetch trigger and mark, from the tags and queue before this edge
    seen := false;
    if ck != PREFETCH & !compare.replay then
      if parked_on(ce) then
        trigger := !demand_parked_on(ce);
      elsif hit_exists(ce) then
        cover "first use of an entry that a prefetch installed" prefetched[hit_way(ce)];
        trigger := prefetched[hit_way(ce)];
        seen := true;
      else
        trigger := true;
      endif;
      trigger := trigger & rob[cs].asks;
      undefine rob[cs].asks;
    elsif ck != PREFETCH then
      seen := hit_exists(ce);
    endif;
    if seen then
      prefetched[hit_way(ce)] := false;
    endif;
    if trigger & !(prefetch_before & owed_count > 0) then
      owe(ce);
    endif;

    undefine entry_record;
    entry_record.kind := ck;
    entry_record.slot := cs;
    entry_record.entry := ce;
    if ck != PREFETCH then
      entry_record.line := cl;
    endif;
    entry_record.fill := NO_FILL;

    if ck = PREFETCH & !compare.replay then
      finish(cs, PREFETCH, WAITING, COMPLETE);
      if hit_exists(ce) | parked_on(ce) then
      elsif needs_victim then
        assert eligible(victim_way) "victim way not eligible";
        cover "prefetch parks while the victim register is busy" victim.valid;
        pending[victim_way] := true;
        entry_record.park := RESERVED;
        entry_record.way := victim_way;
        entry_record.victim := tags[victim_way];
        queued := true;
        held[cs] := true;
      endif;
    elsif ck = PREFETCH then
      cover "prefetch replays after its slot is reused" rob[cs].phase != FREE &
        (rob[cs].kind = READ | rob[cs].kind = WRITE);
    elsif compare_parks() then
      entry_record.park := FOLLOWER;
      queued := true;
    elsif hit_exists(ce) then
      cw := hit_way(ce);
      switch ck
      case READ:
        if buffered(ce) then
          fresh := buffer.data[cl];
        else
          fresh := sizes[cw][cl];
        endif;
        assert fresh "read saw an old size";
        assert order_kept(cs) "read issued out of order";
        push(DATA_READ, cs);
        pushes := pushes + 1;
        finish(cs, READ, WAITING, PUSHED);
      case WRITE:
        assert order_kept(cs) "write issued out of order";
        push(DATA_WRITE, cs);
        pushes := pushes + 1;
        dirty[cw] := true;
        if buffered(ce) then
          written(ce, cl);
          buffer.modified := true;
          finish(cs, WRITE, WAITING, COMPLETE);
        else
          assert !buffer.valid | (!buffer.loading & !buffer.modified) "no buffer slot for a write";
          buffer.valid := true;
          buffer.entry := ce;
          buffer.way := cw;
          buffer.loading := true;
          buffer.read_issued := false;
          buffer.writer := cs;
          buffer.modified := false;
          undefine buffer.data;
          finish(cs, WRITE, WAITING, PUSHED);
        endif;
      else
      endswitch;
    elsif needs_victim then
      assert eligible(victim_way) "victim way not eligible";
      pending[victim_way] := true;
      if compare.replay then
        queue[0].park := RESERVED;
        queue[0].way := victim_way;
        queue[0].victim := tags[victim_way];
      else
        entry_record.park := RESERVED;
        entry_record.way := victim_way;
        entry_record.victim := tags[victim_way];
        queued := true;
      endif;
    else
      if compare.replay then
        queue[0].park := NO_VICTIM;
        undefine queue[0].way;
        undefine queue[0].victim;
      else
        cover "miss finds both ways pending" forall w : way_index do pending[w] endforall;
        entry_record.park := NO_VICTIM;
        queued := true;
      endif;
    endif;
  endif;

  -- asker register, the kept pair first
  asked_now := false;
  if !prefetch_before & asker_waiting then
    cover "kept prefetch pair asked for" true;
    ask(asker_entry);
    asked_now := true;
    asker_waiting := trigger;
    if trigger then
      asker_entry := ce;
    else
      undefine asker_entry;
    endif;
  elsif !prefetch_before & trigger then
    ask(ce);
    asked_now := true;
  elsif trigger & !asker_waiting then
    cover "prefetch pair kept while one waits" true;
    asker_waiting := true;
    asker_entry := ce;
  endif;
  assert prefetch_before | owed_before = 0 | asked_now "kept pair not asked for in a cycle in which no prefetch waits";

  -- install
  if install_go then
    cw := queue[install_index].way;
    assert tags[cw].valid & tags[cw].entry = queue[install_index].entry "install into a wrong way";
    sizes[cw] := queue[install_index].fill_data;
    dirty[cw] := false;
    pending[cw] := false;
    prefetched[cw] := queue[install_index].kind = PREFETCH;
    queue[install_index].park := INSTALLED;
    queue[install_index].fill := NO_FILL;
    undefine queue[install_index].fill_data;
  endif;

  -- fill issue
  if fill_go then
    cw := queue[fill_index].way;
    assert tags[cw].valid = queue[fill_index].victim.valid &
           (!tags[cw].valid | tags[cw].entry = queue[fill_index].victim.entry) "victim way changed while reserved";
    assert !(rob[queue[fill_index].slot].phase = PUSHED & rob[queue[fill_index].slot].kind = READ)
      "fill issued under the tag of a read";
    took_buffer := false;
    if writeback then
      x := tags[cw].entry;
      victim.valid := true;
      victim.entry := x;
      if buffer.valid & buffer.entry = x then
        assert !buffer.loading "victim word still loading";
        victim.data := buffer.data;
        took_buffer := true;
      else
        victim.data := sizes[cw];
      endif;
    else
      assert !(buffer.valid & tags[cw].valid & buffer.entry = tags[cw].entry) "clean victim in the buffer";
    endif;
    if took_buffer then
      undefine buffer;
      buffer.valid := false;
    endif;
    tags[cw].valid := true;
    tags[cw].entry := queue[fill_index].entry;
    undefine sizes[cw];
    dirty[cw] := false;
    queue[fill_index].park := FILLING;
    queue[fill_index].fill := QUEUED;
    undefine queue[fill_index].victim;
    next_fill_first.valid := true;
    next_fill_first.slot := queue[fill_index].slot;
    next_fill_first.writeback := writeback;
  endif;

  -- fill pushes, the writeback just ahead of its fill
  if fill_second.valid then
    assert writeback_open "fill pushed without its writeback";
    push(META_FILL, fill_second.slot);
    pushes := pushes + 1;
  endif;
  if fill_first.valid then
    if fill_first.writeback then
      push(META_WRITEBACK, fill_first.slot);
      next_fill_second.valid := true;
      next_fill_second.slot := fill_first.slot;
    else
      push(META_FILL, fill_first.slot);
    endif;
    pushes := pushes + 1;
  endif;
  assert pushes <= 1 "two work items pushed at one edge";

  -- miss queue pop or push
  if pop then
    for q : queue_index do
      if q + 1 < queue_length then
        queue[q] := queue[q + 1];
      endif;
    endfor;
    undefine queue[queue_length - 1];
    queue_length := queue_length - 1;
  endif;
  if queued then
    assert queue_length < MISS_QUEUE "miss queue overflow";
    queue[queue_length] := entry_record;
    queue_length := queue_length + 1;
  endif;

  -- retire, pass and allocation
  if retire_go then
    undefine rob[rob_head];
    rob[rob_head].phase := FREE;
    rob_head := (rob_head + 1) % SLOTS;
    rob_count := rob_count - 1;
  endif;
  if pass then
    cover "slot passed after its fill has returned" !prefetch_holds(passed_slot);
    cover "lookup takes the slot after a passed one" accept;
    assert rob[passed_slot].phase = FREE "passed slot in use";
    undefine rob[passed_slot];
    rob[passed_slot].phase := COMPLETE;
    rob[passed_slot].kind := PASSED;
    rob_count := rob_count + 1;
  endif;
  if accept then
    assert rob[new_slot].phase = FREE "slot taken twice";
    assert !prefetch_holds(new_slot) "request given a slot whose tag a prefetch holds";
    cover "slot of a parked prefetch taken by a new lookup" exists q : queue_index do
      q < queue_length & queue[q].kind = PREFETCH & queue[q].slot = new_slot
    endexists;
    undefine rob[new_slot];
    rob[new_slot].phase := WAITING;
    rob[new_slot].kind := request;
    rob[new_slot].entry := request_entry;
    if request != PREFETCH then
      rob[new_slot].line := request_line;
      rob[new_slot].asks := request_asks;
    endif;
    rob_count := rob_count + 1;
    made := made + 1;
    if request = PREFETCH then
      assert prefetch_before & wanted[request_entry] "prefetch that was not asked for";
      wanted[request_entry] := false;
    endif;
  endif;

  -- lookup start and hold register
  if start then
    next_compare.valid := true;
    next_compare.replay := start_replay;
    next_compare.slot := start_slot;
  endif;
  if (hold.valid | accept) & !start_new then
    next_hold.valid := true;
    if hold.valid then
      next_hold.slot := hold.slot;
    else
      next_hold.slot := new_slot;
    endif;
  endif;

  compare := next_compare;
  install := next_install;
  fill_first := next_fill_first;
  fill_second := next_fill_second;
  hold := next_hold;
  replay_wanted := next_replay_wanted;
  replay_next := next_replay_next;
  head_busy := next_head_busy;
  next_held := next_next_held;
  after_held := next_after_held;
  undefine request;
  undefine request_entry;
  undefine request_line;
  undefine request_asks;
end;

function environment_ok(victim_way : way_index; returned : return_choice) : boolean;
begin
  if returned < SLOTS then
    if !owner_exists(returned, SENT) then
      return false;
    endif;
  endif;
  if compare_needs_victim() then
    return eligible(victim_way);
  endif;
  return true;
end;

ruleset victim_way : way_index; take : boolean; returned : return_choice do

  rule "cycle without a lookup"
    !(prefetch_waits() & port_ready()) & environment_ok(victim_way, returned)
  ==>
  begin
    request := NO_REQUEST;
    cycle(victim_way, take, returned);
  end;

  -- CTRL.prefetch_en is chosen for each request
  ruleset e : entry_index; l : line_index; prefetch_en : boolean do
    rule "read lookup"
      port_ready() & !prefetch_waits() & environment_ok(victim_way, returned)
    ==>
    begin
      request := READ;
      request_entry := e;
      request_line := l;
      request_asks := prefetch_en;
      cycle(victim_way, take, returned);
    end;

    rule "write lookup"
      port_ready() & !prefetch_waits() & environment_ok(victim_way, returned)
    ==>
    begin
      request := WRITE;
      request_entry := e;
      request_line := l;
      request_asks := prefetch_en;
      cycle(victim_way, take, returned);
    end;
  end;

  ruleset e : entry_index do
    rule "prefetch lookup"
      wanted[e] & port_ready() & environment_ok(victim_way, returned)
    ==>
    begin
      request := PREFETCH;
      request_entry := e;
      cycle(victim_way, take, returned);
    end;
  end;

end;

startstate
begin
  undefine tags;
  undefine sizes;
  for w : way_index do
    tags[w].valid := false;
    dirty[w] := false;
    pending[w] := false;
    prefetched[w] := false;
  endfor;
  undefine rob;
  for s : slot_index do
    rob[s].phase := FREE;
    held[s] := false;
  endfor;
  rob_head := 0;
  rob_count := 0;
  undefine queue;
  queue_length := 0;
  head_busy := false;
  replay_wanted := false;
  replay_next := false;
  undefine hold;
  hold.valid := false;
  undefine compare;
  compare.valid := false;
  undefine install;
  install.valid := false;
  undefine fill_first;
  fill_first.valid := false;
  undefine fill_second;
  fill_second.valid := false;
  undefine buffer;
  buffer.valid := false;
  undefine victim;
  victim.valid := false;
  undefine work;
  work_length := 0;
  for e : entry_index do
    for l : line_index do
      memory[e][l] := true;
    endfor;
    wanted[e] := false;
    asked[e] := false;
  endfor;
  asker_waiting := false;
  undefine asker_entry;
  undefine owed;
  owed_count := 0;
  next_held := false;
  after_held := false;
  writeback_open := false;
  made := 0;
  undefine request;
  undefine request_entry;
  undefine request_line;
  undefine request_asks;
end;

-- ownership
invariant "an entry lives in at most one way"
  forall a : way_index do forall b : way_index do
    a = b | !(tags[a].valid & tags[b].valid & tags[a].entry = tags[b].entry)
  endforall endforall;

invariant "the victim register's entry is in no way"
  victim.valid -> !hit_exists(victim.entry);

invariant "the buffer holds only an entry that its way holds"
  buffer.valid -> (tags[buffer.way].valid & tags[buffer.way].entry = buffer.entry);

-- tags
function tag_users(s : slot_index) : 0..MISS_QUEUE + 1;
var n : 0..MISS_QUEUE + 1;
begin
  n := 0;
  for q : queue_index do
    if fill_tag(q, s) then
      n := n + 1;
    endif;
  endfor;
  if rob[s].phase = PUSHED & rob[s].kind = READ then
    n := n + 1;
  endif;
  return n;
end;

invariant "one use per tag"
  forall s : slot_index do
    tag_users(s) <= 1
  endforall;

-- the newest merged size of every line is where a lookup would take it
function filling_entry_exists(e : entry_index) : boolean;
begin
  return exists q : queue_index do
    q < queue_length & queue[q].entry = e & queue[q].park = FILLING
  endexists;
end;

function newest_found(e : entry_index; l : line_index) : boolean;
begin
  if buffered(e) then
    return buffer.data[l];
  endif;
  if hit_exists(e) & !filling_entry_exists(e) then
    return sizes[hit_way(e)][l];
  endif;
  for q : queue_index do
    if q < queue_length & queue[q].entry = e & queue[q].park = FILLING &
       (queue[q].fill = SENT | queue[q].fill = RETURNED) then
      return queue[q].fill_data[l];
    endif;
  endfor;
  if victim.valid & victim.entry = e then
    return victim.data[l];
  endif;
  return memory[e][l];
end;

invariant "no merged size is lost"
  forall e : entry_index do forall l : line_index do
    newest_found(e, l)
  endforall endforall;

-- Deadlock freedom. From every reachable state, with no new lookups or
-- prefetches taken, the trimmer taking an item every cycle and the oldest
-- sent fill returning, every accepted request and passed slot retires, and
-- every parked prefetch is installed and leaves the queue, within
-- DRAIN_CYCLES. The rule leaves the state as it found it.
function returned_first() : return_choice;
begin
  for q : queue_index do
    if q < queue_length & queue[q].park = FILLING & queue[q].fill = SENT then
      return queue[q].slot;
    endif;
  endfor;
  return SLOTS;
end;

function drained() : boolean;
begin
  return rob_count = 0 & queue_length = 0 & !hold.valid;
end;

rule "every accepted request retires"
  !drained()
==>
var saved_tags : array [way_index] of tag_word;
var saved_sizes : array [way_index] of size_word;
var saved_dirty : array [way_index] of boolean;
var saved_pending : array [way_index] of boolean;
var saved_prefetched : array [way_index] of boolean;
var saved_rob : array [slot_index] of slot_record;
var saved_rob_head : slot_index;
var saved_rob_count : slot_count;
var saved_queue : array [queue_index] of queue_record;
var saved_queue_length : queue_count;
var saved_head_busy : boolean;
var saved_replay_wanted : boolean;
var saved_replay_next : boolean;
var saved_hold : slot_stage;
var saved_compare : lookup_stage;
var saved_install : slot_stage;
var saved_fill_first : fill_stage;
var saved_fill_second : fill_stage;
var saved_buffer : buffer_slot;
var saved_victim : victim_register;
var saved_work : array [work_count] of work_item;
var saved_work_length : work_count;
var saved_memory : array [entry_index] of size_word;
var saved_held : array [slot_index] of boolean;
var saved_next_held : boolean;
var saved_after_held : boolean;
var saved_wanted : array [entry_index] of boolean;
var saved_asked : array [entry_index] of boolean;
var saved_asker_waiting : boolean;
var saved_asker_entry : entry_index;
var saved_owed : array [0..1] of entry_index;
var saved_owed_count : 0..2;
var saved_made : request_count;
var saved_writeback_open : boolean;
var steps : 0..DRAIN_CYCLES;
var way : way_index;
var chosen : boolean;
begin
  saved_tags := tags;
  saved_sizes := sizes;
  saved_dirty := dirty;
  saved_pending := pending;
  saved_prefetched := prefetched;
  saved_rob := rob;
  saved_rob_head := rob_head;
  saved_rob_count := rob_count;
  saved_queue := queue;
  saved_queue_length := queue_length;
  saved_head_busy := head_busy;
  saved_replay_wanted := replay_wanted;
  saved_replay_next := replay_next;
  saved_hold := hold;
  saved_compare := compare;
  saved_install := install;
  saved_fill_first := fill_first;
  saved_fill_second := fill_second;
  saved_buffer := buffer;
  saved_victim := victim;
  saved_work := work;
  saved_work_length := work_length;
  saved_memory := memory;
  saved_held := held;
  saved_next_held := next_held;
  saved_after_held := after_held;
  saved_wanted := wanted;
  saved_asked := asked;
  saved_asker_waiting := asker_waiting;
  if asker_waiting then
    saved_asker_entry := asker_entry;
  endif;
  saved_owed := owed;
  saved_owed_count := owed_count;
  saved_made := made;
  saved_writeback_open := writeback_open;

  -- no lookup is taken, the waiting prefetches included
  made := REQUESTS;
  steps := 0;
  while !drained() & steps < DRAIN_CYCLES do
    chosen := false;
    for w : way_index do
      if !chosen & (!compare_needs_victim() | eligible(w)) then
        way := w;
        chosen := true;
      endif;
    endfor;
    request := NO_REQUEST;
    cycle(way, true, returned_first());
    steps := steps + 1;
  endwhile;
  assert drained() "requests left after draining";
  assert forall s : slot_index do !held[s] endforall "slot still held after draining";

  tags := saved_tags;
  sizes := saved_sizes;
  dirty := saved_dirty;
  pending := saved_pending;
  prefetched := saved_prefetched;
  rob := saved_rob;
  rob_head := saved_rob_head;
  rob_count := saved_rob_count;
  queue := saved_queue;
  queue_length := saved_queue_length;
  head_busy := saved_head_busy;
  replay_wanted := saved_replay_wanted;
  replay_next := saved_replay_next;
  hold := saved_hold;
  compare := saved_compare;
  install := saved_install;
  fill_first := saved_fill_first;
  fill_second := saved_fill_second;
  buffer := saved_buffer;
  victim := saved_victim;
  work := saved_work;
  work_length := saved_work_length;
  memory := saved_memory;
  held := saved_held;
  next_held := saved_next_held;
  after_held := saved_after_held;
  wanted := saved_wanted;
  asked := saved_asked;
  asker_waiting := saved_asker_waiting;
  if asker_waiting then
    asker_entry := saved_asker_entry;
  else
    undefine asker_entry;
  endif;
  owed := saved_owed;
  owed_count := saved_owed_count;
  made := saved_made;
  writeback_open := saved_writeback_open;
end;
