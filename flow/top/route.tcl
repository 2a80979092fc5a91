# ============================================================================
# route.tcl : rcc_top detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 5_1_grt
set stage 5_route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/repair.tcl
set_propagated_clock [all_clocks]

run_hook top_route
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The global routes saved with the database guide the detailed router
set_routing_layers -signal $routing_layers
source $::env(FLOW_DIR)/common/detailed_route.tcl

save_stage $stage
