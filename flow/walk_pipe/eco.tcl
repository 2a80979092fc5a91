# ============================================================================
# eco.tcl : walk_pipe timing repair and changes on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 5_route
set stage 6_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/repair.tcl
set_propagated_clock [all_clocks]

set hold_options {}
run_hook finish_eco
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Hold keeps the margin of the earlier stages, shift paths included
set setup_margin    0.0
set hold_margin     0.1
set hold_test_steps {scan_en free}

source $::env(FLOW_DIR)/common/eco.tcl

save_stage $stage
