# ============================================================================
# route.tcl : rcc_top detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 5_1_grt
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
set_propagated_clock [all_clocks]

run_hook top_route
set_dont_use $dont_use_cells

lassign [split $routing_layers -] bottom_layer top_layer
set_routing_layers -signal $routing_layers

# The global routes saved with the database guide the detailed router
set diode_cell   sg13g2_antennanp
set ratio_margin 30

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(RESULTS)/5_route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# A second round takes whatever the router's own cure left
if {[check_antennas -report_file $::env(RESULTS)/5_route.antenna.rpt] > 0} {
  repair_antennas $diode_cell -ratio_margin $ratio_margin
  detailed_route -output_drc $::env(RESULTS)/5_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $::env(RESULTS)/5_route.antenna.rpt
}

save_stage 5_route
