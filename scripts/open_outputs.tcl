# ============================================================================
# open_outputs.tcl : drivers that start no timing path
# ============================================================================

# An output with no net, or whose net has no load, such as a spare cell's or
# a spare tie's whose gates a metal change took
proc drives_nothing {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      return 0
    }
  }
  return [expr {[get_ports -quiet -of_objects $net] eq ""}]
}
