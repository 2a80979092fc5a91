# ============================================================================
# port_slack.tcl : worst setup and hold slack of each board interface
# ============================================================================

set check "PORT SLACK"
source [file join [file dirname [info script]] clock_session.tcl]

# ----------------------------------------------------------------------------
# Interfaces of the mode
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set interfaces {
    "links"                  in  {link*}
    "bx_zero, trig_accept"   in  {bx_zero trig_accept}
    "ro_busy"                in  {ro_busy}
    "spi_mosi, spi_cs_n"     in  {spi_mosi spi_cs_n}
    "ro_data, ro_valid"      out {ro_data* ro_valid}
    "spi_miso"               out {spi_miso}
    "spi_cs_n to spi_miso"   thru {spi_cs_n spi_miso}
  }
} else {
  set interfaces {
    "chain inputs, scan_en"  in  {link* scan_en}
    "other tester inputs"    in  {bx_zero trig_accept ro_busy spi_mosi spi_cs_n}
    "ro_data, ro_valid"      out {ro_data* ro_valid}
  }
}

# An input's figure is its worst path to a register and an output's its
# worst path from one. A path from an input port straight to an output port
# is counted in neither and stands in a row of its own, since it would give
# both interfaces the same figure.
proc is_port {object} {
  return [expr {[get_ports -quiet [get_full_name $object]] ne ""}]
}

proc worst_slack {direction ports delay} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  } elseif {$direction eq "out"} {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -from [lindex $ports 0] -to [lindex $ports 1] -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set through [expr {[is_port [get_property $path startpoint]] && [is_port [get_property $path endpoint]]}]
    if {$through != ($direction eq "thru")} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "Port slack, $mode mode, $corner"
puts [format "%-26s %-4s %10s %10s" interface dir setup_ns hold_ns]
foreach {name direction patterns} $interfaces {
  if {$direction eq "thru"} {
    set ports [lmap pattern $patterns {get_ports -quiet $pattern}]
  } else {
    set ports [get_ports -quiet $patterns]
  }
  if {[llength $ports] == 0 || "" in $ports} {
    stop "no port matches $patterns"
  }
  set setup [worst_slack $direction $ports max]
  set hold  [worst_slack $direction $ports min]
  if {$setup eq "" || $hold eq ""} {
    stop "no timed path at $name"
  }
  puts [format "%-26s %-4s %10.3f %10.3f" $name $direction $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend problems "$name misses"
  }
}
puts ""
if {[llength $problems] > 0} {
  stop [join $problems ", "]
}
puts "PORT SLACK PASS"
