`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_WINDOW = 0.35;
  localparam int RESET_CYCLES = 32;
  localparam int RESET_SETTLE_CYCLES = 12;
  localparam int READY_LIMIT = 400;
  localparam int CHECK_CYCLES = 64;
  localparam int OUTPUTS = 12;

  // block ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic l2_req_valid = 1'b0;
  wire l2_req_ready;
  logic [39:0] l2_req_addr = 'x;
  logic [7:0] l2_req_id = 'x;
  logic l2_req_write = 1'bx;
  logic [1:0] l2_req_size = 'x;

  logic l2_wdat_valid = 1'b0;
  wire l2_wdat_ready;
  logic [255:0] l2_wdat_data = 'x;

  wire l2_rsp_valid;
  logic l2_rsp_ready = 1'b0;
  wire [255:0] l2_rsp_data;
  wire [7:0] l2_rsp_id;
  wire [1:0] l2_rsp_size;
  wire l2_rsp_last;

  wire sch_cmd_valid;
  wire sch_cmd_write;
  wire sch_cmd_meta;
  wire [41:0] sch_cmd_addr;
  wire [7:0] sch_cmd_tag;
  logic sch_credit = 1'b0;

  logic rx_clk0 = 1'b0;
  logic rx0_valid = 1'bx;
  logic [7:0] rx0_tag = 'x;
  logic [127:0] rx0_data = 'x;

  logic rx_clk1 = 1'b0;
  logic rx1_valid = 1'bx;
  logic [7:0] rx1_tag = 'x;
  logic [127:0] rx1_data = 'x;

  wire tx_fclk0;
  wire tx0_valid;
  wire [7:0] tx0_tag;
  wire [127:0] tx0_data;

  wire tx_fclk1;
  wire tx1_valid;
  wire [7:0] tx1_tag;
  wire [127:0] tx1_data;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = 'x;
  logic [2:0] axi_awprot = 'x;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = 'x;
  logic [2:0] axi_arprot = 'x;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  mcfe dut (.*);

  // control outputs under check
  wire [OUTPUTS-1:0] control;
  string names [OUTPUTS];

  assign control[0] = l2_req_ready;
  assign control[1] = l2_wdat_ready;
  assign control[2] = l2_rsp_valid;
  assign control[3] = l2_rsp_last;
  assign control[4] = sch_cmd_valid;
  assign control[5] = tx0_valid;
  assign control[6] = tx1_valid;
  assign control[7] = axi_awready;
  assign control[8] = axi_wready;
  assign control[9] = axi_bvalid;
  assign control[10] = axi_arready;
  assign control[11] = axi_rvalid;

  initial begin
    names[0] = "l2_req_ready";
    names[1] = "l2_wdat_ready";
    names[2] = "l2_rsp_valid";
    names[3] = "l2_rsp_last";
    names[4] = "sch_cmd_valid";
    names[5] = "tx0_valid";
    names[6] = "tx1_valid";
    names[7] = "axi_awready";
    names[8] = "axi_wready";
    names[9] = "axi_bvalid";
    names[10] = "axi_arready";
    names[11] = "axi_rvalid";
  end

  // cfg_clk rises with every other core_clk rising edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // read lanes
  function automatic void drive_lane(int lane, logic valid, logic [7:0] tag, logic [127:0] data);
    if (lane == 0) begin
      rx0_valid = valid;
      rx0_tag = tag;
      rx0_data = data;
    end else begin
      rx1_valid = valid;
      rx1_tag = tag;
      rx1_data = data;
    end
  endfunction

  function automatic void set_rx_clock(int lane, logic value);
    if (lane == 0) begin
      rx_clk0 = value;
    end else begin
      rx_clk1 = value;
    end
  endfunction

  // an idle lane is low only inside its window and unknown outside it
  task automatic run_lane(int lane, real phase, real period);
    #(phase);
    forever begin
      drive_lane(lane, 1'b0, 'x, 'x);
      #(RX_WINDOW);
      set_rx_clock(lane, 1'b1);
      #(RX_WINDOW);
      drive_lane(lane, 1'bx, 'x, 'x);
      #(period / 2.0 - RX_WINDOW);
      set_rx_clock(lane, 1'b0);
      #(period / 2.0 - RX_WINDOW);
    end
  endtask

  initial run_lane(0, 0.23, 1.0);
  initial run_lane(1, 0.61, 1.013);

  // output sampling
  string phase = "";
  int unknown_count [OUTPUTS];
  bit forwarded_low [2];
  bit forwarded_high [2];
  int forwarded_unknown [2];

  always @(negedge core_clk) begin
    if (phase != "") begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_count[i] == 0) begin
            $display("%0.3f ns: %s is %b %s", $realtime, names[i], control[i], phase);
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // forwarded clocks, sampled a quarter period after each core_clk edge
  function automatic void sample_forwarded(int lane, logic value);
    if ($isunknown(value)) begin
      if (forwarded_unknown[lane] == 0) begin
        $display("%0.3f ns: tx_fclk%0d is %b %s", $realtime, lane, value, phase);
      end
      forwarded_unknown[lane]++;
    end else if (value) begin
      forwarded_high[lane] = 1'b1;
    end else begin
      forwarded_low[lane] = 1'b1;
    end
  endfunction

  always @(core_clk) begin
    if (phase != "") begin
      #(CORE_PERIOD / 4.0);
      sample_forwarded(0, tx_fclk0);
      sample_forwarded(1, tx_fclk1);
    end
  end

  // verdict
  function automatic void finish_run(string extra);
    string failing;
    failing = extra;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        failing = {failing, " ", names[i]};
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (forwarded_unknown[lane] > 0 || !forwarded_low[lane] || !forwarded_high[lane]) begin
        if (forwarded_unknown[lane] == 0) begin
          $display("tx_fclk%0d did not toggle", lane);
        end
        failing = {failing, $sformatf(" tx_fclk%0d", lane)};
      end
    end
    if (failing == "") begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL%s", failing);
    end
    $finish;
  endfunction

  initial begin
    int ready_cycles;

    // both resets from time zero, with the macros and every register unknown
    repeat (RESET_SETTLE_CYCLES) @(posedge core_clk);
    phase = "in reset";
    repeat (RESET_CYCLES - RESET_SETTLE_CYCLES) @(posedge core_clk);

    // release off the clock edges, cfg first
    #(CORE_PERIOD * 0.3);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(CORE_PERIOD * 0.6);
    core_rst_n = 1'b1;
    phase = "during the tag sweep";

    ready_cycles = 0;
    while (l2_req_ready !== 1'b1 && ready_cycles < READY_LIMIT) begin
      @(posedge core_clk);
      ready_cycles++;
    end
    if (l2_req_ready !== 1'b1) begin
      $display("l2_req_ready not high %0d cycles after the core reset ended", READY_LIMIT);
      finish_run(unknown_count[0] > 0 ? "" : " l2_req_ready");
    end
    $display("l2_req_ready high %0d cycles after the core reset ended", ready_cycles);

    phase = "after the tag sweep";
    repeat (CHECK_CYCLES) @(posedge core_clk);
    finish_run("");
  end

  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + READY_LIMIT + CHECK_CYCLES + 100));
    $display("watchdog expired");
    finish_run(" watchdog");
  end

endmodule
