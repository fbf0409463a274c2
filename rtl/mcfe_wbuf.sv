module mcfe_wbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l2_wdat_valid,
  output logic         l2_wdat_ready,
  input  logic [255:0] l2_wdat_data,
  output logic [7:0]   wb_count,
  input  logic         wb_pop,
  output logic [255:0] wb_rdata
);

  localparam int SECTORS = 128;
  localparam int COLUMNS = 4;

  logic         accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [COLUMNS-1:0] beat_clock;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   occupancy;
  logic [7:0]   occupancy_next;
  logic [7:0]   wb_count_next;
  logic         full_next;

  // input register at the pin
  assign accept = l2_wdat_valid && l2_wdat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : beat_column
    mcfe_clock_gate beat_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[column])
    );

    always_ff @(posedge beat_clock[column]) begin
      beat_data[64*column +: 64] <= l2_wdat_data[64*column +: 64];
    end
  end

  // sectors are claimed and released in arrival order. The free list is therefore the ring behind the
  // read pointer, and the filled queue the ring between the read and write pointers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (wb_pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // occupancy counts every accepted beat, the one in the input register too, to keep ready from
  // admitting a beat that has no free sector.
  always_comb begin
    occupancy_next = occupancy;
    if (accept && !wb_pop) begin
      occupancy_next = occupancy + 8'd1;
    end else if (!accept && wb_pop) begin
      occupancy_next = occupancy - 8'd1;
    end
  end

  assign full_next = !wb_pop && (occupancy == 8'(SECTORS) || (occupancy == 8'(SECTORS - 1) && accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 8'd0;
      l2_wdat_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      l2_wdat_ready <= !full_next;
    end
  end

  // written sectors not yet claimed
  always_comb begin
    wb_count_next = wb_count;
    if (beat_valid && !wb_pop) begin
      wb_count_next = wb_count + 8'd1;
    end else if (!beat_valid && wb_pop) begin
      wb_count_next = wb_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_count <= 8'd0;
    end else begin
      wb_count <= wb_count_next;
    end
  end

  // one macro per 64-bit column
  for (genvar column = 0; column < COLUMNS; column++) begin : store
    mcfe_sram_rf column_store (
      .clk           (clk),
      .write_enable  (beat_valid),
      .write_address (write_pointer),
      .write_data    (beat_data[64*column +: 64]),
      .read_enable   (wb_pop),
      .read_address  (read_pointer),
      .read_data     (wb_rdata[64*column +: 64])
    );
  end

endmodule
