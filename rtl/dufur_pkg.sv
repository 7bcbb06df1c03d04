// ============================================================================
// dufur_pkg.sv
// Shared sizes and the frame context of the datapath
// ============================================================================

package dufur_pkg;

  // Frame and tone sizes
  localparam int FRAME_SAMPLES = 32;
  localparam int BRANCHES      = 32;
  localparam int BINS          = 17;
  localparam int TONES         = 8;
  localparam int CYCLES_MAC    = 96;

  // Word widths at the unit boundaries
  localparam int SAMPLE_WIDTH  = 14;
  localparam int COEF_WIDTH    = 16;
  localparam int BRANCH_WIDTH  = 18;
  localparam int BIN_WIDTH     = 20;
  localparam int PHASE_WIDTH   = 48;
  localparam int BIN_INDEX_WIDTH = 5;

  // Reset values of the gain registers
  localparam logic [15:0] LOOP_GAIN_RESET   = 16'h0021;
  localparam logic [15:0] CANCEL_GAIN_RESET = 16'h0043;

  // History fill after a capture start, in frames, is 3 x LANES

  // Frame context, latched when the channelizer starts a frame
  typedef struct packed {
    logic [15:0]                        number;
    logic [TONES-1:0]                   mask;
    logic [TONES-1:0][BIN_INDEX_WIDTH-1:0] bin;
  } frame_ctx_t;

endpackage
