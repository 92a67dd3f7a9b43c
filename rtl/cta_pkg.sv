package cta_pkg;

  // sizing
  localparam int IFT_DEPTH = 32;
  localparam int CT_ENTRIES = IFT_DEPTH / 8;
  localparam int SAF_ENTRIES = IFT_DEPTH - CT_ENTRIES;

  // merge buffer shares
  localparam int MERGE_CELLS = 128;
  localparam int CT_CELLS = 96;
  localparam int SAF_CELLS = MERGE_CELLS - CT_CELLS;

  // credit loops
  localparam int CELL_CREDITS = 4;
  localparam int EG_CREDITS = 8;
  localparam int DESC_QUEUE_DEPTH = 64;

  // rate units of 25 Gb/s
  localparam int RATE_LIMIT = 19;

  // decision reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_SPEED = 3'd1;
  localparam logic [2:0] REASON_QUEUED = 3'd2;
  localparam logic [2:0] REASON_THRESHOLD = 3'd3;
  localparam logic [2:0] REASON_HELD = 3'd4;
  localparam logic [2:0] REASON_MERGE = 3'd5;
  localparam logic [2:0] REASON_RATE = 3'd6;
  localparam logic [2:0] REASON_DISABLED = 3'd7;

endpackage
