# ============================================================================
# place.tcl : walk_pipe pins, scan segment and placement
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set previous_stage 2_pdn
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl

run_hook place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ---------------------------------------------------------------------------
# First placement, pins
# ---------------------------------------------------------------------------
global_placement -skip_io -density $place_density -overflow $place_overflow
source $::env(FLOW_DIR)/walk_pipe/pins.tcl
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Scan segment
# ---------------------------------------------------------------------------
# One clock, so one group and no lockup latch
set elements {}
foreach flop [scan_flops] {
  lappend elements [scan_element $flop SCD Q 1]
}
set elements [scan_serpentine $elements $scan_band]
lassign [scan_stitch segment [list [list clk $elements]] [scan_port_net scan_in]] last_net
scan_drive_port scan_out $last_net
set chain_file [open $::env(RESULTS)/views/walk_pipe_scan.txt w]
puts $chain_file $::scan_length(segment)
close $chain_file
puts "scan: segment of $::scan_length(segment) flops"
check_constraints 3_place

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -overflow $place_overflow
insert_spares $spare_groups $spare_reach
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
improve_placement
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_placed 3_place
write_spares $::env(RESULTS)/spares.txt

save_stage 3_place
