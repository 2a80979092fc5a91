# ============================================================================
# handoff_abstract.tcl : hand-off abstract against the netlist with supplies
# ============================================================================
# Environment: LEVEL, LEFS (technology and cell LEFs, and the partition's at
# the top), ABSTRACT (the level's own LEF), NETLIST (with supply pins).

set level $::env(LEVEL)
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "HANDOFF problem $text"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)

# No timing view is read, so that every pin comes from the LEF, supply pins
# included
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract against the netlist's ports
# ----------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}

set pins {}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  problem "no MACRO $level in $::env(ABSTRACT)"
} else {
  if {[$master getType] ne "BLOCK"} {
    problem "MACRO $level is of class [$master getType], not BLOCK"
  }
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      problem "port $name has no pin in the abstract"
    } elseif {[dict get $pins $name] ne $direction} {
      problem "pin $name is [dict get $pins $name] in the abstract and $direction in the netlist"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      problem "pin $name of the abstract is no port of the netlist"
    }
  }
  puts [format "HANDOFF abstract %.3f x %.3f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Supply pins and the partitions' pins
# ----------------------------------------------------------------------------
# Every supply pin of every cell must be connected. Signal pins may be left
# open (unused outputs), and are counted.
set instances 0
set open_supplies 0
set open_signals 0
set partitions 0
foreach inst [$block getInsts] {
  incr instances
  set is_partition [expr {[[$inst getMaster] getName] eq "walk_pipe"}]
  incr partitions $is_partition
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getSigType] in {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 5} {
        problem "supply pin $pin is not connected"
      }
    } else {
      incr open_signals
      if {$is_partition} {
        problem "partition pin $pin is not connected"
      }
    }
  }
}
if {$open_supplies > 5} {
  problem "[expr {$open_supplies - 5}] more supply pins are not connected"
}

puts "HANDOFF result instances $instances partitions $partitions ports [dict size $ports] pins [dict size $pins]\
  open_signal_pins $open_signals open_supply_pins $open_supplies problems $problems"
if {$problems > 0} {
  exit 1
}
