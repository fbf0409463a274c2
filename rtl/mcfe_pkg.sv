package mcfe_pkg;

  // reorder buffer depth, 32 or 64 (the 8-bit sector tag holds six slot bits)
  localparam int ROB_SLOTS = 64;
  localparam int SLOT_BITS = $clog2(ROB_SLOTS);

  // scheduler command slots after reset
  localparam int CREDITS_RESET = 16;

  // address fields of the line index
  localparam int LINE_BITS = 40;
  localparam int ENTRY_BITS = 33;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 27;

  localparam int SECTOR_BITS = 256;
  localparam int LANE_BITS = 128;
  localparam int COMMAND_ADDRESS_BITS = 42;

  // lookup kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PREFETCH = 2'd2;

  // work items towards the trimmer
  localparam logic [1:0] ITEM_READ = 2'd0;
  localparam logic [1:0] ITEM_WRITE = 2'd1;
  localparam logic [1:0] ITEM_FILL = 2'd2;
  localparam logic [1:0] ITEM_WRITEBACK = 2'd3;

endpackage
