# ============================================================================
# link_insertion.tcl : clock insertion at the link capture registers
# ============================================================================

set check "LINK INSERTION"
source [file join [file dirname [info script]] clock_session.tcl]

# The mode's row names the clock of the link capture registers
set budgets [need TARGETS]
set row [target_row $budgets ""]
if {$row eq ""} {
  stop "no budget in $budgets for $mode mode at $corner"
}
set link_clock [dict get $row clock]
set budget [dict get $row max_insertion_ns]

# ----------------------------------------------------------------------------
# Link capture registers
# ----------------------------------------------------------------------------
# Scan inputs are left out, so both modes measure the same 40 registers. The
# chains enter on the link frame pads, at chain heads elsewhere in the trees.
set link_clock_pins {}
foreach port [get_ports -quiet {link*}] {
  foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
    if {[get_ports -quiet [get_full_name $endpoint]] ne ""} {
      continue
    }
    if {[regexp {/(RESET_B|SET_B|SCD|SCE)$} [get_full_name $endpoint]]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend link_clock_pins $pin
    }
  }
}
set link_clock_pins [lsort -unique $link_clock_pins]

set expected [expr {[info exists ::env(LINK_REGISTERS)] ? $::env(LINK_REGISTERS) : ""}]
if {![string is integer -strict $expected]} {
  stop "LINK_REGISTERS is not a count"
}
set found [llength $link_clock_pins]
if {$found < $expected} {
  lappend problems "$found link capture registers found, $expected expected"
}
if {$found == 0} {
  stop [join $problems ", "]
}

# ----------------------------------------------------------------------------
# Parasitics on the tree
# ----------------------------------------------------------------------------
# Only the wires from the clock pad to the capture registers must be fully
# annotated. The ports and the board side of the pads carry no layout wire.
# Fanin is traced from the nets' drivers, since it stops at a register clock pin.
set tree_pins {}
set drivers {}
foreach pin $link_clock_pins {
  dict set tree_pins [string map {\\ ""} [get_full_name $pin]] 1
  lappend drivers {*}[get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"]
}
foreach pin [get_fanin -to [lsort -unique $drivers] -flat] {
  dict set tree_pins [string map {\\ ""} [get_full_name $pin]] 1
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ ""} [string trim $line]]
  if {[dict exists $tree_pins $name] && [get_ports -quiet $name] eq "" && ![string match "*/pad" $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] $link_clock tree pins without full parasitics ([lrange $unannotated 0 2])"
}

proc insertion {pin clock pad} {
  set arrival [rising_arrival $pin $clock]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - $pad}]
}

# ----------------------------------------------------------------------------
# Insertion at the link capture registers
# ----------------------------------------------------------------------------
# The late arrival is taken, because a late clock edge eats the link hold
set link_pad [pad_arrival $link_clock]
set rows {}
foreach pin $link_clock_pins {
  set name [get_full_name $pin]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  set value [expr {$clocks eq $link_clock ? [insertion $pin $link_clock $link_pad] : ""}]
  if {$value eq ""} {
    lappend problems "$name is clocked by {$clocks}, not by $link_clock alone"
    continue
  }
  lappend rows [list $name $value]
}
set rows [lsort -real -decreasing -index 1 $rows]

puts ""
puts "$link_clock insertion at the link capture registers, $mode mode, $corner"
puts [format "clock pad arrival %.3f ns, budget %.2f ns, %d registers" $link_pad $budget [llength $rows]]
puts ""
puts [format "%-60s %12s" register insertion_ns]
set over 0
foreach row $rows {
  lassign $row name value
  puts [format "%-60s %12.3f%s" $name $value [expr {$value > $budget ? "  over budget" : ""}]]
  if {$value > $budget} {
    incr over
  }
}
if {$over > 0} {
  lassign [lindex $rows 0] name value
  lappend problems [format "%d of %d link capture registers over the %.2f ns budget, worst %.3f ns at %s" \
    $over [llength $rows] $budget $value $name]
}

# ----------------------------------------------------------------------------
# clk_core at the SRAMs and the registers beside them
# ----------------------------------------------------------------------------
# Information only. The registers beside a macro are those that launch into
# its inputs and those that capture its outputs.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $srams] > 0} {
  set core_pad [pad_arrival clk_core]
  puts ""
  puts "clk_core insertion at the SRAMs and their registers, $mode mode, $corner (information)"
  puts [format "clock pad arrival %.3f ns" $core_pad]
  puts ""
  puts [format "%-60s %8s %9s %9s %9s %9s" macro clock_ns registers min_ns mean_ns max_ns]
  foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set clock_pin [get_pins -quiet -of_objects $sram -filter "name == A_CLK"]
    set macro_value [insertion $clock_pin clk_core $core_pad]
    set inputs [get_pins -quiet -of_objects $sram -filter "direction == input && is_register_clock == 0"]
    set outputs [get_pins -quiet -of_objects $sram -filter "direction == output"]
    set beside {}
    if {$inputs ne ""} {
      foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
          lappend beside $pin
        }
      }
    }
    if {$outputs ne ""} {
      foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_ports -quiet [get_full_name $pin]] eq ""} {
          lappend beside {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
        }
      }
    }
    set values {}
    foreach pin [lsort -unique $beside] {
      if {[get_cells -of_objects $pin] eq $sram} {
        continue
      }
      set value [insertion $pin clk_core $core_pad]
      if {$value ne ""} {
        lappend values $value
      }
    }
    set sram_name [get_full_name $sram]
    if {$macro_value eq "" || [llength $values] == 0} {
      puts [format "%-60s %8s %9d %9s %9s %9s" $sram_name \
        [expr {$macro_value eq "" ? "none" : [format %.3f $macro_value]}] [llength $values] - - -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-60s %8.3f %9d %9.3f %9.3f %9.3f" $sram_name $macro_value [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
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
puts "LINK INSERTION PASS"
