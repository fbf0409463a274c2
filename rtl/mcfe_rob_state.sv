module mcfe_rob_state #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [1:0]   alloc_kind,
  input  logic [7:0]   alloc_id,
  input  logic         pass_valid,
  input  logic [5:0]   pass_slot,

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_size,
  input  logic         done0_valid,
  input  logic [5:0]   done0_slot,
  input  logic         done1_valid,
  input  logic [5:0]   done1_slot,

  input  logic         rw_valid,
  input  logic [5:0]   rw_slot,
  input  logic [1:0]   rw_sector,

  output logic [255:0] expect_tags,

  input  logic         launch_hold,
  input  logic         beat_retired,
  output logic         launch_valid,
  output logic [5:0]   launch_slot,
  output logic [1:0]   launch_sector,
  output logic [7:0]   launch_id,
  output logic [1:0]   launch_size,
  output logic         launch_last,
  output logic         retire
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_PASSED = 2'd3;
  localparam int RELEASED_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][1:0]  slot_kind;
  logic [SLOTS-1:0][7:0]  slot_id;
  logic [SLOTS-1:0][1:0]  slot_size;
  logic [SLOTS-1:0]       slot_sized;
  logic [SLOTS-1:0][3:0]  slot_arrived;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0]       slot_complete;

  logic [5:0]  head;
  logic        head_lap;
  logic [5:0]  head_plus1;
  logic [5:0]  head_plus2;
  logic [1:0]  beat;
  logic        head_complete;
  logic [1:0]  head_kind;
  logic [7:0]  head_id;
  logic [1:0]  head_size;
  logic        next_complete;
  logic [1:0]  next_kind;
  logic [7:0]  next_id;
  logic [1:0]  next_size;

  logic [SLOTS-1:0][3:0]  slot_wanted;

  logic        head_is_read;
  logic        launch;
  logic        advance;
  logic [5:0]  retire_slot;
  logic        retire_lap;
  logic        retire_behind;
  logic [5:0]  retire_next;
  logic        retire_is_read;
  logic [RELEASED_BITS-1:0] beats_released;
  logic        retire_ready;

  logic        allocation_valid;
  logic [5:0]  allocation_slot;
  logic [1:0]  allocation_kind;
  logic [7:0]  allocation_id;
  logic        passing_valid;
  logic [5:0]  passing_slot;

  function automatic logic [3:0] sector_mask(input logic [1:0] size);
    sector_mask = 4'hf >> (2'd3 - size);
  endfunction

  // allocation register
  // The table is written one cycle after the port allocates. The earliest event for a slot is its
  // rd or done pulse, which follows the lookup register and the compare stage, so it always lands later.
  // A passed slot is entered complete, with no beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid <= 1'b0;
      passing_valid <= 1'b0;
    end else begin
      allocation_valid <= alloc_valid;
      passing_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    allocation_slot <= alloc_slot;
    allocation_kind <= alloc_kind;
    allocation_id <= alloc_id;
    passing_slot <= pass_slot;
  end

  // slot table
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_sized[slot] <= 1'b0;
        slot_arrived[slot] <= 4'b0;
        slot_done[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
      end else begin
        if (advance && head == 6'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (allocation_valid && allocation_slot == 6'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_sized[slot] <= 1'b0;
          slot_arrived[slot] <= 4'b0;
          slot_done[slot] <= 1'b0;
        end
        if (passing_valid && passing_slot == 6'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_sized[slot] <= 1'b0;
          slot_arrived[slot] <= 4'b0;
          slot_done[slot] <= 1'b1;
        end
        if (rd_valid && rd_slot == 6'(slot)) begin
          slot_sized[slot] <= 1'b1;
        end
        if ((done0_valid && done0_slot == 6'(slot)) || (done1_valid && done1_slot == 6'(slot))) begin
          slot_done[slot] <= 1'b1;
        end
        if (rw_valid && rw_slot == 6'(slot)) begin
          slot_arrived[slot][rw_sector] <= 1'b1;
        end

        if (slot_kind[slot] == KIND_READ) begin
          slot_complete[slot] <= slot_valid[slot] && !(advance && head == 6'(slot)) && slot_sized[slot]
                                 && (slot_arrived[slot] | ~slot_wanted[slot]) == 4'hf;
        end else begin
          slot_complete[slot] <= slot_valid[slot] && !(advance && head == 6'(slot)) && slot_done[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocation_valid && allocation_slot == 6'(slot)) begin
        slot_kind[slot] <= allocation_kind;
        slot_id[slot] <= allocation_id;
      end
      if (passing_valid && passing_slot == 6'(slot)) begin
        slot_kind[slot] <= KIND_PASSED;
      end
      if (rd_valid && rd_slot == 6'(slot)) begin
        slot_size[slot] <= rd_size;
      end
    end
  end

  // outstanding read sectors
  always_comb begin
    expect_tags = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_wanted[slot] = sector_mask(slot_size[slot]);
      for (int sector = 0; sector < 4; sector++) begin
        expect_tags[4 * slot + sector] = slot_valid[slot] && slot_kind[slot] == KIND_READ && slot_sized[slot]
                                    && slot_wanted[slot][sector] && !slot_arrived[slot][sector];
      end
    end
  end

  // retire loop
  // head_* and next_* are registered copies of the slot table at head and head + 1, so the loop
  // itself never passes through the 64-way selects. A copy taken one cycle early can only miss a
  // completion, which is seen in the next cycle.
  assign head_is_read = head_kind == KIND_READ;
  assign launch = head_complete && head_is_read && !launch_hold;
  assign advance = head_complete && (!head_is_read || (launch && beat == head_size));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 6'd0;
      head_lap <= 1'b0;
      head_plus1 <= 6'd1;
      head_plus2 <= 6'd2;
      beat <= 2'd0;
      head_complete <= 1'b0;
      next_complete <= 1'b0;
    end else begin
      if (advance) begin
        head <= head_plus1;
        head_lap <= head_lap ^ (head == 6'(SLOTS - 1));
        head_plus1 <= head_plus2;
        head_plus2 <= (head_plus2 + 6'd1) & 6'(SLOTS - 1);
        beat <= 2'd0;
        head_complete <= next_complete;
        next_complete <= slot_complete[head_plus2];
      end else begin
        if (launch) begin
          beat <= beat + 2'd1;
        end
        head_complete <= slot_complete[head];
        next_complete <= slot_complete[head_plus1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_kind <= next_kind;
      head_id <= next_id;
      head_size <= next_size;
      next_kind <= slot_kind[head_plus2];
      next_id <= slot_id[head_plus2];
      next_size <= slot_size[head_plus2];
    end else begin
      head_kind <= slot_kind[head];
      head_id <= slot_id[head];
      head_size <= slot_size[head];
      next_kind <= slot_kind[head_plus1];
      next_id <= slot_id[head_plus1];
      next_size <= slot_size[head_plus1];
    end
  end

  // retire pulses, in slot order
  // A read frees its slot only when its last beat has left the macros, because a held beat is
  // read again. Writes behind it wait, since the port counts free slots and allocates in order.
  // The last beat frees its slot in the same cycle, and retire reaches the request port
  // unregistered, as a path from the beat registers to l2_req_ready and the free count. The
  // retiring slot's kind is a registered copy, which keeps the 64-way select off that path.
  // While a held last beat keeps its slot, the head can pass every other slot and come round to
  // the retire pointer, so each pointer carries a lap bit that tells that case from an empty one.
  // Once such a beat is taken, the reads behind the passed writes can release their last beats one
  // a cycle while the retire pointer still walks the writes, so the count of released last beats
  // can reach the number of slots.
  assign retire_behind = retire_slot != head || retire_lap != head_lap;
  assign retire = retire_ready;
  assign retire_ready = retire_behind && (!retire_is_read || beats_released != '0 || beat_retired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= 6'd0;
      retire_lap <= 1'b0;
      retire_next <= 6'd1;
      beats_released <= '0;
    end else begin
      if (retire_ready) begin
        retire_slot <= retire_next;
        retire_lap <= retire_lap ^ (retire_slot == 6'(SLOTS - 1));
        retire_next <= (retire_next + 6'd1) & 6'(SLOTS - 1);
      end
      beats_released <= beats_released + RELEASED_BITS'(beat_retired) - RELEASED_BITS'(retire_ready && retire_is_read);
    end
  end

  // A slot's kind is written at least two cycles before the head passes it and stays until it
  // retires, so a copy taken one cycle early is exact while the retire pointer is behind the head.
  always_ff @(posedge clk) begin
    if (retire_ready) begin
      retire_is_read <= slot_kind[retire_next] == KIND_READ;
    end else begin
      retire_is_read <= slot_kind[retire_slot] == KIND_READ;
    end
  end

  retire_kind_copy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      retire_behind |-> retire_is_read == (slot_kind[retire_slot] == KIND_READ));

  retire_within_lap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                       retire_lap != head_lap |-> head <= retire_slot);

  beats_released_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                          !(beat_retired && beats_released == RELEASED_BITS'(SLOTS)));

  assign launch_valid = launch;
  assign launch_slot = head;
  assign launch_sector = beat;
  assign launch_id = head_id;
  assign launch_size = head_size;
  assign launch_last = beat == head_size;

endmodule
