# ============================================================================
# finish.tcl : walk_pipe fill cells, final checks and final files
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 6_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set_propagated_clock [all_clocks]

run_hook finish_final

source $::env(FLOW_DIR)/common/fill.tcl
if {$markers > 0 || $antennas > 0} {
  error "final: $markers router markers and $antennas antenna violations"
}
source $::env(FLOW_DIR)/common/final.tcl
