# ============================================================================
# views.tcl : routed abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
set corner  $::env(CORNER)
set corners [list $corner]

# Views are written without the board's driving cell, which would be counted
# into every arc of the model.
set views $::env(VIEWS)
file mkdir $views
set source [open $::env(SDC_FILE)]
set copy   [open $views/${design_name}_final_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SDC_FILE) $views/${design_name}_final_$corner.sdc

set previous_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set_propagated_clock [all_clocks]
run_hook $view_hook
set name $corner_name($corner)

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------
# Views that are handed off read the sign-off run's extraction of their
# corner. The partition's views for the top's layout are written before that
# run and extract their own wires.
if {[info exists ::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)/$name.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${design_name}_final_$corner.spef
  read_spef  $views/${design_name}_final_$corner.spef
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$name $views/${design_name}_$name.lib
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
