module mcfe_clock_invert (
  input  logic clk,
  output logic clk_n
);

  CKINVDCx5p33_ASAP7_75t_L invert (
    .A (clk),
    .Y (clk_n)
  );

endmodule
