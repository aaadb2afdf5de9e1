package hsb_pkg;

  // lane size: each slice adds 4 LLRs a cycle
  localparam int COMBINE_SLICES = 4;

  localparam int LANES = 4;
  localparam int LLR_BITS = 8;
  localparam int BEAT_LLRS = 16;
  localparam int BEAT_BITS = BEAT_LLRS * LLR_BITS;
  localparam int TAG_BITS = 13;
  localparam int SLOT_BITS = BEAT_BITS + 2 + TAG_BITS;
  localparam int LINE_BITS = 512;
  localparam int HALF_LINE_BITS = 256;
  localparam int HEADER_BITS = 34;
  localparam int ADDR_BITS = 40;
  localparam int BASE_BITS = 17;
  localparam int DESC_BITS = 12;
  localparam int PAGE_BITS = 12;
  localparam int PAGES = 4096;
  localparam int PAGE_LINES = 32;
  localparam int BLOCK_PAGES = 10;
  localparam int MAX_BLOCK_BEATS = 1584;

  // page manager requests
  localparam int PM_OP_BITS = 3;
  localparam int PM_REQ_BITS = 48;
  localparam int PM_RSP_BITS = 34;
  localparam logic [2:0] PM_ACQUIRE = 3'd1;
  localparam logic [2:0] PM_RESERVE = 3'd2;
  localparam logic [2:0] PM_ALLOC = 3'd3;
  localparam logic [2:0] PM_LINK_READ = 3'd4;
  localparam logic [2:0] PM_LINK_WRITE = 3'd5;
  localparam logic [2:0] PM_RELEASE = 3'd6;

  localparam logic [1:0] RELEASE_STORE = 2'd0;
  localparam logic [1:0] RELEASE_KEEP = 2'd1;
  localparam logic [1:0] RELEASE_CLEAR = 2'd2;

  // descriptor states
  localparam logic [2:0] DESC_EMPTY = 3'd0;
  localparam logic [2:0] DESC_STORED = 3'd1;
  localparam logic [2:0] DESC_NACKED = 3'd2;

  // MAC message types
  localparam logic [3:0] MSG_ACK = 4'd1;
  localparam logic [3:0] MSG_NACK = 4'd2;
  localparam logic [3:0] MSG_PREPARE = 4'd3;

endpackage
