# ============================================================================
# eco.tcl : walk_pipe timing repair and changes on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
set eco_hook finish_eco

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Hold keeps the margin of the earlier stages, shift paths included
set setup_margin    0.0
set hold_margin     0.1
set hold_test_steps {scan_en free}

source $::env(FLOW_DIR)/common/eco.tcl
