# ============================================================================
# cts.tcl : rcc_top clock trees and repair behind them
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Hold is repaired against the fast corner, setup against the slow one
set corners {slow fast}
set previous_stage 3_place
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl

set tree_options {}
run_hook top_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock gates split by place
# ---------------------------------------------------------------------------
# The tree builder balances a clock gate's own pin against the registers, not
# the registers behind it. A gate of a bank slice or a filter reaches several
# hundred registers over a few hundred microns, and the subtree behind it
# came 1 to 3 ns late. Each gate is copied so that every copy drives a cluster
# of at most gate_sinks nearby loads from beside them; the copies share the
# gate's clock, enable and test enable.
set gate_sinks 8

proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc centre_of {loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set clusters [split_by_place $loads $gate_sinks]
  lassign [centre_of [lindex $clusters 0]] x y
  $gate setLocation $x $y
  foreach cluster [lrange $clusters 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$gate_copies"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$gate_copies"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    lassign [centre_of $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates] gates, $gate_copies copies"

# ---------------------------------------------------------------------------
# Bank clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder hangs the banks high up on the tree, well ahead of the
# registers that launch their address and capture their read data. Each
# clock pin is taken off for the build and then joins the nearest leaf with
# room that comes from the same clock net.
set bank_clocks {}
foreach bank [insts_of $bank_master $bank_pattern] {
  set pin [$bank findITerm A_CLK]
  lappend bank_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Test arms of the clock muxes off the tree
# ---------------------------------------------------------------------------
# clk_bx and spi_sclk reach their registers through muxes whose test arm
# takes clk_core. Left on, the tree builder hangs both domains under
# clk_core and balances them against its much deeper tree, which delays the
# link capture registers. The test arms are taken off for the build, so each
# clock gets a tree of its own, and then join the clk_core pad's net again.
set clock_muxes {u_core.u_clk_rst.u_bx_mux.u_cell u_core.u_clk_rst.u_spi_mux.u_cell}
set test_arms   {}
foreach name $clock_muxes {
  set pin [[$block findInst $name] findITerm A1]
  lappend test_arms [list $pin [$pin getNet]]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer takes
# eight sinks at most. The partitions' clock pins count with the latency of
# their own trees, which their timing views give.
set leaf_size     8
set leaf_diameter 60

# The trunks cross the whole core from the clock pads on the north side.
# Built from the smallest buffers as well, the clk_core tree came out up to
# 1.6 ns longer.
set tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
  -buf_list $tree_buffers {*}$tree_options

# Test arms back on the clk_core pad
foreach entry $test_arms {
  lassign $entry pin net
  $pin connect $net
}

# ---------------------------------------------------------------------------
# Bank clock pins on their leaves
# ---------------------------------------------------------------------------
# A leaf serves if buffers and an even count of inverters lead back to the
# bank's own clock net, with no gate between
proc leaf_from {net root} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne $root} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root && $inversions % 2 == 0}]
}

# A leaf drives registers alone, so the bank takes their latency
proc only_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne $iterm} {
      return 0
    }
  }
  return 1
}

proc nearest_leaf {pin root size} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf     NULL
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {$net eq $root || [llength [$net getITerms]] - 1 >= $size || ![only_registers $net] || ![leaf_from $net $root]} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "NULL" || $span < $distance} {
      set leaf     $net
      set distance $span
    }
  }
  return $leaf
}

foreach entry $bank_clocks {
  lassign $entry pin root
  set leaf [nearest_leaf $pin $root $leaf_size]
  if {$leaf eq "NULL"} {
    error "clock tree: no leaf has room for [[$pin getInst] getName]/A_CLK"
  }
  $pin connect $leaf
  puts "clock tree: [plain_name [[$pin getInst] getName]] on leaf [$leaf getName]"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Constraints with the trees built
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "trees built"
foreach corner $corners {
  report_clock_latency -include_internal_latency -scene $corner -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is repaired with 0.1 ns in hand at every end, which the banks' inputs
# need once the wires are routed and extracted
set hold_margin 0.1

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift paths are constant in the functional constraints; with scan_en free
# their hold is repaired too. In shift the test arms clock every register
# from clk_core, so paths between the functional domains, such as FIFO
# pointers into their synchronizers, are timed there as well: their hold is
# repaired once more with test_mode high.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_placed 4_cts
report_worst_slack -min -digits 3

# Link capture and readout registers at the fast corner, against the link
# inputs' hold budget at the pins
set report $::env(RESULTS)/4_cts.timing.rpt
foreach corner $corners {
  report_clock_latency -include_internal_latency -scene $corner -digits 3 >> $report
}
report_checks -path_delay min -scene fast -through [get_ports link*] -group_path_count 3 \
  -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -scene slow -to [get_ports {ro_data* ro_valid}] -group_path_count 2 \
  -format full_clock_expanded -digits 3 >> $report
set bank_pins [get_pins -of_objects [get_cells u_core.u_store.*.u_macro] -filter "direction == input"]
report_checks -path_delay min -scene fast -to $bank_pins -group_path_count 8 -digits 3 >> $report

save_stage 4_cts
