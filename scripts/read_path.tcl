# ============================================================================
# read_path.tcl : bank read data, register distance and slow-corner slack
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/query.tcl
set corners {slow}
set previous_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set_propagated_clock [all_clocks]
run_hook read_path

set parasitics $::env(PARASITICS)
if {![file isfile $parasitics] || [file size $parasitics] == 0} {
  puts "READ PATH FAIL: no slow-corner extraction at $parasitics"
  exit 1
}
read_spef -corner slow $parasitics

# ---------------------------------------------------------------------------
# Each bank's data outputs and the registers that take them
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set units [$block getDefUnits]
set banks [insts_of $bank_master $bank_pattern]
if {[llength $banks] != 8} {
  puts "READ PATH FAIL: [llength $banks] banks found, 8 expected"
  exit 1
}

proc first_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $iterm
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

puts [format "%-50s %5s %12s %12s" bank pins worst_um slack_ns]
set worst_slack ""
foreach bank $banks {
  set farthest 0.0
  set pins 0
  set ends {}
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach register [first_registers [$iterm getNet]] {
      lassign [$register getAvgXY] found x y
      set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($units))}]
      lappend ends "[$bank getName]/[[$iterm getMTerm] getName]"
    }
  }
  set name [plain_name [$bank getName]]
  set path [lindex [find_timing_paths -from [get_pins $name/A_DOUT*] -path_delay max -scene slow] 0]
  if {$path eq "" || $pins == 0} {
    puts "READ PATH FAIL: no timed read path from $name"
    exit 1
  }
  set slack [get_property $path slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
  }
  puts [format "%-50s %5d %12.1f %12.3f" $name $pins $farthest $slack]
}
puts [format "worst read path slack at the slow corner %.3f ns" $worst_slack]
if {$worst_slack < 0} {
  puts "READ PATH FAIL"
  exit 1
}
puts "READ PATH PASS"
