# ============================================================================
# handoff_timing.tcl : hand-off timing views, one corner and mode
# ============================================================================
# Environment: LEVEL, LIBS (the kit's views of the corner, and the partition's
# at the top), VIEW (the level's own Liberty), NETLIST (without supply pins),
# SPEF, SDC.

set level $::env(LEVEL)
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "HANDOFF problem $text"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW)
read_verilog $::env(NETLIST)
link_design $level

# ----------------------------------------------------------------------------
# Timing view against the netlist's ports
# ----------------------------------------------------------------------------
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}

set pins {}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  problem "[llength $cells] cells named $level in the timing views, where one was expected"
} else {
  foreach pin [get_lib_pins -quiet [get_full_name [lindex $cells 0]]/*] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      problem "port $name has no pin in the timing view"
    } elseif {[dict get $pins $name] ne $direction} {
      problem "pin $name is [dict get $pins $name] in the timing view and $direction in the netlist"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      problem "pin $name of the timing view is no port of the netlist"
    }
  }
}

# Each partition copy must be bound to the partition's timing view
set partitions 0
foreach cell [get_cells -quiet -filter "ref_name == walk_pipe" *] {
  incr partitions
  if {[get_property $cell liberty_cell] eq ""} {
    problem "[get_full_name $cell] has no timing view"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Ports and the pads' board side carry no wire of the layout, nor does a
# spare cell's open output or a net with no load, which start no path
source [file join [file dirname [info script]] open_outputs.tcl]
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne "" || [string match "*/pad" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [drives_nothing $pin]} {
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated] > 0} {
  problem "[llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 2]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The partition's constraints take the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set ns 1e-9
puts [format "HANDOFF result instances %d partitions %d ports %d view_pins %d clocks %d setup_ws %.3f hold_ws %.3f problems %d" \
  [llength [get_cells *]] $partitions [dict size $ports] [dict size $pins] [llength [all_clocks]] \
  [expr {[sta::worst_slack_cmd max] / $ns}] [expr {[sta::worst_slack_cmd min] / $ns}] $problems]
if {$problems > 0} {
  exit 1
}
