module mcfe_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic select_n;

  // the library has no mux cell. An and-or is glitch free here because select is static in each mode.
  INVx2_ASAP7_75t_L select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
