# ============================================================================
# grt.tcl : rcc_top partition diodes, global route and repair
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 4_cts
set stage 5_1_grt
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/repair.tcl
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
# Global route and repair
# ---------------------------------------------------------------------------
# Metal2 is held back most, so that the detailed router keeps room for pin
# access among the cells, and the upper layers least
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The same hold margin as behind the trees, shift paths and test clocking
# included. Loads keep a tenth of their limits in hand for the routed wires,
# which came out longer than the global routes (a mask register's output at
# 330 fF against its 300 fF limit at sign-off).
set hold_margin     0.1
set hold_test_steps {scan_en free test_mode 1}
set load_margins    {-cap_margin 10 -slew_margin 10}

source $::env(FLOW_DIR)/common/global_route.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_placed $stage
save_stage $stage
