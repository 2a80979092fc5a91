# ============================================================================
# clock_tree.tcl : skew and insertion of every clock against targets
# ============================================================================

set check "CLOCK TREE"
source [file join [file dirname [info script]] clock_session.tcl]
set targets [need TARGETS]

# ----------------------------------------------------------------------------
# Parasitics on the clock nets
# ----------------------------------------------------------------------------
# Ports and the pads' board side carry no wire of the layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [get_ports -quiet $name] ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "cannot read the annotation line \"$line\""
  }
  if {![string match "*/pad" $name] && [get_property $pin clocks] ne ""} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  lappend problems "clock nets without parasitics at [llength $unannotated] drivers ([lrange $unannotated 0 2])"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register and SRAM clock pins, the partitions' own registers among them
set pipe_names [lmap pipe $pipes {get_full_name $pipe}]
set unclocked 0
foreach clock [all_clocks] {
  set sinks([get_full_name $clock]) {}
}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    incr unclocked
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  set kind register
  foreach pipe $pipe_names {
    if {[string match $pipe/* $name]} {
      set kind partition
    }
  }
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set kind sram
  }
  foreach clock $clocks {
    set clock [get_full_name $clock]
    set arrival [rising_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend problems "$clock reaches $name with no rising edge"
      continue
    }
    lappend sinks($clock) [list $name $kind $arrival]
  }
}

# ----------------------------------------------------------------------------
# Figures of each clock
# ----------------------------------------------------------------------------
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

puts ""
puts "Clock trees, $mode mode, $corner, insertion from the clock pad's core side"
puts [format "%-9s %6s %9s %9s %5s %7s %7s %7s %7s %7s %11s" \
  clock sinks registers partition srams pad_ns min_ns mean_ns max_ns skew_ns reg_skew_ns]
set rows {}
foreach clock [lsort [array names sinks]] {
  set row [target_row $targets $clock]
  if {$row eq ""} {
    lappend problems "no target for $clock in $mode mode at $corner"
  }
  if {[llength $sinks($clock)] == 0} {
    lappend problems "$clock reaches no register or SRAM clock pin"
    continue
  }
  set pad [pad_arrival $clock]
  set all {}
  set registers {}
  array set count {register 0 sram 0 partition 0}
  foreach sink $sinks($clock) {
    lassign $sink name kind arrival
    set value [expr {$arrival - $pad}]
    lappend all $value
    if {$kind ne "sram"} {
      lappend registers $value
    }
    incr count($kind)
  }
  lassign [spread $all] low mean high skew
  set register_skew [expr {[llength $registers] > 0 ? [lindex [spread $registers] 3] : 0.0}]
  puts [format "%-9s %6d %9d %9d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %11.3f" $clock [llength $all] \
    $count(register) $count(partition) $count(sram) $pad $low $mean $high $skew $register_skew]
  puts [format "CLOCK figures %s %s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f register_skew %.3f" \
    $clock $mode $corner [llength $all] $low $mean $high $skew $register_skew]
  array unset count
  if {$row eq ""} {
    continue
  }
  if {$skew > [dict get $row max_skew_ns]} {
    lappend problems [format "%s skew %.3f ns over its %.2f ns target" $clock $skew [dict get $row max_skew_ns]]
  }
  if {$high > [dict get $row max_insertion_ns]} {
    lappend problems [format "%s insertion %.3f ns over its %.2f ns target" $clock $high [dict get $row max_insertion_ns]]
  }
}

# A row of the table for a clock that this mode does not define
set file [open $targets]
foreach line [split [read $file] "\n"] {
  set fields [lmap field [split $line ,] {string trim $field}]
  lassign $fields clock row_mode row_corner
  if {$row_mode eq $mode && $row_corner eq $corner && ![info exists sinks($clock)]} {
    lappend problems "target for $clock, which $mode mode does not define"
  }
}
close $file

if {$unclocked > 0} {
  puts "$unclocked register clock pins carry no clock in $mode mode (information)"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts ""
if {[llength $problems] == 1} {
  stop [lindex $problems 0]
}
if {[llength $problems] > 1} {
  foreach problem $problems {
    puts "  $problem"
  }
  stop "[llength $problems] problems, listed above"
}
puts "CLOCK TREE PASS"
