module mcfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic async_n;
  logic first_released;
  logic second_in_reset;
  logic timed;
  logic released;

  // the asynchronous pins are held inactive in scan mode, to keep the reset pin from disturbing a scan test
  assign async_n = rst_in_n | scan_mode;

  // the library flop has only an inverted output. The two stages alternate set and clear to avoid a
  // gate between them.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (async_n),
    .RESETN (1'b1),
    .QN     (first_released)
  );

  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK    (clk),
    .D      (first_released),
    .SETN   (1'b1),
    .RESETN (async_n),
    .QN     (second_in_reset)
  );

  // an assertion leaves the asynchronous pair at any time, so it crosses two timed flops before it reaches
  // synchronous resets whose outputs another running domain reads
  always_ff @(posedge clk) begin
    timed <= !second_in_reset;
  end

  always_ff @(posedge clk) begin
    released <= timed;
  end

  assign rst_out_n = released | scan_mode;

endmodule
