# ============================================================================
# spares.tcl : spare cell groups for later fixes
# ============================================================================

# ---------------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------------
set spare_prefix spare_
set spare_mix {
  inv   sg13g2_inv_2     2
  nand  sg13g2_nand2_2   2
  nor   sg13g2_nor2_2    2
  mux   sg13g2_mux2_2    1
  buf   sg13g2_buf_4     2
  flop  sg13g2_dfrbpq_1  2
}

# Four ties a group keep every tie at eight loads or fewer, the library's
# fanout limit
set spare_ties {
  low        sg13g2_tielo L_LO
  high       sg13g2_tiehi L_HI
  flop_low   sg13g2_tielo L_LO
  flop_high  sg13g2_tiehi L_HI
}

proc spare_tie_of {kind pin} {
  if {$kind eq "flop"} {
    return [expr {$pin eq "RESET_B" ? "flop_high" : "flop_low"}]
  }
  return [expr {$kind in {nand nor} ? "high" : "low"}]
}

# ---------------------------------------------------------------------------
# Free room
# ---------------------------------------------------------------------------
# Rows by height in database units; the floorplan has already cut them
# around every macro and its halo
proc spare_rows {} {
  global spare_row_spans spare_row_height spare_site_width spare_blocked
  array unset spare_row_spans
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set spare_row_height [$box dy]
    set spare_site_width [[$row getSite] getWidth]
  }
  set spare_blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_row_orient {y x0 x1} {
  global spare_row_spans
  if {![info exists spare_row_spans($y)]} {
    return ""
  }
  foreach span $spare_row_spans($y) {
    lassign $span low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $orient
    }
  }
  return ""
}

