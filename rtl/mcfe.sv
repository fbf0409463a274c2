module mcfe (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [39:0]  l2_req_addr,
  input  logic [7:0]   l2_req_id,
  input  logic         l2_req_write,
  input  logic [1:0]   l2_req_size,

  input  logic         l2_wdat_valid,
  output logic         l2_wdat_ready,
  input  logic [255:0] l2_wdat_data,

  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data,
  output logic [7:0]   l2_rsp_id,
  output logic [1:0]   l2_rsp_size,
  output logic         l2_rsp_last,

  output logic         sch_cmd_valid,
  output logic         sch_cmd_write,
  output logic         sch_cmd_meta,
  output logic [41:0]  sch_cmd_addr,
  output logic [7:0]   sch_cmd_tag,
  input  logic         sch_credit,

  input  logic         rx_clk0,
  input  logic         rx0_valid,
  input  logic [7:0]   rx0_tag,
  input  logic [127:0] rx0_data,

  input  logic         rx_clk1,
  input  logic         rx1_valid,
  input  logic [7:0]   rx1_tag,
  input  logic [127:0] rx1_data,

  output logic         tx_fclk0,
  output logic         tx0_valid,
  output logic [7:0]   tx0_tag,
  output logic [127:0] tx0_data,

  output logic         tx_fclk1,
  output logic         tx1_valid,
  output logic [7:0]   tx1_tag,
  output logic [127:0] tx1_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // clocks and resets
  logic         cfg_clock;
  logic         rx_clock0;
  logic         rx_clock1;
  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;
  logic         rx_rst_sync_n0;
  logic         rx_rst_sync_n1;
  logic         lane_released0;
  logic         lane_released1;

  // request path
  logic         port_open;
  logic         sweep_done;
  logic         pf_valid;
  logic         pf_ready;
  logic [32:0]  pf_entry;
  logic [63:0]  slot_held;
  logic         lk_valid;
  logic         lk_ready;
  logic [1:0]   lk_kind;
  logic [5:0]   lk_slot;
  logic [39:0]  lk_addr;
  logic [1:0]   lk_size;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [1:0]   alloc_kind;
  logic [7:0]   alloc_id;
  logic         pass_valid;
  logic [5:0]   pass_slot;
  logic         retire;

  // work items and commands
  logic         it_valid;
  logic         it_ready;
  logic [1:0]   it_type;
  logic [5:0]   it_slot;
  logic [41:0]  it_addr;
  logic [1:0]   it_size;
  logic         wb_sent;
  logic [255:0] vic_data;
  logic [7:0]   wb_count;
  logic         wb_pop;
  logic [255:0] wb_rdata;
  logic         tx_load;
  logic         tx_sel_victim;
  logic [7:0]   tx_tag;
  logic [4:0]   credits;

  // read return
  logic         f0_valid;
  logic         f0_pop;
  logic [7:0]   f0_tag;
  logic [127:0] f0_data;
  logic         f1_valid;
  logic         f1_pop;
  logic [7:0]   f1_tag;
  logic [127:0] f1_data;
  logic         overflow_toggle0;
  logic         overflow_toggle1;
  logic         inst_valid;
  logic [5:0]   inst_slot;
  logic [255:0] inst_data;
  logic [63:0]  fill_pending;
  logic         rw_valid;
  logic [5:0]   rw_slot;
  logic [1:0]   rw_sector;
  logic [255:0] rw_data;
  logic [255:0] expected;

  // completions
  logic         rd_valid;
  logic [5:0]   rd_slot;
  logic [1:0]   rd_size;
  logic         done0_valid;
  logic [5:0]   done0_slot;
  logic         done1_valid;
  logic [5:0]   done1_slot;

  // registers
  logic         wr_req_toggle;
  logic [11:0]  wr_addr;
  logic [31:0]  wr_data;
  logic [3:0]   wr_strb;
  logic         rd_req_toggle;
  logic [11:0]  rd_addr;
  logic         wr_ack_toggle;
  logic         rd_ack_toggle;
  logic [31:0]  rd_data;
  logic         core_in_reset;
  logic [41:0]  meta_base;
  logic         prefetch_en;

  // events
  logic         ev_read;
  logic         ev_write;
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_fill;
  logic         ev_writeback;
  logic         ev_prefetch;
  logic         ev_tag_mismatch;
  logic         ev_unknown_tag;
  logic         ev_rsp_beat;

  // chains are stitched in the layout
  assign scan_out = '0;

  mcfe_clocks_resets u_clocks_resets (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rx_clk0         (rx_clk0),
    .rx_clk1         (rx_clk1),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (scan_mode),
    .cfg_clock       (cfg_clock),
    .rx_clock0       (rx_clock0),
    .rx_clock1       (rx_clock1),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .rx_rst_sync_n0  (rx_rst_sync_n0),
    .rx_rst_sync_n1  (rx_rst_sync_n1),
    .lane_released0  (lane_released0),
    .lane_released1  (lane_released1)
  );

  assign port_open = lane_released0 & lane_released1 & sweep_done;

  mcfe_req_port u_req_port (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_open    (port_open),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_req_write (l2_req_write),
    .l2_req_size  (l2_req_size),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_entry     (pf_entry),
    .slot_held    (slot_held),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_kind      (lk_kind),
    .lk_slot      (lk_slot),
    .lk_addr      (lk_addr),
    .lk_size      (lk_size),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_kind   (alloc_kind),
    .alloc_id     (alloc_id),
    .pass_valid   (pass_valid),
    .pass_slot    (pass_slot),
    .retire       (retire),
    .ev_read      (ev_read),
    .ev_write     (ev_write)
  );

  mcfe_meta u_meta (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_kind      (lk_kind),
    .lk_slot      (lk_slot),
    .lk_addr      (lk_addr),
    .lk_size      (lk_size),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_entry     (pf_entry),
    .it_valid     (it_valid),
    .it_ready     (it_ready),
    .it_type      (it_type),
    .it_slot      (it_slot),
    .it_addr      (it_addr),
    .it_size      (it_size),
    .wb_sent      (wb_sent),
    .vic_data     (vic_data),
    .inst_valid   (inst_valid),
    .inst_slot    (inst_slot),
    .inst_data    (inst_data),
    .fill_pending (fill_pending),
    .slot_held    (slot_held),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_size      (rd_size),
    .done0_valid  (done0_valid),
    .done0_slot   (done0_slot),
    .done1_valid  (done1_valid),
    .done1_slot   (done1_slot),
    .meta_base    (meta_base),
    .prefetch_en  (prefetch_en),
    .ev_hit       (ev_hit),
    .ev_miss      (ev_miss),
    .ev_prefetch  (ev_prefetch),
    .sweep_done   (sweep_done)
  );

  mcfe_trim u_trim (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .it_valid      (it_valid),
    .it_ready      (it_ready),
    .it_type       (it_type),
    .it_slot       (it_slot),
    .it_addr       (it_addr),
    .it_size       (it_size),
    .sch_credit    (sch_credit),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_write (sch_cmd_write),
    .sch_cmd_meta  (sch_cmd_meta),
    .sch_cmd_addr  (sch_cmd_addr),
    .sch_cmd_tag   (sch_cmd_tag),
    .wb_count      (wb_count),
    .wb_pop        (wb_pop),
    .wb_sent       (wb_sent),
    .tx_load       (tx_load),
    .tx_sel_victim (tx_sel_victim),
    .tx_tag        (tx_tag),
    .ev_fill       (ev_fill),
    .ev_writeback  (ev_writeback),
    .credits       (credits)
  );

  mcfe_wbuf u_wbuf (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .l2_wdat_valid (l2_wdat_valid),
    .l2_wdat_ready (l2_wdat_ready),
    .l2_wdat_data  (l2_wdat_data),
    .wb_count      (wb_count),
    .wb_pop        (wb_pop),
    .wb_rdata      (wb_rdata)
  );

  mcfe_tx_lane u_tx_lane0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tx_load       (tx_load),
    .tx_sel_victim (tx_sel_victim),
    .tx_tag        (tx_tag),
    .wb_rdata      (wb_rdata[127:0]),
    .vic_data      (vic_data[127:0]),
    .tx_fclk       (tx_fclk0),
    .lane_valid    (tx0_valid),
    .lane_tag      (tx0_tag),
    .lane_data     (tx0_data)
  );

  mcfe_tx_lane u_tx_lane1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tx_load       (tx_load),
    .tx_sel_victim (tx_sel_victim),
    .tx_tag        (tx_tag),
    .wb_rdata      (wb_rdata[255:128]),
    .vic_data      (vic_data[255:128]),
    .tx_fclk       (tx_fclk1),
    .lane_valid    (tx1_valid),
    .lane_tag      (tx1_tag),
    .lane_data     (tx1_data)
  );

  mcfe_rx_lane u_rx_lane0 (
    .rx_clock        (rx_clock0),
    .rx_rst_n        (rx_rst_sync_n0),
    .rx_valid        (rx0_valid),
    .rx_tag          (rx0_tag),
    .rx_data         (rx0_data),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .lane_released   (lane_released0),
    .fifo_valid      (f0_valid),
    .fifo_pop        (f0_pop),
    .fifo_tag        (f0_tag),
    .fifo_data       (f0_data),
    .overflow_toggle (overflow_toggle0)
  );

  mcfe_rx_lane u_rx_lane1 (
    .rx_clock        (rx_clock1),
    .rx_rst_n        (rx_rst_sync_n1),
    .rx_valid        (rx1_valid),
    .rx_tag          (rx1_tag),
    .rx_data         (rx1_data),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .lane_released   (lane_released1),
    .fifo_valid      (f1_valid),
    .fifo_pop        (f1_pop),
    .fifo_tag        (f1_tag),
    .fifo_data       (f1_data),
    .overflow_toggle (overflow_toggle1)
  );

  mcfe_join u_join (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .f0_valid        (f0_valid),
    .f0_pop          (f0_pop),
    .f0_tag          (f0_tag),
    .f0_data         (f0_data),
    .f1_valid        (f1_valid),
    .f1_pop          (f1_pop),
    .f1_tag          (f1_tag),
    .f1_data         (f1_data),
    .fill_pending    (fill_pending),
    .expected        (expected),
    .inst_valid      (inst_valid),
    .inst_slot       (inst_slot),
    .inst_data       (inst_data),
    .rw_valid        (rw_valid),
    .rw_slot         (rw_slot),
    .rw_sector       (rw_sector),
    .rw_data         (rw_data),
    .ev_tag_mismatch (ev_tag_mismatch),
    .ev_unknown_tag  (ev_unknown_tag)
  );

  mcfe_rob u_rob (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_kind   (alloc_kind),
    .alloc_id     (alloc_id),
    .pass_valid   (pass_valid),
    .pass_slot    (pass_slot),
    .retire       (retire),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_size      (rd_size),
    .done0_valid  (done0_valid),
    .done0_slot   (done0_slot),
    .done1_valid  (done1_valid),
    .done1_slot   (done1_slot),
    .rw_valid     (rw_valid),
    .rw_slot      (rw_slot),
    .rw_sector    (rw_sector),
    .rw_data      (rw_data),
    .expect_tags  (expected),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_size  (l2_rsp_size),
    .l2_rsp_last  (l2_rsp_last),
    .ev_rsp_beat  (ev_rsp_beat)
  );

  mcfe_axi u_axi (
    .clk           (cfg_clock),
    .rst_n         (cfg_rst_sync_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .wr_req_toggle (wr_req_toggle),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .rd_req_toggle (rd_req_toggle),
    .rd_addr       (rd_addr),
    .wr_ack_toggle (wr_ack_toggle),
    .rd_ack_toggle (rd_ack_toggle),
    .rd_data       (rd_data),
    .core_in_reset (core_in_reset)
  );

  mcfe_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .wr_req_toggle    (wr_req_toggle),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .rd_req_toggle    (rd_req_toggle),
    .rd_addr          (rd_addr),
    .wr_ack_toggle    (wr_ack_toggle),
    .rd_ack_toggle    (rd_ack_toggle),
    .rd_data          (rd_data),
    .core_in_reset    (core_in_reset),
    .meta_base        (meta_base),
    .prefetch_en      (prefetch_en),
    .overflow_toggle0 (overflow_toggle0),
    .overflow_toggle1 (overflow_toggle1),
    .lane_released0   (lane_released0),
    .lane_released1   (lane_released1),
    .port_open        (port_open),
    .credits          (credits),
    .ev_read          (ev_read),
    .ev_write         (ev_write),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_fill          (ev_fill),
    .ev_writeback     (ev_writeback),
    .ev_prefetch      (ev_prefetch),
    .ev_tag_mismatch  (ev_tag_mismatch),
    .ev_unknown_tag   (ev_unknown_tag),
    .ev_rsp_beat      (ev_rsp_beat)
  );

endmodule
