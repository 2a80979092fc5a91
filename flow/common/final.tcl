# ============================================================================
# final.tcl : final files and timing on extracted wires
# ============================================================================

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      $::env(RESULTS)/final.odb
write_def     $::env(RESULTS)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/final.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef  $::env(RESULTS)/final.spef

set report $::env(RESULTS)/final.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_design_area >> $report
foreach corner $corners {
  puts "final, $corner corner"
  report_checks -path_delay max -scene $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -scene $corner -format end -group_path_count 1 -digits 3
  report_clock_latency -include_internal_latency -scene $corner -digits 3 >> $report
}
report_tns -digits 3
report_tns -min -digits 3
report_design_area
