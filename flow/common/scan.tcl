# ============================================================================
# scan.tcl : scan flop swap, clock domains and chain stitching
# ============================================================================

# Plain flops and their scan twins
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lockup_master sg13g2_dllrq_1
set scan_tie_master    sg13g2_tiehi

proc scan_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc scan_area_growth {} {
  global scan_twin
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists scan_twin($name)]} {
      set growth [expr {$growth + [scan_master_area $scan_twin($name)] - [scan_master_area $name]}]
    }
  }
  return $growth
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its connections, and SCE joins the scan enable net.
proc scan_swap_flops {enable_net_name} {
  global scan_twin
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [$block findNet $enable_net_name]
  if {$enable eq "NULL"} {
    error "scan enable net $enable_net_name not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists scan_twin([$old_master getName])]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_twin([$old_master getName])] $name]
    foreach {term net} $connections {
      [$inst findITerm $term] connect $net
    }
    [$inst findITerm SCE] connect $enable
    $inst setDoNotTouch $dont_touch
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# ---------------------------------------------------------------------------
# Clock domain of a register
# ---------------------------------------------------------------------------
# Walks back from the clock pin through buffers, gates and the functional arm
# of each clock mux to a pad or a port, whose name is the domain.
proc scan_domain {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set next NULL
    foreach term {A0 CLK A} {
      set iterm [$cell findITerm $term]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Elements are {name x y length in_iterm out_iterm}. A serpentine over
# horizontal bands keeps neighbours in the chain near each other.
proc scan_serpentine {elements band} {
  set keyed {}
  foreach element $elements {
    lassign $element name x y
    set row [expr {int(floor($y / $band))}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_element {inst in_term out_term length} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list [$inst getName] $x $y $length [$inst findITerm $in_term] [$inst findITerm $out_term]]
}

# Splits an ordered list into parts of about equal total length. A part is
# cut where the running sum passes its share; the registers nearest each cut then move
# across it until neighbours differ by one at most, which evens out a
# long element such as a partition's own segment. A part's offset counts
# registers that its chain holds elsewhere, so that part gets fewer here.
proc scan_part_length {part} {
  set sum 0
  foreach element $part {
    incr sum [lindex $element 3]
  }
  return $sum
}

proc scan_split {elements parts {offsets {}}} {
  while {[llength $offsets] < $parts} {
    lappend offsets 0
  }
  set total [expr {[scan_part_length $elements] + [tcl::mathop::+ {*}$offsets]}]
  set result {}
  set part {}
  set sum 0
  set target [expr {$total / double($parts) - [lindex $offsets 0]}]
  set index 1
  foreach element $elements {
    lappend part $element
    incr sum [lindex $element 3]
    if {$index < $parts && $sum >= $target} {
      lappend result $part
      set part {}
      set target [expr {$target + $total / double($parts) - [lindex $offsets $index]}]
      incr index
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }

  for {set pass 0} {$pass < 4 * [llength $elements]} {incr pass} {
    set moved 0
    for {set k 0} {$k < $parts - 1} {incr k} {
      set left  [lindex $result $k]
      set right [lindex $result [expr {$k + 1}]]
      set left_length  [expr {[scan_part_length $left] + [lindex $offsets $k]}]
      set right_length [expr {[scan_part_length $right] + [lindex $offsets [expr {$k + 1}]]}]
      set last  [lsearch -index 3 -exact -integer -all $left 1]
      set first [lsearch -index 3 -exact -integer $right 1]
      if {$left_length > $right_length + 1 && [llength $last] > 0} {
        set right [linsert $right 0 [lindex $left [lindex $last end]]]
        set left  [lreplace $left [lindex $last end] [lindex $last end]]
        incr moved
      } elseif {$right_length > $left_length + 1 && $first >= 0} {
        lappend left [lindex $right $first]
        set right [lreplace $right $first $first]
        incr moved
      }
      lset result $k $left
      lset result [expr {$k + 1}] $right
    }
    if {$moved == 0} {
      break
    }
  }
  return $result
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc scan_output_net {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $label]
    $iterm connect $net
  }
  return $net
}

# A tie left without loads goes with its net
proc scan_connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_tie $old
  }
  $iterm connect $net
}

# A negative-level latch on the launching clock holds the last bit of one
# domain for half a cycle, so the next domain can capture it whatever the skew.
proc scan_lockup {label near_element clock_net data_net} {
  global scan_lockup_master scan_tie_master
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] ${label}_lockup]
  set tie   [odb::dbInst_create $block [$db findMaster $scan_tie_master] ${label}_lockup_tie]
  set high  [odb::dbNet_create $block ${label}_lockup_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block ${label}_lockup_q]
  [$latch findITerm Q] connect $out
  lassign $near_element name x y
  foreach cell [list $latch $tie] {
    $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  return $out
}

# Chains the elements from a scan-in net and returns the net of the last
# output. Groups are {domain elements}; each change of domain gets a lockup.
proc scan_clock_net {element} {
  set inst [[lindex $element 4] getInst]
  foreach term {CLK clk} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "scan: no clock pin on [$inst getName]"
}

proc scan_stitch {label groups scan_in_net} {
  set previous_net $scan_in_net
  set previous_element ""
  set count 0
  set lockups 0
  set ::scan_length($label) 0
  foreach group $groups {
    lassign $group domain elements
    if {[llength $elements] == 0} {
      continue
    }
    if {$previous_element ne ""} {
      set previous_net [scan_lockup ${label}_$lockups $previous_element [scan_clock_net $previous_element] $previous_net]
      incr lockups
    }
    foreach element $elements {
      lassign $element name x y length in_iterm out_iterm
      scan_connect_input $in_iterm $previous_net
      set previous_net [scan_output_net $out_iterm ${label}_[incr count]]
      set previous_element $element
      incr ::scan_length($label) $length
    }
  }
  return [list $previous_net $lockups]
}

# Drives a port from the chain and removes the tie cell that held it
proc scan_remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

proc scan_drive_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_tie $old
  }
  $bterm connect $net
}

proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  global scan_twin
  set masters {}
  foreach {plain twin} [array get scan_twin] {
    lappend masters $twin
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}
