package bfw_pkg;

  // Sizing
  localparam int MAC_LANES = 2;

  // Scan chains per level
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int VECTOR_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + VECTOR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Problem size
  localparam int PORTS = 32;
  localparam int UE_LAYERS = 16;
  localparam int MAX_LAYERS = 8;
  localparam int SUBBANDS = 18;
  localparam int SLICES = 4;
  localparam int JOBS = 18;
  localparam int ROWS = 40;
  localparam int REG_ROWS = 8;

  // Field widths
  localparam int BEAT_W = 128;
  localparam int ELEM_W = 32;
  localparam int MANT_W = 16;
  localparam int SUBBAND_W = 5;
  localparam int LAYER_W = 4;
  localparam int WORD_W = 3;
  localparam int N_W = 4;
  localparam int JOB_W = 5;
  localparam int SLICE_W = 2;
  localparam int STAMP_W = 16;
  localparam int TAG_W = SUBBAND_W + LAYER_W + WORD_W;
  localparam int GRP_W = 64;
  localparam int CFG_INDEX_W = 6;
  localparam int CFG_VALUE_W = 16;
  localparam int HEADER_W = 12;
  localparam int EXP_W = 8;

  // Group word types
  localparam logic [3:0] GRP_DECISION = 4'h1;
  localparam logic [3:0] GRP_CFG_HEADER = 4'h2;
  localparam logic [3:0] GRP_CFG_PAYLOAD = 4'h3;

  // Table index map
  localparam int CFG_LAMBDA_BASE = 0;
  localparam int CFG_POWER_BASE = 16;
  localparam int CFG_PA_BASE = 32;

  // Feed and return lengths in beats
  localparam int FEED_BEATS = 82;
  localparam int RET_BEATS = 65;
  localparam int WGT_BEATS = 64;

endpackage
