package sag_pkg;

  // sizing
  localparam int TRACKERS_PER_BANK = 32;
  localparam int RESERVED_PER_BANK = 2;
  localparam int NORMAL_PER_BANK   = TRACKERS_PER_BANK - RESERVED_PER_BANK;
  localparam int NUM_BANKS         = 4;
  localparam int NUM_CORES         = 128;
  localparam int RETRY_ENTRIES     = 32;

  // identifiers
  localparam int CORE_W    = 7;
  localparam int LOCAL_W   = 5;
  localparam int BANK_W    = 2;
  localparam int TRACKER_W = BANK_W + LOCAL_W;
  localparam int COUNT_W   = 8;
  localparam int TAG_W     = 12;
  localparam int HEADER_W  = 61;
  localparam int NACKCNT_W = 8;
  localparam int ATTEMPT_W = 5;

  // port widths
  localparam int RSP_FLIT_W  = 64;
  localparam int DAT_HDR_W   = 32;
  localparam int LINE_BEAT_W = 256;
  localparam int SNP_FLIT_W  = 80;
  localparam int ALLOC_W     = 88;
  localparam int CPL_HDR_W   = 32;

  // credits
  localparam int RSP_CREDITS  = 8;
  localparam int DAT_CREDITS  = 8;
  localparam int CREDIT_CNT_W = 4;

  // scan
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 4;
  localparam int SCAN_CHAINS      = NUM_BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // nack mask macros
  localparam int MASK_MACROS   = 3;
  localparam int MASK_MACRO_W  = 46;

  // response kinds on rsp_flit[15:14]
  localparam logic [1:0] RSP_ACK      = 2'd0;
  localparam logic [1:0] RSP_ACK_DATA = 2'd1;
  localparam logic [1:0] RSP_NACK     = 2'd2;

  // completion status on cpl_header[20:19]
  localparam logic [1:0] CPL_DONE      = 2'd0;
  localparam logic [1:0] CPL_DONE_DATA = 2'd1;
  localparam logic [1:0] CPL_MOVED     = 2'd2;

  // pick reply kinds from a bank
  localparam logic [1:0] REPLY_DROP    = 2'd0;
  localparam logic [1:0] REPLY_REISSUE = 2'd1;
  localparam logic [1:0] REPLY_REARM   = 2'd2;
  localparam logic [1:0] REPLY_MOVE    = 2'd3;

  // register map, byte offsets on haddr[7:0]
  localparam logic [7:0] CSR_ID        = 8'h00;
  localparam logic [7:0] CSR_THRESHOLD = 8'h04;
  localparam logic [7:0] CSR_BACKOFF   = 8'h08;
  localparam logic [7:0] CSR_STATUS    = 8'h0C;
  localparam logic [7:0] CSR_CPL_CNT   = 8'h10;
  localparam logic [7:0] CSR_NACK_CNT  = 8'h14;
  localparam logic [7:0] CSR_SNP_CNT   = 8'h18;
  localparam logic [7:0] CSR_MOVE_CNT  = 8'h1C;
  localparam logic [7:0] CSR_ESC_CNT   = 8'h20;
  localparam logic [7:0] CSR_ERR_CNT   = 8'h24;

  localparam logic [31:0] CSR_ID_VALUE      = 32'h5A47_00A0;
  localparam logic [7:0]  THRESHOLD_DEFAULT = 8'd4;
  localparam logic [7:0]  BACKOFF_DEFAULT   = 8'd16;

endpackage
