# ============================================================================
# eco.tcl : rcc_top timing repair and changes on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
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
run_hook top_eco
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Hold keeps the margin of the earlier stages, in the same test modes, so
# that ends which lost it to the routed wires get it back
set setup_margin    0.0
set hold_margin     0.1
set hold_test_steps {scan_en free test_mode 1}

source $::env(FLOW_DIR)/common/eco.tcl

save_stage $stage
