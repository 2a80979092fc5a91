# ============================================================================
# finish.tcl : rcc_top fill cells, final checks and final files
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 6_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set_propagated_clock [all_clocks]

run_hook top_final

# The router's markers and the antenna count are recorded for the sign-off
# run, which judges them
source $::env(FLOW_DIR)/common/fill.tcl
source $::env(FLOW_DIR)/common/final.tcl
