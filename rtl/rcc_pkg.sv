// ============================================================================
// rcc_pkg.sv : shared sizes and field positions
// ============================================================================
package rcc_pkg;

  // Hold window
  localparam int WINDOW_DEPTH = 8;
  localparam int MAX_SPAN     = 4 * (WINDOW_DEPTH - 1) - 2;

  // Ticks from the largest hi_eff to LAT_MIN: every word that four full
  // windows can hold drains through one bank before the fetch reads its slot
  localparam int LATENCY_GUARD = (4 * WINDOW_DEPTH + 12) / 3;

  // Bunch and slot counters
  localparam int BUNCH_W = 12;
  localparam int SLOT_W  = 10;
  localparam int FINE_W  = 8;
  localparam int TOT_W   = 7;
  localparam int ANODE_W = 6;
  localparam int TAG_W   = 9;

  // Corrected hit from a pipe: {anode, bunch, fine, tot}
  localparam int HIT_W = ANODE_W + BUNCH_W + FINE_W + TOT_W;

  // Released hit from a filter: {slot, anode, fine, tot, tag}
  localparam int REL_W = SLOT_W + ANODE_W + FINE_W + TOT_W + TAG_W;

  // Register limits
  localparam int ORBIT_MIN   = 1040;
  localparam int LATENCY_MAX = 1000;

endpackage
