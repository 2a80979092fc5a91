# ============================================================================
# detailed_route.tcl : detailed route and a second antenna round
# ============================================================================

# Routes what has no wire yet, along the guides held by the database
lassign [split $routing_layers -] bottom_layer top_layer
set drc_report     $::env(RESULTS)/$stage.drc.rpt
set antenna_report $::env(RESULTS)/$stage.antenna.rpt

detailed_route -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# A second round takes whatever the router's own cure left
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas $diode_cell -ratio_margin $ratio_margin
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $antenna_report
}
