`timescale 1ns/1ps

module status_w1c_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 2.0;
  localparam real SAMPLE_LEAD = 0.25;
  localparam int READY_LIMIT = 400;
  localparam int AXI_LIMIT = 32;
  localparam int SETTLE_CYCLES = 80;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [31:0] STATUS_IDLE = 32'h1C;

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

  // read lanes, free running and out of phase with core_clk
  initial begin
    #(0.23);
    forever begin
      rx_clk0 = 1'b1;
      #(CORE_PERIOD / 2.0);
      rx_clk0 = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(0.61);
    forever begin
      rx_clk1 = 1'b1;
      #(CORE_PERIOD / 2.0);
      rx_clk1 = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // The beats change at falling edges, half a cycle clear of the capture edges. No command is out, so the join
  // drops every pair it pops, and a lane whose partner stays idle fills its FIFO and then loses beats.
  task automatic send_beats(int lane, int count);
    for (int i = 0; i < count; i++) begin
      if (lane == 0) begin
        @(negedge rx_clk0);
        rx0_valid = 1'b1;
        rx0_tag = 8'hA5;
        rx0_data = {4{32'(i)}};
      end else begin
        @(negedge rx_clk1);
        rx1_valid = 1'b1;
        rx1_tag = 8'hA5;
        rx1_data = {4{32'(i)}};
      end
    end
    if (lane == 0) begin
      @(negedge rx_clk0);
      rx0_valid = 1'b0;
    end else begin
      @(negedge rx_clk1);
      rx1_valid = 1'b0;
    end
  endtask

  // verdict
  int failures = 0;
  string step = "";

  function automatic void fail(string reason);
    $display("%0.3f ns: %s: %s", $realtime, step, reason);
    failures++;
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d STATUS checks", failures);
    end
    $finish;
  endfunction

  // AXI4-Lite master
  // Inputs change a quarter of a core_clk period after a cfg_clk rising edge, and handshakes are judged the same
  // time before the next one, where nothing moves.
  task automatic next_sample();
    #(CFG_PERIOD - 2.0 * SAMPLE_LEAD);
  endtask

  task automatic next_drive();
    #(2.0 * SAMPLE_LEAD);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    bit response_taken = 1'b0;
    int waited = 0;
    @(posedge cfg_clk);
    #(SAMPLE_LEAD);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_awprot = 3'b000;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!response_taken && waited < AXI_LIMIT) begin
      next_sample();
      if (axi_bvalid === 1'b1 && address_taken && data_taken) begin
        response_taken = 1'b1;
        if (axi_bresp !== 2'b00) begin
          fail($sformatf("write response %b", axi_bresp));
        end
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      next_drive();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      waited++;
    end
    axi_bready = 1'b0;
    if (!response_taken) begin
      fail($sformatf("write of %h with strobe %b not answered in %0d cfg_clk cycles", data, strobe, AXI_LIMIT));
      finish_run();
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit address_taken = 1'b0;
    bit response_taken = 1'b0;
    int waited = 0;
    data = 'x;
    @(posedge cfg_clk);
    #(SAMPLE_LEAD);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arprot = 3'b000;
    axi_rready = 1'b1;
    while (!response_taken && waited < AXI_LIMIT) begin
      next_sample();
      if (axi_rvalid === 1'b1 && address_taken) begin
        response_taken = 1'b1;
        data = axi_rdata;
        if (axi_rresp !== 2'b00) begin
          fail($sformatf("read response %b", axi_rresp));
        end
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      next_drive();
      if (address_taken) begin
        axi_arvalid = 1'b0;
        axi_araddr = 'x;
      end
      waited++;
    end
    axi_rready = 1'b0;
    if (!response_taken) begin
      fail($sformatf("read not answered in %0d cfg_clk cycles", AXI_LIMIT));
      finish_run();
    end
  endtask

  task automatic expect_status(logic [31:0] expected);
    logic [31:0] value;
    register_read(REG_STATUS, value);
    if (value !== expected) begin
      fail($sformatf("STATUS reads %h, expected %h", value, expected));
    end
  endtask

  task automatic write_status(logic [31:0] data, logic [3:0] strobe, logic [31:0] expected);
    step = $sformatf("STATUS write %h, strobe %b", data, strobe);
    register_write(REG_STATUS, data, strobe);
    expect_status(expected);
  endtask

  initial begin
    int ready_cycles;
    rx0_valid = 1'b0;
    rx1_valid = 1'b0;
    rx0_tag = '0;
    rx1_tag = '0;
    rx0_data = '0;
    rx1_data = '0;

    // reset and tag sweep
    step = "reset";
    repeat (16) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ready_cycles = 0;
    while (l2_req_ready !== 1'b1 && ready_cycles < READY_LIMIT) begin
      @(posedge core_clk);
      ready_cycles++;
    end
    if (l2_req_ready !== 1'b1) begin
      fail($sformatf("l2_req_ready not high %0d cycles after the reset", READY_LIMIT));
      finish_run();
    end
    expect_status(STATUS_IDLE);

    // lane 0 overflows alone and fills its FIFO
    step = "lane 0 overflow";
    send_beats(0, 16);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    expect_status(STATUS_IDLE | 32'h1);

    // Lane 1's first beats pair with the beats held in lane 0, and the rest fill lane 1 until it loses beats.
    step = "lane 1 overflow";
    send_beats(1, 28);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    expect_status(STATUS_IDLE | 32'h3);

    // the flags lie in byte 0, so writes of ones without byte 0's strobe leave them set
    write_status(32'hFFFF_FFFF, 4'b0010, STATUS_IDLE | 32'h3);
    write_status(32'hFFFF_FFFF, 4'b0100, STATUS_IDLE | 32'h3);
    write_status(32'hFFFF_FFFF, 4'b1000, STATUS_IDLE | 32'h3);
    write_status(32'hFFFF_FFFF, 4'b1110, STATUS_IDLE | 32'h3);
    write_status(32'hFFFF_FFFF, 4'b0000, STATUS_IDLE | 32'h3);

    // each flag clears alone, with byte 0's strobe and a one in its bit
    write_status(32'hFFFF_FF00, 4'b1111, STATUS_IDLE | 32'h3);
    write_status(32'h0000_0002, 4'b0001, STATUS_IDLE | 32'h1);
    write_status(32'hFFFF_FFFE, 4'b1110, STATUS_IDLE | 32'h1);
    write_status(32'h0000_0001, 4'b0001, STATUS_IDLE);
    finish_run();
  end

  initial begin
    #(CORE_PERIOD * 5000);
    step = "watchdog";
    fail("watchdog expired");
    finish_run();
  end

endmodule
