# ============================================================================
# eco.tcl : timing repair and changes on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
set corners {slow fast}
set previous_stage 5_route
set stage 6_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/repair.tcl
set_propagated_clock [all_clocks]

set hold_options {}
run_hook $eco_hook
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# The stage extracts its own wires. The sign-off extraction belongs to the
# last final layout, which may already hold an earlier ECO, so it is not read.
proc report_extracted {title spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner $corners {
    puts "eco: $title, $corner corner"
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 -digits 3
    report_checks -path_delay min -scene $corner -format end -group_path_count 1 -digits 3
  }
}

report_extracted "before" $::env(RESULTS)/$previous_stage.spef

# ---------------------------------------------------------------------------
# Cells and pins as routed
# ---------------------------------------------------------------------------
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set routed_cells [dict create]
set routed_pins  [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
  dict set routed_pins  [$inst getName] [signal_pins $inst]
}

# ---------------------------------------------------------------------------
# Changes and repair
# ---------------------------------------------------------------------------
# A functional or metal-only change is a script of edits in eco/, named after
# the level; it runs ahead of the repairs, which then time what it did
set_routing_layers -signal $routing_layers
global_route -start_incremental

set change_script [file join eco $design_name.tcl]
if {[file exists $change_script]} {
  puts "eco: changes from $change_script"
  source $change_script
} else {
  puts "eco: no change script ($change_script)"
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_in_modes $hold_margin $hold_test_steps {*}$hold_options

# ---------------------------------------------------------------------------
# Legalization of the changed cells
# ---------------------------------------------------------------------------
# Every cell that the edits and repairs left alone is locked, so that the
# legalizer moves only new, resized or moved cells and the wires of the
# others stay valid
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_state $inst]} {
    dict set movable $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# A net is touched when a pin joins or leaves it, or when a cell on it is
# new, resized or moved; a cell that was only rewired (an SRAM whose input
# gained a hold buffer) touches only the nets of its changed pins. The wires
# of touched nets are destroyed, so that the incremental global route and the
# detailed router lay them anew.
set touched [dict create]

proc touch {name} {
  global block touched
  if {$name eq ""} {
    return
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    dict set touched $name $net
  }
}

proc pin_net {pins pin} {
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

set counts  [dict create new 0 resized 0 moved 0 rewired 0 removed 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [cell_state $inst]
  set now   [dict create {*}[signal_pins $inst]]
  dict set present $name 1
  if {![dict exists $routed_cells $name]} {
    set kind new
    set was  {}
  } else {
    set routed [dict get $routed_cells $name]
    set was    [dict create {*}[dict get $routed_pins $name]]
    if {[lindex $state 0] ne [lindex $routed 0]} {
      set kind resized
    } elseif {$state ne $routed} {
      set kind moved
    } elseif {$now ne $was} {
      set kind rewired
    } else {
      continue
    }
  }
  dict incr counts $kind
  foreach pin [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
    if {$kind ne "rewired" || [pin_net $was $pin] ne [pin_net $now $pin]} {
      touch [pin_net $was $pin]
      touch [pin_net $now $pin]
    }
  }
}
dict for {name pins} $routed_pins {
  if {![dict exists $present $name]} {
    dict incr counts removed
    foreach {pin net} $pins {
      touch $net
    }
  }
}
puts "eco: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }] cells;\
  [dict size $touched] nets touched"

set record [open $::env(RESULTS)/$stage.nets.txt w]
puts $record [join [lsort -dictionary [dict keys $touched]] \n]
close $record

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Only the touched nets are routed; with none, the routed wires stand as
# they are
if {[dict size $touched] > 0} {
  source $::env(FLOW_DIR)/common/detailed_route.tcl
} else {
  puts "eco: no net touched, no routing"
}

report_extracted "after" $::env(RESULTS)/$stage.spef

save_stage $stage
