module mcfe_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_req_toggle,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  input  logic        rd_req_toggle,
  input  logic [11:0] rd_addr,
  output logic        wr_ack_toggle,
  output logic        rd_ack_toggle,
  output logic [31:0] rd_data,
  output logic        core_in_reset,

  output logic [41:0] meta_base,
  output logic        prefetch_en,

  input  logic        overflow_toggle0,
  input  logic        overflow_toggle1,
  input  logic        lane_released0,
  input  logic        lane_released1,
  input  logic        port_open,
  input  logic [4:0]  credits,

  input  logic        ev_read,
  input  logic        ev_write,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_fill,
  input  logic        ev_writeback,
  input  logic        ev_prefetch,
  input  logic        ev_tag_mismatch,
  input  logic        ev_unknown_tag,
  input  logic        ev_rsp_beat
);

  localparam logic [31:0] BLOCK_ID = 32'h4D434645;
  localparam int COUNTERS = 10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_META_BASE_LO = 10'h002;
  localparam logic [9:0] WORD_META_BASE_HI = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_CREDITS = 10'h005;
  localparam logic [9:0] WORD_COUNTERS = 10'h008;

  logic                reset_hold;
  logic                write_seen;
  logic                write_new;
  logic                write_go;
  logic [9:0]          write_word;
  logic [31:0]         write_value;
  logic [3:0]          write_strobe;
  logic                read_seen;
  logic                read_new;
  logic                read_go;
  logic [9:0]          read_word;
  logic [31:0]         read_value;

  logic                write_ctrl;
  logic                write_base_low;
  logic                write_base_high;
  logic                write_status;
  logic [1:0]          overflow;
  logic [1:0]          overflow_previous;
  logic [1:0]          overflow_edge;
  logic [1:0]          overflow_clear;
  logic [1:0]          released;
  logic                open;
  logic [4:0]          credit_count;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];

  // held for two cycles after the reset ends, one full cfg_clk period, so the
  // cfg side always sees it and has cleared its request toggles before the
  // first request is taken here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
      core_in_reset <= reset_hold;
    end
  end

  // request capture
  assign write_new = (wr_req_toggle != write_seen) & !core_in_reset;
  assign read_new = (rd_req_toggle != read_seen) & !core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      write_go <= 1'b0;
      wr_ack_toggle <= 1'b0;
      read_seen <= 1'b0;
      read_go <= 1'b0;
      rd_ack_toggle <= 1'b0;
    end else begin
      write_seen <= write_seen ^ write_new;
      write_go <= write_new;
      wr_ack_toggle <= write_seen;
      read_seen <= read_seen ^ read_new;
      read_go <= read_new;
      rd_ack_toggle <= read_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (write_new) begin
      write_word <= wr_addr[11:2];
      write_value <= wr_data;
      write_strobe <= wr_strb;
    end
    if (read_new) begin
      read_word <= rd_addr[11:2];
    end
  end

  // register writes
  assign write_ctrl = write_go & (write_word == WORD_CTRL);
  assign write_base_low = write_go & (write_word == WORD_META_BASE_LO);
  assign write_base_high = write_go & (write_word == WORD_META_BASE_HI);
  assign write_status = write_go & (write_word == WORD_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_en <= 1'b1;
      meta_base <= '0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        prefetch_en <= write_value[0];
      end
      for (int index = 0; index < 4; index++) begin
        if (write_base_low && write_strobe[index]) begin
          meta_base[8*index +: 8] <= write_value[8*index +: 8];
        end
      end
      if (write_base_high && write_strobe[0]) begin
        meta_base[39:32] <= write_value[7:0];
      end
      if (write_base_high && write_strobe[1]) begin
        meta_base[41:40] <= write_value[9:8];
      end
    end
  end

  // status
  assign overflow_edge = {overflow_toggle1, overflow_toggle0} ^ overflow_previous;
  assign overflow_clear = {2{write_status & write_strobe[0]}} & write_value[1:0];

  always_ff @(posedge clk) begin
    overflow_previous <= {overflow_toggle1, overflow_toggle0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 2'b00;
      released <= 2'b00;
      open <= 1'b0;
      credit_count <= '0;
    end else begin
      overflow <= overflow_edge | (overflow & ~overflow_clear);
      released <= {lane_released1, lane_released0};
      open <= port_open;
      credit_count <= credits;
    end
  end

  // event counters
  assign events = {ev_rsp_beat, ev_unknown_tag, ev_tag_mismatch, ev_prefetch, ev_writeback,
                   ev_fill, ev_miss, ev_hit, ev_write, ev_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= events;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value = {31'd0, prefetch_en};
      WORD_META_BASE_LO: read_value = meta_base[31:0];
      WORD_META_BASE_HI: read_value = {22'd0, meta_base[41:32]};
      WORD_STATUS: read_value = {27'd0, released, open, overflow};
      WORD_CREDITS: read_value = {27'd0, credit_count};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_word == WORD_COUNTERS + 10'(index)) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_go) begin
      rd_data <= read_value;
    end
  end

endmodule
