module mcfe_rob_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_id,
  input  logic [1:0]   beat_size,
  input  logic         beat_last,
  output logic         beat_full,

  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data,
  output logic [7:0]   l2_rsp_id,
  output logic [1:0]   l2_rsp_size,
  output logic         l2_rsp_last,
  output logic         ev_rsp_beat
);

  logic [1:0][255:0] skid_data;
  logic [1:0][7:0]   skid_id;
  logic [1:0][1:0]   skid_size;
  logic [1:0]        skid_last;
  logic [1:0]        skid_clk;
  logic [1:0]        skid_count;
  logic              write_pointer;
  logic              read_pointer;

  logic              push;
  logic              pop;
  logic              output_load;
  logic              output_clk;

  // two-beat skid, written only from the macros
  assign push = beat_valid && !beat_full;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic [255:0] data;
    logic [7:0]   id;
    logic [1:0]   size;
    logic         last;

    mcfe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      data <= beat_data;
      id <= beat_id;
      size <= beat_size;
      last <= beat_last;
    end

    assign skid_data[entry] = data;
    assign skid_id[entry] = id;
    assign skid_size[entry] = size;
    assign skid_last[entry] = last;
  end

  // output register at the pins
  // l2_rsp_ready goes straight to the load enable of this register, because a beat must stay
  // on the pins while valid and not ready. A registered copy of ready would be one beat late.
  assign output_load = !l2_rsp_valid || l2_rsp_ready;
  assign pop = output_load && skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      beat_full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      l2_rsp_valid <= 1'b0;
      ev_rsp_beat <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(pop);
      beat_full <= skid_count + 2'(push) - 2'(pop) == 2'd2;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (output_load) begin
        l2_rsp_valid <= skid_count != 2'd0;
      end
      ev_rsp_beat <= l2_rsp_valid && l2_rsp_ready;
    end
  end

  mcfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_rsp_data <= skid_data[read_pointer];
    l2_rsp_id <= skid_id[read_pointer];
    l2_rsp_size <= skid_size[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_last <= 1'b0;
    end else if (pop) begin
      l2_rsp_last <= skid_last[read_pointer];
    end
  end

  skid_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && skid_count == 2'd2));

endmodule
