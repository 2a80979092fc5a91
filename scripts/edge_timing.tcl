# ============================================================================
# edge_timing.tcl : worst paths across the partition edge, one session
# ============================================================================

set check "EDGE TIMING"
source [file join [file dirname [info script]] clock_session.tcl]

set delay [setting DELAY]
set paths_file [setting PATHS]

proc object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    stop "no pin or port $name"
  }
  return $port
}

proc worst {args} {
  return [lindex [find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count 1 {*}$args] 0]
}

# Partition pin on a path, which the flat netlist keeps as a hierarchical pin
proc edge_pin {path pins} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name in $pins} {
      return $name
    }
  }
  stop "no partition pin on the path from [get_full_name [get_property $path startpoint]]"
}

# ----------------------------------------------------------------------------
# Partition as its timing view: the worst path into and out of each copy
# ----------------------------------------------------------------------------
if {[info exists ::env(PIPE_LIB)] && $::env(PIPE_LIB) ne ""} {
  set record [open $paths_file w]
  foreach pipe {u_core.u_pipe0 u_core.u_pipe1} {
    set inputs  [get_pins -quiet $pipe/* -filter "direction == input"]
    set outputs [get_pins -quiet $pipe/* -filter "direction == output"]
    if {$inputs eq "" || $outputs eq ""} {
      stop "$pipe has no partition pins"
    }
    # A path object lives only until the next search
    set into [worst -to $inputs]
    if {$into eq ""} {
      stop "no timed path into $pipe"
    }
    set start [get_full_name [get_property $into startpoint]]
    set pin   [get_full_name [get_property $into endpoint]]
    puts $record [list into $pipe $start $pin - [get_property $into slack]]

    set out [worst -from [get_pins $pipe/clk] -through $outputs]
    if {$out eq ""} {
      stop "no timed path out of $pipe"
    }
    set pin [edge_pin $out [lmap pin $outputs {get_full_name $pin}]]
    set end [get_full_name [get_property $out endpoint]]
    puts $record [list out $pipe - $pin $end [get_property $out slack]]
  }
  close $record

# ----------------------------------------------------------------------------
# Flat netlist: the same start, partition pin and end
# ----------------------------------------------------------------------------
} else {
  # A copy without its extraction would time far too fast. A spare cell's open
  # output starts no path and is left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [lsearch -all -inline [split $annotation \n] "*u_core.u_pipe*"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [$pin net] ne "NULL"} {
      lappend bare $line
    }
  }
  if {[llength $bare] > 0} {
    stop "[llength $bare] drivers in the partition copies without parasitics, such as [string trim [lindex $bare 0]]"
  }

  set record [open [need PATHS]]
  set lines [split [string trim [read $record]] \n]
  close $record
  set flat [open $paths_file.flat w]

  # Paths out of a copy start at its own registers and SRAM
  set clock_pins [dict create u_core.u_pipe0 {} u_core.u_pipe1 {}]
  foreach pin [all_registers -clock_pins] {
    set pipe [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $clock_pins $pipe]} {
      dict lappend clock_pins $pipe $pin
    }
  }
  foreach line $lines {
    lassign $line direction pipe start pin end
    if {$direction eq "into"} {
      set path [worst -from [object $start] -through [object $pin]]
    } else {
      set path [worst -from [dict get $clock_pins $pipe] -through [object $pin] -to [object $end]]
    }
    if {$path eq ""} {
      stop "no flat path $direction $pipe through $pin"
    }
    puts $flat [list {*}[lrange $line 0 4] [get_property $path slack]]
  }
  close $flat
}
puts "EDGE TIMING PASS"
