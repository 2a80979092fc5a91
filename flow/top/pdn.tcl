# ============================================================================
# pdn.tcl : rcc_top core ring, grid, SRAM straps and partition joins
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set previous_stage 1_floorplan
source $::env(FLOW_DIR)/common/load.tcl
run_hook pdn

source $::env(FLOW_DIR)/common/supplies.tcl

# ---------------------------------------------------------------------------
# Core ring and grid
# ---------------------------------------------------------------------------
# TopMetal1 runs upright and TopMetal2 across; the ring takes both and is fed
# from the VDD and VSS pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings [list $ring_spacing_tm1 $ring_spacing_tm2] \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Event banks
# ---------------------------------------------------------------------------
# The banks' supply pins run along Metal4 across the strip. Metal5 straps
# cross them: horizontal on the upright strips (rising to TopMetal1), upright
# on the turned ones (rising to TopMetal2).
define_pdn_grid -name banks_upright -macro -cells $bank_master -orient {R0 MX R180 MY} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks_upright -layer Metal5 -width $bank_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks_upright -layers {Metal4 Metal5}
add_pdn_connect -grid banks_upright -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# walk_pipe partitions
# ---------------------------------------------------------------------------
# Their supply pins are TopMetal1 straps; the core's TopMetal2 straps join
# them from above.
define_pdn_grid -name partitions -macro -cells $pipe_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# pdngen draws straps along their layer's direction, so the turned strips get
# theirs in a second pass with Metal5 set upright, joined to the grid above.
set metal5 [[ord::get_db_tech] findLayer Metal5]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
$metal5 setDirection VERTICAL
define_pdn_grid -name banks_turned -macro -cells $bank_master -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks_turned -layer Metal5 -width $bank_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks_turned -layers {Metal4 Metal5}
add_pdn_connect -grid banks_turned -layers {Metal5 TopMetal2}
pdngen
$metal5 setDirection HORIZONTAL

foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}
run_hook pdn_end

save_stage 2_pdn
