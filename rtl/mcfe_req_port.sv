module mcfe_req_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic        l2_req_valid,
  output logic        l2_req_ready,
  input  logic [39:0] l2_req_addr,
  input  logic [7:0]  l2_req_id,
  input  logic        l2_req_write,
  input  logic [1:0]  l2_req_size,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [32:0] pf_entry,
  input  logic [63:0] slot_held,

  output logic        lk_valid,
  input  logic        lk_ready,
  output logic [1:0]  lk_kind,
  output logic [5:0]  lk_slot,
  output logic [39:0] lk_addr,
  output logic [1:0]  lk_size,

  output logic        alloc_valid,
  output logic [5:0]  alloc_slot,
  output logic [1:0]  alloc_kind,
  output logic [7:0]  alloc_id,
  output logic        pass_valid,
  output logic [5:0]  pass_slot,
  input  logic        retire,

  output logic        ev_read,
  output logic        ev_write
);

  import mcfe_pkg::*;

  localparam int COUNT_BITS = $clog2(ROB_SLOTS + 1);

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  id;
    logic        write;
    logic [1:0]  size;
  } request_t;

  logic                  pin_valid;
  request_t              pin_request;
  request_t              skid [2];
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_busy;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  push_index;
  request_t              head;
  logic                  head_valid;
  logic [COUNT_BITS-1:0] free_count;
  logic                  slot_free;
  logic                  take;
  logic                  take_request;
  logic                  pass;
  logic                  take_free;
  logic [5:0]            take_slot;
  logic [5:0]            next_slot;
  logic [5:0]            slot_after;
  logic [5:0]            slot_after_two;
  logic [5:0]            slot_after_three;
  logic [5:0]            slot_new;
  logic [5:0]            slot_new_after;
  logic                  next_held;
  logic                  after_held;
  logic                  free_next_one;
  logic                  free_next_two;
  logic [1:0]            claimed_next;
  logic                  ready_next;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= l2_req_valid & l2_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_request.addr <= l2_req_addr;
    pin_request.id <= l2_req_id;
    pin_request.write <= l2_req_write;
    pin_request.size <= l2_req_size;
  end

  assign ev_read = pin_valid & !pin_request.write;
  assign ev_write = pin_valid & pin_request.write;

  // oldest request, skid first
  assign skid_busy = skid_count != 2'd0;
  assign head_valid = skid_busy | pin_valid;
  assign head = skid_busy ? skid[0] : pin_request;

  // lookup stream, prefetch first
  // A slot whose tag an outstanding prefetch fill still carries is passed over, so that no read or fill
  // of a new request reuses the tag. The lookup takes the slot after it in the same cycle.
  assign slot_free = free_count != '0;
  assign pass = next_held & slot_free;
  assign take_free = next_held ? free_count >= COUNT_BITS'(2) & !after_held : slot_free;
  assign take_slot = next_held ? slot_after : next_slot;
  assign lk_valid = (pf_valid | head_valid) & take_free;
  assign pf_ready = lk_ready & take_free;
  assign take = lk_valid & lk_ready;
  assign take_request = take & !pf_valid;

  always_comb begin
    if (pf_valid) begin
      lk_kind = KIND_PREFETCH;
      lk_addr = {pf_entry, 7'd0};
      lk_size = 2'd0;
      alloc_id = 8'd0;
    end else begin
      lk_kind = head.write ? KIND_WRITE : KIND_READ;
      lk_addr = head.addr;
      lk_size = head.size;
      alloc_id = head.id;
    end
  end

  assign lk_slot = take_slot;
  assign alloc_valid = take;
  assign alloc_slot = take_slot;
  assign alloc_kind = lk_kind;
  assign pass_valid = pass;
  assign pass_slot = next_slot;

  // skid buffer
  assign skid_pop = take_request & skid_busy;
  assign skid_push = pin_valid & !(take_request & !skid_busy);
  assign push_index = skid_count[1] | (skid_count[0] & !skid_pop);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && !push_index) begin
      skid[0] <= pin_request;
    end else if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push && push_index) begin
      skid[1] <= pin_request;
    end
  end

  // slot allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(ROB_SLOTS);
      next_slot <= 6'd0;
    end else begin
      free_count <= free_count + COUNT_BITS'(retire) - COUNT_BITS'(pass) - COUNT_BITS'(take);
      next_slot <= slot_new;
    end
  end

  assign slot_after = (next_slot == 6'(ROB_SLOTS - 1)) ? 6'd0 : next_slot + 6'd1;
  assign slot_after_two = (slot_after == 6'(ROB_SLOTS - 1)) ? 6'd0 : slot_after + 6'd1;
  assign slot_after_three = (slot_after_two == 6'(ROB_SLOTS - 1)) ? 6'd0 : slot_after_two + 6'd1;

  always_comb begin
    case ({pass, take})
      2'b11: begin
        slot_new = slot_after_two;
        slot_new_after = slot_after_three;
      end
      2'b10, 2'b01: begin
        slot_new = slot_after;
        slot_new_after = slot_after_two;
      end
      default: begin
        slot_new = next_slot;
        slot_new_after = slot_after;
      end
    endcase
  end

  // The held bits of the next two slots are taken again in every cycle. A slot is held from its prefetch's
  // lookup, several cycles before the slot can be freed, and a release seen one cycle late only costs a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_held <= 1'b0;
      after_held <= 1'b0;
    end else begin
      next_held <= slot_held[slot_new];
      after_held <= slot_held[slot_new_after];
    end
  end

  // thresholds of the next free count come from the current count, which keeps
  // lk_ready off the counter's adder on its way to the ready flop.
  always_comb begin
    case ({retire, pass, take})
      3'b100: begin
        free_next_one = 1'b1;
        free_next_two = free_count >= COUNT_BITS'(1);
      end
      3'b010, 3'b001, 3'b111: begin
        free_next_one = free_count >= COUNT_BITS'(2);
        free_next_two = free_count >= COUNT_BITS'(3);
      end
      3'b011: begin
        free_next_one = free_count >= COUNT_BITS'(3);
        free_next_two = free_count >= COUNT_BITS'(4);
      end
      default: begin
        free_next_one = free_count >= COUNT_BITS'(1);
        free_next_two = free_count >= COUNT_BITS'(2);
      end
    endcase
  end

  // ready is a flop, so a request can still arrive in the cycle after it
  // falls. It rises only if the skid and the free slots can take the
  // request that may be landing in the pin register as well as a new one.
  assign claimed_next = skid_count_next + {1'b0, l2_req_ready};

  always_comb begin
    case (claimed_next)
      2'd0: ready_next = port_open & free_next_one;
      2'd1: ready_next = port_open & free_next_two;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_ready <= 1'b0;
    end else begin
      l2_req_ready <= ready_next;
    end
  end

endmodule