proc spare_box_free {x0 y0 x1 y1} {
  global spare_row_height spare_blocked
  for {set y $y0} {$y < $y1} {incr y $spare_row_height} {
    if {[spare_row_orient $y $x0 $x1] eq ""} {
      return 0
    }
  }
  foreach box $spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free lower-left corner nearest to (x, y) for a box of width by height,
# on the site grid and inside one of the bounds if any can hold it
proc spare_spot {x y width height bounds} {
  global spare_row_height spare_site_width
  set step $spare_row_height
  foreach use_bounds [list 1 0] {
    for {set ring 0} {$ring <= 120} {incr ring} {
      set best ""
      set best_distance 0
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring} {
            continue
          }
          set x0 [expr {int(round(($x + $i * $step) / double($spare_site_width))) * $spare_site_width}]
          set y0 [expr {int(round(($y + $j * $step) / double($spare_row_height))) * $spare_row_height}]
          set x1 [expr {$x0 + $width}]
          set y1 [expr {$y0 + $height}]
          if {$use_bounds && [llength $bounds] > 0 && ![spare_inside $x0 $y0 $x1 $y1 $bounds]} {
            continue
          }
          if {![spare_box_free $x0 $y0 $x1 $y1]} {
            continue
          }
          set distance [expr {hypot($x0 - $x, $y0 - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $x0 $y0]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        return $best
      }
    }
  }
  error "spares: no free room near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

proc spare_inside {x0 y0 x1 y1 bounds} {
  foreach box $bounds {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Group centres
# ---------------------------------------------------------------------------
proc spare_register_points {insts} {
  set points {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

# Centres spread from the register nearest the mean, each next one on the
# register farthest from those chosen, then moved to their registers' mean
proc spare_centres {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set first [lindex $points 0]
  foreach point $points {
    if {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)
        < hypot([lindex $first 0] - $mean_x, [lindex $first 1] - $mean_y)} {
      set first $point
    }
  }
  set centres [list $first]
  while {[llength $centres] < $count} {
    set farthest ""
    set farthest_distance -1
    foreach point $points {
      set nearest [spare_nearest $point $centres]
      if {[lindex $nearest 1] > $farthest_distance} {
        set farthest $point
        set farthest_distance [lindex $nearest 1]
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    foreach centre $centres {
      lappend sums {0.0 0.0 0}
    }
    foreach point $points {
      set index [lindex [spare_nearest $point $centres] 0]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum x y n
      lappend moved [expr {$n > 0 ? [list [expr {$x / $n}] [expr {$y / $n}]] : $centre}]
    }
    set centres $moved
  }
  return $centres
}

proc spare_nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# ---------------------------------------------------------------------------
# Group plan
# ---------------------------------------------------------------------------
# One entry for each placement region, or the whole core where there are
# none: name, boxes, registers and the cell area that sets its share
proc spare_areas {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set insts {}
    foreach group [$region getGroups] {
      lappend insts {*}[$group getInsts]
    }
    lappend areas [list [$region getName] $boxes [spare_register_points $insts] [spare_cell_area $insts]]
  }
  if {[llength $areas] == 0} {
    set core [$block getCoreArea]
    set insts [$block getInsts]
    lappend areas [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] \
      [spare_register_points $insts] [spare_cell_area $insts]]
  }
  return $areas
}

proc spare_cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Every area gets one group, the rest go by cell area (largest remainders)
proc spare_shares {areas count} {
  set total 0.0
  foreach area $areas {
    set total [expr {$total + [lindex $area 3]}]
  }
  set left [expr {$count - [llength $areas]}]
  if {$left < 0} {
    error "spares: $count groups for [llength $areas] placement regions"
  }
  set shares {}
  set remainders {}
  set given 0
  set index 0
  foreach area $areas {
    set exact [expr {$left * [lindex $area 3] / $total}]
    lappend shares [expr {1 + int($exact)}]
    lappend remainders [list $index [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
    incr index
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - $given - 1}]] {
    set index [lindex $item 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  return $shares
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Two rows: flops and their ties below, gates and theirs above
proc spare_layout {} {
  global spare_mix spare_ties
  set db [ord::get_db]
  set rows {{} {}}
  foreach {kind master count} $spare_mix {
    set row [expr {$kind eq "flop" ? 0 : 1}]
    for {set number 1} {$number <= $count} {incr number} {
      lset rows $row [concat [lindex $rows $row] [list [list ${kind}_$number $master]]]
    }
  }
  foreach {tie master pin} $spare_ties {
    set row [expr {[string match flop_* $tie] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list [list tie_$tie $master]]]
  }
  set width 0
  foreach row $rows {
    set row_width 0
    foreach cell $row {
      incr row_width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return [list $rows $width]
}

proc spare_group {name x0 y0 rows} {
  global spare_ties spare_row_height
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set tie_nets {}
  foreach {tie master pin} $spare_ties {
    set net [odb::dbNet_create $block ${name}_$tie]
    dict set tie_nets $tie $net
  }

  set y $y0
  set cells {}
  foreach row $rows {
    set x $x0
    foreach cell $row {
      lassign $cell label master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$label]
      set orient [spare_row_orient $y $x [expr {$x + [$master getWidth]}]]
      $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr x [$master getWidth]

      if {[string match tie_* $label]} {
        set tie [string range $label 4 end]
        foreach {kind tie_master pin} $spare_ties {
          if {$kind eq $tie} {
            [$inst findITerm $pin] connect [dict get $tie_nets $tie]
          }
        }
        continue
      }
      set kind [lindex [split $label _] 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets [spare_tie_of $kind [[$iterm getMTerm] getName]]]
        }
      }
    }
    incr y $spare_row_height
  }

  # Gates, ties and the tie nets stay as they are through every repair; the
  # flops stay free, since the tree builder stops on a dont_touch register
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }
  return $cells
}

# Registers of no region, such as the reset synchronizers and the lockup
# latches, that stand farther than reach from every centre get groups of their
# own, taken from the regions' count. Each stands at the mean of the far
# registers around the farthest one.
proc spare_free_centres {points centres reach} {
  set added {}
  while 1 {
    set far {}
    set farthest ""
    set farthest_distance 0
    foreach point $points {
      set distance [lindex [spare_nearest $point [concat $centres $added]] 1]
      if {$distance > $reach} {
        lappend far $point
        if {$distance > $farthest_distance} {
          set farthest $point
          set farthest_distance $distance
        }
      }
    }
    if {$farthest eq ""} {
      return $added
    }
    set sum_x 0.0
    set sum_y 0.0
    set n 0
    foreach point $far {
      if {hypot([lindex $point 0] - [lindex $farthest 0], [lindex $point 1] - [lindex $farthest 1]) <= $reach / 2} {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr n
      }
    }
    lappend added [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
  }
}

# Called after global placement, while the regions still stand; the
# detailed placement that follows legalises the groups. Registers of a
# region that its share leaves beyond four fifths of the reach, and free
# registers, get groups of their own, which leaves room for legalisation.
proc insert_spares {count reach} {
  global spare_prefix
  spare_rows
  lassign [spare_layout] rows width
  set height [expr {[llength $rows] * $::spare_row_height}]
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set areas  [spare_areas]
  set free   {}
  if {[llength [$block getRegions]] > 0} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL"} {
        lappend free $inst
      }
    }
  }
  set free [spare_register_points $free]
  set core [$block getCoreArea]
  set core_box [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

  set extra 0
  for {set round 0} {$round < 5} {incr round} {
    set plan {}
    set centres {}
    foreach area $areas share [spare_shares $areas [expr {$count - $extra}]] {
      lassign $area area_name boxes points
      if {[llength $points] == 0} {
        error "spares: no registers in $area_name"
      }
      foreach centre [spare_centres $points $share] {
        lappend plan [list $area_name $boxes $centre]
        lappend centres $centre
      }
    }
    set limit [expr {0.8 * $reach * $dbu}]
    set added_plan {}
    if {[llength [$block getRegions]] > 0} {
      foreach area $areas {
        lassign $area area_name boxes points
        foreach centre [spare_free_centres $points $centres $limit] {
          lappend added_plan [list $area_name $boxes $centre]
          lappend centres $centre
        }
      }
    }
    set added [spare_free_centres $free $centres $limit]
    foreach centre $added {
      lappend added_plan [list free $core_box $centre]
    }
    if {[llength $added_plan] <= $extra} {
      break
    }
    set extra [llength $added_plan]
  }
  lappend plan {*}$added_plan

  # Groups that the far registers leave over go to the registers farthest
  # from every group
  set all_areas $areas
  lappend all_areas [list free $core_box $free 0.0]
  while {[llength $plan] < $count} {
    set best ""
    set best_distance -1
    foreach area $all_areas {
      lassign $area area_name boxes points
      foreach point $points {
        set distance [lindex [spare_nearest $point $centres] 1]
        if {$distance > $best_distance} {
          set best [list $area_name $boxes $point]
          set best_distance $distance
        }
      }
    }
    lappend plan $best
    lappend centres [lindex $best 2]
  }
  if {[llength $plan] != $count} {
    error "spares: [llength $plan] groups planned, $count wanted"
  }

  set number 0
  foreach item $plan {
    lassign $item area_name boxes centre
    lassign $centre x y
    set spot [spare_spot [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width $height $boxes]
    lassign $spot x0 y0
    lappend ::spare_blocked [list [expr {$x0 - $width / 2}] [expr {$y0 - $::spare_row_height}] \
      [expr {$x0 + $width * 3 / 2}] [expr {$y0 + $height + $::spare_row_height}]]
    incr number
    set name [format "%s%02d" $spare_prefix $number]
    spare_group $name $x0 $y0 $rows
    puts [format "spares: %s in %s at (%.1f, %.1f)" $name $area_name \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
  set ::spare_blocked {}
  global_connect
  puts "spares: $number groups, [expr {[llength $added_plan] - [llength $added]}] of them for far registers of a region and [llength $added] for registers of no region"
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
proc spare_groups_placed {} {
  global spare_prefix
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
  }
  set placed {}
  foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      set sum_x [expr {$sum_x + [lindex $cell 0]}]
      set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    lappend placed [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength $cells]]
  }
  return $placed
}

# The partition's groups appear in chip coordinates once for each copy
proc write_spares {path {partition_list ""} {partition_master ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file  [open $path w]
  puts $file "# Spare groups of [$block getName] after placement, written by flow/common/spares.tcl"
  puts $file "# group                          x_um       y_um   cells"
  foreach group [spare_groups_placed] {
    lassign $group name x y cells
    puts $file [format "%-28s %10.2f %10.2f %7d" $name $x $y $cells]
  }
  if {$partition_list ne ""} {
    set source [open $partition_list]
    set lines [split [read $source] \n]
    close $source
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition_master} {
        continue
      }
      set box    [$inst getBBox]
      set orient [$inst getOrient]
      foreach line $lines {
        if {[string match #* $line] || [llength $line] != 4} {
          continue
        }
        lassign $line name x y cells
        set x [expr {$orient in {MY R180} ? [$box dx] / double($dbu) - $x : $x}]
        set y [expr {$orient in {MX R180} ? [$box dy] / double($dbu) - $y : $y}]
        puts $file [format "%-28s %10.2f %10.2f %7d" [$inst getName]/$name \
          [expr {[$box xMin] / double($dbu) + $x}] [expr {[$box yMin] / double($dbu) + $y}] $cells]
      }
    }
  }
  close $file
}
