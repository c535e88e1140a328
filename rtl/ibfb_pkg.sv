// ---------------------------------------------------------------
// ibfb_pkg.sv : shared sizes and register word addresses
// ---------------------------------------------------------------

package ibfb_pkg;

  // Filter size
  localparam int TAPS = 3;

  // Turn structure
  localparam int SLOTS      = 512;
  localparam int SLOT_WIDTH = 9;
  localparam int SLICES     = 16;
  localparam int PHASES     = 8;

  // Data widths
  localparam int SAMPLE_WIDTH   = 14;
  localparam int WEIGHT_WIDTH   = 16;
  localparam int TAP_WIDTH      = 16;
  localparam int COMBINER_WIDTH = 18;
  localparam int FILTER_WIDTH   = 20;
  localparam int STATE_WIDTH    = 32;
  localparam int ERROR_WIDTH    = 33;
  localparam int KICK_WIDTH     = 16;

  // Coefficient field widths
  localparam int PHASE_WIDTH          = 3;
  localparam int HISTORY_OFFSET_WIDTH = 4;
  localparam int NOTCH_OFFSET_WIDTH   = 5;
  localparam int NOTCH_SHIFT_WIDTH    = 4;
  localparam int GAIN_WIDTH           = 16;
  localparam int LIMIT_WIDTH          = 15;

  // History word {valid, B, A}
  localparam int HISTORY_WIDTH = 2 * SAMPLE_WIDTH + 1;

  // Coefficient page word addresses (byte offset / 4)
  localparam logic [7:0] WEIGHT_A_BASE      = 8'h00;
  localparam logic [7:0] WEIGHT_B_BASE      = 8'h10;
  localparam logic [7:0] SLICE_CONTROL_BASE = 8'h20;
  localparam logic [7:0] TAP_BASE           = 8'h40;
  localparam logic [7:0] NOTCH_SHIFT_WORD   = 8'h80;
  localparam logic [7:0] GAIN_WORD          = 8'h81;
  localparam logic [7:0] LIMIT_WORD         = 8'h82;

endpackage
