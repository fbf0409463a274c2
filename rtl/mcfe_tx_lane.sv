module mcfe_tx_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tx_load,
  input  logic         tx_sel_victim,
  input  logic [7:0]   tx_tag,
  input  logic [127:0] wb_rdata,
  input  logic [127:0] vic_data,
  output logic         tx_fclk,
  output logic         lane_valid,
  output logic [7:0]   lane_tag,
  output logic [127:0] lane_data
);

  logic load_clock;

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= tx_load;
    end
  end

  mcfe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    lane_tag <= tx_tag;
    if (tx_sel_victim) begin
      lane_data <= vic_data;
    end else begin
      lane_data <= wb_rdata;
    end
  end

  // forwarded clock, placed at the lane centre and driving its pin directly
  mcfe_clock_invert u_forwarded_clock (
    .clk   (clk),
    .clk_n (tx_fclk)
  );

endmodule
