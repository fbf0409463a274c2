-- Cycle model of the metadata cache pipeline. One rule is one core_clk cycle:
-- every stage decides from the state at the start of the cycle, and the
-- updates are the edge that ends it. The environment chooses, each cycle, a
-- new lookup or none, a returned fill or none, whether the trimmer takes the
-- head work item (credits), and the victim way where a miss takes one.
--
-- Stages. S1 arbitrates the macro ports and starts one lookup or replay. C
-- compares tags and selects the field (the macros' read data are the arrays
-- as they stand in that cycle, because no other access may use a macro that
-- a lookup reads). A write that hits an entry not in the merge buffer
-- allocates a loading buffer slot, which reads the hit way's size word when
-- that macro is free and merges it at the next edge. The install register
-- writes a returned fill. Two fill stages push the writeback and the fill
-- after a fill issue. The work queue stands for the cache's own queue and the
-- trimmer's queue together.
--
-- Size. One set of two ways, entries 0 to 2 and two lines per entry, so three
-- entries compete for two ways and two lines meet in one entry. Five lookups
-- per run (reads, writes and prefetches in any mix and order) in four ROB
-- slots, a miss queue of three, one merge buffer slot and a work queue of two.
-- This is the smallest size at which a miss finds no eligible way while both
-- ways are reserved or filling and a younger request waits behind it, at
-- which a slot is reused, and at which the buffer must make room. Four ways
-- with five entries need six lookups in flight, and the two-way model with no
-- bound on lookups had passed four million states after ten minutes. The
-- RTL's four ways, four buffer slots and eight queue entries repeat the same
-- cases.
--
-- Sizes are abstracted to one flag per copy of a line: true while that copy
-- holds the newest merged size. A merge sets the buffer's copy and clears
-- every other copy of the line (macro word, victim register, a fill in
-- flight, memory). A read must find its copy set, and the copy that a lookup
-- would take must always be set.
--
-- Left out. The tag sweep after reset, the pseudo-LRU order (any eligible way
-- may be taken), the prefetch trigger (prefetch lookups of any entry come
-- from the environment), other sets, read data and retirement beyond the
-- trimmer taking a read's item, and lookups with no free ROB slot. The victim
-- register is loaded at the fill issue edge, one cycle early, which is exact
-- because no access can reach the victim's size word in between.

const
  WAYS : 2;
  ENTRIES : 3;
  LINES : 2;
  SLOTS : 4;
  MISS_QUEUE : 3;
  WORK_QUEUE : 2;
  REQUESTS : 5;
  DRAIN_CYCLES : 60;

type
  way_index : scalarset(WAYS);
  entry_index : scalarset(ENTRIES);
  line_index : scalarset(LINES);
  slot_index : 0..SLOTS - 1;
  slot_count : 0..SLOTS;
  return_choice : 0..SLOTS;
  work_count : 0..WORK_QUEUE;
  request_count : 0..REQUESTS;
  size_word : array [line_index] of boolean;

  request_kind : enum { NO_REQUEST, READ, WRITE, PREFETCH };
  slot_phase : enum { FREE, WAITING, PUSHED, COMPLETE };
  park_state : enum { NOT_PARKED, FOLLOWER, NO_VICTIM, RESERVED, FILLING, INSTALLED };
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
    park : park_state;
    busy : boolean;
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
  rob : array [slot_index] of slot_record;
  rob_head : slot_index;
  rob_count : slot_count;
  compare : lookup_stage;
  install : lookup_stage;
  fill_first : fill_stage;
  fill_second : fill_stage;
  buffer : buffer_slot;
  victim : victim_register;
  work : array [work_count] of work_item;
  work_length : work_count;
  memory : array [entry_index] of size_word;
  made : request_count;
  writeback_open : boolean;
  request : request_kind;
  request_entry : entry_index;
  request_line : line_index;

-- ages in the ROB ring
function age(slot : slot_index) : slot_count;
begin
  return (slot + SLOTS - rob_head) % SLOTS;
end;

function older(a : slot_index; b : slot_index) : boolean;
begin
  return age(a) < age(b);
end;

function parked(slot : slot_index) : boolean;
begin
  return rob[slot].phase = WAITING & rob[slot].park != NOT_PARKED;
end;

