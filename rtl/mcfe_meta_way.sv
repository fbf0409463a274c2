module mcfe_meta_way (
  input  logic         clk,
  input  logic         tag_enable,
  input  logic         tag_write,
  input  logic [5:0]   tag_address,
  input  logic [27:0]  tag_write_data,
  output logic [27:0]  tag_read_data,
  input  logic         size_enable,
  input  logic         size_write,
  input  logic [5:0]   size_address,
  input  logic [255:0] size_write_data,
  output logic [255:0] size_read_data,
  input  logic [6:0]   offset,
  output logic [1:0]   field
);

  mcfe_sram_tag tag_macro (
    .clk          (clk),
    .enable       (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  mcfe_sram_size size_macro (
    .clk          (clk),
    .enable       (size_enable),
    .write_enable (size_write),
    .address      (size_address),
    .write_data   (size_write_data),
    .read_data    (size_read_data)
  );

  // field select beside the macro, so only two bits travel to the way select
  assign field = size_read_data[2 * offset +: 2];

endmodule
