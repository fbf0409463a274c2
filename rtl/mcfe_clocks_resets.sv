module mcfe_clocks_resets (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic rx_clk0,
  input  logic rx_clk1,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  output logic cfg_clock,
  output logic rx_clock0,
  output logic rx_clock1,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic rx_rst_sync_n0,
  output logic rx_rst_sync_n1,
  output logic lane_released0,
  output logic lane_released1
);

  logic core_async_n;
  logic pending_n0;
  logic pending_n1;
  logic lane_down0;
  logic lane_down1;
  logic lane_up0;
  logic lane_up1;

  // test clock muxes
  mcfe_clock_mux cfg_clock_mux (
    .select  (scan_mode),
    .clk0    (cfg_clk),
    .clk1    (core_clk),
    .clk_out (cfg_clock)
  );

  mcfe_clock_mux rx_clock_mux0 (
    .select  (scan_mode),
    .clk0    (rx_clk0),
    .clk1    (core_clk),
    .clk_out (rx_clock0)
  );

  mcfe_clock_mux rx_clock_mux1 (
    .select  (scan_mode),
    .clk0    (rx_clk1),
    .clk1    (core_clk),
    .clk_out (rx_clock1)
  );

  // core and cfg domains
  mcfe_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  mcfe_reset_sync cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // lane resets follow the core reset
  mcfe_reset_sync rx_reset_sync0 (
    .clk       (rx_clock0),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_rst_sync_n0)
  );

  mcfe_reset_sync rx_reset_sync1 (
    .clk       (rx_clock1),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_rst_sync_n1)
  );

  // a lane whose rx clock stops during a core reset keeps a stale released output until the clock
  // restarts. The core reset therefore clears each lane's flag at once and marks the lane pending. The
  // pending mark clears only once the lane has been seen in its own reset, and the flag sets only after
  // that reset has ended.
  assign core_async_n = core_rst_n | scan_mode;

  DFFASRHQNx1_ASAP7_75t_L lane_pending0 (
    .CLK    (rx_clock0),
    .D      (!pending_n0 & rx_rst_sync_n0),
    .SETN   (core_async_n),
    .RESETN (1'b1),
    .QN     (pending_n0)
  );

  DFFASRHQNx1_ASAP7_75t_L lane_flag0 (
    .CLK    (rx_clock0),
    .D      (pending_n0 & rx_rst_sync_n0),
    .SETN   (1'b1),
    .RESETN (core_async_n),
    .QN     (lane_down0)
  );

  DFFASRHQNx1_ASAP7_75t_L lane_pending1 (
    .CLK    (rx_clock1),
    .D      (!pending_n1 & rx_rst_sync_n1),
    .SETN   (core_async_n),
    .RESETN (1'b1),
    .QN     (pending_n1)
  );

  DFFASRHQNx1_ASAP7_75t_L lane_flag1 (
    .CLK    (rx_clock1),
    .D      (pending_n1 & rx_rst_sync_n1),
    .SETN   (1'b1),
    .RESETN (core_async_n),
    .QN     (lane_down1)
  );

  assign lane_up0 = !lane_down0;
  assign lane_up1 = !lane_down1;

  mcfe_sync #(.WIDTH(2)) lane_release_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({lane_up1, lane_up0}),
    .q     ({lane_released1, lane_released0})
  );

endmodule