function parked_count() : slot_count;
var n : slot_count;
begin
  n := 0;
  for s : slot_index do
    if parked(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function queue_head_exists() : boolean;
begin
  return exists s : slot_index do parked(s) endexists;
end;

function queue_head() : slot_index;
var best : slot_index;
var found : boolean;
begin
  found := false;
  best := 0;
  for s : slot_index do
    if parked(s) & (!found | older(s, best)) then
      best := s;
      found := true;
    endif;
  endfor;
  return best;
end;

function entry_of(slot : slot_index) : entry_index;
begin
  return rob[slot].entry;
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

function parked_on(e : entry_index; except : slot_index; use_except : boolean) : boolean;
begin
  return exists s : slot_index do
    parked(s) & rob[s].entry = e & !(use_except & s = except)
  endexists;
end;

-- outcome of the lookup in C
function compare_parks() : boolean;
var s : slot_index;
begin
  if !compare.valid then
    return false;
  endif;
  s := compare.slot;
  if compare.replay | rob[s].kind = PREFETCH then
    return false;
  endif;
  if parked_on(rob[s].entry, s, false) then
    return true;
  endif;
  return rob[s].kind = WRITE & exists p : slot_index do parked(p) & rob[p].kind = WRITE endexists;
end;

function compare_hits() : boolean;
begin
  if !compare.valid then
    return false;
  endif;
  return !compare_parks() & hit_exists(rob[compare.slot].entry);
end;

function compare_allocates() : boolean;
var s : slot_index;
begin
  if !compare.valid then
    return false;
  endif;
  s := compare.slot;
  return compare_hits() & rob[s].kind = WRITE & !buffered(rob[s].entry);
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
  return !(tags[w].valid & parked_on(tags[w].entry, compare.slot, false));
end;

function waiting_miss_older() : boolean;
begin
  if compare.replay then
    return false;
  endif;
  return exists s : slot_index do parked(s) & rob[s].park = NO_VICTIM endexists;
end;

function compare_needs_victim() : boolean;
var s : slot_index;
begin
  if !compare.valid then
    return false;
  endif;
  s := compare.slot;
  if compare_parks() | hit_exists(rob[s].entry) then
    return false;
  endif;
  if rob[s].kind = PREFETCH then
    if compare.replay | parked_on(rob[s].entry, s, false) | parked_count() >= MISS_QUEUE | victim.valid then
      return false;
    endif;
  endif;
  if waiting_miss_older() then
    return false;
  endif;
  return exists w : way_index do eligible(w) endexists;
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
  return rob[compare.slot].kind = WRITE;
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
  return exists s : slot_index do parked(s) & rob[s].park = RESERVED endexists;
end;

function fill_candidate() : slot_index;
var best : slot_index;
var found : boolean;
begin
  found := false;
  best := 0;
  for s : slot_index do
    if parked(s) & rob[s].park = RESERVED & (!found | older(s, best)) then
      best := s;
      found := true;
    endif;
  endfor;
  return best;
end;

function fill_writes_back(s : slot_index) : boolean;
var w : way_index;
begin
  w := rob[s].way;
  return tags[w].valid & dirty[w];
end;

function fill_reads_macro(s : slot_index) : boolean;
var w : way_index;
begin
  w := rob[s].way;
  return fill_writes_back(s) & !buffered(tags[w].entry);
end;

function install_way_is(w : way_index) : boolean;
begin
  return install.valid & rob[install.slot].way = w;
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
var s : slot_index;
begin
  if !fill_ready() | writes_in_flight() then
    return false;
  endif;
  if work_claimed() + 2 > WORK_QUEUE then
    return false;
  endif;
  s := fill_candidate();
  return !(fill_reads_macro(s) & install_way_is(rob[s].way));
end;

function replay_ready(s : slot_index) : boolean;
begin
  switch rob[s].park
  case FOLLOWER, INSTALLED:
    return true;
  case NO_VICTIM:
    return exists w : way_index do !pending[w] endexists;
  else
    return false;
  endswitch;
end;

function replay_candidate() : boolean;
var h : slot_index;
begin
  if !queue_head_exists() then
    return false;
  endif;
  h := queue_head();
  return replay_ready(h) & !rob[h].busy;
end;

-- a write in C takes the buffer slot, by merging or by allocating
function compare_takes_buffer() : boolean;
begin
  if !compare_hits() then
    return false;
  endif;
  return rob[compare.slot].kind = WRITE;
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
  if fill_ready() & !fill_goes() then
    return false;
  endif;
  if fill_goes() then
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
      if parked_count() + 1 >= MISS_QUEUE then
        return false;
      endif;
    else
      if parked_count() >= MISS_QUEUE then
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
    if entry_of(compare.slot) = e then
      return false;
    endif;
  endif;
  return true;
end;

function new_lookup_starts(k : request_kind; e : entry_index) : boolean;
begin
  if k = NO_REQUEST | rob_count = SLOTS | made = REQUESTS | replay_candidate() then
    return false;
  endif;
  return lookup_may_start(k, e, false);
end;

function order_kept(s : slot_index) : boolean;
begin
  return !exists t : slot_index do
    rob[t].phase = WAITING & older(t, s) & rob[t].kind != PREFETCH &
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
  for s : slot_index do
    if rob[s].phase = WAITING & rob[s].entry = e & (rob[s].fill = SENT | rob[s].fill = RETURNED) then
      rob[s].fill_data[l] := false;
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

procedure unpark(s : slot_index);
begin
  rob[s].park := NOT_PARKED;
  undefine rob[s].way;
  undefine rob[s].victim;
end;

procedure cycle(victim_way : way_index; take : boolean; returned : return_choice);
var cs : slot_index;
var ce : entry_index;
var cw : way_index;
var fresh : boolean;
var pushes : 0..3;
var fill_go : boolean;
var fill_slot : slot_index;
var writeback : boolean;
var mbwb : boolean;
var start : boolean;
var start_replay : boolean;
var start_slot : slot_index;
var start_kind : request_kind;
var read_ports : boolean;
var install_go : boolean;
var load_go : boolean;
var load_merge : boolean;
var next_compare : lookup_stage;
var next_fill_first : fill_stage;
var next_fill_second : fill_stage;
var next_install : lookup_stage;
var item : work_item;
var x : entry_index;
var tail : slot_index;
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

  -- decisions from the state at the start of the cycle
  install_go := install.valid;
  load_go := load_goes();
  load_merge := buffer.valid & buffer.loading & buffer.read_issued;
  fill_go := fill_goes();
  if fill_go then
    fill_slot := fill_candidate();
    writeback := fill_writes_back(fill_slot);
  endif;
  needs_victim := compare_needs_victim();
  start := false;
  start_replay := false;
  if replay_candidate() then
    start_slot := queue_head();
    if lookup_may_start(rob[start_slot].kind, rob[start_slot].entry, true) then
      start := true;
      start_replay := true;
      start_kind := rob[start_slot].kind;
    endif;
  elsif new_lookup_starts(request, request_entry) then
    start := true;
    start_kind := request;
  endif;
  read_ports := start & start_kind = READ;
  mbwb := buffer.valid & buffer.modified & !buffer.loading & !fill_go & !read_ports &
          !install_way_is(buffer.way);

  -- one access per macro at this edge
  if install_go then
    assert !(load_go & buffer.way = rob[install.slot].way) "size port taken twice by a buffer load";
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
      assert rob[item.slot].phase = PUSHED "read item of an idle slot";
      rob[item.slot].phase := COMPLETE;
    case META_FILL:
      assert rob[item.slot].fill = QUEUED "fill item of an idle slot";
      rob[item.slot].fill := SENT;
      rob[item.slot].fill_data := memory[rob[item.slot].entry];
    case META_WRITEBACK:
      assert victim.valid "writeback without a victim";
      memory[victim.entry] := victim.data;
      undefine victim;
      victim.valid := false;
    else
    endswitch;
  endif;

  -- fill returned to the install register
  if returned < SLOTS then
    assert rob[returned].fill = SENT "fill returned twice";
    rob[returned].fill := RETURNED;
    next_install.valid := true;
    next_install.slot := returned;
  endif;

  -- buffer load and merge
  if load_merge then
    buffer.data := sizes[buffer.way];
    written(buffer.entry, rob[buffer.writer].line);
    rob[buffer.writer].phase := COMPLETE;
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
  if compare.valid then
    cs := compare.slot;
    ce := rob[cs].entry;
    if rob[cs].kind = PREFETCH & !compare.replay & (hit_exists(ce) | parked_on(ce, cs, false)) then
      rob[cs].phase := COMPLETE;
    elsif compare_parks() then
      rob[cs].park := FOLLOWER;
    elsif hit_exists(ce) then
      cw := hit_way(ce);
      switch rob[cs].kind
      case READ:
        if buffered(ce) then
          fresh := buffer.data[rob[cs].line];
        else
          fresh := sizes[cw][rob[cs].line];
        endif;
        assert fresh "read saw an old size";
        assert order_kept(cs) "read issued out of order";
        push(DATA_READ, cs);
        pushes := pushes + 1;
        rob[cs].phase := PUSHED;
      case WRITE:
        assert order_kept(cs) "write issued out of order";
        push(DATA_WRITE, cs);
        pushes := pushes + 1;
        dirty[cw] := true;
        if buffered(ce) then
          written(ce, rob[cs].line);
          buffer.modified := true;
          rob[cs].phase := COMPLETE;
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
          rob[cs].phase := PUSHED;
        endif;
      case PREFETCH:
        rob[cs].phase := COMPLETE;
      else
      endswitch;
      if compare.replay then
        unpark(cs);
      endif;
    elsif needs_victim then
      assert eligible(victim_way) "victim way not eligible";
      pending[victim_way] := true;
      rob[cs].park := RESERVED;
      rob[cs].way := victim_way;
      rob[cs].victim := tags[victim_way];
    elsif rob[cs].kind = PREFETCH then
      rob[cs].phase := COMPLETE;
      if compare.replay then
        unpark(cs);
      endif;
    else
      rob[cs].park := NO_VICTIM;
      undefine rob[cs].way;
      undefine rob[cs].victim;
    endif;
    if compare.replay then
      rob[cs].busy := false;
    endif;
  endif;

  -- install
  if install_go then
    cs := install.slot;
    cw := rob[cs].way;
    assert rob[cs].park = FILLING & tags[cw].valid & tags[cw].entry = rob[cs].entry "install into a wrong way";
    sizes[cw] := rob[cs].fill_data;
    dirty[cw] := false;
    pending[cw] := false;
    rob[cs].park := INSTALLED;
    rob[cs].fill := NO_FILL;
    undefine rob[cs].fill_data;
  endif;

  -- fill issue
  if fill_go then
    cw := rob[fill_slot].way;
    assert tags[cw].valid = rob[fill_slot].victim.valid &
           (!tags[cw].valid | tags[cw].entry = rob[fill_slot].victim.entry) "victim way changed while reserved";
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
    tags[cw].entry := rob[fill_slot].entry;
    undefine sizes[cw];
    dirty[cw] := false;
    rob[fill_slot].park := FILLING;
    rob[fill_slot].fill := QUEUED;
    undefine rob[fill_slot].victim;
    next_fill_first.valid := true;
    next_fill_first.slot := fill_slot;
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

  -- lookup start
  if start then
    if start_replay then
      next_compare.valid := true;
      next_compare.replay := true;
      next_compare.slot := start_slot;
      rob[start_slot].busy := true;
    else
      tail := (rob_head + rob_count) % SLOTS;
      rob[tail].phase := WAITING;
      rob[tail].kind := request;
      rob[tail].entry := request_entry;
      rob[tail].park := NOT_PARKED;
      rob[tail].busy := false;
      rob[tail].fill := NO_FILL;
      if request != PREFETCH then
        rob[tail].line := request_line;
      endif;
      rob_count := rob_count + 1;
      made := made + 1;
      next_compare.valid := true;
      next_compare.replay := false;
      next_compare.slot := tail;
    endif;
  endif;

  -- retire
  if rob_count > 0 then
    if rob[rob_head].phase = COMPLETE then
      assert rob[rob_head].park = NOT_PARKED "retired while parked";
      undefine rob[rob_head];
      rob[rob_head].phase := FREE;
      rob_head := (rob_head + 1) % SLOTS;
      rob_count := rob_count - 1;
    endif;
  endif;

  compare := next_compare;
  install := next_install;
  fill_first := next_fill_first;
  fill_second := next_fill_second;
  undefine request;
  undefine request_entry;
  undefine request_line;
end;

function environment_ok(victim_way : way_index; returned : return_choice) : boolean;
begin
  if returned < SLOTS then
    if rob[returned].phase != WAITING | rob[returned].fill != SENT then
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
    environment_ok(victim_way, returned)
  ==>
  begin
    request := NO_REQUEST;
    cycle(victim_way, take, returned);
  end;

  ruleset e : entry_index; l : line_index do
    rule "read lookup"
      environment_ok(victim_way, returned) & new_lookup_starts(READ, e)
    ==>
    begin
      request := READ;
      request_entry := e;
      request_line := l;
      cycle(victim_way, take, returned);
    end;

    rule "write lookup"
      environment_ok(victim_way, returned) & new_lookup_starts(WRITE, e)
    ==>
    begin
      request := WRITE;
      request_entry := e;
      request_line := l;
      cycle(victim_way, take, returned);
    end;
  end;

  ruleset e : entry_index do
    rule "prefetch lookup"
      environment_ok(victim_way, returned) & new_lookup_starts(PREFETCH, e)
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
  endfor;
  undefine rob;
  for s : slot_index do
    rob[s].phase := FREE;
  endfor;
  rob_head := 0;
  rob_count := 0;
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
  endfor;
  writeback_open := false;
  made := 0;
  undefine request;
  undefine request_entry;
  undefine request_line;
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

-- the newest merged size of every line is where a lookup would take it
function filling_slot_exists(e : entry_index) : boolean;
begin
  return exists s : slot_index do
    rob[s].phase = WAITING & rob[s].entry = e & rob[s].park = FILLING
  endexists;
end;

function newest_found(e : entry_index; l : line_index) : boolean;
begin
  if buffered(e) then
    return buffer.data[l];
  endif;
  if hit_exists(e) & !filling_slot_exists(e) then
    return sizes[hit_way(e)][l];
  endif;
  for s : slot_index do
    if rob[s].phase = WAITING & rob[s].entry = e & rob[s].park = FILLING &
       (rob[s].fill = SENT | rob[s].fill = RETURNED) then
      return rob[s].fill_data[l];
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

-- Deadlock freedom. From every reachable state, with no new lookups, the
-- trimmer taking an item every cycle and the oldest sent fill returning, every
-- accepted request retires within DRAIN_CYCLES. The rule leaves the state as
-- it found it.
function returned_first() : return_choice;
var best : return_choice;
begin
  best := SLOTS;
  for s : slot_index do
    if rob[s].phase = WAITING & rob[s].fill = SENT then
      if best = SLOTS then
        best := s;
      elsif older(s, best) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

rule "every accepted request retires"
  rob_count > 0
==>
var saved_tags : array [way_index] of tag_word;
var saved_sizes : array [way_index] of size_word;
var saved_dirty : array [way_index] of boolean;
var saved_pending : array [way_index] of boolean;
var saved_rob : array [slot_index] of slot_record;
var saved_rob_head : slot_index;
var saved_rob_count : slot_count;
var saved_compare : lookup_stage;
var saved_install : lookup_stage;
var saved_fill_first : fill_stage;
var saved_fill_second : fill_stage;
var saved_buffer : buffer_slot;
var saved_victim : victim_register;
var saved_work : array [work_count] of work_item;
var saved_work_length : work_count;
var saved_memory : array [entry_index] of size_word;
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
  saved_rob := rob;
  saved_rob_head := rob_head;
  saved_rob_count := rob_count;
  saved_compare := compare;
  saved_install := install;
  saved_fill_first := fill_first;
  saved_fill_second := fill_second;
  saved_buffer := buffer;
  saved_victim := victim;
  saved_work := work;
  saved_work_length := work_length;
  saved_memory := memory;
  saved_made := made;
  saved_writeback_open := writeback_open;

  steps := 0;
  while rob_count > 0 & steps < DRAIN_CYCLES do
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
  assert rob_count = 0 "requests left after draining";

  tags := saved_tags;
  sizes := saved_sizes;
  dirty := saved_dirty;
  pending := saved_pending;
  rob := saved_rob;
  rob_head := saved_rob_head;
  rob_count := saved_rob_count;
  compare := saved_compare;
  install := saved_install;
  fill_first := saved_fill_first;
  fill_second := saved_fill_second;
  buffer := saved_buffer;
  victim := saved_victim;
  work := saved_work;
  work_length := saved_work_length;
  memory := saved_memory;
  made := saved_made;
  writeback_open := saved_writeback_open;
end;
