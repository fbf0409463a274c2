`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 16;
  localparam int SEGMENTS = 4;
  localparam int REPORTED_MISMATCHES = 4;
  localparam int WATCHDOG_CYCLES = 100000;

  // block ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic l2_req_valid = 1'b0;
  wire l2_req_ready;
  logic [39:0] l2_req_addr = '0;
  logic [7:0] l2_req_id = '0;
  logic l2_req_write = 1'b0;
  logic [1:0] l2_req_size = '0;

  logic l2_wdat_valid = 1'b0;
  wire l2_wdat_ready;
  logic [255:0] l2_wdat_data = '0;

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
  logic rx0_valid = 1'b0;
  logic [7:0] rx0_tag = '0;
  logic [127:0] rx0_data = '0;

  logic rx_clk1 = 1'b0;
  logic rx1_valid = 1'b0;
  logic [7:0] rx1_tag = '0;
  logic [127:0] rx1_data = '0;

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
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  mcfe dut (.*);

  // CHAIN_LENGTH, CHAIN_START and chain_state (the output of every flop, chain after chain, in shift order),
  // all written from the chain list of the stitched netlist
  `include "scan_chains.svh"

  // Every domain shifts on core_clk, because scan_mode selects it at the roots of the cfg and rx trees. The
  // functional clocks stay low.
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // Each chain gets its own stream of four segments, each as long as the longest chain: alternating bits, a
  // walking one, a walking zero and random bits. The one and the zero sit at another place in each chain, so
  // that chains joined to the wrong port differ.
  int longest;
  int stream_length;
  bit stream [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    stream_length = SEGMENTS * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < stream_length; cycle++) begin
        int segment;
        int offset;
        segment = cycle / longest;
        offset = cycle % longest;
        case (segment)
          0: stream[chain].push_back(offset % 2 == 1);
          1: stream[chain].push_back(offset == 3 * chain + 1);
          2: stream[chain].push_back(offset != 5 * chain + 2);
          default: stream[chain].push_back($urandom_range(1));
        endcase
      end
    end
  end

  // bits applied at scan_in, with zeros after the stream
  function automatic bit applied(int chain, int cycle);
    if (cycle < 0 || cycle >= stream_length) begin
      return 1'b0;
    end
    return stream[chain][cycle];
  endfunction

  // At the falling edge of cycle c, the flop at position p of a chain holds the bit applied in cycle
  // c - p - 1, inverted p + 1 times, because SDFH has only QN. scan_out follows the last flop.
  int output_checks [CHAINS];
  int output_mismatches [CHAINS];
  int flop_checks [CHAINS];
  int flop_mismatches [CHAINS];

  function automatic void check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      int source;
      source = cycle - CHAIN_LENGTH[chain];
      if (source < 0 || source >= stream_length) continue;
      expected = applied(chain, source) ^ CHAIN_LENGTH[chain][0];
      output_checks[chain]++;
      if (scan_out[chain] !== expected) begin
        if (output_mismatches[chain] < REPORTED_MISMATCHES) begin
          $display("%0.1f ns: chain %0d cycle %0d scan_out %b, expected %b", $realtime, chain, cycle,
                   scan_out[chain], expected);
        end
        output_mismatches[chain]++;
      end
    end
  endfunction

  // Every flop is compared with its place in the chain list while the random segment passes, so that two
  // flops listed in the wrong order are found, which a flush alone can't show.
  function automatic void check_flops(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        logic state;
        int source;
        source = cycle - position - 1;
        if (source < (SEGMENTS - 1) * longest) break;
        expected = applied(chain, source) ^ ((position + 1) % 2);
        state = chain_state[CHAIN_START[chain] + position];
        flop_checks[chain]++;
        if (state !== expected) begin
          if (flop_mismatches[chain] < REPORTED_MISMATCHES) begin
            $display("%0.1f ns: chain %0d flop %0d cycle %0d holds %b, expected %b", $realtime, chain, position,
                     cycle, state, expected);
          end
          flop_mismatches[chain]++;
        end
      end
    end
  endfunction

  function automatic void finish_run();
    string failing;
    failing = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, scan_out %0d checks %0d mismatches, flops %0d checks %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain][0] ? "inverting" : "true", output_checks[chain],
               output_mismatches[chain], flop_checks[chain], flop_mismatches[chain]);
      if (CHAIN_LENGTH[chain] < 1 || output_checks[chain] != stream_length || output_mismatches[chain] > 0
          || flop_checks[chain] == 0 || flop_mismatches[chain] > 0) begin
        failing = {failing, $sformatf(" chain%0d", chain)};
      end
    end
    if (failing == "") begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL%s", failing);
    end
    $finish;
  endfunction

  // scan_in changes and everything is sampled at the falling edge, away from the shift edge
  initial begin
    #(SHIFT_PERIOD / 4.0);
    for (int cycle = 0; cycle < stream_length + longest; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
      if (cycle > (SEGMENTS - 1) * longest) begin
        check_flops(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied(chain, cycle);
      end
    end
    finish_run();
  end

  initial begin
    #(SHIFT_PERIOD * WATCHDOG_CYCLES);
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
