# ============================================================================
# place.tcl : rcc_top scan chains and placement
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set previous_stage 2_pdn
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/top/regions.tcl

run_hook place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ---------------------------------------------------------------------------
# First placement, scan chains
# ---------------------------------------------------------------------------
global_placement -density $place_density -overflow $place_overflow
source $::env(FLOW_DIR)/top/scan.tcl
check_constraints 3_place

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -overflow $place_overflow
insert_spares $spare_groups $spare_reach
release_regions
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
write_spares $::env(RESULTS)/spares.txt [file dirname $::env(BLOCK_DIR)]/spares.txt $pipe_master

save_stage 3_place
