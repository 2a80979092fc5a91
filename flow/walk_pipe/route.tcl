# ============================================================================
# route.tcl : walk_pipe global and detailed routing, antenna repair
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 4_cts
set stage 5_route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/repair.tcl
set_propagated_clock [all_clocks]

run_hook finish_route
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------
# A third of each layer's capacity is held back for the detailed router,
# which then finishes quickly on the cells' own track grid
set layer_adjustments [list $routing_layers 0.3]

# The same hold margin as behind the tree, shift paths included
set hold_margin     0.1
set hold_test_steps {scan_en free}
set load_margins    {}

source $::env(FLOW_DIR)/common/global_route.tcl

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/detailed_route.tcl

save_stage $stage
