module mcfe_rob_store #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rw_valid,
  input  logic [5:0]   rw_slot,
  input  logic [1:0]   rw_sector,
  input  logic [255:0] rw_data,

  input  logic         launch_valid,
  input  logic [5:0]   launch_slot,
  input  logic [1:0]   launch_sector,
  input  logic [7:0]   launch_id,
  input  logic [1:0]   launch_size,
  input  logic         launch_last,
  output logic         launch_hold,

  input  logic         beat_full,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_id,
  output logic [1:0]   beat_size,
  output logic         beat_last,
  output logic         beat_retired
);

  localparam int GROUPS = SLOTS / 32;

  logic         write_valid;
  logic         write_group;
  logic [6:0]   write_address;
  logic [255:0] write_data;
  logic         write_clk;

  logic         address_valid;
  logic         address_group;
  logic [6:0]   address;
  logic [7:0]   address_id;
  logic [1:0]   address_size;
  logic         address_last;

  logic         read_stall;
  logic         read_group;
  logic [6:0]   read_address;

  logic [GROUPS-1:0][255:0] group_data;

  // sector write, one cycle after the join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rw_valid) begin
      write_group <= rw_slot[5];
      write_address <= {rw_slot[4:0], rw_sector};
    end
  end

  mcfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rw_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= rw_data;
  end

  // read address, registered again beside the macros
  // A beat that the skid can't take is read again from the same address in the next cycle, so
  // the macros themselves hold it and the skid needs only two entries.
  assign read_stall = beat_valid && beat_full;
  assign launch_hold = read_stall && address_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (!launch_hold) begin
        address_valid <= launch_valid;
      end
      if (!read_stall) begin
        beat_valid <= address_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!launch_hold) begin
      address_group <= launch_slot[5];
      address <= {launch_slot[4:0], launch_sector};
      address_id <= launch_id;
      address_size <= launch_size;
      address_last <= launch_last;
    end
    if (!read_stall) begin
      read_group <= address_group;
      read_address <= address;
      beat_id <= address_id;
      beat_size <= address_size;
      beat_last <= address_last;
    end
  end

  // macros, two bank groups of four columns
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_read;
    logic group_write;
    logic [6:0] group_address;

    assign group_read = read_stall ? read_group == 1'(group) : address_valid && address_group == 1'(group);
    assign group_address = read_stall ? read_address : address;
    assign group_write = write_valid && write_group == 1'(group);

    for (genvar column = 0; column < 4; column++) begin : g_column
      mcfe_sram_rf u_sram (
        .clk           (clk),
        .write_enable  (group_write),
        .write_address (write_address),
        .write_data    (write_data[64 * column +: 64]),
        .read_enable   (group_read),
        .read_address  (group_address),
        .read_data     (group_data[group][64 * column +: 64])
      );
    end
  end

  assign beat_data = group_data[read_group];

  // a slot is freed once its last beat has left the macros, because a held beat is read again
  assign beat_retired = beat_valid && !beat_full && beat_last;

endmodule
