package mcr_pkg;

  // register offsets, byte addresses
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_FRAME_SIZE      = 12'h008;
  localparam logic [11:0] REG_COMMAND         = 12'h00C;
  localparam logic [11:0] REG_STATUS          = 12'h010;
  localparam logic [11:0] REG_UNTRACKED_COUNT = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h018;
  localparam logic [11:0] REG_FIT_STATUS      = 12'h01C;
  localparam logic [11:0] REG_RESP_SCALE      = 12'h020;
  localparam logic [11:0] REG_DET_THRESHOLD   = 12'h024;
  localparam logic [11:0] REG_ROADMAP_BASE    = 12'h028;
  localparam logic [11:0] REG_ROADMAP_PHASE   = 12'h02C;
  localparam logic [11:0] REG_ROADMAP_ROW     = 12'h030;
  localparam logic [11:0] REG_WINDOW_BASE     = 12'h040;
  localparam logic [11:0] REG_TEMPLATE_BASE   = 12'h080;
  localparam logic [11:0] REG_RESULT_BASE     = 12'h0A0;
  localparam logic [11:0] REG_PHASE_BASE      = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D43_5230;

  // status bits
  localparam int STATUS_UNTRACKED    = 0;
  localparam int STATUS_FALLBACK     = 1;
  localparam int STATUS_UNCHANGED    = 2;
  localparam int STATUS_WARP_RANGE   = 3;
  localparam int STATUS_WARP_REGION  = 4;
  localparam int STATUS_READ_ERROR   = 5;
  localparam int STATUS_FIFO_OVERRUN = 6;
  localparam int STATUS_PEAK_EDGE    = 7;
  localparam int STATUS_BITS         = 8;

  // frame and search geometry
  localparam int MAX_WIDTH       = 1024;
  localparam int MAX_HEIGHT      = 1024;
  localparam int WINDOWS         = 8;
  localparam int WINDOW_SIZE     = 80;
  localparam int TEMPLATE_SIZE   = 32;
  localparam int SEARCH_RANGE    = 48;
  localparam int PHASE_BINS      = 16;

  // affine coefficients, two's complement with 14 fraction bits
  localparam int COEF_FRACTION   = 14;
  localparam int LINEAR_WIDTH    = 18;
  localparam int OFFSET_WIDTH    = 26;
  localparam int ENTRY_WIDTH     = 4 * LINEAR_WIDTH + 2 * OFFSET_WIDTH + 1;

endpackage
