module mcfe_trim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        it_valid,
  output logic        it_ready,
  input  logic [1:0]  it_type,
  input  logic [5:0]  it_slot,
  input  logic [41:0] it_addr,
  input  logic [1:0]  it_size,
  input  logic        sch_credit,
  output logic        sch_cmd_valid,
  output logic        sch_cmd_write,
  output logic        sch_cmd_meta,
  output logic [41:0] sch_cmd_addr,
  output logic [7:0]  sch_cmd_tag,
  input  logic [7:0]  wb_count,
  output logic        wb_pop,
  output logic        wb_sent,
  output logic        tx_load,
  output logic        tx_sel_victim,
  output logic [7:0]  tx_tag,
  output logic        ev_fill,
  output logic        ev_writeback,
  output logic [4:0]  credits
);

  import mcfe_pkg::*;

  localparam int ITEM_DEPTH = 4;

  logic              credit_returned;
  logic [4:0]        credit_count;
  logic [4:0]        credit_count_next;
  logic              credit_available;
  logic              item_ready;
  logic              accepted;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        item_count;
  logic [2:0]        item_count_next;
  logic              queue_empty;
  logic [ITEM_DEPTH-1:0][1:0]  item_type;
  logic [ITEM_DEPTH-1:0][5:0]  item_slot;
  logic [ITEM_DEPTH-1:0][41:0] item_addr;
  logic [ITEM_DEPTH-1:0][1:0]  item_size;
  logic [ITEM_DEPTH-1:0] entry_clock;
  logic              head_valid;
  logic [1:0]        head_type;
  logic [5:0]        head_slot;
  logic [41:0]       head_addr;
  logic [1:0]        head_size;
  logic [1:0]        head_sector;
  logic              head_is_data;
  logic              head_is_write;
  logic              head_is_writeback;
  logic              head_is_fill;
  logic              head_last;
  logic              write_data_held;
  logic              write_ready;
  logic              send_write;
  logic              issue;
  logic              item_done;
  logic [1:0]        command_sector;
  logic [41:0]       command_addr;
  logic [7:0]        command_tag;
  logic              command_clock;
  logic              writeback_sent;

  // credits, returned at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= sch_credit;
    end
  end

  always_comb begin
    credit_count_next = credit_count;
    if (credit_returned && !issue) begin
      credit_count_next = credit_count + 5'd1;
    end else if (!credit_returned && issue) begin
      credit_count_next = credit_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 5'(CREDITS_RESET);
    end else begin
      credit_count <= credit_count_next;
    end
  end

  assign credit_available = credit_count != 5'd0;
  assign credits = credit_count;

  // item queue
  assign it_ready = item_ready;
  assign accepted = it_valid && item_ready;

  // every accepted item is written at the write pointer, even one that the bypass sends whole, and is
  // then popped in the same cycle. This keeps the late issue decision off the entry clock gates.
  for (genvar entry = 0; entry < ITEM_DEPTH; entry++) begin : item_entry
    mcfe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (accepted && write_pointer == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [1:0]  stored_type;
    logic [5:0]  stored_slot;
    logic [41:0] stored_addr;
    logic [1:0]  stored_size;

    always_ff @(posedge entry_clock[entry]) begin
      stored_type <= it_type;
      stored_slot <= it_slot;
      stored_addr <= it_addr;
      stored_size <= it_size;
    end

    assign item_type[entry] = stored_type;
    assign item_slot[entry] = stored_slot;
    assign item_addr[entry] = stored_addr;
    assign item_size[entry] = stored_size;
  end

  always_comb begin
    item_count_next = item_count;
    if (accepted && !item_done) begin
      item_count_next = item_count + 3'd1;
    end else if (!accepted && item_done) begin
      item_count_next = item_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      item_count <= 3'd0;
      queue_empty <= 1'b1;
      item_ready <= 1'b0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (item_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
      item_count <= item_count_next;
      queue_empty <= item_count_next == 3'd0;
      item_ready <= item_count_next != 3'(ITEM_DEPTH);
    end
  end

  // head item, taken from the input while the queue is empty
  always_comb begin
    if (queue_empty) begin
      head_valid = accepted;
      head_type = it_type;
      head_slot = it_slot;
      head_addr = it_addr;
      head_size = it_size;
    end else begin
      head_valid = 1'b1;
      head_type = item_type[read_pointer];
      head_slot = item_slot[read_pointer];
      head_addr = item_addr[read_pointer];
      head_size = item_size[read_pointer];
    end
  end

  assign head_is_data = head_type == ITEM_READ || head_type == ITEM_WRITE;
  assign head_is_write = head_type == ITEM_WRITE;
  assign head_is_writeback = head_type == ITEM_WRITEBACK;
  assign head_is_fill = head_type == ITEM_FILL;
  assign head_last = !head_is_data || head_sector == head_size;

  // a write starts only when all its sectors are buffered. One sector is read ahead and held on the
  // buffer's output, because a write command leaves in the cycle of its decision.
  assign write_ready = write_data_held && (head_sector != 2'd0 || wb_count >= {6'd0, head_size});

  // issue
  assign issue = head_valid && credit_available && (!head_is_write || write_ready);
  assign item_done = issue && head_last;
  assign send_write = issue && head_is_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sector <= 2'd0;
    end else if (item_done) begin
      head_sector <= 2'd0;
    end else if (issue) begin
      head_sector <= head_sector + 2'd1;
    end
  end

  // write data read ahead
  assign wb_pop = wb_count != 8'd0 && (!write_data_held || send_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_held <= 1'b0;
    end else if (wb_pop) begin
      write_data_held <= 1'b1;
    end else if (send_write) begin
      write_data_held <= 1'b0;
    end
  end

  // command output register
  assign command_sector = head_is_data ? head_sector : 2'd0;
  assign command_addr = head_is_data ? {head_addr[39:0], head_sector} : head_addr;
  assign command_tag = {head_slot, command_sector};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_cmd_valid <= 1'b0;
    end else begin
      sch_cmd_valid <= issue;
    end
  end

  mcfe_clock_gate command_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    sch_cmd_write <= head_is_write || head_is_writeback;
    sch_cmd_meta <= head_is_fill || head_is_writeback;
    sch_cmd_addr <= command_addr;
    sch_cmd_tag <= command_tag;
  end

  // write lanes load at the same edge as the command register
  assign tx_load = issue && (head_is_write || head_is_writeback);
  assign tx_sel_victim = head_is_writeback;
  assign tx_tag = command_tag;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fill <= 1'b0;
      writeback_sent <= 1'b0;
    end else begin
      ev_fill <= issue && head_is_fill;
      writeback_sent <= issue && head_is_writeback;
    end
  end

  assign wb_sent = writeback_sent;
  assign ev_writeback = writeback_sent;

endmodule
