module mcfe_rx_fifo (
  input  logic         rx_clock,
  input  logic         rx_rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [7:0]   write_tag,
  input  logic [127:0] write_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_released,
  output logic         read_valid,
  input  logic         read_pop,
  output logic [7:0]   read_tag,
  output logic [127:0] read_data,
  output logic         overflow_toggle
);

  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_rx;
  logic         full;
  logic         write;
  logic [7:0]   word_write;
  logic [7:0]   word_clock;
  logic [7:0]   word_tag [8];
  logic [127:0] word_data [8];

  logic         overflow;
  logic         overflow_pending;
  logic         overflow_flip;
  logic [1:0]   overflow_hold;
  logic         overflow_toggle_rx;
  logic         overflow_toggle_core;

  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_core;
  logic         empty;
  logic         load;

  // write side
  assign full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write = write_valid & !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge rx_clock) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage words
  for (genvar index = 0; index < 8; index++) begin : g_word
    assign word_write[index] = write & (write_pointer[2:0] == 3'(index));

    mcfe_clock_gate u_gate (
      .clk         (rx_clock),
      .enable      (word_write[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clock[index])
    );

    logic [7:0]   stored_tag;
    logic [127:0] stored_data;

    always_ff @(posedge word_clock[index]) begin
      stored_tag <= write_tag;
      stored_data <= write_data;
    end

    assign word_tag[index] = stored_tag;
    assign word_data[index] = stored_data;
  end

  // overflow report
  assign overflow = write_valid & full;
  assign overflow_flip = (overflow | overflow_pending) & (overflow_hold == 2'd0);

  // Each level of the toggle is held for at least four rx cycles, so that the core side sees every
  // change. Drops in the meantime are reported by the next change.
  always_ff @(posedge rx_clock) begin
    if (!rx_rst_n) begin
      overflow_pending <= 1'b0;
      overflow_hold <= '0;
      overflow_toggle_rx <= 1'b0;
    end else begin
      overflow_pending <= (overflow | overflow_pending) & !overflow_flip;
      if (overflow_flip) begin
        overflow_toggle_rx <= !overflow_toggle_rx;
        overflow_hold <= 2'd3;
      end else if (overflow_hold != 2'd0) begin
        overflow_hold <= overflow_hold - 2'd1;
      end
    end
  end

  // pointer synchronizers
  mcfe_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (rx_clock),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  mcfe_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  mcfe_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle_rx),
    .q     (overflow_toggle_core)
  );

  // read side
  assign empty = read_gray == write_gray_core;
  assign load = lane_released & !empty & (!read_valid | read_pop);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_valid <= load | (read_valid & !read_pop);
    end
  end

  // A word crosses only under load, which follows from the synchronized write pointer, so it has
  // been stable for at least two core cycles when it is taken.
  always_ff @(posedge clk) begin
    if (load) begin
      read_tag <= word_tag[read_pointer[2:0]];
      read_data <= word_data[read_pointer[2:0]];
    end
  end

  // The toggle is masked until the lane is released, because a stopped rx side keeps a stale level until
  // its own reset.
  assign overflow_toggle = overflow_toggle_core & lane_released;

  underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_pop && !read_valid));

endmodule
