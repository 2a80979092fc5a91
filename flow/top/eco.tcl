# ============================================================================
# eco.tcl : rcc_top timing repair and changes on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
set eco_hook top_eco

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Hold keeps the margin of the earlier stages, in the same test modes, so
# that ends which lost it to the routed wires get it back
set setup_margin    0.0
set hold_margin     0.1
set hold_test_steps {scan_en free test_mode 1}

source $::env(FLOW_DIR)/common/eco.tcl
