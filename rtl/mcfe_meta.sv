module mcfe_meta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [1:0]   lk_kind,
  input  logic [5:0]   lk_slot,
  input  logic [39:0]  lk_addr,
  input  logic [1:0]   lk_size,

  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [32:0]  pf_entry,

  output logic         it_valid,
  input  logic         it_ready,
  output logic [1:0]   it_type,
  output logic [5:0]   it_slot,
  output logic [41:0]  it_addr,
  output logic [1:0]   it_size,

  input  logic         wb_sent,
  output logic [255:0] vic_data,

  input  logic         inst_valid,
  input  logic [5:0]   inst_slot,
  input  logic [255:0] inst_data,
  output logic [63:0]  fill_pending,
  output logic [63:0]  slot_held,

  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic [1:0]   rd_size,
  output logic         done0_valid,
  output logic [5:0]   done0_slot,
  output logic         done1_valid,
  output logic [5:0]   done1_slot,

  input  logic [41:0]  meta_base,
  input  logic         prefetch_en,

  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_prefetch,
  output logic         sweep_done
);

  import mcfe_pkg::*;

  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int QUEUE_DEPTH = 8;
  localparam int BUFFER_SLOTS = 4;
  localparam int ITEM_DEPTH = 4;

  localparam logic [2:0] PARK_FOLLOWER = 3'd0;
  localparam logic [2:0] PARK_NO_VICTIM = 3'd1;
  localparam logic [2:0] PARK_RESERVED = 3'd2;
  localparam logic [2:0] PARK_FILLING = 3'd3;
  localparam logic [2:0] PARK_INSTALLED = 3'd4;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  slot;
    logic [39:0] addr;
    logic [1:0]  size;
    logic [2:0]  state;
    logic [1:0]  way;
    logic [27:0] victim;
  } queue_entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  slot;
    logic [41:0] addr;
    logic [1:0]  size;
  } item_t;

  // tag sweep after reset
  logic [5:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= 6'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 6'd1;
      sweep_done <= sweep_address == 6'd63;
    end
  end

  // state flops
  logic [WAYS-1:0]        pending [SETS];
  logic [WAYS-1:0]        dirty [SETS];
  logic [WAYS-1:0]        prefetched [SETS];
  logic [2:0]             plru [SETS];

  queue_entry_t           queue [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [3:0]             queue_count;
  logic                   head_busy;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [2:0]             queue_tail;

  logic                   buffer_valid [BUFFER_SLOTS];
  logic                   buffer_loading [BUFFER_SLOTS];
  logic                   buffer_modified [BUFFER_SLOTS];
  logic [32:0]            buffer_entry [BUFFER_SLOTS];
  logic [1:0]             buffer_way [BUFFER_SLOTS];
  logic [5:0]             buffer_writer [BUFFER_SLOTS];
  logic [6:0]             buffer_offset [BUFFER_SLOTS];
  logic [1:0]             buffer_size [BUFFER_SLOTS];
  logic [255:0]           buffer_data [BUFFER_SLOTS];
  logic                   buffer_read [BUFFER_SLOTS];
  logic                   merge_pending;
  logic [1:0]             merge_index;

  logic                   compare_valid;
  logic                   compare_replay;
  logic [1:0]             compare_kind;
  logic [5:0]             compare_slot;
  logic [39:0]            compare_addr;
  logic [1:0]             compare_size;
  logic [127:0]           compare_offset_select [BUFFER_SLOTS];
  logic [6:0]             compare_way_offset [WAYS];

  logic                   install_valid;
  logic                   install_prefetch;
  logic [2:0]             install_index;
  logic [1:0]             install_way;
  logic [5:0]             install_set;
  logic [255:0]           install_data;

  logic                   fill_first_valid;
  logic                   fill_first_writeback;
  logic                   fill_first_from_macro;
  logic                   fill_first_from_buffer;
  logic [1:0]             fill_first_buffer_index;
  logic [1:0]             fill_first_way;
  logic [5:0]             fill_first_slot;
  logic [41:0]            fill_first_address;
  logic [41:0]            fill_first_victim_address;
  logic                   fill_second_valid;
  logic [5:0]             fill_second_slot;
  logic [41:0]            fill_second_address;

  logic                   victim_valid;
  logic [255:0]           victim_data;

  item_t                  items [ITEM_DEPTH];
  logic [2:0]             item_count;

  logic                   pf_more;
  logic                   asker_waiting;
  logic [32:0]            asker_entry;
  logic                   prefetch_from_valid;
  logic [32:0]            prefetch_from;
  logic [32:0]            prefetch_from_next;
  logic [32:0]            prefetch_from_previous;

  // macro ports
  logic [WAYS-1:0]        tag_enable;
  logic [WAYS-1:0]        tag_write;
  logic [5:0]             tag_address [WAYS];
  logic [27:0]            tag_write_data [WAYS];
  logic [27:0]            tag_read [WAYS];
  logic [WAYS-1:0]        size_enable;
  logic [WAYS-1:0]        size_write;
  logic [5:0]             size_address [WAYS];
  logic [255:0]           size_write_data [WAYS];
  logic [255:0]           size_read [WAYS];
  logic [1:0]             way_field [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : way_block
    mcfe_meta_way macros (
      .clk             (clk),
      .tag_enable      (tag_enable[way]),
      .tag_write       (tag_write[way]),
      .tag_address     (tag_address[way]),
      .tag_write_data  (tag_write_data[way]),
      .tag_read_data   (tag_read[way]),
      .size_enable     (size_enable[way]),
      .size_write      (size_write[way]),
      .size_address    (size_address[way]),
      .size_write_data (size_write_data[way]),
      .size_read_data  (size_read[way]),
      .offset          (compare_way_offset[way]),
      .field           (way_field[way])
    );
  end

  // queue occupancy
  assign queue_tail = queue_head + queue_count[2:0];

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      queue_valid[j] = 3'(j - int'(queue_head)) < queue_count[2:0] || queue_count == 4'd8;
    end
  end

  // install register
  logic [2:0] owner_index;

  always_comb begin
    owner_index = 3'd0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (queue_valid[j] && queue[j].state == PARK_FILLING && queue[j].slot == inst_slot) begin
        owner_index = 3'(j);
      end
    end
  end

  logic [WAYS-1:0] install_select;

  // one select flop per way, since each drives a whole size word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
      install_select <= '0;
    end else begin
      install_valid <= inst_valid;
      for (int w = 0; w < WAYS; w++) begin
        install_select[w] <= inst_valid & queue[owner_index].way == 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    install_index <= owner_index;
    install_prefetch <= queue[owner_index].kind == KIND_PREFETCH;
    install_way <= queue[owner_index].way;
    install_set <= queue[owner_index].addr[12:7];
  end

  logic install_clock;

  mcfe_clock_gate install_gate (
    .clk         (clk),
    .enable      (inst_valid),
    .test_enable (scan_en),
    .gated_clk   (install_clock)
  );

  always_ff @(posedge install_clock) begin
    install_data <= inst_data;
  end

  // buffer loads, one read per edge
  logic       load_go;
  logic [1:0] load_index;
  logic       loading_any;

  always_comb begin
    load_go = 1'b0;
    load_index = 2'd0;
    loading_any = 1'b0;
    for (int i = BUFFER_SLOTS - 1; i >= 0; i--) begin
      if (buffer_valid[i] && buffer_loading[i]) begin
        loading_any = 1'b1;
      end
      if (buffer_valid[i] && buffer_loading[i] && !buffer_read[i] && !(install_valid && install_way == buffer_way[i])) begin
        load_go = 1'b1;
        load_index = 2'(i);
      end
    end
  end

  // fill candidate, oldest reserved miss
  logic         fill_found;
  logic [2:0]   fill_index;
  logic [1:0]   fill_way;
  logic [5:0]   fill_set;
  logic [27:0]  fill_victim;
  logic [32:0]  fill_entry;
  logic [5:0]   fill_slot;
  logic [1:0]   fill_kind;
  logic         reserved_found;
  logic [2:0]   reserved_index;
  logic [32:0]  victim_entry;
  logic         victim_buffered;
  logic [1:0]   victim_buffer_index;
  logic         fill_writeback;
  logic         fill_from_macro;
  logic         fill_ready;
  logic         fill_go;
  logic [3:0]   items_claimed;
  logic         compare_write;
  logic         writes_in_flight;

  always_comb begin
    reserved_found = 1'b0;
    reserved_index = 3'd0;
    for (int age = QUEUE_DEPTH - 1; age >= 0; age--) begin
      if (4'(age) < queue_count && queue[queue_head + 3'(age)].state == PARK_RESERVED) begin
        reserved_found = 1'b1;
        reserved_index = queue_head + 3'(age);
      end
    end
  end

  // The candidate is taken from the queue one cycle late. A reserved entry keeps its fields until its
  // fill goes, and the fill stage blocks the cycle after a fill, so the stale copy is never issued twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_found <= 1'b0;
    end else begin
      fill_found <= reserved_found;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= reserved_index;
    fill_way <= queue[reserved_index].way;
    fill_set <= queue[reserved_index].addr[12:7];
    fill_victim <= queue[reserved_index].victim;
    fill_entry <= queue[reserved_index].addr[39:7];
    fill_slot <= queue[reserved_index].slot;
    fill_kind <= queue[reserved_index].kind;
  end

  assign victim_entry = {fill_victim[26:0], fill_set};

  always_comb begin
    victim_buffered = 1'b0;
    victim_buffer_index = 2'd0;
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      if (buffer_valid[i] && !buffer_loading[i] && buffer_entry[i] == victim_entry && fill_victim[27]) begin
        victim_buffered = 1'b1;
        victim_buffer_index = 2'(i);
      end
    end
  end

  assign fill_writeback = fill_victim[27] & dirty[fill_set][fill_way];
  assign fill_from_macro = fill_writeback & !victim_buffered;
  assign compare_write = compare_valid & compare_kind == KIND_WRITE;
  assign writes_in_flight = compare_write | loading_any;
  assign items_claimed = {1'b0, item_count} + {3'd0, compare_valid} + {3'd0, fill_first_valid} + {3'd0, fill_first_valid & fill_first_writeback} + {3'd0, fill_second_valid};
  assign fill_ready = fill_found & !victim_valid & !fill_first_valid & !fill_second_valid;

  // A fill waits for writes in flight so that none can merge into its victim after the victim is read.
  assign fill_go = fill_ready & !writes_in_flight & items_claimed <= 4'(ITEM_DEPTH - 2) & !(fill_from_macro & install_valid & install_way == fill_way);

  // replay candidate, head of the queue only
  queue_entry_t head;
  logic         head_ready;
  queue_entry_t second;
  logic         second_ready;
  logic         replay_done;
  logic         head_installing;
  logic         second_installing;
  logic         replay_wanted;
  logic [1:0]   replay_kind;
  logic [5:0]   replay_slot;
  logic [39:0]  replay_addr;
  logic [1:0]   replay_size;

  assign head = queue[queue_head];
  assign second = queue[queue_head + 3'd1];

  always_comb begin
    case (head.state)
      PARK_FOLLOWER: head_ready = 1'b1;
      PARK_INSTALLED: head_ready = 1'b1;
      PARK_NO_VICTIM: head_ready = !(&pending[head.addr[12:7]]);
      default: head_ready = 1'b0;
    endcase
    case (second.state)
      PARK_FOLLOWER: second_ready = 1'b1;
      PARK_INSTALLED: second_ready = 1'b1;
      PARK_NO_VICTIM: second_ready = !(&pending[second.addr[12:7]]);
      default: second_ready = 1'b0;
    endcase
  end

  logic start_replay;
  logic queue_pop;

  // The head is registered one cycle ahead of its replay. A head in replay is busy and is the only one
  // popped or updated, so the copy cannot go stale while the flag is set. While a replay is in compare,
  // the entry behind it is taken if the head pops, so replays can follow every other cycle, and an
  // install in flight counts as done. A head that missed again is looked at in the next cycle. A set
  // that fills up meanwhile only costs a replay that misses and parks again.
  assign replay_done = compare_valid & compare_replay;
  assign head_installing = install_valid & install_index == queue_head;
  assign second_installing = install_valid & install_index == queue_head + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wanted <= 1'b0;
    end else if (replay_done) begin
      replay_wanted <= queue_pop & queue_count > 4'd1 & (second_ready | second_installing);
    end else begin
      replay_wanted <= queue_count != 4'd0 & !head_busy & (head_ready | head_installing) & !start_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_done && queue_pop) begin
      replay_kind <= second.kind;
      replay_slot <= second.slot;
      replay_addr <= second.addr;
      replay_size <= second.size;
    end else begin
      replay_kind <= head.kind;
      replay_slot <= head.slot;
      replay_addr <= head.addr;
      replay_size <= head.size;
    end
  end

  // held lookup
  // lk_ready is a flop, so a lookup taken in a cycle that cannot start it waits here and the
  // stream stops until it has started.
  logic        hold_valid;
  logic [1:0]  hold_kind;
  logic [5:0]  hold_slot;
  logic [39:0] hold_addr;
  logic [1:0]  hold_size;
  logic        accept;
  logic        hold_next;

  assign accept = lk_valid & lk_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_kind <= lk_kind;
      hold_slot <= lk_slot;
      hold_addr <= lk_addr;
      hold_size <= lk_size;
    end
  end

  // lookup or replay start
  logic [1:0]  op_kind;
  logic [5:0]  op_slot;
  logic [39:0] op_addr;
  logic [1:0]  op_size;
  logic [32:0] op_entry;

  always_comb begin
    if (replay_wanted) begin
      op_kind = replay_kind;
      op_slot = replay_slot;
      op_addr = replay_addr;
      op_size = replay_size;
    end else if (hold_valid) begin
      op_kind = hold_kind;
      op_slot = hold_slot;
      op_addr = hold_addr;
      op_size = hold_size;
    end else begin
      op_kind = lk_kind;
      op_slot = lk_slot;
      op_addr = lk_addr;
      op_size = lk_size;
    end
  end

  assign op_entry = op_addr[39:7];

  // merge buffer room for a write, counting the slot that the write in compare takes
  logic [32:0]             compare_entry;
  logic [BUFFER_SLOTS-1:0] compare_buffered;
  logic [BUFFER_SLOTS-1:0] free_slot;
  logic [BUFFER_SLOTS-1:0] clean_slot;
  logic [1:0]              allocate_index;
  logic                    compare_may_allocate;
  logic [BUFFER_SLOTS-1:0] compare_target;
  logic [BUFFER_SLOTS-1:0] usable_slot;
  logic [BUFFER_SLOTS-1:0] op_buffered;
  logic [BUFFER_SLOTS-1:0] op_loading;
  logic                    write_room;
  logic                    hazard;

  assign compare_entry = compare_addr[39:7];

  always_comb begin
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      compare_buffered[i] = buffer_valid[i] & !buffer_loading[i] & buffer_entry[i] == compare_entry;
      free_slot[i] = !buffer_valid[i];
      clean_slot[i] = buffer_valid[i] & !buffer_loading[i] & !buffer_modified[i];
      op_buffered[i] = buffer_valid[i] & !buffer_loading[i] & buffer_entry[i] == op_entry;
      op_loading[i] = buffer_valid[i] & buffer_loading[i] & buffer_entry[i] == op_entry;
    end
  end

  always_comb begin
    allocate_index = 2'd0;
    for (int i = BUFFER_SLOTS - 1; i >= 0; i--) begin
      if (clean_slot[i]) begin
        allocate_index = 2'(i);
      end
    end
    for (int i = BUFFER_SLOTS - 1; i >= 0; i--) begin
      if (free_slot[i]) begin
        allocate_index = 2'(i);
      end
    end
  end

  assign compare_may_allocate = compare_write & !(|compare_buffered);

  always_comb begin
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      compare_target[i] = compare_write & (compare_buffered[i] | (compare_may_allocate & allocate_index == 2'(i)));
      usable_slot[i] = (free_slot[i] | clean_slot[i]) & !compare_target[i];
    end
  end

  assign write_room = ((|op_buffered) & !compare_may_allocate) | (|usable_slot);
  assign hazard = (|op_loading) | (compare_may_allocate & compare_entry == op_entry);

  logic start_allowed;
  logic queue_room;
  logic start;
  logic start_new;
  logic replay_next;
  logic parks;
  logic start_read;

  assign queue_room = {1'b0, queue_count} + {4'd0, compare_valid & !compare_replay} < 5'd8;

  always_comb begin
    start_allowed = sweep_done & !fill_ready & !(fill_first_valid & fill_first_writeback) & items_claimed < 4'(ITEM_DEPTH) & !hazard;
    if (op_kind == KIND_READ && (install_valid || load_go)) begin
      start_allowed = 1'b0;
    end
    if (op_kind == KIND_WRITE && !write_room) begin
      start_allowed = 1'b0;
    end
    if (!replay_wanted && op_kind != KIND_PREFETCH && !queue_room) begin
      start_allowed = 1'b0;
    end
  end

  assign start_replay = start_allowed & replay_wanted;
  assign start_new = start_allowed & !replay_wanted & !replay_next & (hold_valid | accept);
  assign hold_next = (hold_valid | accept) & !start_new;

  // A new lookup also waits in the cycle between two replays. Otherwise each new request to a draining
  // entry parks behind the replays, and a stream that has parked never leaves the queue. The head only
  // moves when its replay is in compare, so the request behind it is judged when the replay starts. With
  // the head alone in the queue, a lookup that parks in that cycle is not queued yet but comes next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_next <= 1'b0;
    end else begin
      replay_next <= start_replay & ((queue_count > 4'd1 & (second_ready | second_installing)) | (queue_count == 4'd1 & parks));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      lk_ready <= !hold_next;
    end
  end
  assign start = start_replay | start_new;
  assign start_read = start & op_kind == KIND_READ;

  // buffer write-back when its size macro is free
  logic       writeback_found;
  logic       writeback_go;
  logic [1:0] writeback_index;
  logic       next_writeback_found;
  logic [1:0] next_writeback_index;

  // The slot is chosen one cycle ahead from buffer state alone, which keeps every select off the write
  // data. It is checked again when used, and waits while its way is busy.
  always_comb begin
    next_writeback_found = 1'b0;
    next_writeback_index = 2'd0;
    for (int i = BUFFER_SLOTS - 1; i >= 0; i--) begin
      if (buffer_valid[i] && buffer_modified[i] && !buffer_loading[i] && !(writeback_go && writeback_index == 2'(i))) begin
        next_writeback_found = 1'b1;
        next_writeback_index = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_found <= 1'b0;
    end else begin
      writeback_found <= next_writeback_found;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index <= next_writeback_index;
  end

  always_comb begin
    writeback_go = writeback_found & buffer_valid[writeback_index] & buffer_modified[writeback_index] & !buffer_loading[writeback_index];
    if (install_valid && install_way == buffer_way[writeback_index]) begin
      writeback_go = 1'b0;
    end
    if (load_go && buffer_way[load_index] == buffer_way[writeback_index]) begin
      writeback_go = 1'b0;
    end
    if (fill_go || start_read) begin
      writeback_go = 1'b0;
    end
  end

  // macro ports
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_enable[w] = !sweep_done | (fill_go & fill_way == 2'(w)) | start;
      tag_write[w] = !sweep_done | (fill_go & fill_way == 2'(w));
      tag_address[w] = op_addr[12:7];
      tag_write_data[w] = {1'b1, fill_entry[32:6]};
      if (!sweep_done) begin
        tag_address[w] = sweep_address;
        tag_write_data[w] = 28'd0;
      end else if (fill_go) begin
        tag_address[w] = fill_set;
      end

      size_enable[w] = start_read;
      size_write[w] = 1'b0;
      size_address[w] = op_addr[12:7];
      size_write_data[w] = buffer_data[writeback_index];
      if (install_select[w]) begin
        size_enable[w] = 1'b1;
        size_write[w] = 1'b1;
        size_address[w] = install_set;
        size_write_data[w] = install_data;
      end else if (load_go && buffer_way[load_index] == 2'(w)) begin
        size_enable[w] = 1'b1;
        size_address[w] = buffer_entry[load_index][5:0];
      end else if (fill_go && fill_from_macro && fill_way == 2'(w)) begin
        size_enable[w] = 1'b1;
        size_address[w] = fill_set;
      end else if (writeback_go && buffer_way[writeback_index] == 2'(w)) begin
        size_enable[w] = 1'b1;
        size_write[w] = 1'b1;
        size_address[w] = buffer_entry[writeback_index][5:0];
      end
    end
  end

  // compare stage
  logic [5:0]             compare_set;
  logic [WAYS-1:0]        way_hit;
  logic                   hit;
  logic [1:0]             hit_way;
  logic [1:0]             hit_field;
  logic [1:0]             buffer_field;
  logic [1:0]             slot_field [BUFFER_SLOTS];
  logic [1:0]             read_field;
  logic [QUEUE_DEPTH-1:0] entry_parked;
  logic                   write_parked;
  logic                   waiting_in_set;
  logic                   is_prefetch;
  logic                   prefetch_present;
  logic                   hits;
  logic                   misses;
  logic [WAYS-1:0]        way_parked;
  logic [WAYS-1:0]        eligible;
  logic                   queue_full;
  logic                   takes_victim;
  logic [1:0]             victim_way;
  logic [1:0]             plru_way;
  logic                   prefetch_done;
  logic                   prefetch_parks;
  logic                   queue_push;
  logic                   head_update;
  logic                   direct_merge;
  logic [1:0]             direct_index;
  logic                   allocate;

  assign compare_set = compare_addr[12:7];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = tag_read[w][27] & tag_read[w][26:0] == compare_addr[39:13];
    end
  end

  assign hit = |way_hit;

  always_comb begin
    hit_way = 2'd0;
    hit_field = 2'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
      hit_field = hit_field | (way_field[w] & {2{way_hit[w]}});
    end
  end

  // the offset is decoded at lookup start, so the field select here is one and-or tree
  always_comb begin
    buffer_field = 2'd0;
    direct_index = 2'd0;
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      slot_field[i] = 2'd0;
      for (int field = 0; field < 128; field++) begin
        slot_field[i] = slot_field[i] | (buffer_data[i][2 * field +: 2] & {2{compare_offset_select[i][field]}});
      end
      buffer_field = buffer_field | (slot_field[i] & {2{compare_buffered[i]}});
      if (compare_buffered[i]) begin
        direct_index = 2'(i);
      end
    end
  end

  assign read_field = (|compare_buffered) ? buffer_field : hit_field;

  always_comb begin
    write_parked = 1'b0;
    waiting_in_set = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      entry_parked[j] = queue_valid[j] & queue[j].addr[39:7] == compare_entry;
      if (queue_valid[j] && queue[j].kind == KIND_WRITE) begin
        write_parked = 1'b1;
      end
      if (queue_valid[j] && queue[j].state == PARK_NO_VICTIM && queue[j].addr[12:7] == compare_set) begin
        waiting_in_set = 1'b1;
      end
    end
  end

  // A new miss may not evict an entry that a parked request waits on. Every parked request is
  // older than a new lookup, and none is older than the head, so a replay skips this test.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_parked[w] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (queue_valid[j] && tag_read[w][27] && queue[j].addr[39:7] == {tag_read[w][26:0], compare_set}) begin
          way_parked[w] = 1'b1;
        end
      end
      eligible[w] = !pending[compare_set][w] & (compare_replay | !way_parked[w]);
    end
  end

  assign is_prefetch = compare_kind == KIND_PREFETCH;
  assign prefetch_present = is_prefetch & !compare_replay & (hit | (|entry_parked));
  assign parks = compare_valid & !compare_replay & !is_prefetch & ((|entry_parked) | (compare_kind == KIND_WRITE & write_parked));
  assign hits = compare_valid & !parks & !prefetch_present & hit;
  assign misses = compare_valid & !parks & !prefetch_present & !hit;
  assign queue_full = queue_count == 4'd8;
  assign takes_victim = misses & !(is_prefetch & (compare_replay | queue_full)) & (compare_replay | !waiting_in_set) & (|eligible);

  always_comb begin
    case (plru[compare_set])
      3'b000: plru_way = 2'd0;
      3'b010: plru_way = 2'd1;
      3'b100: plru_way = 2'd0;
      3'b110: plru_way = 2'd1;
      3'b001: plru_way = 2'd2;
      3'b011: plru_way = 2'd2;
      3'b101: plru_way = 2'd3;
      default: plru_way = 2'd3;
    endcase
  end

  // victim: an empty way first, then the pseudo-LRU way, then any eligible way
  always_comb begin
    victim_way = plru_way;
    if (!eligible[plru_way]) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (eligible[w]) begin
          victim_way = 2'(w);
        end
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (eligible[w] && !tag_read[w][27]) begin
        victim_way = 2'(w);
      end
    end
  end

  // A prefetch completes at its first lookup, whether it was dropped or parked for its fill. Its
  // replay after the install leaves the rob alone, because the slot may have been reused by then.
  assign prefetch_done = compare_valid & is_prefetch & !compare_replay;
  assign queue_push = compare_valid & !compare_replay & (parks | (misses & !is_prefetch) | (misses & is_prefetch & takes_victim));
  assign prefetch_parks = compare_valid & !compare_replay & misses & is_prefetch & takes_victim;
  assign queue_pop = compare_valid & compare_replay & (hits | is_prefetch);
  assign head_update = compare_valid & compare_replay & misses & !is_prefetch;
  assign direct_merge = hits & compare_kind == KIND_WRITE & (|compare_buffered);
  assign allocate = hits & compare_kind == KIND_WRITE & !(|compare_buffered);

  logic [2:0] new_state;

  assign new_state = parks ? PARK_FOLLOWER : (takes_victim ? PARK_RESERVED : PARK_NO_VICTIM);

  // miss queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_count <= 4'd0;
      head_busy <= 1'b0;
    end else begin
      queue_head <= queue_head + {2'd0, queue_pop};
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
      if (start_replay) begin
        head_busy <= 1'b1;
      end else if (compare_valid && compare_replay) begin
        head_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail].kind <= compare_kind;
      queue[queue_tail].slot <= compare_slot;
      queue[queue_tail].addr <= compare_addr;
      queue[queue_tail].size <= compare_size;
      queue[queue_tail].state <= new_state;
      queue[queue_tail].way <= victim_way;
      queue[queue_tail].victim <= tag_read[victim_way];
    end
    if (head_update) begin
      queue[queue_head].state <= new_state;
      queue[queue_head].way <= victim_way;
      queue[queue_head].victim <= tag_read[victim_way];
    end
    if (install_valid) begin
      queue[install_index].state <= PARK_INSTALLED;
    end
    if (fill_go) begin
      queue[fill_index].state <= PARK_FILLING;
    end
  end

  // marks, dirty bits and pseudo-LRU
  logic [1:0] touched_way;
  logic       touch;
  logic       mark_seen;

  assign touch = hits | (misses & takes_victim);
  assign touched_way = hits ? hit_way : victim_way;

  // a read or write that finds the entry clears its prefetch mark
  assign mark_seen = compare_valid & !is_prefetch & hit & (compare_replay | !(|entry_parked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        pending[s] <= '0;
        dirty[s] <= '0;
        prefetched[s] <= '0;
        plru[s] <= 3'd0;
      end
    end else begin
      if (misses && takes_victim) begin
        pending[compare_set][victim_way] <= 1'b1;
      end
      if (install_valid) begin
        pending[install_set][install_way] <= 1'b0;
        dirty[install_set][install_way] <= 1'b0;
        prefetched[install_set][install_way] <= install_prefetch;
      end
      if (mark_seen) begin
        prefetched[compare_set][hit_way] <= 1'b0;
      end
      if (fill_go) begin
        dirty[fill_set][fill_way] <= 1'b0;
      end
      if (hits && compare_kind == KIND_WRITE) begin
        dirty[compare_set][hit_way] <= 1'b1;
      end
      if (touch) begin
        plru[compare_set][0] <= !touched_way[1];
        if (touched_way[1]) begin
          plru[compare_set][2] <= !touched_way[0];
        end else begin
          plru[compare_set][1] <= !touched_way[0];
        end
      end
    end
  end

  // merge buffer
  logic [BUFFER_SLOTS-1:0] buffer_clock;
  logic [BUFFER_SLOTS-1:0] buffer_data_enable;
  logic [255:0]            merged_word [BUFFER_SLOTS];

  // fields are written through a compare per field rather than a variable part-select, which some
  // simulators misread once it is flattened into shifts
  always_comb begin
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      buffer_data_enable[i] = direct_merge & direct_index == 2'(i);
      if (merge_pending && merge_index == 2'(i)) begin
        buffer_data_enable[i] = 1'b1;
      end
      for (int field = 0; field < 128; field++) begin
        merged_word[i][2 * field +: 2] = buffer_data[i][2 * field +: 2];
        if (compare_addr[6:0] == 7'(field)) begin
          merged_word[i][2 * field +: 2] = compare_size;
        end
        if (merge_pending && merge_index == 2'(i)) begin
          merged_word[i][2 * field +: 2] = size_read[buffer_way[i]][2 * field +: 2];
          if (buffer_offset[i] == 7'(field)) begin
            merged_word[i][2 * field +: 2] = buffer_size[i];
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_SLOTS; slot++) begin : buffer_block
    mcfe_clock_gate data_gate (
      .clk         (clk),
      .enable      (buffer_data_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[slot])
    );

    // Each slot's word is declared in its own block, because one array written under four gated clocks reads as
    // a memory to some tools.
    logic [255:0] stored_word;

    always_ff @(posedge buffer_clock[slot]) begin
      stored_word <= merged_word[slot];
    end

    assign buffer_data[slot] = stored_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
      for (int i = 0; i < BUFFER_SLOTS; i++) begin
        buffer_valid[i] <= 1'b0;
        buffer_loading[i] <= 1'b0;
        buffer_modified[i] <= 1'b0;
        buffer_read[i] <= 1'b0;
      end
    end else begin
      merge_pending <= load_go;
      if (merge_pending) begin
        buffer_loading[merge_index] <= 1'b0;
        buffer_read[merge_index] <= 1'b0;
        buffer_modified[merge_index] <= 1'b1;
      end
      if (load_go) begin
        buffer_read[load_index] <= 1'b1;
      end
      if (writeback_go) begin
        buffer_modified[writeback_index] <= 1'b0;
      end
      if (direct_merge) begin
        buffer_modified[direct_index] <= 1'b1;
      end
      if (allocate) begin
        buffer_valid[allocate_index] <= 1'b1;
        buffer_loading[allocate_index] <= 1'b1;
        buffer_read[allocate_index] <= 1'b0;
        buffer_modified[allocate_index] <= 1'b0;
      end
      if (fill_go && victim_buffered) begin
        buffer_valid[victim_buffer_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      merge_index <= load_index;
    end
    if (allocate) begin
      buffer_entry[allocate_index] <= compare_entry;
      buffer_way[allocate_index] <= hit_way;
      buffer_writer[allocate_index] <= compare_slot;
      buffer_offset[allocate_index] <= compare_addr[6:0];
      buffer_size[allocate_index] <= compare_size;
    end
  end

  // offset copies for each buffer slot and each way
  // They load in every cycle, since they are read only in the cycle after a start, and this keeps the
  // start signal off several hundred enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_SLOTS; i++) begin
      compare_offset_select[i] <= 128'(1) << op_addr[6:0];
    end
    for (int w = 0; w < WAYS; w++) begin
      compare_way_offset[w] <= op_addr[6:0];
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      compare_replay <= start_replay;
      compare_kind <= op_kind;
      compare_slot <= op_slot;
      compare_addr <= op_addr;
      compare_size <= op_size;
    end
  end

  // fill issue, then the writeback and the fill items
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first_valid <= 1'b0;
      fill_second_valid <= 1'b0;
      victim_valid <= 1'b0;
      fill_pending <= '0;
      slot_held <= '0;
    end else begin
      fill_first_valid <= fill_go;
      fill_second_valid <= fill_first_valid & fill_first_writeback;
      if (fill_go && fill_writeback) begin
        victim_valid <= 1'b1;
      end else if (wb_sent) begin
        victim_valid <= 1'b0;
      end
      for (int s = 0; s < 64; s++) begin
        if (fill_go && fill_slot == 6'(s)) begin
          fill_pending[s] <= 1'b1;
        end else if (inst_valid && inst_slot == 6'(s)) begin
          fill_pending[s] <= 1'b0;
        end
        if (prefetch_parks && compare_slot == 6'(s)) begin
          slot_held[s] <= 1'b1;
        end else if (inst_valid && inst_slot == 6'(s)) begin
          slot_held[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      fill_first_writeback <= fill_writeback;
      fill_first_from_macro <= fill_from_macro;
      fill_first_from_buffer <= fill_writeback & victim_buffered;
      fill_first_buffer_index <= victim_buffer_index;
      fill_first_way <= fill_way;
      fill_first_slot <= fill_slot;
      fill_first_address <= meta_base + {9'd0, fill_entry};
      fill_first_victim_address <= meta_base + {9'd0, victim_entry};
    end
    if (fill_first_valid) begin
      fill_second_slot <= fill_first_slot;
      fill_second_address <= fill_first_address;
    end
  end

  logic         victim_clock;
  logic         victim_load;
  logic [255:0] victim_word;

  // A buffered victim is copied in the cycle after the fill, together with a victim from the macro.
  // Its slot is already free then, but no data reach a free slot before a load or merge.
  assign victim_load = fill_first_valid & (fill_first_from_macro | fill_first_from_buffer);
  assign victim_word = fill_first_from_macro ? size_read[fill_first_way] : buffer_data[fill_first_buffer_index];

  mcfe_clock_gate victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_data <= victim_word;
  end

  assign vic_data = victim_data;

  // work items
  logic         push_compare;
  logic         push_first;
  logic         push;
  logic         pop;
  item_t        push_item;
  logic [2:0]   push_position;

  assign push_compare = hits & !is_prefetch;
  assign push_first = fill_first_valid;
  assign push = push_compare | push_first | fill_second_valid;
  assign pop = it_valid & it_ready;

  always_comb begin
    if (fill_second_valid) begin
      push_item.kind = ITEM_FILL;
      push_item.slot = fill_second_slot;
      push_item.addr = fill_second_address;
      push_item.size = 2'd0;
    end else if (push_first && fill_first_writeback) begin
      push_item.kind = ITEM_WRITEBACK;
      push_item.slot = fill_first_slot;
      push_item.addr = fill_first_victim_address;
      push_item.size = 2'd0;
    end else if (push_first) begin
      push_item.kind = ITEM_FILL;
      push_item.slot = fill_first_slot;
      push_item.addr = fill_first_address;
      push_item.size = 2'd0;
    end else begin
      push_item.kind = compare_kind == KIND_WRITE ? ITEM_WRITE : ITEM_READ;
      push_item.slot = compare_slot;
      push_item.addr = {2'd0, compare_addr};
      push_item.size = compare_kind == KIND_WRITE ? compare_size : read_field;
    end
  end

  assign push_position = item_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_count <= 3'd0;
    end else begin
      item_count <= item_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEM_DEPTH; i++) begin
      if (push && push_position == 3'(i)) begin
        items[i] <= push_item;
      end else if (pop && i < ITEM_DEPTH - 1) begin
        items[i] <= items[i + 1];
      end
    end
  end

  assign it_valid = item_count != 3'd0;
  assign it_type = items[0].kind;
  assign it_slot = items[0].slot;
  assign it_addr = items[0].addr;
  assign it_size = items[0].size;

  // rob updates and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      done0_valid <= 1'b0;
      done1_valid <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_prefetch <= 1'b0;
    end else begin
      rd_valid <= hits & compare_kind == KIND_READ;
      done0_valid <= merge_pending;
      done1_valid <= direct_merge | prefetch_done;
      ev_hit <= hits & !compare_replay & !is_prefetch;
      ev_miss <= (parks | misses) & !compare_replay & !is_prefetch;
      ev_prefetch <= fill_go & fill_kind == KIND_PREFETCH;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= compare_slot;
    rd_size <= read_field;
    done0_slot <= buffer_writer[merge_index];
    done1_slot <= compare_slot;
  end

  // prefetch of the next two entries
  // The first request to use an entry asks for the next two. The entry is then absent, or a prefetch
  // installed it and no request has found it yet, or only prefetches wait on it. Entries that the last
  // asking lookup named are not asked for again. A pair that comes while a prefetch still waits for its
  // slot waits in the asker register, because two streams that cross entries in step ask a cycle
  // apart. A pair that comes while that register is full is lost.
  logic                   first_use;
  logic [QUEUE_DEPTH-1:0] demand_parked;
  logic                   prefetch_trigger;
  logic                   ask;
  logic                   asker_keep;
  logic [32:0]            ask_entry;
  logic [32:0]            prefetch_candidate;
  logic [32:0]            prefetch_second;
  logic                   first_wanted;
  logic                   second_wanted;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      demand_parked[j] = entry_parked[j] & queue[j].kind != KIND_PREFETCH;
    end
  end

  assign first_use = (|entry_parked) ? !(|demand_parked) : (!hit | (|(way_hit & prefetched[compare_set])));
  assign prefetch_trigger = prefetch_en & compare_valid & !compare_replay & !is_prefetch & first_use;

  // the waiting asker goes first
  assign ask = !pf_valid & (asker_waiting | prefetch_trigger);
  assign asker_keep = prefetch_trigger & (pf_valid ? !asker_waiting : asker_waiting);
  assign ask_entry = asker_waiting ? asker_entry : compare_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asker_waiting <= 1'b0;
    end else if (asker_keep) begin
      asker_waiting <= 1'b1;
    end else if (!pf_valid) begin
      asker_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (asker_keep) begin
      asker_entry <= compare_entry;
    end
  end

  assign prefetch_candidate = ask_entry + 33'd1;
  assign prefetch_second = ask_entry + 33'd2;
  assign first_wanted = !(prefetch_from_valid & (ask_entry == prefetch_from | ask_entry == prefetch_from_next));
  assign second_wanted = !(prefetch_from_valid & (ask_entry == prefetch_from | ask_entry == prefetch_from_previous));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_more <= 1'b0;
      prefetch_from_valid <= 1'b0;
    end else if (pf_valid) begin
      if (pf_ready) begin
        pf_valid <= pf_more;
        pf_more <= 1'b0;
      end
    end else if (ask) begin
      pf_valid <= first_wanted | second_wanted;
      pf_more <= first_wanted & second_wanted;
      prefetch_from_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid && pf_ready && pf_more) begin
      pf_entry <= pf_entry + 33'd1;
    end else if (ask) begin
      pf_entry <= first_wanted ? prefetch_candidate : prefetch_second;
      prefetch_from <= ask_entry;
      prefetch_from_next <= prefetch_candidate;
      prefetch_from_previous <= ask_entry - 33'd1;
    end
  end

  one_push : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push_compare && push_first) && !(push_compare && fill_second_valid) && !(push_first && fill_second_valid));
  item_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && item_count == 3'(ITEM_DEPTH)));
  queue_room_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && !queue_pop && queue_count == 4'd8));
  buffer_room_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(allocate && !free_slot[allocate_index] && !clean_slot[allocate_index]));
  victim_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_go && victim_valid));

endmodule
