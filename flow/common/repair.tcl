# ============================================================================
# repair.tcl : slack reports, hold repair by mode, antenna diodes
# ============================================================================

# Antenna diodes, kept well below the kit's ratios
set diode_cell   sg13g2_antennanp
set ratio_margin 30

proc report_slack {title} {
  puts $title
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Hold is repaired in the functional mode and then once for each test port,
# given with the value it takes ("free" for no case value) on top of those
# before it. Every test port is held low in the functional constraints, and
# is set low again at the end, the last port first. Further options go to
# each repair.
proc repair_hold_in_modes {margin test_steps args} {
  repair_timing -hold -hold_margin $margin {*}$args
  set changed {}
  foreach {port value} $test_steps {
    unset_case_analysis [get_ports $port]
    if {$value ne "free"} {
      set_case_analysis $value [get_ports $port]
    }
    set changed [linsert $changed 0 $port $value]
    repair_timing -hold -hold_margin $margin {*}$args
  }
  foreach {port value} $changed {
    if {$value ne "free"} {
      unset_case_analysis [get_ports $port]
    }
    set_case_analysis 0 [get_ports $port]
  }
}
