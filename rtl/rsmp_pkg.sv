// RSMP shared constants
`ifndef RSMP_LANES
`define RSMP_LANES 4
`endif

package rsmp_pkg;

  // Build-time lane count: 2, 3 or 4
  localparam int LANES = `RSMP_LANES;

  // Column contexts per pass-2 lane
  localparam int CONTEXTS = (32 + LANES - 1) / LANES;

  // Sample and position formats
  localparam int SAMPLE_W = 48;
  localparam int COMP_W = 12;
  localparam int POS_W = 32;
  localparam int EDGE_W = 24;
  localparam int SUM_W = 36;
  localparam int RECIP_W = 18;
  localparam int SHIFT_W = 5;

  // Position word flags
  localparam int POS_FIRST = 24;
  localparam int POS_LAST = 25;
  localparam int POS_EOF = 26;
  localparam int POS_SEGEND = 27;
  localparam int POS_EMPTY = 28;
  localparam int POS_START = 29;

  // Frame-store word address fields
  localparam int FS_ADDR_W = 22;
  localparam int FS_WORD_W = 192;

  // Modes in force
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_BYPASS = 2'd1;
  localparam logic [1:0] MODE_RESAMPLE = 2'd2;

  localparam int SRT_LATENCY = 7;
  localparam int NORM_LATENCY = 3;

endpackage
