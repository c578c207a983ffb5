// ============================================================================
// ewc_pkg.sv: channel-wide constants
// ============================================================================

package ewc_pkg;

  // Sizes
  localparam int PROFILE_ENGINES   = 3;
  localparam int GROUPS_PER_ROW    = 256;
  localparam int PIXELS_PER_GROUP  = 4;
  localparam int RECORD_FIFO_DEPTH = 16;

  // Map field
  localparam logic [11:0] NO_EDGE_FIELD = 12'h040;

  // Register reset values
  localparam logic [7:0]  GREY_THRESHOLD_RESET      = 8'd128;
  localparam logic [7:0]  MAGNITUDE_THRESHOLD_RESET = 8'd32;
  localparam logic [13:0] LIMIT_MIN_RESET           = 14'd0;
  localparam logic [13:0] LIMIT_MAX_RESET           = 14'h3fff;
  localparam logic [9:0]  COLUMN_FIRST_RESET        = 10'd0;
  localparam logic [9:0]  COLUMN_LAST_RESET         = 10'h3ff;

endpackage
