module mcfe_rx_lane (
  input  logic         rx_clock,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [7:0]   rx_tag,
  input  logic [127:0] rx_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_released,
  output logic         fifo_valid,
  input  logic         fifo_pop,
  output logic [7:0]   fifo_tag,
  output logic [127:0] fifo_data,
  output logic         overflow_toggle
);

  logic         capture_valid;
  logic [7:0]   capture_tag;
  logic [127:0] capture_data;

  // The pin registers have no reset, so that nothing stands between pin and flop. The fifo write side
  // ignores capture_valid while rx_rst_n is low.
  always_ff @(posedge rx_clock) begin
    capture_valid <= rx_valid;
    capture_tag <= rx_tag;
    capture_data <= rx_data;
  end

  mcfe_rx_fifo u_fifo (
    .rx_clock        (rx_clock),
    .rx_rst_n        (rx_rst_n),
    .scan_en         (scan_en),
    .write_valid     (capture_valid),
    .write_tag       (capture_tag),
    .write_data      (capture_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_released   (lane_released),
    .read_valid      (fifo_valid),
    .read_pop        (fifo_pop),
    .read_tag        (fifo_tag),
    .read_data       (fifo_data),
    .overflow_toggle (overflow_toggle)
  );

endmodule
