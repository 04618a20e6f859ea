// ============================================================================
// tlpchk_pkg.sv
// Shared sizes of the checker
// ============================================================================

package tlpchk_pkg;

  // Flit sizes and lanes
  localparam int LANES         = 4;
  localparam int FLIT_DWS      = 64;
  localparam int TLP_DWS       = 59;
  localparam int SEQ_BITS      = 3;
  localparam int LANE_BITS     = 3;
  localparam int FLITS         = 1 << SEQ_BITS;

  // Beats: beat 1 carries TLP DWs 32 to 58 in its slots 0 to 26
  localparam int BEAT_DWS      = 32;
  localparam int BEAT1_DWS     = TLP_DWS - BEAT_DWS;

  // The lanes read record DWs 0 to 8 only (prefixes, header base, OHC-A), so
  // a record reaches at most eight DWs into the next beat
  localparam int KEPT_DWS      = 9;
  localparam int LOOK_DWS      = KEPT_DWS - 1;
  localparam int VIEW_DWS      = BEAT_DWS + LOOK_DWS;

  // Front and egress entries
  localparam int WINDOW_BEATS  = 6;
  localparam int CAPTURE_BEATS = 7;

  // Hold buffer
  localparam int HOLD_FLITS    = 64;
  localparam int HOLD_BITS     = $clog2(HOLD_FLITS);

  // Drop queue of the header log
  localparam int DROP_DEPTH    = 24;
  localparam int DROP_BITS     = $clog2(DROP_DEPTH + 1);

endpackage
