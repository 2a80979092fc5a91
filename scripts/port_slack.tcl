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
  }
} else {
  set interfaces {
    "chain inputs, scan_en"  in  {link* scan_en}
    "other tester inputs"    in  {bx_zero trig_accept ro_busy spi_mosi spi_cs_n}
    "ro_data, ro_valid"      out {ro_data* ro_valid}
  }
}

proc worst_slack {direction ports delay} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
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
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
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
