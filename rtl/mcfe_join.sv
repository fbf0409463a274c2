module mcfe_join (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         f0_valid,
  output logic         f0_pop,
  input  logic [7:0]   f0_tag,
  input  logic [127:0] f0_data,
  input  logic         f1_valid,
  output logic         f1_pop,
  input  logic [7:0]   f1_tag,
  input  logic [127:0] f1_data,
  input  logic [63:0]  fill_pending,
  input  logic [255:0] expected,
  output logic         inst_valid,
  output logic [5:0]   inst_slot,
  output logic [255:0] inst_data,
  output logic         rw_valid,
  output logic [5:0]   rw_slot,
  output logic [1:0]   rw_sector,
  output logic [255:0] rw_data,
  output logic         ev_tag_mismatch,
  output logic         ev_unknown_tag
);

  logic         pair;
  logic         match;
  logic [5:0]   slot;
  logic [1:0]   sector;
  logic         installed_last;
  logic         written_last;
  logic         fill;
  logic         read;
  logic [5:0]   pair_slot;
  logic [1:0]   pair_sector;
  logic [255:0] pair_data;

  // pop both lanes together
  assign pair = f0_valid & f1_valid;
  assign f0_pop = pair;
  assign f1_pop = pair;

  // classify
  assign match = f0_tag == f1_tag;
  assign slot = f0_tag[7:2];
  assign sector = f0_tag[1:0];

  // The metadata cache and the rob clear fill_pending and expected at the edge that ends the cycle in
  // which inst_valid or rw_valid names them. A pair one cycle behind would still see the old bit, so the
  // output register masks it, and a repeated beat is dropped as unknown.
  assign installed_last = inst_valid & (inst_slot == slot);
  assign written_last = rw_valid & ({rw_slot, rw_sector} == f0_tag);
  assign fill = fill_pending[slot] & (sector == 2'd0) & !installed_last;
  assign read = expected[f0_tag] & !written_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
      rw_valid <= 1'b0;
      ev_tag_mismatch <= 1'b0;
      ev_unknown_tag <= 1'b0;
    end else begin
      inst_valid <= pair & match & fill;
      rw_valid <= pair & match & !fill & read;
      ev_tag_mismatch <= pair & !match;
      ev_unknown_tag <= pair & match & !fill & !read;
    end
  end

  // outputs are qualified by the valids, so the pair register loads every cycle
  always_ff @(posedge clk) begin
    pair_slot <= slot;
    pair_sector <= sector;
    pair_data <= {f1_data, f0_data};
  end

  assign inst_slot = pair_slot;
  assign inst_data = pair_data;
  assign rw_slot = pair_slot;
  assign rw_sector = pair_sector;
  assign rw_data = pair_data;

  one_outcome : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 3'(inst_valid) + 3'(rw_valid) + 3'(ev_tag_mismatch) + 3'(ev_unknown_tag) <= 3'd1);

endmodule
