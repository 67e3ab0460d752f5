// Shared sizes and field positions of the segment matcher.
package ssm_pkg;

  // SIZES
  localparam int WINDOW = 12;                 // window positions, 12 to 24, even
  localparam int SUPERLAYERS = 4;
  localparam int LANES = 2;
  localparam int HITS_PER_STREAM = 4;

  // A function rather than an array parameter, which Icarus does not take
  function automatic int sl_size(int superlayer);
    case (superlayer)
      0: return 160;
      1: return 192;
      2: return 224;
      default: return 256;
    endcase
  endfunction

  // DATAPATH WIDTHS
  localparam int PHI_BITS = 14;
  localparam int FRAC_BITS = 6;
  localparam int RESIDUAL_BITS = 11;          // signed, 1/64 position
  localparam int OFFSET_BITS = 13;
  localparam int SCALE_BITS = 13;
  localparam int Z_BITS = 10;

  // TRACK WORD
  localparam int TRK_KIND = 31;
  localparam int TRK_TAG_MSB = 30;
  localparam int TRK_TAG_LSB = 27;
  localparam int TRK_ID_MSB = 26;
  localparam int TRK_ID_LSB = 23;
  localparam int TRK_CURV_MSB = 22;
  localparam int TRK_CURV_LSB = 15;
  localparam int TRK_PHI_MSB = 13;

  // CONFIGURATION WORD
  localparam int CFG_COMMAND = 30;
  localparam int CFG_OPCODE_MSB = 29;
  localparam int CFG_OPCODE_LSB = 27;
  localparam int CFG_TABLE_MSB = 26;
  localparam int CFG_TABLE_LSB = 24;
  localparam int CFG_LANE = 23;
  localparam int CFG_HALF = 22;

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_RAW_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_STATUS_READ = 3'd3;
  localparam logic [2:0] OP_STATUS_CLEAR = 3'd4;

  // STATUS COUNTERS
  localparam int COUNTERS = 6;
  localparam int CNT_CORRECTED = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_FRAME_ERRORS = 2;
  localparam int CNT_DROPPED_HITS = 3;
  localparam int CNT_PROTOCOL_ERRORS = 4;
  localparam int CNT_DROPPED_WRITES = 5;

endpackage
