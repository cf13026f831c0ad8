// ============================================================================
// jbc_pkg.sv
// Common sizes and phase codes
// ============================================================================

package jbc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES          = 8;
  localparam int SLOTS          = 7;
  localparam int POSITIONS      = 5;
  localparam int SPATIAL_STEPS  = 180;
  localparam int TEMPORAL_STEPS = 160;
  localparam int OUTPUT_STEPS   = 8;
  localparam int FIFO_DEPTH     = 16;

  // --------------------------------------------------------------------------
  // Phase kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_SPATIAL  = 2'd0;
  localparam logic [1:0] KIND_TEMPORAL = 2'd1;
  localparam logic [1:0] KIND_OUTPUT   = 2'd2;

  // --------------------------------------------------------------------------
  // Feature bank layout
  // --------------------------------------------------------------------------

  localparam logic [7:0] TEMPORAL_BASE = 8'd80;

endpackage
