module mcfe_axi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        wr_req_toggle,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  output logic        rd_req_toggle,
  output logic [11:0] rd_addr,
  input  logic        wr_ack_toggle,
  input  logic        rd_ack_toggle,
  input  logic [31:0] rd_data,
  input  logic        core_in_reset
);

  logic write_pending;
  logic aw_take;
  logic w_take;
  logic b_take;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic write_void;
  logic write_wait;
  logic write_issue;
  logic write_send;
  logic write_done;

  logic read_pending;
  logic ar_take;
  logic r_take;
  logic ar_held;
  logic ar_held_next;
  logic read_wait;
  logic read_issue;
  logic read_send;
  logic read_done;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // write channel
  assign write_pending = wr_req_toggle ^ wr_ack_toggle;
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign aw_held_next = aw_take | (aw_held & !b_take);
  assign w_held_next = w_take | (w_held & !b_take);
  assign write_issue = aw_held & w_held & !write_wait & !axi_bvalid;
  assign write_send = write_issue & !write_void & !core_in_reset;
  assign write_done = write_wait & (!write_pending | core_in_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_void <= 1'b0;
      write_wait <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      write_void <= (aw_held_next | w_held_next) & (write_void | core_in_reset);
      write_wait <= write_send | (write_wait & !write_done);
      axi_bvalid <= (write_issue & !write_send) | write_done | (axi_bvalid & !axi_bready);
      axi_awready <= !aw_held_next & !write_pending & !core_in_reset;
      axi_wready <= !w_held_next & !write_pending & !core_in_reset;
    end
  end

  // payload flops load only while no request is pending, and the toggle flips
  // a cycle after the last of them, so the core never samples a changing
  // payload. A core reset clears the toggle because it clears the ack too.
  always_ff @(posedge clk) begin
    if (aw_take) begin
      wr_addr <= axi_awaddr;
    end
    if (w_take) begin
      wr_data <= axi_wdata;
      wr_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      wr_req_toggle <= 1'b0;
    end else if (rst_n && write_send) begin
      wr_req_toggle <= !wr_req_toggle;
    end
  end

  // read channel
  assign read_pending = rd_req_toggle ^ rd_ack_toggle;
  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;
  assign ar_held_next = ar_take | (ar_held & !r_take);
  assign read_issue = ar_held & !read_wait & !axi_rvalid;
  assign read_send = read_issue & !core_in_reset;
  assign read_done = read_wait & (!read_pending | core_in_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      read_wait <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      read_wait <= read_send | (read_wait & !read_done);
      axi_rvalid <= (read_issue & !read_send) | read_done | (axi_rvalid & !axi_rready);
      axi_arready <= !ar_held_next & !read_pending & !core_in_reset;
    end
  end

  // rd_data is cleared by the core reset, so a read answered during it returns 0
  always_ff @(posedge clk) begin
    if (ar_take) begin
      rd_addr <= axi_araddr;
    end
    if ((read_issue && !read_send) || read_done) begin
      axi_rdata <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      rd_req_toggle <= 1'b0;
    end else if (rst_n && read_send) begin
      rd_req_toggle <= !rd_req_toggle;
    end
  end

endmodule
