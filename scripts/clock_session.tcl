# ============================================================================
# clock_session.tcl : routed chip in the timer, one mode and corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set problems {}

proc stop {reason} {
  puts "$::check FAIL: $reason"
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  return $::env($variable)
}

proc need {variable} {
  set path [setting $variable]
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$variable $path is missing or empty"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The kit's SRAM views have no -40 C corner, so the fast corner takes -55 C.
set mode [setting MODE]
set corner [setting CORNER]
array set pad_corner {
  slow_1p08V_125C  slow_1p08V_3p0V_125C
  typ_1p20V_25C    typ_1p2V_3p3V_25C
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C
}
array set sram_corner {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}
if {![info exists pad_corner($corner)]} {
  stop "unknown corner $corner"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner($corner).lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set top_spef [need TOP_SPEF]
set sdc [need SDC]
set pipe_given [expr {[info exists ::env(PIPE_NETLIST)] && $::env(PIPE_NETLIST) ne ""}]

# The partition is read either as its netlist with its own extraction or as
# its timing view (PIPE_LIB)
if {[info exists ::env(PIPE_LIB)] && $::env(PIPE_LIB) ne ""} {
  read_liberty [need PIPE_LIB]
}
read_verilog [need TOP_NETLIST]
if {$pipe_given} {
  read_verilog [need PIPE_NETLIST]
}
if {![link_design rcc_top]} {
  stop "rcc_top does not link"
}

read_spef $top_spef
set pipes [get_cells -quiet -hierarchical -filter "ref_name == walk_pipe && is_hierarchical == 1"]
if {[llength $pipes] > 0 && !$pipe_given} {
  stop "the top holds the partition but PIPE_NETLIST is not set"
}
foreach pipe $pipes {
  read_spef -path [get_full_name $pipe] [need PIPE_SPEF]
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# Arrivals are read from pins only once the timer has run
report_checks -path_delay min -group_path_count 1 > /dev/null

# ----------------------------------------------------------------------------
# Target table
# ----------------------------------------------------------------------------
# Comma-separated, a header line first; lines from a hash are comments. An
# empty clock takes the row of any clock.
proc target_row {path clock} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set header {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      stop "$path: cannot read the line \"$line\""
    }
    set row {}
    foreach name $header field $fields {
      dict set row $name $field
    }
    if {$clock in [list "" [dict get $row clock]] && [dict get $row mode] eq $::mode && [dict get $row corner] eq $::corner} {
      dict for {name field} $row {
        if {[string match *_ns $name] && ![string is double -strict $field]} {
          stop "$path: $name of [dict get $row clock], $::mode, $::corner is not a number"
        }
      }
      return $row
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late arrival of the edge that leaves the clock's source rising, taken at the
# pin in whichever sense the tree turns it, with the derate of the SDC
proc rising_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set arrival ""
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_min rise_max fall_min fall_max]} {
      stop "cannot read the arrival \"$line\" at [get_full_name $pin]"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    foreach value [list $rise_max $fall_max] {
      if {$value ne "---" && $arrival ne ""} {
        stop "$clock reaches [get_full_name $pin] both inverted and not"
      }
      if {$value ne "---"} {
        set arrival $value
      }
    }
  }
  return $arrival
}

# Insertion counts from the core side of the clock's pad
proc pad_pin {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pin [get_pins -quiet u_pad_$port.u_cell/p2c]
  if {$pin eq ""} {
    stop "no pad pin u_pad_$port.u_cell/p2c for $clock"
  }
  return $pin
}

proc pad_arrival {clock} {
  set arrival [rising_arrival [pad_pin $clock] $clock]
  if {$arrival eq ""} {
    stop "no $clock arrival at its pad"
  }
  return $arrival
}
