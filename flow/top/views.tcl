# ============================================================================
# views.tcl : rcc_top routed abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corner  $::env(CORNER)
set corners [list $corner]

# Views are written without the board's driving cell, which would be counted
# into every arc of the model.
set views $::env(RESULTS)/views
file mkdir $views
set source [open $::env(SDC_FILE)]
set copy   [open $views/rcc_top_final_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SDC_FILE) $views/rcc_top_final_$corner.sdc

set previous_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set_propagated_clock [all_clocks]
run_hook top_views

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/rcc_top_final_$corner.spef
read_spef  $views/rcc_top_final_$corner.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set name $corner_name($corner)
write_timing_model -library_name rcc_top_$name $views/rcc_top_$name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rcc_top.lef
}
