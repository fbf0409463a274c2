module mcfe_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [1:0]   alloc_kind,
  input  logic [7:0]   alloc_id,
  input  logic         pass_valid,
  input  logic [5:0]   pass_slot,
  output logic         retire,

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_size,
  input  logic         done0_valid,
  input  logic [5:0]   done0_slot,
  input  logic         done1_valid,
  input  logic [5:0]   done1_slot,

  input  logic         rw_valid,
  input  logic [5:0]   rw_slot,
  input  logic [1:0]   rw_sector,
  input  logic [255:0] rw_data,
  output logic [255:0] expect_tags,

  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data,
  output logic [7:0]   l2_rsp_id,
  output logic [1:0]   l2_rsp_size,
  output logic         l2_rsp_last,
  output logic         ev_rsp_beat
);

  import mcfe_pkg::*;

  logic         launch_valid;
  logic [5:0]   launch_slot;
  logic [1:0]   launch_sector;
  logic [7:0]   launch_id;
  logic [1:0]   launch_size;
  logic         launch_last;
  logic         launch_hold;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_id;
  logic [1:0]   beat_size;
  logic         beat_last;
  logic         beat_full;
  logic         beat_retired;

  mcfe_rob_state #(
    .SLOTS (ROB_SLOTS)
  ) u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_kind    (alloc_kind),
    .alloc_id      (alloc_id),
    .pass_valid    (pass_valid),
    .pass_slot     (pass_slot),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_size       (rd_size),
    .done0_valid   (done0_valid),
    .done0_slot    (done0_slot),
    .done1_valid   (done1_valid),
    .done1_slot    (done1_slot),
    .rw_valid      (rw_valid),
    .rw_slot       (rw_slot),
    .rw_sector     (rw_sector),
    .expect_tags        (expect_tags),
    .launch_hold   (launch_hold),
    .beat_retired  (beat_retired),
    .launch_valid  (launch_valid),
    .launch_slot   (launch_slot),
    .launch_sector (launch_sector),
    .launch_id     (launch_id),
    .launch_size   (launch_size),
    .launch_last   (launch_last),
    .retire        (retire)
  );

  mcfe_rob_store #(
    .SLOTS (ROB_SLOTS)
  ) u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rw_valid      (rw_valid),
    .rw_slot       (rw_slot),
    .rw_sector     (rw_sector),
    .rw_data       (rw_data),
    .launch_valid  (launch_valid),
    .launch_slot   (launch_slot),
    .launch_sector (launch_sector),
    .launch_id     (launch_id),
    .launch_size   (launch_size),
    .launch_last   (launch_last),
    .launch_hold   (launch_hold),
    .beat_full     (beat_full),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_id       (beat_id),
    .beat_size     (beat_size),
    .beat_last     (beat_last),
    .beat_retired  (beat_retired)
  );

  mcfe_rob_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_id      (beat_id),
    .beat_size    (beat_size),
    .beat_last    (beat_last),
    .beat_full    (beat_full),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_size  (l2_rsp_size),
    .l2_rsp_last  (l2_rsp_last),
    .ev_rsp_beat  (ev_rsp_beat)
  );

endmodule
