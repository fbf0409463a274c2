module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SETN,
  input  logic RESETN,
  output logic QN
);

  // set wins when both are low, as in the Liberty model
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
