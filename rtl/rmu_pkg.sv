package rmu_pkg;

  // combine buffer
  localparam int COMBINE_ENTRIES = 2;
  localparam int MERGE_COUNT_WIDTH = 5;
  localparam int MERGE_LIMIT = 32;
  localparam int WINDOW_WIDTH = 8;
  localparam int WINDOW_RESET = 16;

  // AXI
  localparam int ADDR_WIDTH = 48;
  localparam int DATA_WIDTH = 512;
  localparam int STRB_WIDTH = 64;
  localparam int ID_WIDTH = 5;
  localparam int ID_COUNT = 32;
  localparam int LINE_WIDTH = 42;
  localparam int LINE_OFFSET_WIDTH = 6;

  // ordering and live limit
  localparam int SEQ_WIDTH = 10;
  localparam int LIVE_WIDTH = 11;
  localparam int LIVE_LIMIT = 1024;

  // slices and tags
  localparam int SLICES = 8;
  localparam int SLICE_WIDTH = 3;
  localparam int SLICE_TAGS = 128;
  localparam int TAG_WIDTH = 7;
  localparam int LINK_TAG_WIDTH = 10;

  // link words
  localparam int HEADER_WIDTH = 64;
  localparam int MASK_WIDTH = 64;
  localparam int LINK_WORD_WIDTH = 640;
  localparam int LREQ_CREDIT_WIDTH = 8;
  localparam int RSP_BUFFER_DEPTH = 8;
  localparam int CREDIT_START_DELAY = 32;

  // request header fields
  localparam int HDR_TAG_LSB = 0;
  localparam int HDR_LINE_LSB = 10;
  localparam int HDR_OPCODE_LSB = 52;
  localparam int HDR_ATOMIC_LSB = 54;
  localparam int HDR_COMPARE_UPPER = 60;

  // response header fields
  localparam int HDR_STATUS_LSB = 10;

  // link opcodes
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_ATOMIC = 2'd2;

  // request kinds from steering to a slice
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ATOMIC = 2'd2;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
