`timescale 1ns/1ps

module mcfe_tb;

  import mcfe_ref_pkg::*;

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

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_META_BASE_LO = 12'h008;
  localparam logic [11:0] REG_META_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CREDITS = 12'h014;
  localparam logic [11:0] REG_READS = 12'h020;
  localparam logic [11:0] REG_WRITES = 12'h024;
  localparam logic [11:0] REG_HITS = 12'h028;
  localparam logic [11:0] REG_MISSES = 12'h02C;
  localparam logic [11:0] REG_FILLS = 12'h030;
  localparam logic [11:0] REG_WRITEBACKS = 12'h034;
  localparam logic [11:0] REG_PREFETCHES = 12'h038;
  localparam logic [11:0] REG_TAG_MISMATCH = 12'h03C;
  localparam logic [11:0] REG_UNKNOWN_TAG = 12'h040;
  localparam logic [11:0] REG_RSP_BEATS = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h4D434645;
  localparam int CREDITS_RESET = 16;
  localparam int LANE_FIFO_DEPTH = 8;

  // cycles after a reset pin falls before the block's outputs must be idle
  localparam int RESET_GRACE = 8;

  // longest quiet spell with work outstanding, above the longest stall that a run provokes
  localparam int PROGRESS_LIMIT = 4000;

  typedef struct packed {
    logic write;
    line_t line;
    logic [7:0] id;
    logic [1:0] size;
    logic [1023:0] data;
  } request_t;

  typedef struct packed {
    longint ready;
    bit data_read;
    logic [7:0] tag;
    sector_t data;
  } channel_return_t;

  typedef struct packed {
    bit counted;
    bit data_read;
    logic [7:0] tag;
    logic [127:0] data;
  } lane_beat_t;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real rx_period [2] = '{1.0, 1.0};
  real rx_phase [2] = '{0.23, 0.61};
  real rx_window = 0.35;
  real cfg_high_fraction = 0.5;
  int watchdog_cycles = 100000;
  int watchdog_limit = 0;
  int initial_size_mode = -1;
  bit configured = 1'b0;
  string phase_name = "start";

  // traffic shaping
  int request_gap_percent = 0;
  int wdat_gap_percent = 0;
  bit wdat_after_request = 1'b0;
  int wdat_beat_limit = -1;
  int rsp_ready_percent = 100;
  bit rsp_hold_low = 1'b0;
  int read_latency = 120;
  int read_jitter = 40;
  int fill_latency_extra = 0;
  int fill_extra [entry_t];
  int credit_delay = 6;
  int credit_jitter = 2;
  bit credit_hold = 1'b0;
  bit rx_paused [2] = '{1'b0, 1'b0};
  bit generator_stop = 1'b0;
  bit generator_running = 1'b0;
  entry_t hot_entries [$];

  mcfe_random stimulus_random;
  mcfe_random driver_random;
  mcfe_random channel_random;
  mcfe_random lane_random;
  mcfe_memory channel;
  mcfe_ref_model reference;

  longint cycle = 0;
  bit cfg_edge = 1'b0;
  logic [41:0] meta_base = '0;
  logic unknown_probe = 1'bx;
  bit four_state = 1'b0;
  int core_reset_grace = RESET_GRACE;
  int cfg_reset_grace = RESET_GRACE;

  // request and write data streams
  request_t request_queue [$];
  sector_t wdat_queue [$];
  int wdat_owner [$];
  int writes_generated = 0;
  int writes_accepted = 0;
  logic [7:0] next_id = '0;
  bit request_flush = 1'b0;
  bit wdat_flush = 1'b0;
  longint first_ready_cycle = -1;
  longint last_accept_cycle = -1;

  // counts since the last core reset, compared with the block's counters
  int reads_accepted = 0;
  int rsp_beats = 0;
  int fills_seen = 0;
  int writebacks_seen = 0;
  int tag_mismatch_sent = 0;
  int unknown_tag_sent = 0;
  int wdat_beats = 0;
  int write_data_commands = 0;
  int activity = 0;
  int last_activity = 0;
  longint last_progress_cycle = 0;
  bit overflow_expected [2] = '{1'b0, 1'b0};

  // response checking
  int rsp_beat_index = 0;
  bit rsp_stalled = 1'b0;
  logic [255:0] stalled_data;
  logic [7:0] stalled_id;
  logic [1:0] stalled_size;
  logic stalled_last;
  bit recording = 1'b0;
  longint response_cycles [$];
  longint write_command_cycles [$];

  // command checking
  int credits = CREDITS_RESET;
  longint credit_due [$];
  int expected_reads [sector_address_t];
  sector_t expected_writes [sector_address_t][$];
  int expected_command_count = 0;
  bit known_entries [entry_t];
  bit filled_entries [entry_t];
  bit writeback_waiting [int];
  int tag_pending [256];
  int tags_outstanding = 0;
  int slot_reads [64];
  line_t slot_line [64];
  longint last_return [logic [42:0]];
  entry_t fill_order [$];
  longint fill_order_cycle [$];
  longint fill_return_cycle [entry_t];
  longint fill_issue_cycle [entry_t];
  channel_return_t pending_returns [$];
  lane_beat_t lane0_queue [$];
  lane_beat_t lane1_queue [$];
  logic tx_seen_valid [2];
  logic [7:0] tx_seen_tag [2];
  logic [127:0] tx_seen_data [2];

  // latency probe
  bit probe_armed = 1'b0;
  line_t probe_line;
  longint probe_accept_cycle = -1;
  longint probe_command_cycle = -1;

  // lane lag: each half on the lagging lane follows the matching half on the other lane
  int lagging_lane = -1;
  real lane_lag = 0.0;
  real lag_due [$];
  real lead_edges [$];
  real lag_least = 0.0;
  real lag_most = 0.0;

  // fill round trip, from the command edge to the later capture edge of the size word
  bit timing_fills = 1'b0;
  real fill_command_time [logic [7:0]];
  real fill_half_time [logic [7:0]];
  real round_trip_least = 0.0;
  real round_trip_most = 0.0;
  int round_trips = 0;

  // read round trip at the l2 ports, from the acceptance edge to the edge of the last beat
  bit timing_reads = 1'b0;
  longint request_accept_cycle [logic [7:0]];
  longint read_trip_least = 0;
  longint read_trip_most = 0;
  int read_trips = 0;

  // rx edges and register accesses, for the reset checks
  longint rx_edges [2] = '{0, 0};
  real lane_fifth_edge [2] = '{0.0, 0.0};
  longint read_accept_cycle = -1;
  longint write_accept_cycle = -1;
  longint first_wdat_cycle = -1;
  bit status_watch = 1'b0;
  bit status_watching = 1'b0;
  int status_polls = 0;

  // register interface master
  bit axi_request = 1'b0;
  bit axi_request_write = 1'b0;
  logic [11:0] axi_request_address = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0] axi_request_strobe = '0;
  int axi_request_order = 0;
  bit axi_busy = 1'b0;
  bit axi_done = 1'b0;
  bit axi_abandoned = 1'b0;
  bit axi_address_done = 1'b0;
  bit axi_data_done = 1'b0;
  logic [31:0] axi_result = '0;
  logic [1:0] axi_response = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, phase %s, cycle %0d)", reason, test_name, phase_name, cycle);
    $fatal(1, "bench failed");
  endfunction

  // settings and clocks

  initial begin : settings
    real value;
    int number;
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", number)) begin
      seed = number;
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    rx_period[0] = core_period;
    rx_period[1] = core_period;

    case (test_name)
      "rx_phase": begin
        rx_period[0] = core_period * 1.02;
        rx_period[1] = core_period * 1.02;
        rx_phase[0] = 0.37;
        rx_phase[1] = 0.81;
      end
      "workload": begin
        initial_size_mode = 3;
      end
      "registers": begin
        cfg_high_fraction = 0.4;
      end
      default: begin
      end
    endcase

    if ($value$plusargs("rx0_period_ns=%f", value)) begin
      rx_period[0] = value;
    end
    if ($value$plusargs("rx1_period_ns=%f", value)) begin
      rx_period[1] = value;
    end
    if ($value$plusargs("rx0_phase_ns=%f", value)) begin
      rx_phase[0] = value;
    end
    if ($value$plusargs("rx1_phase_ns=%f", value)) begin
      rx_phase[1] = value;
    end
    if ($value$plusargs("watchdog_cycles=%d", number)) begin
      watchdog_limit = number;
    end

    four_state = $isunknown(unknown_probe);
    stimulus_random = new(64'(seed) * 64'd1000003 + 64'd1);
    driver_random = new(64'(seed) * 64'd1000003 + 64'd2);
    channel_random = new(64'(seed) * 64'd1000003 + 64'd3);
    lane_random = new(64'(seed) * 64'd1000003 + 64'd4);
    channel = new(64'(seed), initial_size_mode);
    reference = new(64'(seed), initial_size_mode);
    for (int i = 0; i < 256; i++) begin
      tag_pending[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      slot_reads[i] = 0;
      slot_line[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      tx_seen_valid[i] = 1'b0;
      tx_seen_tag[i] = '0;
      tx_seen_data[i] = '0;
    end
    configured = 1'b1;
  end

  // cfg_clk rises with every other core_clk rising edge
  initial begin : core_clock
    wait (configured);
    forever begin
      #(core_period / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_edge = !cfg_edge;
      if (cfg_high_fraction == 0.5) begin
        cfg_clk = cfg_edge;
      end else if (cfg_edge) begin
        cfg_clk = 1'b1;
      end
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // only the rising edges of cfg_clk are specified, and the registers run shortens its high time
  always @(posedge cfg_clk) begin
    if (cfg_high_fraction != 0.5) begin
      #(2.0 * core_period * cfg_high_fraction);
      cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (cycle > (watchdog_limit > 0 ? longint'(watchdog_limit) : longint'(watchdog_cycles))) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle - 1));
    end
    if (activity != last_activity || !core_rst_n) begin
      last_activity = activity;
      last_progress_cycle = cycle;
    end else if (request_queue.size() > 0 || reference.expected.size() > 0 || expected_command_count > 0) begin
      if (cycle - last_progress_cycle > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("no progress for %0d cycles", PROGRESS_LIMIT));
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_grace > 0) begin
      core_reset_grace <= core_reset_grace - 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_reset_grace > 0) begin
      cfg_reset_grace <= cfg_reset_grace - 1;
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

  // outside the window the lane carries X, or noise where the simulator has two states
  function automatic void drive_lane_unknown(int lane);
    if (four_state) begin
      drive_lane(lane, 1'bx, 'x, 'x);
    end else begin
      drive_lane(lane, lane_random.chance(50), 8'(lane_random.next()), {lane_random.next(), lane_random.next()});
    end
  endfunction

  function automatic void set_rx_clock(int lane, logic value);
    if (lane == 0) begin
      rx_clk0 = value;
    end else begin
      rx_clk1 = value;
    end
  endfunction

  function automatic bit lane_may_send(int lane);
    if (lane != lagging_lane) begin
      return 1'b1;
    end
    return lag_due.size() > 0 && lag_due[0] <= $realtime;
  endfunction

  function automatic void note_lane_beat(int lane, lane_beat_t beat);
    real capture_time;
    real lag;
    real round_trip;
    capture_time = $realtime + rx_window;
    if (lagging_lane >= 0 && lane == lagging_lane) begin
      void'(lag_due.pop_front());
      lag = capture_time - lead_edges.pop_front();
      if (lag < lag_least) begin
        lag_least = lag;
      end
      if (lag > lag_most) begin
        lag_most = lag;
      end
    end else if (lagging_lane >= 0) begin

      // the half leaves at the last edge of the lagging lane within the lag, an edge exactly at the lag included
      lead_edges.push_back(capture_time);
      lag_due.push_back(capture_time + lane_lag - rx_window - rx_period[lagging_lane] + 0.0005);
    end
    if (timing_fills && beat.counted && !beat.data_read && fill_command_time.exists(beat.tag)) begin
      if (fill_half_time.exists(beat.tag)) begin
        round_trip = (capture_time > fill_half_time[beat.tag] ? capture_time : fill_half_time[beat.tag]) - fill_command_time[beat.tag];
        if (round_trips == 0 || round_trip < round_trip_least) begin
          round_trip_least = round_trip;
        end
        if (round_trips == 0 || round_trip > round_trip_most) begin
          round_trip_most = round_trip;
        end
        round_trips = round_trips + 1;
        fill_half_time.delete(beat.tag);
        fill_command_time.delete(beat.tag);
      end else begin
        fill_half_time[beat.tag] = capture_time;
      end
    end
  endfunction

  function automatic void open_lane_window(int lane);
    lane_beat_t beat;
    bit present;
    present = 1'b0;
    if (lane == 0 && lane0_queue.size() > 0 && lane_may_send(0)) begin
      beat = lane0_queue.pop_front();
      present = 1'b1;
    end
    if (lane == 1 && lane1_queue.size() > 0 && lane_may_send(1)) begin
      beat = lane1_queue.pop_front();
      present = 1'b1;
    end
    if (present) begin
      note_lane_beat(lane, beat);
      if (beat.counted && tag_pending[beat.tag] > 0) begin
        tag_pending[beat.tag] = tag_pending[beat.tag] - 1;
        if (tag_pending[beat.tag] == 0) begin
          tags_outstanding = tags_outstanding - 1;
          if (beat.data_read && slot_reads[beat.tag[7:2]] > 0) begin
            slot_reads[beat.tag[7:2]] = slot_reads[beat.tag[7:2]] - 1;
          end
        end
      end
      drive_lane(lane, 1'b1, beat.tag, beat.data);
    end else if (four_state) begin
      drive_lane(lane, 1'b0, 'x, 'x);
    end else begin
      drive_lane(lane, 1'b0, 8'(lane_random.next()), {lane_random.next(), lane_random.next()});
    end
  endfunction

  task automatic run_lane(int lane);
    wait (configured);
    drive_lane_unknown(lane);
    #(rx_phase[lane]);
    forever begin
      wait (!rx_paused[lane]);
      open_lane_window(lane);
      #(rx_window);
      set_rx_clock(lane, 1'b1);
      #(rx_window);
      drive_lane_unknown(lane);
      #(rx_period[lane] / 2.0 - rx_window);
      set_rx_clock(lane, 1'b0);
      #(rx_period[lane] / 2.0 - rx_window);
    end
  endtask

  initial run_lane(0);
  initial run_lane(1);

  // write lanes are sampled on their own forwarded clocks
  always @(posedge tx_fclk0) begin
    tx_seen_valid[0] <= tx0_valid;
    tx_seen_tag[0] <= tx0_tag;
    tx_seen_data[0] <= tx0_data;
  end

  always @(posedge tx_fclk1) begin
    tx_seen_valid[1] <= tx1_valid;
    tx_seen_tag[1] <= tx1_tag;
    tx_seen_data[1] <= tx1_data;
  end

  // edge counts and first transfers after a reset
  always @(posedge rx_clk0) begin
    rx_edges[0] = rx_edges[0] + 1;
  end

  always @(posedge rx_clk1) begin
    rx_edges[1] = rx_edges[1] + 1;
  end

  always @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready) begin
      read_accept_cycle = cycle;
    end
    if (axi_awvalid && axi_awready) begin
      write_accept_cycle = cycle;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && l2_wdat_valid && l2_wdat_ready && first_wdat_cycle < 0) begin
      first_wdat_cycle = cycle;
    end
  end

  task automatic rx_edge(int lane);
    if (lane == 0) begin
      @(posedge rx_clk0);
    end else begin
      @(posedge rx_clk1);
    end
  endtask

  // l2 request port

  function automatic void accept_request(request_t request);
    response_t response;
    entry_t entry;
    entry = request.line[39:7];
    known_entries[entry] = 1'b1;
    known_entries[entry + 33'd1] = 1'b1;
    known_entries[entry + 33'd2] = 1'b1;
    last_accept_cycle = cycle;
    activity = activity + 1;
    if (probe_armed && request.line == probe_line) begin
      probe_accept_cycle = cycle;
    end
    if (request.write) begin
      reference.write(request.line, request.size, request.data);
      for (int k = 0; k <= int'(request.size); k++) begin
        expected_writes[{request.line, 2'(k)}].push_back(request.data[256*k +: 256]);
      end
      expected_command_count = expected_command_count + int'(request.size) + 1;
      writes_accepted = writes_accepted + 1;
    end else begin
      response = reference.read(request.line, request.id);
      request_accept_cycle[request.id] = cycle;
      for (int k = 0; k <= int'(response.size); k++) begin
        if (expected_reads.exists({request.line, 2'(k)})) begin
          expected_reads[{request.line, 2'(k)}] = expected_reads[{request.line, 2'(k)}] + 1;
        end else begin
          expected_reads[{request.line, 2'(k)}] = 1;
        end
      end
      expected_command_count = expected_command_count + int'(response.size) + 1;
      reads_accepted = reads_accepted + 1;
    end
  endfunction

  always @(posedge core_clk) begin : request_driver
    bit hold;
    request_t request;
    hold = 1'b0;
    if (l2_req_ready && first_ready_cycle < 0 && core_rst_n) begin
      first_ready_cycle = cycle;
    end
    if (!core_rst_n && core_reset_grace == 0 && l2_req_ready) begin
      fail("l2_req_ready high during core reset");
    end
    if (l2_req_valid && core_rst_n && !request_flush) begin
      if (l2_req_ready) begin
        request = request_queue.pop_front();
        accept_request(request);
      end else begin
        hold = 1'b1;
      end
    end
    request_flush = 1'b0;
    if (hold) begin
      l2_req_valid <= 1'b1;
    end else if (request_queue.size() > 0 && (core_rst_n || core_reset_grace == 0) && !driver_random.chance(request_gap_percent)) begin
      request = request_queue[0];
      l2_req_valid <= 1'b1;
      l2_req_addr <= request.line;
      l2_req_id <= request.id;
      l2_req_write <= request.write;

      // a read ignores the size field, so it carries noise
      l2_req_size <= request.write ? request.size : 2'(driver_random.below(4));
    end else begin
      l2_req_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin : wdat_driver
    bit hold;
    bit allowed;
    hold = 1'b0;
    if (!core_rst_n && core_reset_grace == 0 && l2_wdat_ready) begin
      fail("l2_wdat_ready high during core reset");
    end
    if (l2_wdat_valid && core_rst_n && !wdat_flush) begin
      if (l2_wdat_ready) begin
        void'(wdat_queue.pop_front());
        void'(wdat_owner.pop_front());
        wdat_beats = wdat_beats + 1;
        activity = activity + 1;
      end else begin
        hold = 1'b1;
      end
    end
    wdat_flush = 1'b0;
    allowed = wdat_queue.size() > 0 && (core_rst_n || core_reset_grace == 0);
    if (allowed && wdat_after_request && wdat_owner[0] >= writes_accepted) begin
      allowed = 1'b0;
    end
    if (allowed && wdat_beat_limit >= 0 && wdat_beats >= wdat_beat_limit) begin
      allowed = 1'b0;
    end
    if (hold) begin
      l2_wdat_valid <= 1'b1;
    end else if (allowed && !driver_random.chance(wdat_gap_percent)) begin
      l2_wdat_valid <= 1'b1;
      l2_wdat_data <= wdat_queue[0];
    end else begin
      l2_wdat_valid <= 1'b0;
    end
  end

  // l2 response port

  always @(posedge core_clk) begin : response_monitor
    response_t expected;
    longint trip;
    if (core_rst_n) begin
      if (rsp_stalled) begin
        if (!l2_rsp_valid || l2_rsp_data != stalled_data || l2_rsp_id != stalled_id || l2_rsp_size != stalled_size || l2_rsp_last != stalled_last) begin
          fail("l2_rsp changed while stalled");
        end
      end
      rsp_stalled = l2_rsp_valid && !l2_rsp_ready;
      stalled_data = l2_rsp_data;
      stalled_id = l2_rsp_id;
      stalled_size = l2_rsp_size;
      stalled_last = l2_rsp_last;
      if (l2_rsp_valid && l2_rsp_ready) begin
        if (reference.expected.size() == 0) begin
          fail("response beat with no read outstanding");
        end
        expected = reference.expected[0];
        if (l2_rsp_id != expected.id) begin
          fail($sformatf("response id %h, expected %h", l2_rsp_id, expected.id));
        end
        if (l2_rsp_size != expected.size) begin
          fail($sformatf("response id %h size %0d, expected %0d", l2_rsp_id, l2_rsp_size, expected.size));
        end
        if (l2_rsp_last != (rsp_beat_index == int'(expected.size))) begin
          fail($sformatf("response id %h beat %0d last %b", l2_rsp_id, rsp_beat_index, l2_rsp_last));
        end
        if (l2_rsp_data != expected.data[256*rsp_beat_index +: 256]) begin
          fail($sformatf("response id %h beat %0d data %h, expected %h", l2_rsp_id, rsp_beat_index, l2_rsp_data, expected.data[256*rsp_beat_index +: 256]));
        end
        rsp_beats = rsp_beats + 1;
        activity = activity + 1;
        if (recording) begin
          response_cycles.push_back(cycle);
        end
        if (l2_rsp_last && timing_reads && request_accept_cycle.exists(l2_rsp_id)) begin
          trip = cycle - request_accept_cycle[l2_rsp_id];
          if (read_trips == 0 || trip < read_trip_least) begin
            read_trip_least = trip;
          end
          if (read_trips == 0 || trip > read_trip_most) begin
            read_trip_most = trip;
          end
          read_trips = read_trips + 1;
        end
        if (l2_rsp_last) begin
          void'(reference.expected.pop_front());
          rsp_beat_index = 0;
        end else begin
          rsp_beat_index = rsp_beat_index + 1;
        end
      end
    end else begin
      rsp_stalled = 1'b0;
      if (core_reset_grace == 0 && l2_rsp_valid) begin
        fail("l2_rsp_valid high during core reset");
      end
    end
    if (rsp_hold_low) begin
      l2_rsp_ready <= 1'b0;
    end else begin
      l2_rsp_ready <= driver_random.chance(rsp_ready_percent);
    end
  end

  // unknown control outputs after reset
  always @(posedge core_clk) begin
    if (core_reset_grace == 0 || core_rst_n) begin
      if ($isunknown({l2_req_ready, l2_wdat_ready, l2_rsp_valid, sch_cmd_valid, tx0_valid, tx1_valid})) begin
        fail("unknown control output on core_clk");
      end
      if (l2_rsp_valid && $isunknown({l2_rsp_id, l2_rsp_size, l2_rsp_last})) begin
        fail("unknown l2 response fields");
      end
      if (sch_cmd_valid && $isunknown({sch_cmd_write, sch_cmd_meta, sch_cmd_addr, sch_cmd_tag})) begin
        fail("unknown command fields");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_grace == 0 || cfg_rst_n) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail("unknown control output on cfg_clk");
      end
    end
    if (!cfg_rst_n && cfg_reset_grace == 0 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail("register interface active during cfg reset");
    end
    if (!core_rst_n && core_reset_grace == 0 && (axi_awready || axi_wready || axi_arready)) begin
      fail("register interface accepts a transfer during core reset");
    end
  end

  // register outputs move only with cfg_clk, so they hold across a core_clk edge that has no cfg_clk edge
  logic [39:0] axi_outputs;
  logic [39:0] axi_outputs_seen;
  bit axi_outputs_valid = 1'b0;

  assign axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};

  always @(negedge core_clk) begin
    if (axi_outputs_valid && !cfg_edge && axi_outputs !== axi_outputs_seen) begin
      fail($sformatf("register port outputs changed from %h to %h without a cfg_clk edge", axi_outputs_seen, axi_outputs));
    end
    axi_outputs_seen = axi_outputs;
    axi_outputs_valid = 1'b1;
  end

  // scheduler and channel model

  function automatic void schedule_credit();
    longint due;
    int index;
    due = cycle + longint'(credit_delay) + longint'(channel_random.below(credit_jitter + 1));
    index = credit_due.size();
    while (index > 0 && credit_due[index - 1] > due) begin
      index = index - 1;
    end
    credit_due.insert(index, due);
  endfunction

  function automatic void schedule_return(logic [7:0] tag, sector_t data, bit meta, sector_address_t address, int extra);
    channel_return_t item;
    longint ready;
    int index;
    ready = cycle + longint'(read_latency) + longint'(channel_random.below(read_jitter + 1)) + longint'(extra);
    if (last_return.exists({meta, address}) && last_return[{meta, address}] >= ready) begin
      ready = last_return[{meta, address}] + 1;
    end
    last_return[{meta, address}] = ready;
    item.ready = ready;
    item.data_read = !meta;
    item.tag = tag;
    item.data = data;
    index = pending_returns.size();
    while (index > 0 && pending_returns[index - 1].ready > ready) begin
      index = index - 1;
    end
    pending_returns.insert(index, item);
    tag_pending[tag] = 2;
    tags_outstanding = tags_outstanding + 1;
  endfunction

  function automatic sector_t write_lane_data(logic [7:0] tag);
    if (tx_seen_valid[0] !== 1'b1 || tx_seen_valid[1] !== 1'b1) begin
      fail($sformatf("write command tag %h without valid on both write lanes", tag));
    end
    if (tx_seen_tag[0] != tag || tx_seen_tag[1] != tag) begin
      fail($sformatf("write command tag %h, lane tags %h and %h", tag, tx_seen_tag[0], tx_seen_tag[1]));
    end
    return {tx_seen_data[1], tx_seen_data[0]};
  endfunction

  function automatic void take_command();
    sector_address_t address;
    logic [7:0] tag;
    logic [5:0] slot;
    logic [42:0] offset;
    entry_t entry;
    sector_t data;
    sector_t expected;
    int extra;
    address = sch_cmd_addr;
    tag = sch_cmd_tag;
    slot = tag[7:2];
    if (credits <= 0) begin
      fail("command issued with no credit");
    end
    credits = credits - 1;
    activity = activity + 1;
    schedule_credit();
    if (probe_armed && probe_command_cycle < 0 && !sch_cmd_meta && address[41:2] == probe_line) begin
      probe_command_cycle = cycle;
    end

    if (!sch_cmd_meta) begin
      if (tag[1:0] != address[1:0]) begin
        fail($sformatf("command %h tag %h names another sector", address, tag));
      end
      if (!sch_cmd_write) begin
        if (!expected_reads.exists(address) || expected_reads[address] <= 0) begin
          fail($sformatf("read command %h not needed by any request", address));
        end
        expected_reads[address] = expected_reads[address] - 1;
        if (expected_reads[address] == 0) begin
          expected_reads.delete(address);
        end
        expected_command_count = expected_command_count - 1;
        if (tag_pending[tag] > 0) begin
          fail($sformatf("read tag %h issued while outstanding", tag));
        end
        if (slot_reads[slot] > 0 && slot_line[slot] != address[41:2]) begin
          fail($sformatf("slot %0d names lines %h and %h", slot, slot_line[slot], address[41:2]));
        end
        slot_reads[slot] = slot_reads[slot] + 1;
        slot_line[slot] = address[41:2];
        schedule_return(tag, channel.sector(address), 1'b0, address, 0);
      end else begin
        data = write_lane_data(tag);
        if (!expected_writes.exists(address) || expected_writes[address].size() == 0) begin
          fail($sformatf("write command %h not needed by any request", address));
        end
        expected = expected_writes[address].pop_front();
        if (expected_writes[address].size() == 0) begin
          expected_writes.delete(address);
        end
        expected_command_count = expected_command_count - 1;
        if (data != expected) begin
          fail($sformatf("write command %h data %h, expected %h", address, data, expected));
        end
        channel.write_sector(address, data);
        write_data_commands = write_data_commands + 1;
        if (recording) begin
          write_command_cycles.push_back(cycle);
        end
      end
    end else begin

      // the region is kept by entry, so a new base moves it whole
      offset = {1'b0, address} - {1'b0, meta_base};
      if (offset[42] || offset[41:33] != '0) begin
        fail($sformatf("metadata command %h outside the region at %h", address, meta_base));
      end
      entry = offset[32:0];
      if (!known_entries.exists(entry)) begin
        fail($sformatf("metadata command for entry %h that no request touched", entry));
      end
      if (!sch_cmd_write) begin
        if (tag[1:0] != 2'd0) begin
          fail($sformatf("fill tag %h is not sector 0 of its slot", tag));
        end
        if (tag_pending[tag] > 0) begin
          fail($sformatf("fill tag %h issued while outstanding", tag));
        end
        if (writeback_waiting.exists(int'(tag))) begin
          writeback_waiting.delete(int'(tag));
        end
        filled_entries[entry] = 1'b1;
        fills_seen = fills_seen + 1;
        extra = fill_latency_extra;
        if (fill_extra.exists(entry)) begin
          extra = extra + fill_extra[entry];
        end
        if (timing_fills) begin
          fill_command_time[tag] = $realtime;
        end
        schedule_return(tag, channel.size_word(entry), 1'b1, address, extra);
        fill_order.push_back(entry);
        fill_order_cycle.push_back(cycle);
        fill_return_cycle[entry] = last_return[{1'b1, address}];
        fill_issue_cycle[entry] = cycle;
      end else begin
        data = write_lane_data(tag);
        if (!filled_entries.exists(entry)) begin
          fail($sformatf("writeback of entry %h that was never filled", entry));
        end
        if (tag_pending[tag] > 0) begin
          fail($sformatf("writeback tag %h after its fill", tag));
        end
        if (writeback_waiting.exists(int'(tag))) begin
          fail($sformatf("second writeback for fill tag %h", tag));
        end
        writeback_waiting[int'(tag)] = 1'b1;
        writebacks_seen = writebacks_seen + 1;
        channel.write_size_word(entry, data);
      end
    end
  endfunction

  always @(posedge core_clk) begin : channel_model
    channel_return_t item;
    if (core_rst_n) begin
      if (sch_cmd_valid) begin
        take_command();
      end else if (tx_seen_valid[0] || tx_seen_valid[1]) begin
        fail("write lane valid without a write command");
      end
    end else if (core_reset_grace == 0 && (sch_cmd_valid || tx_seen_valid[0] || tx_seen_valid[1])) begin
      fail("command during core reset");
    end

    if (core_rst_n && !credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits = credits + 1;
      sch_credit <= 1'b1;
    end else begin
      sch_credit <= 1'b0;
    end

    while (pending_returns.size() > 0 && pending_returns[0].ready <= cycle) begin
      item = pending_returns.pop_front();
      lane0_queue.push_back({1'b1, item.data_read, item.tag, item.data[127:0]});
      lane1_queue.push_back({1'b1, item.data_read, item.tag, item.data[255:128]});
    end
  end

  // register interface master on cfg_clk

  always @(posedge cfg_clk) begin : axi_master
    if (!cfg_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      if (axi_busy) begin
        axi_abandoned = 1'b1;
        axi_busy = 1'b0;
      end
    end else if (axi_request && !axi_busy) begin
      axi_request = 1'b0;
      axi_busy = 1'b1;
      axi_address_done = 1'b0;
      axi_data_done = 1'b0;
      if (axi_request_write) begin
        axi_awaddr <= axi_request_address;
        axi_awprot <= 3'(driver_random.below(8));
        axi_wdata <= axi_request_data;
        axi_wstrb <= axi_request_strobe;
        axi_awvalid <= axi_request_order != 2;
        axi_wvalid <= axi_request_order != 1;
        axi_bready <= 1'b1;
      end else begin
        axi_araddr <= axi_request_address;
        axi_arprot <= 3'(driver_random.below(8));
        axi_arvalid <= 1'b1;
        axi_rready <= 1'b1;
      end
    end else if (axi_busy) begin
      if (axi_awvalid && axi_awready) begin
        axi_awvalid <= 1'b0;
        axi_address_done = 1'b1;
        if (axi_request_order == 1) begin
          axi_wvalid <= 1'b1;
        end
      end
      if (axi_wvalid && axi_wready) begin
        axi_wvalid <= 1'b0;
        axi_data_done = 1'b1;
        if (axi_request_order == 2) begin
          axi_awvalid <= 1'b1;
        end
      end
      if (axi_bready && axi_bvalid) begin
        if (!axi_address_done || !axi_data_done) begin
          fail("write response before address and data");
        end
        axi_response = axi_bresp;
        axi_bready <= 1'b0;
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
        axi_address_done = 1'b1;
      end
      if (axi_rready && axi_rvalid) begin
        if (!axi_address_done) begin
          fail("read data before read address");
        end
        axi_result = axi_rdata;
        axi_response = axi_rresp;
        axi_rready <= 1'b0;
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end
    end
  end

  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, output bit completed, output logic [31:0] result);
    wait (!axi_busy && !axi_request);
    axi_request_write = write;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_order = order;
    axi_done = 1'b0;
    axi_abandoned = 1'b0;
    axi_request = 1'b1;
    wait (axi_done || axi_abandoned);
    completed = axi_done;
    result = axi_result;
    if (axi_done && axi_response != 2'b00) begin
      fail($sformatf("register access at %h answered %b", address, axi_response));
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
    bit completed;
    logic [31:0] result;
    axi_access(1'b1, address, data, strobe, order, completed, result);
    if (!completed) begin
      fail($sformatf("register write at %h abandoned", address));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit completed;
    axi_access(1'b0, address, '0, '0, 0, completed, data);
    if (!completed) begin
      fail($sformatf("register read at %h abandoned", address));
    end
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %s reads %h, expected %h", name, value, expected));
    end
  endtask

  // this master works at the falling edge of cfg_clk, clear of the rising edges that the block uses
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  bit taken_address;
  bit taken_data;
  bit taken_response;

  task automatic sample_write_port();
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
  endtask

  task automatic write_port_cycle();
    taken_address = axi_awvalid && sampled_awready;
    taken_data = axi_wvalid && sampled_wready;
    taken_response = axi_bready && sampled_bvalid;
    @(negedge cfg_clk);
    if (taken_response && sampled_bresp != 2'b00) begin
      fail($sformatf("write answered %b", sampled_bresp));
    end
    sample_write_port();
  endtask

  // the next write's data wait on the W channel while the previous write is still open
  task automatic overlapped_write(logic [11:0] first_address, logic [31:0] first_data, logic [11:0] second_address, logic [31:0] second_data);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    wait (!axi_busy && !axi_request);
    @(negedge cfg_clk);
    sample_write_port();
    axi_awaddr = first_address;
    axi_wdata = first_data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      write_port_cycle();
      waited = waited + 1;
      if (waited > 100) begin
        fail("first of two overlapped writes not accepted");
      end
      if (taken_address) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (taken_data) begin
        data_done = 1'b1;
        axi_wdata = second_data;
      end
    end

    // the first response is taken late, and the second data must wait for it
    waited = 0;
    while (waited < 12 || !sampled_bvalid) begin
      write_port_cycle();
      waited = waited + 1;
      if (waited > 100) begin
        fail("no response to the first of two overlapped writes");
      end
      if (taken_data) begin
        fail("write data taken while the previous write was open");
      end
    end
    axi_bready = 1'b1;
    write_port_cycle();
    if (!taken_response) begin
      fail("first write response dropped");
    end
    axi_awaddr = second_address;
    axi_awvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      write_port_cycle();
      waited = waited + 1;
      if (waited > 100) begin
        fail("second of two overlapped writes not completed");
      end
      if (taken_address) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (taken_data) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (taken_response) begin
        if (!address_done || !data_done) begin
          fail("write response before address and data");
        end
        response_done = 1'b1;
        axi_bready = 1'b0;
      end
    end
    register_expect(first_address, first_data, "first overlapped write");
    register_expect(second_address, second_data, "second overlapped write");
  endtask

  // stimulus

  function automatic sector_t random_sector();
    return stimulus_random.sector();
  endfunction

  function automatic void push_read(line_t line);
    request_t request;
    request.write = 1'b0;
    request.line = line;
    request.id = next_id;
    request.size = '0;
    request.data = '0;
    next_id = next_id + 8'd1;
    request_queue.push_back(request);
  endfunction

  function automatic void push_write(line_t line, logic [1:0] size);
    request_t request;
    request.write = 1'b1;
    request.line = line;
    request.id = next_id;
    request.size = size;
    request.data = '0;
    for (int k = 0; k <= int'(size); k++) begin
      request.data[256*k +: 256] = random_sector();
      wdat_queue.push_back(request.data[256*k +: 256]);
      wdat_owner.push_back(writes_generated);
    end
    writes_generated = writes_generated + 1;
    next_id = next_id + 8'd1;
    request_queue.push_back(request);
  endfunction

  function automatic line_t line_of(entry_t entry, int offset);
    return {entry, 7'(offset)};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic throttle(int depth);
    while (request_queue.size() >= depth) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit traffic_pending();
    bit busy;
    busy = request_queue.size() > 0 || wdat_queue.size() > 0 || reference.expected.size() > 0;
    busy = busy || expected_command_count > 0 || pending_returns.size() > 0;
    busy = busy || lane0_queue.size() > 0 || lane1_queue.size() > 0 || credit_due.size() > 0;
    busy = busy || writeback_waiting.size() > 0 || sch_cmd_valid || l2_rsp_valid;
    busy = busy || tags_outstanding > 0;
    return busy;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 48) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d requests, %0d responses, %0d commands outstanding)", limit, request_queue.size(), reference.expected.size(), expected_command_count));
      end
      if (traffic_pending()) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!(l2_req_ready && core_rst_n)) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("l2_req_ready did not rise after reset");
      end
    end
  endtask

  function automatic void clear_counts();
    reads_accepted = 0;
    writes_accepted = 0;
    writes_generated = 0;
    rsp_beats = 0;
    fills_seen = 0;
    writebacks_seen = 0;
    tag_mismatch_sent = 0;
    unknown_tag_sent = 0;
    wdat_beats = 0;
    overflow_expected[0] = 1'b0;
    overflow_expected[1] = 1'b0;
  endfunction

  // everything outstanding at a core reset is abandoned on both sides
  function automatic void abandon_core_traffic();
    request_queue.delete();
    wdat_queue.delete();
    wdat_owner.delete();
    request_flush = 1'b1;
    wdat_flush = 1'b1;
    reference.abandon(channel);
    pending_returns.delete();
    lane0_queue.delete();
    lane1_queue.delete();
    credit_due.delete();
    credits = CREDITS_RESET;
    expected_reads.delete();
    expected_writes.delete();
    expected_command_count = 0;
    writeback_waiting.delete();
    filled_entries.delete();
    last_return.delete();
    for (int i = 0; i < 256; i++) begin
      tag_pending[i] = 0;
    end
    tags_outstanding = 0;
    for (int i = 0; i < 64; i++) begin
      slot_reads[i] = 0;
    end
    rsp_beat_index = 0;
    lag_due.delete();
    lead_edges.delete();
    fill_command_time.delete();
    fill_half_time.delete();

    // the registers return to their reset values with the core
    meta_base = '0;
    clear_counts();
  endfunction

  task automatic assert_core_reset();
    #(core_period * real'(stimulus_random.between(5, 95)) / 100.0);
    core_rst_n = 1'b0;
    core_reset_grace = RESET_GRACE;
    abandon_core_traffic();
  endtask

  task automatic release_core_reset();
    #(core_period * real'(stimulus_random.between(5, 95)) / 100.0);
    first_ready_cycle = -1;
    core_rst_n = 1'b1;
  endtask

  task automatic set_meta_base(logic [41:0] base);
    register_write(REG_META_BASE_LO, base[31:0]);
    register_write(REG_META_BASE_HI, {22'd0, base[41:32]});
    meta_base = base;
  endtask

  task automatic start_block(logic [41:0] base);
    phase_name = "reset";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(20);
    #(core_period * 0.3);
    cfg_rst_n = 1'b1;
    cycles(3);
    #(core_period * 0.6);
    core_rst_n = 1'b1;
    wait_ready();
    set_meta_base(base);
  endtask

  // counters that the bench can predict exactly
  task automatic check_counters();
    logic [31:0] status;
    phase_name = "counters";
    register_expect(REG_READS, 32'(reads_accepted), "READS");
    register_expect(REG_WRITES, 32'(writes_accepted), "WRITES");
    register_expect(REG_RSP_BEATS, 32'(rsp_beats), "RSP_BEATS");
    register_expect(REG_TAG_MISMATCH, 32'(tag_mismatch_sent), "TAG_MISMATCH");
    register_expect(REG_UNKNOWN_TAG, 32'(unknown_tag_sent), "UNKNOWN_TAG");
    register_expect(REG_FILLS, 32'(fills_seen), "FILLS");
    register_expect(REG_WRITEBACKS, 32'(writebacks_seen), "WRITEBACKS");
    register_expect(REG_CREDITS, 32'(CREDITS_RESET), "CREDITS");
    register_read(REG_STATUS, status);
    if (status[4:0] != {3'b111, overflow_expected[1], overflow_expected[0]}) begin
      fail($sformatf("STATUS reads %h", status));
    end
  endtask

  task automatic finish_run();
    wait_idle();
    if (expected_reads.size() != 0 || expected_writes.size() != 0) begin
      fail("sector commands missing at the end of the run");
    end
    check_counters();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic random_traffic(int count, int write_percent, int depth = 4);
    entry_t entry;
    line_t line;
    for (int i = 0; i < count && !generator_stop; i++) begin
      entry = hot_entries[stimulus_random.below(hot_entries.size())];
      line = line_of(entry, stimulus_random.below(128));
      if (stimulus_random.chance(write_percent)) begin
        push_write(line, 2'(stimulus_random.below(4)));
      end else begin
        push_read(line);
      end
      if (i % 128 == 0) begin
        wdat_after_request = stimulus_random.chance(50);
      end
      throttle(depth);
    end
  endtask

  function automatic real rate(longint stamps [$], int first);
    longint span;
    if (stamps.size() <= first + 1) begin
      fail("measurement window is empty");
    end
    span = stamps[stamps.size() - 1] - stamps[first] + 1;
    return real'(stamps.size() - first) / real'(span);
  endfunction

  // runs
  localparam entry_t DATA_ENTRY = 33'h0_0004_0000;
  localparam logic [41:0] META_BASE = 42'h1FF_FFFF_FF00;

  // sequential one-sector writes with clean victims at a 200 ns fill round trip, as derived in the specification
  localparam real COMPRESSED_WRITE_RATE = 0.948;

  function automatic entry_t entry_at(int offset);
    return DATA_ENTRY + 33'(offset);
  endfunction

  // a lone read's round trip less the channel's read latency
  localparam int READ_TRIP_INSIDE = 24;

  // Sequential uncompressed reads through six entries at one read round trip. The rate is taken over
  // entries 1 to 4 whole, so that the window holds each entry's own prefetch slot and leaves out the
  // start of the stream and its drain.
  task automatic reorder_stream(entry_t base, int trip, bit prefetch, output real measured, output real derived);
    sector_t uncompressed;
    entry_t probe;
    string state;
    real limit;
    probe = base - 33'd1;
    state = prefetch ? "on" : "off";
    for (int k = 0; k < 128; k++) begin
      uncompressed[2*k +: 2] = 2'd3;
    end
    for (int k = -1; k < 8; k++) begin
      channel.write_size_word(base + 33'(k), uncompressed);
      reference.memory.write_size_word(base + 33'(k), uncompressed);
    end
    register_write(REG_CTRL, {31'd0, prefetch});
    read_latency = trip - READ_TRIP_INSIDE;
    read_jitter = 0;

    // entries present before the stream, by the probe's prefetches or by a read of each
    push_read(line_of(probe, 0));
    if (!prefetch) begin
      for (int k = 0; k < 6; k++) begin
        push_read(line_of(base + 33'(k), 0));
      end
    end
    wait_idle();

    // round trip of lone reads
    timing_reads = 1'b1;
    read_trips = 0;
    for (int i = 1; i < 3; i++) begin
      push_read(line_of(probe, i));
      wait_idle();
    end
    timing_reads = 1'b0;
    if (read_trip_least < longint'(trip - 1) || read_trip_most > longint'(trip + 1)) begin
      fail($sformatf("read round trip %0d to %0d ns, %0d ns intended", read_trip_least, read_trip_most, trip));
    end

    response_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < 6 * 128; i++) begin
      push_read(line_of(base + 33'(i / 128), i % 128));
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    while (response_cycles.size() > 5 * 512) begin
      void'(response_cycles.pop_back());
    end
    measured = rate(response_cycles, 512);
    derived = (prefetch ? 64.0 * 4.0 * 128.0 / 129.0 : 64.0 * 4.0) / real'(trip);
    limit = prefetch ? 512.0 / 513.0 : 1.0;
    if (derived > limit) begin
      derived = limit;
    end
    $display("reorder depth: round trip %0d to %0d ns, prefetch %s, %0.3f sectors per cycle, derived %0.3f", read_trip_least, read_trip_most, state, measured, derived);
  endtask

  task automatic background_traffic(int write_percent);
    generator_stop = 1'b0;
    generator_running = 1'b1;
    random_traffic(1000000, write_percent);
    generator_running = 1'b0;
  endtask

  task automatic stop_background();
    generator_stop = 1'b1;
    wait (!generator_running);
  endtask

  function automatic void inject_beat(int lane, logic [7:0] tag);
    lane_beat_t beat;
    beat.counted = 1'b0;
    beat.data_read = 1'b0;
    beat.tag = tag;
    beat.data = {lane_random.next(), lane_random.next()};
    if (lane == 0) begin
      lane0_queue.push_back(beat);
    end else begin
      lane1_queue.push_back(beat);
    end
  endfunction

  task automatic test_workload();
    entry_t read_base;
    entry_t write_base;
    real read_rate;
    real write_rate;
    int stream_lines;
    watchdog_cycles = 80000;
    read_latency = 120;
    read_jitter = 40;
    credit_delay = 6;
    credit_jitter = 2;
    start_block(META_BASE);

    phase_name = "read stream";
    read_base = entry_at('h100);
    stream_lines = 6 * 128;
    response_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < stream_lines; i++) begin
      push_read(line_of(read_base + 33'(i / 128), i % 128));
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    read_rate = rate(response_cycles, 512);

    phase_name = "write stream";
    write_base = entry_at('h200);
    write_command_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < stream_lines; i++) begin
      push_write(line_of(write_base + 33'(i / 128), i % 128), 2'd3);
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    write_rate = rate(write_command_cycles, 512);

    phase_name = "read back";
    for (int i = 0; i < 96; i++) begin
      push_read(line_of(write_base + 33'(i % 6), (i * 37) % 128));
      throttle(8);
    end
    wait_idle();

    phase_name = "hit latency";
    push_read(line_of(write_base + 33'd5, 3));
    wait_idle();
    probe_line = line_of(write_base + 33'd5, 4);
    probe_armed = 1'b1;
    push_read(probe_line);
    wait_idle();
    probe_armed = 1'b0;
    if (probe_accept_cycle < 0 || probe_command_cycle < probe_accept_cycle) begin
      fail("hit latency probe saw no command");
    end

    phase_name = "mixed streams";
    for (int i = 0; i < 1024; i++) begin
      if (i % 2 == 0) begin
        push_read(line_of(read_base + 33'(i / 256), (i / 2) % 128));
      end else begin
        push_write(line_of(write_base + 33'd8 + 33'(i / 256), (i / 2) % 128), 2'd3);
      end
      throttle(8);
    end
    wait_idle();

    $display("FIGURE read_sectors_per_cycle %0.3f", read_rate);
    $display("FIGURE write_sectors_per_cycle %0.3f", write_rate);
    $display("FIGURE hit_to_command_cycles %0d", probe_command_cycle - probe_accept_cycle);
    finish_run();
  endtask

  task automatic test_random();
    watchdog_cycles = 100000;
    credit_delay = 4;
    credit_jitter = 12;
    request_gap_percent = 20;
    wdat_gap_percent = 20;
    rsp_ready_percent = 80;
    if (seed == 2) begin
      read_latency = 150;
      read_jitter = 100;
      fill_latency_extra = 250;
      hot_entries = '{entry_at('h40), entry_at('h41), entry_at('h80)};
    end else begin
      read_latency = 100;
      read_jitter = 100;
      for (int k = 0; k < 5; k++) begin
        hot_entries.push_back(entry_at('h11 + 64 * k));
      end
      hot_entries.push_back(entry_at('h12));
      hot_entries.push_back(entry_at('h13));
      hot_entries.push_back(entry_at('h2A));
      hot_entries.push_back(entry_at('h7F));
    end
    start_block(META_BASE + 42'(seed));
    phase_name = "random mix";
    random_traffic(seed == 2 ? 1500 : 2500, 45);
    finish_run();
  endtask

  task automatic test_scatter();
    entry_t first;
    entry_t second;
    entry_t base;
    line_t written [$];
    line_t line;
    real interleaved_rate;
    real scattered_rate;
    real compressed_rate;
    real stream_pair_rate;
    watchdog_cycles = 60000;
    read_latency = 120;
    read_jitter = 40;
    start_block(META_BASE);

    phase_name = "interleaved writes";
    first = entry_at('h300);
    second = entry_at('h301);
    push_read(line_of(first, 0));
    push_read(line_of(second, 0));
    wait_idle();
    write_command_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      line = line_of(i % 2 == 0 ? first : second, stimulus_random.below(128));
      push_write(line, 2'd0);
      written.push_back(line);
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    interleaved_rate = rate(write_command_cycles, 64);

    phase_name = "scattered writes";
    base = entry_at('h400);
    write_command_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < 384; i++) begin
      line = line_of(base + 33'(stimulus_random.below(64) * 3), stimulus_random.below(128));
      push_write(line, 2'd0);
      written.push_back(line);
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    scattered_rate = rate(write_command_cycles, 32);

    // The rate is stated at a fill round trip of 200 ns, from the edge of the fill command to the later
    // capture of its size word on the read lanes. The word is offered 199 cycles after the command, and
    // lane 0 captures it 1.08 ns later at the lane phases of this run.
    phase_name = "compressed stream";
    base = entry_at('h600);
    read_latency = 199;
    read_jitter = 0;
    timing_fills = 1'b1;
    round_trips = 0;
    write_command_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < 5 * 128; i++) begin
      line = line_of(base + 33'(i / 128), i % 128);
      push_write(line, 2'd0);
      if (i % 5 == 0) begin
        written.push_back(line);
      end
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    timing_fills = 1'b0;
    compressed_rate = rate(write_command_cycles, 128);
    if (round_trips < 4 || round_trip_least < 199.5 || round_trip_most > 200.5) begin
      fail($sformatf("fill round trip %0.3f to %0.3f ns over %0d fills, 200 ns intended", round_trip_least, round_trip_most, round_trips));
    end
    $display("fill round trip %0.3f to %0.3f ns over %0d fills", round_trip_least, round_trip_most, round_trips);
    if (compressed_rate < 0.98 * COMPRESSED_WRITE_RATE) begin
      fail($sformatf("compressed_write_sectors_per_cycle %0.3f is below %0.3f, more than 2%% under the derived %0.3f", compressed_rate, 0.98 * COMPRESSED_WRITE_RATE, COMPRESSED_WRITE_RATE));
    end

    // Two sequential one-sector write streams in step, each entering its next entry a cycle after the other.
    // Rule 8 keeps the second stream's prefetch request while the first one's waits, so both streams are
    // prefetched and the pair runs at least at the single stream's derived rate.
    phase_name = "two streams in step";
    write_command_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < 5 * 128; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        line = line_of(entry_at(stream == 0 ? 'h700 : 'h720) + 33'(i / 128), i % 128);
        push_write(line, 2'd0);
        if (i % 7 == 0) begin
          written.push_back(line);
        end
      end
      throttle(8);
    end
    wait_idle();
    recording = 1'b0;
    stream_pair_rate = rate(write_command_cycles, 256);
    $display("two streams in step: %0.3f sectors per cycle", stream_pair_rate);
    if (stream_pair_rate < 0.98 * COMPRESSED_WRITE_RATE) begin
      fail($sformatf("two streams in step run at %0.3f sectors per cycle, below %0.3f", stream_pair_rate, 0.98 * COMPRESSED_WRITE_RATE));
    end
    read_latency = 120;
    read_jitter = 40;

    phase_name = "read back";
    for (int i = 0; i < 256; i++) begin
      push_read(written[stimulus_random.below(written.size())]);
      throttle(8);
    end
    wait_idle();

    $display("FIGURE interleaved_write_sectors_per_cycle %0.3f", interleaved_rate);
    $display("FIGURE scattered_write_sectors_per_cycle %0.3f", scattered_rate);
    $display("FIGURE compressed_write_sectors_per_cycle %0.3f", compressed_rate);
    finish_run();
  endtask

  task automatic test_reorder_depth();
    int trip [3];
    bit prefetch [3];
    real measured [3];
    real derived [3];
    string state;
    watchdog_cycles = 30000;
    start_block(META_BASE);

    // A slot is taken again one round trip after its previous take. With prefetches on, an entry of 128
    // uncompressed lines also takes a prefetch slot, and its fill command leaves beside the 512 reads, so
    // the rate is at most 512 / 513. A window of whole entries can still gain or lose an entry's prefetch
    // slot at its ends, 4 cycles in about 2,060, so each rate must lie within 0.005 of the derived one.
    phase_name = "reorder depth";
    trip = '{248, 256, 256};
    prefetch = '{1'b1, 1'b1, 1'b0};
    for (int i = 0; i < 3; i++) begin
      reorder_stream(entry_at('h1029 + 72 * i), trip[i], prefetch[i], measured[i], derived[i]);
    end
    check_counters();

    // every rate is printed before the first is judged
    phase_name = "reorder depth";
    for (int i = 0; i < 3; i++) begin
      state = prefetch[i] ? "on" : "off";
      if (measured[i] < derived[i] - 0.005 || measured[i] > derived[i] + 0.005) begin
        fail($sformatf("uncompressed reads at a %0d ns round trip, prefetches %s, run at %0.3f sectors per cycle, derived %0.3f", trip[i], state, measured[i], derived[i]));
      end
    end
    finish_run();
  endtask

  task automatic test_evict();
    entry_t set_a [$];
    entry_t set_b [$];
    line_t written [$];
    line_t line;
    watchdog_cycles = 100000;
    read_latency = 60;
    read_jitter = 30;
    credit_delay = 4;
    start_block(META_BASE);
    for (int k = 0; k < 8; k++) begin
      set_a.push_back(entry_at('h800 + 64 * k));
    end
    for (int k = 0; k < 6; k++) begin
      set_b.push_back(entry_at('h805 + 64 * k));
    end

    phase_name = "dirty rotation";
    for (int i = 0; i < 400; i++) begin
      if (written.size() > 0 && stimulus_random.chance(30)) begin
        push_read(written[stimulus_random.below(written.size())]);
      end else begin
        line = line_of(set_a[i % 8], stimulus_random.below(128));
        push_write(line, 2'(stimulus_random.below(4)));
        written.push_back(line);
      end
      throttle(6);
    end
    wait_idle();

    phase_name = "strided streams";
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 6; k++) begin
        line = line_of(set_b[k], i);
        push_write(line, 2'(i % 4));
        written.push_back(line);
        throttle(6);
      end
    end
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 6; k++) begin
        push_read(line_of(set_b[k], i));
        throttle(6);
      end
    end
    wait_idle();

    phase_name = "read back";
    for (int i = 0; i < 300; i++) begin
      push_read(written[stimulus_random.below(written.size())]);
      throttle(6);
    end
    wait_idle();
    if (writebacks_seen == 0) begin
      fail("no metadata writeback was seen");
    end
    finish_run();
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  // next fill command of an entry, counted from the call
  task automatic wait_fill(entry_t entry, int limit = 200);
    int first;
    int waited;
    bit seen;
    first = fill_order.size();
    waited = 0;
    seen = 1'b0;
    while (!seen) begin
      @(posedge core_clk);
      for (int i = first; i < fill_order.size(); i++) begin
        if (fill_order[i] == entry) begin
          seen = 1'b1;
        end
      end
      waited = waited + 1;
      if (!seen && waited > limit) begin
        fail($sformatf("no fill of entry %h within %0d cycles", entry, limit));
      end
    end
  endtask

  task automatic test_directed();
    entry_t ways [$];
    entry_t extra;
    line_t lines [$];
    logic [31:0] prefetches;
    logic [31:0] hits;
    logic [31:0] misses;
    longint held_return;
    int first_fill;
    int waiting_fill;
    int younger_fill;
    watchdog_cycles = 60000;
    read_latency = 80;
    read_jitter = 0;
    start_block(META_BASE);

    // stale size after an install that overtakes a replay
    phase_name = "R1";
    fill_extra[entry_at('h900)] = 300;
    push_read(line_of(entry_at('h900), 5));
    push_write(line_of(entry_at('h901), 9), 2'd2);
    push_read(line_of(entry_at('h901), 9));
    push_write(line_of(entry_at('h901), 9), 2'd0);
    push_read(line_of(entry_at('h901), 9));
    wait_idle();

    // a written entry evicted while its new size is still buffered
    phase_name = "R2";
    for (int round = 0; round < 4; round++) begin
      ways.delete();
      for (int k = 0; k < 5; k++) begin
        ways.push_back(entry_at('hA00 + 8 * round + 64 * k));
      end
      for (int k = 0; k < 4; k++) begin
        push_read(line_of(ways[k], 1));
      end
      wait_idle();
      push_write(line_of(ways[round], 7), 2'd1);
      for (int k = 0; k < 4; k++) begin
        if (k != round) begin
          push_read(line_of(ways[k], 1));
        end
      end
      push_read(line_of(ways[4], 1));
      push_read(line_of(ways[round], 7));
      for (int k = 0; k < 5; k++) begin
        push_read(line_of(ways[k], 7));
      end
      wait_idle();
    end

    // a write to the victim entry while its replacement fill is outstanding
    phase_name = "R3";
    ways.delete();
    for (int k = 0; k < 5; k++) begin
      ways.push_back(entry_at('hB00 + 64 * k));
    end
    for (int k = 0; k < 4; k++) begin
      push_read(line_of(ways[k], 2));
    end
    wait_idle();
    fill_extra[ways[4]] = 400;
    push_read(line_of(ways[4], 2));
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      push_write(line_of(ways[k], 3), 2'(k));
    end
    for (int k = 0; k < 5; k++) begin
      push_read(line_of(ways[k], 3));
    end
    wait_idle();

    // five entries of one set within one fill time, fills returned in reverse order
    phase_name = "R4 and S1";
    ways.delete();
    for (int k = 0; k < 6; k++) begin
      ways.push_back(entry_at('hC00 + 64 * k));
      fill_extra[ways[k]] = 100 * (5 - k);
    end
    for (int k = 0; k < 5; k++) begin
      push_read(line_of(ways[k], 4));
    end
    wait_idle();
    for (int k = 0; k < 6; k++) begin
      push_write(line_of(ways[k], 5), 2'(k % 4));
    end
    for (int k = 0; k < 6; k++) begin
      push_read(line_of(ways[k], 5));
    end
    wait_idle();

    // credits at zero with a dirty victim and fills in flight
    phase_name = "R5";
    ways.delete();
    for (int k = 0; k < 6; k++) begin
      ways.push_back(entry_at('hD00 + 64 * k));
    end
    for (int k = 0; k < 4; k++) begin
      push_write(line_of(ways[k], 6), 2'd3);
    end
    wait_idle();
    for (int i = 0; i < 24; i++) begin
      push_read(line_of(entry_at('hD01), i));
    end
    push_read(line_of(ways[4], 6));
    push_read(line_of(ways[5], 6));
    cycles(30);
    credit_hold = 1'b1;
    cycles(400);
    credit_hold = 1'b0;
    wait_idle();

    // A younger miss to the set never takes a way ahead of the oldest miss waiting for one. Prefetches
    // are off, because the first uses of one round would prefetch the entries of the next two rounds.
    phase_name = "waiting miss order";
    register_write(REG_CTRL, 32'h0);
    for (int round = 0; round < 8; round++) begin
      ways.delete();
      for (int k = 0; k < 6; k++) begin
        ways.push_back(entry_at('h1930 + round + 64 * k));
      end
      for (int k = 0; k < 4; k++) begin
        fill_extra[ways[k]] = 60 * (4 - k);
      end
      first_fill = fill_order.size();
      for (int k = 0; k < 5; k++) begin
        push_read(line_of(ways[k], 6));
      end
      while (!fill_return_cycle.exists(ways[0])) begin
        @(posedge core_clk);
      end
      wait_cycle(fill_return_cycle[ways[0]] + longint'(2 * round));
      push_read(line_of(ways[5], 6));
      wait_idle();
      waiting_fill = -1;
      younger_fill = -1;
      for (int i = first_fill; i < fill_order.size(); i++) begin
        if (fill_order[i] == ways[4] && waiting_fill < 0) begin
          waiting_fill = i;
        end
        if (fill_order[i] == ways[5] && younger_fill < 0) begin
          younger_fill = i;
        end
      end
      if (waiting_fill < 0 || younger_fill < 0) begin
        fail($sformatf("entries %h and %h were not both filled, so no miss waited", ways[4], ways[5]));
      end
      if (younger_fill < waiting_fill) begin
        fail($sformatf("fill of entry %h issued before the fill of the older waiting entry %h", ways[5], ways[4]));
      end
    end

    // The same order while a way of the set is free for new lookups. The first miss returns early and
    // leaves the queue, so its way is neither pending nor waited on, while three long fills keep the
    // fifth entry waiting behind the new head. A sixth entry then looks up and must park behind it.
    phase_name = "waiting miss beside a free way";
    for (int round = 0; round < 2; round++) begin
      ways.delete();
      for (int k = 0; k < 6; k++) begin
        ways.push_back(entry_at('h1D28 + round + 64 * k));
      end
      for (int k = 1; k < 4; k++) begin
        fill_extra[ways[k]] = 300;
      end
      first_fill = fill_order.size();
      for (int k = 0; k < 5; k++) begin
        push_read(line_of(ways[k], 9));
      end
      while (!fill_return_cycle.exists(ways[0])) begin
        @(posedge core_clk);
      end
      wait_cycle(fill_return_cycle[ways[0]] + 40 + 100 * round);
      push_read(line_of(ways[5], 9));
      wait_idle();
      held_return = 0;
      for (int k = 1; k < 4; k++) begin
        if (fill_return_cycle[ways[k]] > held_return) begin
          held_return = fill_return_cycle[ways[k]];
        end
        fill_extra.delete(ways[k]);
      end
      waiting_fill = -1;
      younger_fill = -1;
      for (int i = first_fill; i < fill_order.size(); i++) begin
        if (fill_order[i] == ways[4] && waiting_fill < 0) begin
          waiting_fill = i;
        end
        if (fill_order[i] == ways[5] && younger_fill < 0) begin
          younger_fill = i;
        end
      end
      if (waiting_fill < 0 || younger_fill < 0) begin
        fail($sformatf("entries %h and %h were not both filled", ways[4], ways[5]));
      end
      if (fill_order_cycle[waiting_fill] <= held_return) begin
        fail($sformatf("fill of entry %h issued before the held ways of its set returned at cycle %0d", ways[4], held_return));
      end
      if (younger_fill < waiting_fill) begin
        fail($sformatf("fill of entry %h issued before the fill of the older waiting entry %h", ways[5], ways[4]));
      end
    end
    register_write(REG_CTRL, 32'h1);

    // counterexample M1 at four ways: a prefetch and three misses hold every way of one set, the next
    // miss finds no way, and reads of held entries park behind it
    phase_name = "M1";
    ways.delete();
    for (int k = 0; k < 5; k++) begin
      ways.push_back(entry_at('h103B + 64 * k));
    end

    // The misses ask for their next two entries, so those are made present and every such prefetch
    // is dropped. The read three entries below the first one leaves the two between installed by
    // prefetches and not yet found.
    push_read(line_of(ways[0] - 33'd3, 3));
    wait_idle();
    for (int k = 1; k < 5; k++) begin
      push_read(line_of(ways[k] + 33'd1, 3));
      push_read(line_of(ways[k] + 33'd2, 3));
    end
    wait_idle();
    register_read(REG_HITS, hits);
    for (int k = 1; k < 5; k++) begin
      push_read(line_of(ways[k] + 33'd1, 4));
      push_read(line_of(ways[k] + 33'd2, 4));
    end
    wait_idle();
    register_expect(REG_HITS, hits + 32'd8, "HITS");

    register_read(REG_PREFETCHES, prefetches);
    register_read(REG_HITS, hits);
    register_read(REG_MISSES, misses);
    for (int k = 0; k < 4; k++) begin
      fill_extra[ways[k]] = 400;
    end

    // a hit on the prefetched entry is its first use, and the prefetch of the one above it is dropped
    // as present, so only the set's first entry is prefetched
    push_read(line_of(ways[0] - 33'd2, 3));
    wait_fill(ways[0]);
    push_write(line_of(ways[1], 2), 2'd1);
    wait_fill(ways[1]);
    push_read(line_of(ways[2], 2));
    wait_fill(ways[2]);
    push_read(line_of(ways[3], 2));
    wait_fill(ways[3]);
    held_return = 0;
    for (int k = 0; k < 4; k++) begin
      if (fill_return_cycle[ways[k]] > held_return) begin
        held_return = fill_return_cycle[ways[k]];
      end
      fill_extra.delete(ways[k]);
    end
    push_read(line_of(ways[4], 3));
    cycles(16);
    push_read(line_of(ways[1], 2));
    cycles(16);
    push_read(line_of(ways[3], 2));
    cycles(16);

    // This read is the eighth parked request and the first use of the prefetched entry. Its two
    // prefetches find the miss queue full and are dropped. The read after it waits for queue room.
    push_read(line_of(ways[0], 0));
    cycles(16);
    push_read(line_of(ways[0], 1));
    wait_idle();
    if (!fill_issue_cycle.exists(ways[4]) || fill_issue_cycle[ways[4]] <= held_return) begin
      fail($sformatf("fill of entry %h issued before the held ways of its set returned at cycle %0d", ways[4], held_return));
    end
    register_expect(REG_PREFETCHES, prefetches + 32'd1, "PREFETCHES");
    register_expect(REG_HITS, hits + 32'd1, "HITS");
    register_expect(REG_MISSES, misses + 32'd8, "MISSES");

    // a read keeps its slot while its last beat is held at the response port
    phase_name = "held last beat";
    lines.delete();
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (lines.size() < 66 && reference.memory.line_size(line_of(entry_at('h1A00 + k), i)) == 2'd3) begin
          lines.push_back(line_of(entry_at('h1A00 + k), i));
        end
      end
    end
    for (int trial = 0; trial < 4; trial++) begin
      rsp_hold_low = 1'b1;
      foreach (lines[i]) begin
        push_read(lines[i]);
      end
      cycles(800);
      rsp_hold_low = 1'b0;
      wait_idle();
      push_write(line_of(entry_at('h1A20), trial), 2'd0);
      wait_idle();
    end

    // one line rewritten with other sizes, reads between
    phase_name = "same line";
    extra = entry_at('hE00);
    push_write(line_of(extra, 10), 2'd3);
    push_write(line_of(extra, 10), 2'd0);
    push_read(line_of(extra, 10));
    push_write(line_of(extra, 10), 2'd2);
    push_read(line_of(extra, 10));
    push_read(line_of(extra, 11));
    push_write(line_of(extra, 11), 2'd1);
    push_read(line_of(extra, 11));
    wait_idle();

    // write data well ahead of and well behind its request
    phase_name = "data order";
    request_gap_percent = 70;
    wdat_after_request = 1'b0;
    for (int i = 0; i < 16; i++) begin
      push_write(line_of(extra, 20 + i), 2'(i % 4));
      push_read(line_of(extra, 20 + i));
    end
    wait_idle();
    request_gap_percent = 0;
    wdat_after_request = 1'b1;
    wdat_gap_percent = 80;
    for (int i = 0; i < 16; i++) begin
      push_write(line_of(extra, 40 + i), 2'(i % 4));
      push_read(line_of(extra, 40 + i));
    end
    wait_idle();
    wdat_gap_percent = 0;

    // sequential one-sector writes through several entries
    phase_name = "compressed stream";
    for (int i = 0; i < 3 * 128; i++) begin
      push_write(line_of(entry_at('hE10) + 33'(i / 128), i % 128), 2'd0);
      throttle(8);
    end
    for (int i = 0; i < 3 * 128; i += 7) begin
      push_read(line_of(entry_at('hE10) + 33'(i / 128), i % 128));
    end
    wait_idle();
    finish_run();
  endtask

  // The reads go out with l2_rsp_ready low, followed by 100 one-sector writes. Three beats fit between
  // the macros and the pins, and a read whose last beat is the fourth keeps its slot, so the writes
  // behind it take every other slot. The head then passes them all and comes round to the held slot.
  // Ready returns a given number of cycles after the first beat reaches the pins.
  task automatic held_read(line_t reads [$], entry_t entry, int taken, int release_after);
    int accepted_before;
    int accepted;
    int waited;
    rsp_hold_low = 1'b1;
    cycles(2);
    accepted_before = reads_accepted + writes_accepted;
    foreach (reads[i]) begin
      push_read(reads[i]);
    end
    for (int i = 0; i < 100; i++) begin
      push_write(line_of(entry, 20 + i), 2'd0);
    end

    waited = 0;
    while (!l2_rsp_valid) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 1000) begin
        fail("no response beat at the pins with the response held");
      end
    end
    cycles(release_after);

    // the port takes requests until every slot is taken
    accepted = reads_accepted + writes_accepted - accepted_before;
    if (accepted != taken || (taken < reads.size() + 100 && (!l2_req_valid || l2_req_ready))) begin
      fail($sformatf("%0d requests taken with the response held, %0d expected", accepted, taken));
    end
    rsp_hold_low = 1'b0;
    wait_idle();
  endtask

  task automatic test_backpressure();
    entry_t ways [$];
    entry_t entry;
    line_t reads [$];
    int accepted_before;
    int waited;
    watchdog_cycles = 60000;
    read_latency = 150;
    read_jitter = 60;
    credit_delay = 4;
    for (int k = 0; k < 6; k++) begin
      hot_entries.push_back(entry_at('hF00 + 64 * (k % 3) + k / 3));
    end
    start_block(META_BASE);

    phase_name = "response stalls";
    fork
      random_traffic(700, 40);
      begin
        for (int i = 0; i < 3; i++) begin
          rsp_hold_low = 1'b1;
          cycles(1500);
          rsp_hold_low = 1'b0;
          cycles(300);
        end
      end
    join
    rsp_hold_low = 1'b0;
    wait_idle();

    phase_name = "credit starvation";
    read_jitter = 0;
    credit_delay = 2;
    credit_jitter = 0;
    ways.delete();
    for (int k = 0; k < 6; k++) begin
      ways.push_back(entry_at('hF20 + 64 * k));
    end
    for (int k = 0; k < 4; k++) begin
      push_write(line_of(ways[k], 1), 2'd3);
      push_read(line_of(entry_at('hF21), k));
    end
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 64; i++) begin
        push_read(line_of(entry_at('hF21), i + 64 * (round % 2)));
        if (i % 16 == 5) begin
          push_write(line_of(ways[(i / 16 + round) % 6], i), 2'd3);
        end
        if (i % 16 == 9) begin
          push_read(line_of(ways[(i / 16 + round + 3) % 6], 1));
        end
      end
      cycles(100);
      credit_hold = 1'b1;
      cycles(600);
      credit_hold = 1'b0;
      wait_idle();
    end

    // prefetches are off, so that every slot goes to a request
    phase_name = "held read, port full";
    register_write(REG_CTRL, 32'h0);
    entry = entry_at('h1F00);
    push_write(line_of(entry, 0), 2'd3);
    wait_idle();
    reads = '{line_of(entry, 0)};
    held_read(reads, entry, 64, 3000);

    // The head passes a slot a cycle, so it comes round to the held slot about 63 cycles after the first
    // beat reaches the pins. Ready returns in each cycle of a window around that point.
    phase_name = "held read, released at the wrap";
    for (int offset = 56; offset <= 68; offset++) begin
      held_read(reads, entry, 64, offset);
    end

    // A lone two-sector read frees its slot with its response held, so every request is taken. Behind
    // another such read its last beat is the fourth and stays in the macros.
    phase_name = "held two-sector read";
    push_write(line_of(entry, 1), 2'd1);
    push_write(line_of(entry, 2), 2'd1);
    wait_idle();
    reads = '{line_of(entry, 1)};
    held_read(reads, entry, 101, 200);
    reads = '{line_of(entry, 1), line_of(entry, 2)};
    held_read(reads, entry, 65, 3000);

    // A held four-sector read, four writes and eight one-sector reads whose data arrive during the hold.
    // Once the held beat is taken, the reads release their last beats one a cycle while the retire
    // pointer still walks the writes, so more than three released beats wait to be counted.
    phase_name = "released beats past three";
    rsp_hold_low = 1'b1;
    cycles(2);
    accepted_before = reads_accepted + writes_accepted;
    push_read(line_of(entry, 0));
    for (int i = 0; i < 4; i++) begin
      push_write(line_of(entry, 120 + i), 2'd0);
    end
    for (int i = 0; i < 8; i++) begin
      push_read(line_of(entry, 20 + i));
    end

    waited = 0;
    while (!l2_rsp_valid) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 1000) begin
        fail("no response beat at the pins with the response held");
      end
    end
    cycles(100);
    if (reads_accepted + writes_accepted - accepted_before != 13) begin
      fail($sformatf("%0d of 13 requests taken with the response held", reads_accepted + writes_accepted - accepted_before));
    end
    if (tags_outstanding != 0) begin
      fail($sformatf("%0d read tags still outstanding at the release", tags_outstanding));
    end
    rsp_hold_low = 1'b0;

    // traffic behind the release
    for (int i = 0; i < 64; i++) begin
      push_write(line_of(entry, 40 + i), 2'd0);
    end
    push_read(line_of(entry, 40));
    wait_idle();
    register_write(REG_CTRL, 32'h1);
    finish_run();
  endtask

  // A lane leaves its reset synchronizer at the fourth rx edge after the release, its flag sets at a later
  // edge, and the flag crosses two core_clk flops into the ready flop. The port is therefore still closed
  // at the third core_clk edge after the fifth rx edge, and the bench allows it five more edges to open.
  localparam int RELEASE_LIMIT = 8;

  // core_clk edges from a release with both read clocks running to the first ready cycle: four for the
  // synchronizer, the 64-cycle sweep and the ready flop
  localparam int READY_LIMIT = 72;

  task automatic note_fifth_edge(int lane);
    repeat (5) rx_edge(lane);
    lane_fifth_edge[lane] = $realtime;
  endtask

  // STATUS is read back to back while the lanes come out of reset
  task automatic watch_status();
    logic [31:0] value;
    logic [31:0] previous;
    previous = '0;
    while (status_watch) begin
      register_read(REG_STATUS, value);
      for (int lane = 0; lane < 2; lane++) begin
        if (value[3 + lane] && (lane_fifth_edge[lane] == 0.0 || $realtime <= lane_fifth_edge[lane])) begin
          fail($sformatf("STATUS %h reports lane %0d released before its fifth rx edge", value, lane));
        end
      end
      if ((previous[4:2] & ~value[4:2]) != 3'b000) begin
        fail($sformatf("STATUS %h after %h with no reset between", value, previous));
      end
      if (value[2] && value[4:3] != 2'b11) begin
        fail($sformatf("STATUS %h reports ready before both lanes are released", value));
      end
      previous = value;
      status_polls = status_polls + 1;
    end
    status_watching = 1'b0;
  endtask

  task automatic start_status_watch();
    status_watch = 1'b1;
    status_watching = 1'b1;
    fork
      watch_status();
    join_none
  endtask

  task automatic stop_status_watch();
    status_watch = 1'b0;
    wait (!status_watching);
  endtask

  // the port opens once, and a request waiting since the release is taken in its first ready cycle
  task automatic check_port_opened();
    repeat (40) begin
      @(posedge core_clk);
      if (!l2_req_ready) begin
        fail("l2_req_ready fell after the port opened");
      end
    end
    if (reads_accepted != 1 || last_accept_cycle != first_ready_cycle) begin
      fail("first request after reset not accepted in the first ready cycle");
    end
  endtask

  // Both read clocks stop before the core reset and start after it, one lane some cycles after the other,
  // so that the port opens with the later lane's flag.
  task automatic lane_restart(int last, real last_phase, real other_phase, line_t line);
    logic [31:0] status;
    longint fifth_cycle;
    int other;
    other = 1 - last;
    phase_name = $sformatf("lane release, rx_clk%0d started %0.3f ns after core_clk", last, last_phase);
    wait_idle();
    rx_paused[0] = 1'b1;
    rx_paused[1] = 1'b1;
    cycles(3);
    assert_core_reset();
    lane_fifth_edge[0] = 0.0;
    lane_fifth_edge[1] = 0.0;
    cycles(10);
    release_core_reset();
    push_read(line);
    start_status_watch();
    cycles(80);

    @(posedge core_clk);
    #(other_phase);
    rx_paused[other] = 1'b0;
    note_fifth_edge(other);
    cycles(30);
    if (first_ready_cycle >= 0) begin
      fail($sformatf("l2_req_ready rose with rx_clk%0d stopped", last));
    end

    @(posedge core_clk);
    #(last_phase);
    rx_paused[last] = 1'b0;
    note_fifth_edge(last);
    fifth_cycle = cycle;
    wait_ready();
    wait (first_ready_cycle >= 0);
    if (first_ready_cycle <= fifth_cycle + 3) begin
      fail($sformatf("l2_req_ready high at core_clk edge %0d after the fifth rx_clk%0d edge", first_ready_cycle - fifth_cycle, last));
    end
    if (first_ready_cycle > fifth_cycle + longint'(RELEASE_LIMIT)) begin
      fail($sformatf("l2_req_ready rose at core_clk edge %0d after the fifth rx_clk%0d edge", first_ready_cycle - fifth_cycle, last));
    end
    check_port_opened();
    stop_status_watch();
    register_read(REG_STATUS, status);
    if (status[4:0] != 5'b11100) begin
      fail($sformatf("STATUS %h after both lanes started", status));
    end
    random_traffic(12, 40);
    wait_idle();
  endtask

  // the core reset ends a few picoseconds before or after an rx edge, with traffic before it
  task automatic lane_release_near_edge(int lane, int offset_ps, line_t line);
    logic [31:0] status;
    longint release_cycle;
    real position;
    phase_name = $sformatf("lane release, core reset released %0d ps from an rx_clk%0d edge", offset_ps, lane);
    random_traffic(8, 40);
    cycles(20);
    assert_core_reset();
    lane_fifth_edge[0] = 0.0;
    lane_fifth_edge[1] = 0.0;
    push_read(line);
    cycles(12);
    rx_edge(lane);
    #(rx_period[lane] + real'(offset_ps) / 1000.0);
    position = $realtime / core_period - 0.5;
    position = position - $floor(position);
    if (position < 0.02 || position > 0.98) begin
      fail("the release falls on a core_clk edge");
    end
    first_ready_cycle = -1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    start_status_watch();
    fork
      note_fifth_edge(0);
      note_fifth_edge(1);
    join
    wait_ready();
    wait (first_ready_cycle >= 0);
    if (first_ready_cycle > release_cycle + longint'(READY_LIMIT)) begin
      fail($sformatf("l2_req_ready rose %0d core_clk edges after the release", first_ready_cycle - release_cycle));
    end
    check_port_opened();
    stop_status_watch();
    register_read(REG_STATUS, status);
    if (status[4:0] != 5'b11100) begin
      fail($sformatf("STATUS %h after the release", status));
    end
    random_traffic(12, 40);
    wait_idle();
  endtask

  task automatic lane_release();
    real phase;
    int latency;
    int jitter;
    latency = read_latency;
    jitter = read_jitter;
    read_latency = 40;
    read_jitter = 10;

    // eight phases of each lane over one core_clk period, with the other lane 0.45 ns further on
    for (int trial = 0; trial < 16; trial++) begin
      phase = 0.03 + 0.125 * real'(trial / 2);
      lane_restart(trial % 2, phase, phase + 0.45 - (phase + 0.45 >= 1.0 ? 1.0 : 0.0), line_of(hot_entries[trial % 6], 60 + trial));
    end
    for (int trial = 0; trial < 8; trial++) begin
      lane_release_near_edge(trial % 2, trial < 4 ? -1 - 2 * (trial / 2) : 1 + 2 * ((trial - 4) / 2), line_of(hot_entries[trial % 6], 80 + trial));
    end
    $display("lane release: %0d STATUS reads while the lanes left reset", status_polls);
    check_counters();
    read_latency = latency;
    read_jitter = jitter;
  endtask

  // beats at the first rx edges after a core reset fall inside the lane's own reset, and beats from the
  // fifth edge on are taken
  task automatic lane_beats_after_release(int lane, logic [7:0] tag);
    longint mark;
    mark = rx_edges[lane];
    inject_beat(lane, tag);
    while (rx_edges[lane] < mark + 4) begin
      rx_edge(lane);
    end
    for (int i = 0; i < 3; i++) begin
      inject_beat(lane, tag);
      rx_edge(lane);
    end
  endtask

  task automatic reset_now();
    core_rst_n = 1'b0;
    core_reset_grace = RESET_GRACE;
    abandon_core_traffic();
  endtask

  // an access forked off has returned its result once the master is idle
  task automatic wait_register_idle();
    int waited;
    waited = 0;
    while (axi_busy || axi_request) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (waited > 200) begin
        fail("register access not answered");
      end
    end
    @(posedge cfg_clk);
  endtask

  // A core reset in mid-traffic, with a register write in flight and response beats held. Each port then
  // gets an access that waits through the reset, and the first transfers after it are checked.
  task automatic core_reset_at_ports();
    line_t line;
    logic [7:0] tag;
    bit write_completed;
    bit read_completed;
    logic [31:0] write_result;
    logic [31:0] read_value;
    longint release_cycle;
    longint read_offset;
    longint assert_cycle;
    int waited;

    phase_name = "core reset at every port";
    wait_idle();
    rsp_ready_percent = 90;
    fork
      background_traffic(40);
    join_none
    cycles(400);
    rsp_hold_low = 1'b1;
    credit_hold = 1'b1;
    waited = 0;
    while (!l2_rsp_valid || credits == CREDITS_RESET) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 500) begin
        fail("no response held or no credit in use before the core reset");
      end
    end

    // the generator stops with the reset, which empties its queue
    generator_stop = 1'b1;
    write_completed = 1'b0;
    fork
      axi_access(1'b1, REG_CTRL, 32'h0, 4'hF, 0, write_completed, write_result);
    join_none
    wait (axi_busy && axi_request_write && axi_address_done && axi_data_done);
    if (reference.expected.size() == 0) begin
      fail("no read outstanding at the core reset");
    end
    assert_core_reset();
    wait (!generator_running);
    rsp_hold_low = 1'b0;
    rsp_ready_percent = 100;
    cycles(RESET_GRACE + 2);

    // read beats during the reset
    tag = 8'(stimulus_random.next());
    for (int i = 0; i < 3; i++) begin
      inject_beat(0, tag);
      inject_beat(1, tag);
    end

    // write data ahead of its request, reads, more commands than credits and a register read
    wdat_after_request = 1'b0;
    line = line_of(hot_entries[3], 50);
    push_write(line, 2'd2);
    push_read(line);
    for (int i = 0; i < 20; i++) begin
      push_read(line_of(hot_entries[4], i));
    end
    read_completed = 1'b0;
    fork
      axi_access(1'b0, REG_ID, '0, '0, 0, read_completed, read_value);
    join_none
    cycles(20);
    if (lane0_queue.size() > 0 || lane1_queue.size() > 0) begin
      fail("read beats of the reset still waiting in the channel model");
    end
    read_accept_cycle = -1;
    first_wdat_cycle = -1;
    release_core_reset();
    release_cycle = cycle;
    fork
      lane_beats_after_release(0, tag);
      lane_beats_after_release(1, tag);
    join_none
    unknown_tag_sent = unknown_tag_sent + 3;

    // The core logic leaves reset at the fourth core_clk edge. A ready flop then rises at the next edge,
    // and the AXI readies within two cfg_clk cycles.
    waited = 0;
    while (first_wdat_cycle < 0 || read_accept_cycle < 0) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 100) begin
        fail("write data or register read not taken after the core reset");
      end
    end
    if (first_wdat_cycle > release_cycle + 6) begin
      fail($sformatf("first write beat taken at core_clk edge %0d after the release", first_wdat_cycle - release_cycle));
    end
    if (read_accept_cycle > release_cycle + 10) begin
      fail($sformatf("register read accepted at core_clk edge %0d after the release", read_accept_cycle - release_cycle));
    end
    wait_ready();
    wait (first_ready_cycle >= 0);
    if (first_ready_cycle > release_cycle + longint'(READY_LIMIT)) begin
      fail($sformatf("l2_req_ready rose %0d core_clk edges after the release", first_ready_cycle - release_cycle));
    end
    wait (writes_accepted > 0);
    if (last_accept_cycle != first_ready_cycle) begin
      fail("first request after reset not accepted in the first ready cycle");
    end
    $display("core reset at every port: write data taken at core_clk edge %0d, register read at %0d, request at %0d after the release", first_wdat_cycle - release_cycle, read_accept_cycle - release_cycle, first_ready_cycle - release_cycle);

    // exactly the reset count of credits, with none returned
    waited = 0;
    while (credits > 0) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 800) begin
        fail($sformatf("%0d credits left unused after the core reset", credits));
      end
    end
    cycles(40);
    register_expect(REG_CREDITS, 32'h0, "CREDITS");
    credit_hold = 1'b0;

    wait_register_idle();
    if (!write_completed || !read_completed) begin
      fail("register access abandoned at the core reset");
    end
    if (read_value != BLOCK_ID) begin
      fail($sformatf("ID read through the core reset gave %h", read_value));
    end
    register_expect(REG_CTRL, 32'h1, "CTRL written as the core reset came");
    wait_idle();
    check_counters();

    // a read accepted before the assertion answers the old value or 0
    phase_name = "register accesses at the core reset";
    read_completed = 1'b0;
    fork
      axi_access(1'b0, REG_ID, '0, '0, 0, read_completed, read_value);
    join_none
    wait (axi_busy && !axi_request_write && axi_address_done);
    #(core_period * 0.3);
    reset_now();
    wait_register_idle();
    if (read_value != BLOCK_ID && read_value != 32'h0) begin
      fail($sformatf("ID read in flight at the core reset gave %h", read_value));
    end
    cycles(20);
    release_core_reset();
    wait_ready();

    // accesses presented just after the assertion are answered, with no effect and a read of 0
    read_completed = 1'b0;
    read_accept_cycle = -1;
    fork
      axi_access(1'b0, REG_ID, '0, '0, 0, read_completed, read_value);
    join_none
    wait (axi_arvalid);
    #(core_period * 0.3);
    assert_cycle = cycle;
    reset_now();
    cycles(20);
    release_core_reset();
    release_cycle = cycle;
    wait_register_idle();
    read_offset = read_accept_cycle - assert_cycle;
    if (read_offset <= 0) begin
      fail("register read accepted before the core reset");
    end
    if (read_accept_cycle < release_cycle && read_value != 32'h0) begin
      fail($sformatf("ID read accepted in the core reset gave %h", read_value));
    end
    if (read_accept_cycle > release_cycle && read_value != BLOCK_ID) begin
      fail($sformatf("ID read accepted after the core reset gave %h", read_value));
    end
    wait_ready();
    write_completed = 1'b0;
    write_accept_cycle = -1;
    fork
      axi_access(1'b1, REG_CTRL, 32'h0, 4'hF, 0, write_completed, write_result);
    join_none
    wait (axi_awvalid);
    #(core_period * 0.3);
    assert_cycle = cycle;
    reset_now();
    cycles(20);
    release_core_reset();
    wait_register_idle();
    if (write_accept_cycle <= assert_cycle) begin
      fail("register write accepted before the core reset");
    end
    wait_ready();
    register_expect(REG_CTRL, 32'h1, "CTRL written in the core reset");
    $display("register accesses at the core reset: read accepted %0d core_clk edges after the assertion, write %0d", read_offset, write_accept_cycle - assert_cycle);
  endtask

  task automatic test_core_reset();
    line_t line;
    entry_t neighbour;
    entry_t first;
    entry_t second;
    int first_fill;
    int fills;
    bit completed;
    logic [31:0] value;
    logic [31:0] status;
    watchdog_cycles = 60000;
    read_latency = 100;
    read_jitter = 60;
    rsp_ready_percent = 90;
    for (int k = 0; k < 6; k++) begin
      hot_entries.push_back(entry_at('h1100 + 64 * (k % 2) + k));
    end
    start_block(META_BASE);

    phase_name = "traffic before reset";
    fork
      background_traffic(40);
    join_none
    cycles(3000);
    stop_background();

    phase_name = "core reset, read clocks paused";
    #(core_period * 0.41);
    rx_paused[0] = 1'b1;
    #(core_period * 0.23);
    rx_paused[1] = 1'b1;
    assert_core_reset();
    cycles(8);
    fork
      axi_access(1'b0, REG_ID, '0, '0, 0, completed, value);
    join_none
    cycles(40);
    if (axi_done) begin
      fail("register read completed during core reset");
    end
    release_core_reset();
    line = line_of(hot_entries[0], 17);
    push_read(line);
    cycles(200);
    if (first_ready_cycle >= 0 || reads_accepted != 0) begin
      fail("request accepted before the read lanes left reset");
    end
    wait (axi_done);
    if (value != BLOCK_ID) begin
      fail($sformatf("ID read after core reset gave %h", value));
    end
    register_read(REG_STATUS, status);
    if (status[4:2] != 3'b000) begin
      fail($sformatf("STATUS %h with both read clocks stopped", status));
    end
    rx_paused[1] = 1'b0;
    cycles(60);
    register_read(REG_STATUS, status);
    if (status[4:2] != 3'b100) begin
      fail($sformatf("STATUS %h with only read clock 1 running", status));
    end
    rx_paused[0] = 1'b0;
    wait_ready();
    wait (reads_accepted == 1);
    if (last_accept_cycle != first_ready_cycle) begin
      fail("first request after reset not accepted in the first ready cycle");
    end
    wait_idle();
    check_counters();

    phase_name = "core reset, read clock 1 paused";
    #(core_period * 0.37);
    rx_paused[1] = 1'b1;
    assert_core_reset();
    cycles(20);
    release_core_reset();
    push_read(line_of(hot_entries[0], 18));
    cycles(200);
    if (first_ready_cycle >= 0 || reads_accepted != 0) begin
      fail("request accepted with read lane 1 in reset");
    end
    register_read(REG_STATUS, status);
    if (status[4:2] != 3'b010) begin
      fail($sformatf("STATUS %h with only read clock 0 running", status));
    end
    rx_paused[1] = 1'b0;
    wait_ready();
    wait (reads_accepted == 1);
    if (last_accept_cycle != first_ready_cycle) begin
      fail("first request after reset not accepted in the first ready cycle");
    end
    wait_idle();
    check_counters();

    phase_name = "core reset in a write burst";
    wdat_after_request = 1'b1;
    wdat_beat_limit = wdat_beats + 2;
    line = line_of(hot_entries[1], 33);
    push_write(line, 2'd3);
    wait (writes_accepted == 1 && wdat_beats == wdat_beat_limit);
    cycles(12);
    assert_core_reset();
    wdat_beat_limit = -1;
    cycles(30);
    release_core_reset();
    wait_ready();
    push_write(line_of(hot_entries[1], 34), 2'd1);
    push_read(line);
    push_read(line_of(hot_entries[1], 34));
    push_write(line, 2'd2);
    push_read(line);
    wait_idle();

    phase_name = "core reset, read clocks running";
    fork
      background_traffic(40);
    join_none
    cycles(2500);
    stop_background();
    assert_core_reset();
    push_read(line_of(hot_entries[2], 3));
    push_write(line_of(hot_entries[2], 3), 2'd1);
    push_read(line_of(hot_entries[2], 3));
    cycles(30);
    release_core_reset();
    wait_ready();
    wait (reads_accepted == 1);
    if (last_accept_cycle != first_ready_cycle) begin
      fail("first request after reset not accepted in the first ready cycle");
    end

    // Misses to one set in the first cycles after a reset must each take their own way. The set
    // starts empty, so a lost pending mark lets the second miss take the way of the first.
    phase_name = "misses to a fresh set";
    wait_idle();
    for (int trial = 0; trial < 8; trial++) begin
      assert_core_reset();
      cycles(20);
      release_core_reset();
      wait_ready();
      neighbour = entry_at('h2C3A);
      first = entry_at('h2C3B + 128 * trial);
      second = first + 33'd64;
      fill_extra[first] = 300;
      push_read(line_of(neighbour, trial));
      wait_idle();
      push_read(line_of(first, 1));
      for (int k = 0; k < trial % 4; k++) begin
        push_read(line_of(neighbour, trial));
      end
      if (trial < 4) begin
        push_read(line_of(second, 1));
      end else begin
        push_write(line_of(second, 1), 2'd2);
      end
      wait_idle();
      for (int i = 0; i < 8; i++) begin
        push_read(line_of(second, i));
        push_read(line_of(first, i));
      end
      wait_idle();
    end

    // Three misses to one set in consecutive lookups, with every way empty, take a way each, so each
    // entry is filled once. The third lookup reads the tags before the first fill rewrites its way, so
    // only the pending mark keeps it off that way. Prefetches are off to keep the lookups adjacent,
    // and every set is tried after one reset.
    phase_name = "three misses in each fresh set";
    assert_core_reset();
    cycles(20);
    release_core_reset();
    wait_ready();
    register_write(REG_CTRL, 32'h0);
    read_latency = 20;
    read_jitter = 0;
    for (int set_index = 0; set_index < 64; set_index++) begin
      first_fill = fill_order.size();
      for (int k = 0; k < 3; k++) begin
        push_read(line_of(entry_at('h3000 + set_index + 64 * k), set_index));
      end
      wait_idle();
      for (int k = 0; k < 3; k++) begin
        fills = 0;
        for (int i = first_fill; i < fill_order.size(); i++) begin
          if (fill_order[i] == entry_at('h3000 + set_index + 64 * k)) begin
            fills = fills + 1;
          end
        end
        if (fills != 1) begin
          fail($sformatf("entry %h filled %0d times by one miss in set %0d", entry_at('h3000 + set_index + 64 * k), fills, set_index));
        end
      end
    end
    register_write(REG_CTRL, 32'h1);
    read_latency = 100;
    read_jitter = 60;

    lane_release();
    core_reset_at_ports();

    phase_name = "traffic after reset";
    random_traffic(600, 40);
    finish_run();
  endtask

  task automatic test_cfg_reset();
    bit completed;
    logic [31:0] value;
    logic [31:0] control;
    int activity_before;
    watchdog_cycles = 60000;
    read_latency = 100;
    read_jitter = 60;
    for (int k = 0; k < 6; k++) begin
      hot_entries.push_back(entry_at('h1200 + 64 * (k % 2) + k));
    end
    start_block(META_BASE);
    fork
      background_traffic(40);
    join_none

    for (int round = 0; round < 6; round++) begin
      phase_name = $sformatf("cfg reset %0d", round);
      cycles(stimulus_random.between(200, 600));
      fork
        begin
          case (round % 3)
            0: axi_access(1'b1, REG_META_BASE_LO, meta_base[31:0], 4'hF, round % 3, completed, value);
            1: axi_access(1'b1, REG_CTRL, 32'(stimulus_random.below(2)), 4'hF, 1 + round % 2, completed, value);
            default: axi_access(1'b0, REG_READS, '0, '0, 0, completed, value);
          endcase
        end
      join_none
      repeat (stimulus_random.between(0, 4)) @(posedge cfg_clk);
      #(core_period * real'(stimulus_random.between(5, 195)) / 100.0);
      cfg_rst_n = 1'b0;
      cfg_reset_grace = RESET_GRACE;
      activity_before = activity;
      repeat (stimulus_random.between(100, 200)) @(posedge cfg_clk);
      #(core_period * real'(stimulus_random.between(5, 195)) / 100.0);
      if (activity == activity_before) begin
        fail("l2 traffic stopped during cfg reset");
      end
      cfg_rst_n = 1'b1;

      // on odd rounds the first access after the release is a write
      if (round % 2 == 1) begin
        register_write(REG_CTRL, 32'((round / 2) % 2), 4'hF, round % 3);
        register_expect(REG_CTRL, 32'((round / 2) % 2), "CTRL");
      end
      register_read(REG_META_BASE_LO, value);
      if (value != meta_base[31:0]) begin
        fail($sformatf("META_BASE_LO %h after cfg reset", value));
      end
      register_expect(REG_META_BASE_HI, {22'd0, meta_base[41:32]}, "META_BASE_HI");
      register_read(REG_CTRL, control);
      if (control[31:1] != '0) begin
        fail($sformatf("CTRL %h after cfg reset", control));
      end
      register_expect(REG_ID, BLOCK_ID, "ID");
    end

    phase_name = "traffic after cfg resets";
    stop_background();
    random_traffic(300, 40);
    finish_run();
  endtask

  task automatic test_rx_phase();
    watchdog_cycles = 60000;
    read_latency = 100;
    read_jitter = 80;
    for (int k = 0; k < 8; k++) begin
      hot_entries.push_back(entry_at('h1300 + 64 * (k % 3) + k));
    end
    start_block(META_BASE);
    phase_name = "random mix";
    random_traffic(2000, 35, 8);
    phase_name = "read stream";
    for (int i = 0; i < 512; i++) begin
      push_read(line_of(entry_at('h1320) + 33'(i / 128), i % 128));
      throttle(8);
    end
    finish_run();
  endtask

  task automatic lane_overflow(int lane);
    logic [7:0] tag;
    logic [31:0] status;
    tag = 8'(stimulus_random.next());
    for (int i = 0; i < LANE_FIFO_DEPTH + 4; i++) begin
      inject_beat(lane, tag);
    end
    cycles(80);
    overflow_expected[lane] = 1'b1;
    check_counters();
    register_write(REG_STATUS, 32'(1 << lane));
    overflow_expected[lane] = 1'b0;
    check_counters();

    // the lanes are out of step after a lost beat, and only a core reset brings them back
    phase_name = "reset after overflow";
    assert_core_reset();
    cycles(10);
    release_core_reset();
    wait_ready();
    set_meta_base(META_BASE);
    register_read(REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads %h after the core reset", status));
    end
  endtask

  // Both read clocks stop while the lanes are idle and restart together at the given time after a
  // core_clk edge, so that the lanes capture at the same instants and the lag is a whole number of cycles.
  task automatic place_lanes(real phase);
    rx_paused[0] = 1'b1;
    rx_paused[1] = 1'b1;
    cycles(3);
    @(posedge core_clk);
    #(phase);
    rx_paused[0] = 1'b0;
    rx_paused[1] = 1'b0;
  endtask

  // lines of four sectors, each entry filled before the stream
  line_t stream_lines [$];

  task automatic full_lines(entry_t first, int count);
    entry_t entry;
    stream_lines.delete();
    entry = first;
    while (stream_lines.size() < count) begin
      push_read(line_of(entry, 127));
      for (int i = 0; i < 127 && stream_lines.size() < count; i++) begin
        if (reference.memory.line_size(line_of(entry, i)) == 2'd3) begin
          stream_lines.push_back(line_of(entry, i));
        end
      end
      entry = entry + 33'd1;
    end
    wait_idle();
  endtask

  task automatic start_lag(int lane, real lag);
    lagging_lane = lane;
    lane_lag = lag;
    lag_least = 1.0e9;
    lag_most = -1.0e9;
  endtask

  task automatic check_lag(real lag);
    if (lag_most > lag + 0.001 || lag_least < lag - 0.001) begin
      fail($sformatf("lane lag %0.3f to %0.3f ns, %0.3f ns intended", lag_least, lag_most, lag));
    end
  endtask

  // every read of a full-rate stream completes with one lane behind by the lag
  task automatic lane_lag_stream(int lane, real lag, real phase, entry_t first);
    logic [31:0] status;
    real read_rate;
    int jitter;
    int waited;
    phase_name = $sformatf("lane %0d %0.1f ns behind, capture %0.2f ns after core_clk", lane, lag, phase + rx_window);
    jitter = read_jitter;
    read_jitter = 0;
    full_lines(first, 48);
    place_lanes(phase);
    start_lag(lane, lag);
    response_cycles.delete();
    recording = 1'b1;
    foreach (stream_lines[i]) begin
      push_read(stream_lines[i]);
      throttle(8);
    end
    waited = 0;
    while (traffic_pending() && waited < 1500) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    recording = 1'b0;
    lagging_lane = -1;
    if (traffic_pending()) begin
      register_read(REG_STATUS, status);
      fail($sformatf("%0d reads left with lane %0d %0.1f ns behind, STATUS %h", reference.expected.size(), lane, lag, status));
    end
    wait_idle();
    check_lag(lag);
    read_rate = rate(response_cycles, 32);
    $display("lane %0d behind by %0.3f ns, capture %0.2f ns after core_clk: reads at %0.3f sectors per cycle", lane, lag_most, phase + rx_window, read_rate);
    check_counters();
    read_jitter = jitter;
  endtask

  // The specification gives no outcome past the lag. The bench accepts a stream that returns every read
  // with no flag, or the outcome of an overflow: the flag of the lane ahead, reads that never complete
  // and pairs that mismatch until a core reset. The lagging lane may then overflow as well, on beats
  // that are left without a partner.
  task automatic lane_lag_beyond(int lane, real lag, bit loss_required, real phase, entry_t first);
    logic [31:0] status;
    logic [31:0] mismatches;
    int ahead;
    int jitter;
    int waited;
    phase_name = $sformatf("lane %0d %0.1f ns behind, capture %0.2f ns after core_clk", lane, lag, phase + rx_window);
    ahead = 1 - lane;
    jitter = read_jitter;
    read_jitter = 0;
    full_lines(first, 32);
    place_lanes(phase);
    start_lag(lane, lag);
    foreach (stream_lines[i]) begin
      push_read(stream_lines[i]);
    end
    waited = 0;
    while (traffic_pending() && waited < 1500) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (lane0_queue.size() > 0 || lane1_queue.size() > 0) begin
      fail("read beats still waiting in the channel model");
    end
    lagging_lane = -1;
    check_lag(lag);
    register_read(REG_STATUS, status);
    register_read(REG_TAG_MISMATCH, mismatches);
    if (status[ahead] == 1'b0) begin
      if (status[lane] == 1'b1) begin
        fail($sformatf("STATUS %h: the lagging lane overflowed and the lane ahead did not", status));
      end
      if (loss_required) begin
        fail($sformatf("no overflow flag with lane %0d %0.1f ns behind", lane, lag));
      end
      if (traffic_pending()) begin
        fail("reads left incomplete with no overflow flag");
      end
      $display("lane %0d behind by %0.3f ns: no beat lost", lane, lag_most);
      check_counters();
    end else begin
      if (!traffic_pending()) begin
        fail($sformatf("every read completed although lane %0d lost a beat", ahead));
      end
      if (mismatches == 0) begin
        fail("no pair mismatched after the lost beat");
      end
      $display("lane %0d behind by %0.3f ns: STATUS %h, %0d pairs mismatched, %0d reads left", lane, lag_most, status, mismatches, reference.expected.size());

      phase_name = "reset after lane lag";
      assert_core_reset();
      cycles(10);
      release_core_reset();
      wait_ready();
      set_meta_base(META_BASE);
      register_read(REG_STATUS, status);
      if (status[4:0] != 5'b11100) begin
        fail($sformatf("STATUS reads %h after the core reset", status));
      end
    end
    read_jitter = jitter;
  endtask

  task automatic test_lane_errors();
    logic [7:0] tag;
    watchdog_cycles = 60000;
    read_latency = 80;
    read_jitter = 40;
    for (int k = 0; k < 5; k++) begin
      hot_entries.push_back(entry_at('h1400 + 64 * (k % 2) + k));
    end
    start_block(META_BASE);

    phase_name = "traffic";
    random_traffic(300, 40);
    wait_idle();

    phase_name = "unknown tags";
    for (int i = 0; i < 5; i++) begin
      tag = 8'(stimulus_random.next());
      inject_beat(0, tag);
      inject_beat(1, tag);
      cycles(stimulus_random.between(0, 3));
    end
    unknown_tag_sent = unknown_tag_sent + 5;
    cycles(60);

    phase_name = "tag mismatch";
    for (int i = 0; i < 4; i++) begin
      tag = 8'(stimulus_random.next());
      inject_beat(0, tag);
      inject_beat(1, tag ^ 8'(1 << i));
      cycles(stimulus_random.between(0, 3));
    end
    tag_mismatch_sent = tag_mismatch_sent + 4;
    cycles(60);
    check_counters();

    phase_name = "traffic after errors";
    random_traffic(200, 40);
    wait_idle();

    phase_name = "lane 0 overflow";
    lane_overflow(0);
    random_traffic(200, 40);
    wait_idle();

    phase_name = "lane 1 overflow";
    lane_overflow(1);
    random_traffic(200, 40);
    wait_idle();

    // The lanes run at the lag that the FIFOs absorb, then past it. A FIFO holds 8 beats, so a continuous
    // stream must lose beats at 10 ns. Captures on core_clk edges cross both pointer synchronizers a cycle
    // late, which is the worst case of the crossing: at 3 ns they lose a beat, so 3 ns lies past the lag.
    lane_lag_stream(1, 2.0, 0.40, entry_at('h1480));
    lane_lag_stream(0, 2.0, 0.40, entry_at('h1488));
    lane_lag_stream(1, 2.0, 0.05, entry_at('h1490));
    lane_lag_stream(0, 2.0, 0.05, entry_at('h1498));
    lane_lag_stream(1, 2.0, 1.0 - rx_window, entry_at('h14C0));
    lane_lag_stream(0, 2.0, 1.0 - rx_window, entry_at('h14C8));
    lane_lag_beyond(1, 3.0, 1'b0, 1.0 - rx_window, entry_at('h14D0));
    lane_lag_beyond(0, 3.0, 1'b0, 1.0 - rx_window, entry_at('h14D8));
    lane_lag_beyond(1, 5.0, 1'b0, 0.40, entry_at('h14A0));
    lane_lag_beyond(0, 5.0, 1'b0, 0.40, entry_at('h14A8));
    lane_lag_beyond(1, 10.0, 1'b1, 0.40, entry_at('h14B0));
    lane_lag_beyond(0, 10.0, 1'b1, 0.40, entry_at('h14B8));
    finish_run();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] prefetches;
    entry_t entry;
    watchdog_cycles = 40000;
    read_latency = 60;
    read_jitter = 0;

    phase_name = "reset values";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(20);
    cfg_rst_n = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    wait_ready();
    register_expect(REG_ID, BLOCK_ID, "ID");
    register_expect(REG_CTRL, 32'h1, "CTRL");
    register_expect(REG_META_BASE_LO, 32'h0, "META_BASE_LO");
    register_expect(REG_META_BASE_HI, 32'h0, "META_BASE_HI");
    register_expect(REG_STATUS, 32'h1C, "STATUS");
    register_expect(REG_CREDITS, 32'(CREDITS_RESET), "CREDITS");
    for (int a = 'h020; a <= 'h044; a += 4) begin
      register_expect(12'(a), 32'h0, "counter");
    end

    phase_name = "unmapped addresses";
    register_expect(12'h018, 32'h0, "unmapped 018");
    register_expect(12'h01C, 32'h0, "unmapped 01C");
    register_expect(12'h048, 32'h0, "unmapped 048");
    register_expect(12'hFFC, 32'h0, "unmapped FFC");
    register_write(12'h018, 32'hFFFF_FFFF);
    register_write(12'h048, 32'hFFFF_FFFF, 4'hF, 1);
    register_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 2);
    register_expect(12'h018, 32'h0, "unmapped 018");
    register_expect(12'hFFC, 32'h0, "unmapped FFC");
    register_expect(REG_CTRL, 32'h1, "CTRL");
    register_expect(REG_META_BASE_LO, 32'h0, "META_BASE_LO");

    phase_name = "read-only registers";
    register_write(REG_ID, 32'h0);
    register_write(REG_CREDITS, 32'h0);
    register_write(REG_READS, 32'h1234);
    register_write(REG_STATUS, 32'h1C);
    register_expect(REG_ID, BLOCK_ID, "ID");
    register_expect(REG_CREDITS, 32'(CREDITS_RESET), "CREDITS");
    register_expect(REG_READS, 32'h0, "READS");
    register_expect(REG_STATUS, 32'h1C, "STATUS");

    phase_name = "byte enables";
    register_write(REG_META_BASE_LO, 32'hA5C3_5A3C, 4'b0101, 1);
    register_expect(REG_META_BASE_LO, 32'h00C3_003C, "META_BASE_LO");
    register_write(REG_META_BASE_LO, 32'h1F00_0000, 4'b1000, 2);
    register_expect(REG_META_BASE_LO, 32'h1FC3_003C, "META_BASE_LO");
    register_write(REG_META_BASE_HI, 32'hFFFF_FFFF, 4'b0011);
    register_expect(REG_META_BASE_HI, 32'h0000_03FF, "META_BASE_HI");
    register_write(REG_META_BASE_HI, 32'h0000_0000, 4'b0010, 1);
    register_expect(REG_META_BASE_HI, 32'h0000_00FF, "META_BASE_HI");
    register_write(REG_META_BASE_HI, 32'h0000_0100, 4'b0010, 2);
    register_expect(REG_META_BASE_HI, 32'h0000_01FF, "META_BASE_HI");
    register_write(REG_CTRL, 32'hFFFF_FFFE, 4'b1110);
    register_expect(REG_CTRL, 32'h1, "CTRL");
    register_write(REG_CTRL, 32'h0, 4'b0001);
    register_expect(REG_CTRL, 32'h0, "CTRL");
    meta_base = {10'h1FF, 32'h1FC3_003C};

    // the fills of this traffic show the base that the byte enables built
    phase_name = "counters, prefetch off";
    entry = entry_at('h1500);
    push_read(line_of(entry, 100));
    wait_idle();
    push_read(line_of(entry, 101));
    wait_idle();
    push_write(line_of(entry, 101), 2'd2);
    wait_idle();
    push_read(line_of(entry, 101));
    wait_idle();
    register_expect(REG_HITS, 32'd3, "HITS");
    register_expect(REG_MISSES, 32'd1, "MISSES");
    register_expect(REG_PREFETCHES, 32'd0, "PREFETCHES");
    check_counters();
    if (fills_seen != 1) begin
      fail($sformatf("%0d fills for one missed entry", fills_seen));
    end

    phase_name = "counters, prefetch on";
    register_write(REG_CTRL, 32'h1);
    set_meta_base(META_BASE);
    entry = entry_at('h1510);
    push_read(line_of(entry, 5));
    wait_idle();
    register_read(REG_PREFETCHES, prefetches);
    if (prefetches != 32'd2) begin
      fail($sformatf("%0d prefetches after the first use of an entry, two expected", prefetches));
    end
    register_read(REG_HITS, hits);
    register_read(REG_MISSES, misses);

    // the prefetched entry's first use asks again, and only the entry above the pair is new
    push_read(line_of(entry + 33'd1, 5));
    wait_idle();
    register_expect(REG_HITS, hits + 32'd1, "HITS");
    register_expect(REG_MISSES, misses, "MISSES");
    register_expect(REG_PREFETCHES, 32'd3, "PREFETCHES");
    check_counters();

    phase_name = "status write one to clear";
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h1C, "STATUS");
    register_expect(REG_CREDITS, 32'(CREDITS_RESET), "CREDITS");

    phase_name = "overlapped writes";
    overlapped_write(REG_META_BASE_LO, 32'h1357_9BDF, REG_META_BASE_HI, 32'h0000_02A5);
    meta_base = {10'h2A5, 32'h1357_9BDF};
    finish_run();
  endtask

  initial begin : main
    wait (configured);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "scatter": test_scatter();
      "evict": test_evict();
      "directed": test_directed();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "rx_phase": test_rx_phase();
      "lane_errors": test_lane_errors();
      "registers": test_registers();
      "reorder_depth": test_reorder_depth();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end
endmodule
