# ============================================================================
# global_route.tcl : global route, repair and antennas on global routes
# ============================================================================

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The level gives each layer's adjustment; a route that overflows stops the
# stage here
set_routing_layers -signal $routing_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $::env(RESULTS)/$stage.guide \
  -congestion_report_file $::env(RESULTS)/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design {*}$load_margins
repair_timing -setup
repair_hold_in_modes $hold_margin $hold_test_steps
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_slack "global route repaired"

# ---------------------------------------------------------------------------
# Antennas on global routes
# ---------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $ratio_margin
check_placement
