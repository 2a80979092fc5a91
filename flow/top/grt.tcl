# ============================================================================
# grt.tcl : rcc_top partition diodes, global route and repair
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 4_cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
set_propagated_clock [all_clocks]

run_hook top_grt
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Diodes at the partitions' edges
# ---------------------------------------------------------------------------
# The partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs nor the drivers behind its outputs. A diode
# beside each partition input, and beside each gate that a partition output
# drives, protects both sides of the edge.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]

proc add_diode {net x y} {
  global block diode_master
  set name "edge_diode_[incr ::edge_diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

set ::edge_diodes 0
foreach pipe [insts_of $pipe_master $pipe_pattern] {
  foreach iterm [$pipe getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "diodes: $::edge_diodes at the partitions' edges"
global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal2 is held back most, so that the detailed router keeps room for pin
# access among the cells, and the upper layers least. A route that
# overflows stops the stage here.
lassign [split $routing_layers -] bottom_layer top_layer
set_routing_layers -signal $routing_layers
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(RESULTS)/5_1_grt.guide \
  -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# The same hold margin as behind the trees, shift paths and test clocking
# included. Loads keep a tenth of their limits in hand for the routed wires,
# which came out longer than the global routes (a mask register's output at
# 330 fF against its 300 fF limit at sign-off).
set hold_margin 0.1
set load_margin 10

global_route -start_incremental
repair_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route repaired"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Antennas on global routes
# ---------------------------------------------------------------------------
set ratio_margin 30

repair_antennas $diode_cell -ratio_margin $ratio_margin
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_placed 5_1_grt
save_stage 5_1_grt
