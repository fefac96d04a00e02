package llc_pkg;

  // Geometry
  localparam int WAYS = 16;
  localparam int WAY_W = 4;
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int TAG_W = 27;
  localparam int ADDR_W = 40;
  localparam int PTAG_W = 16;
  localparam int ENTRY_W = 32;
  localparam int BEAT_W = 256;
  localparam int BE_W = 32;
  localparam int PAIRS = 8;
  localparam int DATA_MACROS = 16;
  localparam int TAG_MACROS = 2;

  // Request fields
  localparam int PC_W = 10;
  localparam int OP_W = 4;
  localparam int SRC_W = 6;
  localparam int ID_W = 20;
  localparam int KIND_W = 3;
  localparam int QID_W = 6;
  localparam int QRSP_W = 12;

  // Queues and credits
  localparam int QUEUE_DEPTH = 8;
  localparam int TRACKERS = 8;
  localparam int TRACKER_W = 3;
  localparam int RSP_CREDITS = 16;
  localparam int QRY_CREDITS = 8;
  localparam int WBUF_LINES = 4;
  localparam int SWEEP_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 4096;

  // Predictor
  localparam int LPT_ROWS = 64;
  localparam int RHT_SETS = 16;
  localparam int RHT_WAYS = 8;
  localparam int RHT_ENTRY_W = 46;
  localparam int PRED_QUEUE = 4;

  // Scan ports
  localparam int BANK_SCAN = 16;
  localparam int CTRL_SCAN = 10;
  localparam int TOP_CLK_SCAN = 14;
  localparam int TOP_CFG_SCAN = 2;
  localparam int TOP_SCAN_PORTS = BANKS * BANK_SCAN + CTRL_SCAN + TOP_CLK_SCAN + TOP_CFG_SCAN;

  // BIST
  localparam int BANK_MACROS = DATA_MACROS + TAG_MACROS;
  localparam int CTRL_MACROS = 5;
  localparam int ALL_MACROS = BANKS * BANK_MACROS + CTRL_MACROS;

  // Request opcodes
  localparam logic [OP_W-1:0] OP_READ = 4'd0;
  localparam logic [OP_W-1:0] OP_WRITE = 4'd1;
  localparam logic [OP_W-1:0] OP_FILL = 4'd2;
  localparam logic [OP_W-1:0] OP_FILL_DATA = 4'd3;

  // Response kinds
  localparam logic [KIND_W-1:0] RSP_DATA = 3'd0;
  localparam logic [KIND_W-1:0] RSP_READ_MISS = 3'd1;
  localparam logic [KIND_W-1:0] RSP_WRITE_ACK = 3'd2;
  localparam logic [KIND_W-1:0] RSP_WRITE_MISS = 3'd3;
  localparam logic [KIND_W-1:0] RSP_FILL_READY = 3'd4;
  localparam logic [KIND_W-1:0] RSP_WB_HEADER = 3'd5;
  localparam logic [KIND_W-1:0] RSP_WB_DATA = 3'd6;
  localparam logic [KIND_W-1:0] RSP_RETRY = 3'd7;

  // Query kinds, out and back
  localparam logic [1:0] QRY_PRESENCE = 2'd0;
  localparam logic [1:0] QRY_INVALIDATE = 2'd1;
  localparam logic [1:0] QRY_INVALIDATE_REPEAT = 2'd2;
  localparam logic [1:0] QRSP_PRESENCE = 2'd0;
  localparam logic [1:0] QRSP_INVALIDATE_ACK = 2'd1;

  // Bank commands
  localparam logic [2:0] CMD_READ = 3'd0;
  localparam logic [2:0] CMD_WRITE = 3'd1;
  localparam logic [2:0] CMD_SEARCH = 3'd2;
  localparam logic [2:0] CMD_FINISH = 3'd3;
  localparam logic [2:0] CMD_COMMIT = 3'd4;
  localparam logic [2:0] CMD_RETRY = 3'd5;

  // Tag entry: {parity, epb, dirty, state[1:0], tag[26:0]}
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_VALID = 2'd1;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h000C;
  localparam logic [15:0] REG_MBIST_FAIL0 = 16'h0010;
  localparam logic [15:0] REG_MBIST_FAIL1 = 16'h0014;
  localparam logic [15:0] REG_MBIST_FAIL2 = 16'h0018;
  localparam logic [15:0] REG_PRED_DROPS = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_4301;

endpackage
