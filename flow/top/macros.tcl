# ============================================================================
# macros.tcl : bank ring, walk_pipe copies, keep-outs and regions
# ============================================================================

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ---------------------------------------------------------------------------
# Bank ring
# ---------------------------------------------------------------------------
set banks [insts_of $bank_master $bank_pattern]
if {[llength $banks] != 8} {
  error "macros: [llength $banks] event banks found, 8 expected"
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_length [expr {[$bank_master_db getWidth]  / double($dbu)}]
set bank_depth  [expr {[$bank_master_db getHeight] / double($dbu)}]

set ring_side [expr {2 * $bank_length + $bank_channel + $bank_corner_gap + $bank_depth}]
set ring_x    [snap [expr {$core_llx + ($core_width - $ring_side) / 2.0}] $site_width]
set ring_y    [snap [expr {$core_ury - $ring_top_margin - $ring_side}] $row_height]
set ring_x1   [expr {$ring_x + $ring_side}]
set ring_y1   [expr {$ring_y + $ring_side}]

# Clockwise from the north-west: each entry is x, y, orientation
set far   [expr {$bank_length + $bank_channel}]
set slots [list \
  [list $ring_x                               [expr {$ring_y1 - $bank_depth}]          R0] \
  [list [expr {$ring_x + $far}]               [expr {$ring_y1 - $bank_depth}]          R0] \
  [list [expr {$ring_x1 - $bank_depth}]       [expr {$ring_y1 - $bank_length}]         R270] \
  [list [expr {$ring_x1 - $bank_depth}]       [expr {$ring_y1 - $bank_length - $far}]  R270] \
  [list [expr {$ring_x1 - $bank_length}]      $ring_y                                  MX] \
  [list [expr {$ring_x1 - $bank_length - $far}] $ring_y                                MX] \
  [list $ring_x                               $ring_y                                  R90] \
  [list $ring_x                               [expr {$ring_y + $far}]                  R90]]

foreach bank $banks slot $slots {
  lassign $slot x y orientation
  place_at $bank [snap $x $site_width] [snap $y 0.01] $orientation
}

puts [format "bank ring %.1f um square at (%.1f, %.1f), inside %.1f um" \
  $ring_side $ring_x $ring_y [expr {$ring_side - 2 * $bank_depth}]]

# ---------------------------------------------------------------------------
# walk_pipe copies
# ---------------------------------------------------------------------------
# One abstract, laid flat: the west copy as drawn, the east one mirrored, so
# that both put their link pins toward the chip's edge.
set pipes [insts_of $pipe_master $pipe_pattern]
if {[llength $pipes] != 2} {
  error "macros: [llength $pipes] walk_pipe copies found, 2 expected"
}
set pipe_master_db [[ord::get_db] findMaster $pipe_master]
set pipe_width  [expr {[$pipe_master_db getWidth]  / double($dbu)}]
set pipe_height [expr {[$pipe_master_db getHeight] / double($dbu)}]
set middle      [expr {$core_llx + $core_width / 2.0}]
set pipe_y      [snap [expr {$core_lly + $south_band}] $row_height]
place_at [lindex $pipes 0] [snap [expr {$middle - $pipe_gap / 2.0 - $pipe_width}] $site_width] $pipe_y R0
place_at [lindex $pipes 1] [snap [expr {$middle + $pipe_gap / 2.0}] $site_width] $pipe_y MY
set pipe_top [expr {$pipe_y + $pipe_height}]
if {2 * $pipe_width + $pipe_gap > $core_width} {
  error [format "macros: the pipes need %.1f um of a %.1f um core" [expr {2 * $pipe_width + $pipe_gap}] $core_width]
}
if {$ring_y - $pipe_top < 2 * $macro_halo + 10 * $row_height} {
  error [format "macros: %.1f um left between the pipes and the bank ring" [expr {$ring_y - $pipe_top}]]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# The channels between the strips of a pair carry the crossbar and the return
# path on Metal1 to Metal4, so only a few cells may stand there.
set inner_x0 [expr {$ring_x + $bank_depth}]
set inner_y0 [expr {$ring_y + $bank_depth}]
set inner_x1 [expr {$ring_x1 - $bank_depth}]
set inner_y1 [expr {$ring_y1 - $bank_depth}]
foreach box [list \
  [list [expr {$ring_x + $bank_length}] $inner_y1 [expr {$ring_x + $far}] $ring_y1] \
  [list $inner_x1 [expr {$ring_y1 - $far}] $ring_x1 [expr {$ring_y1 - $bank_length}]] \
  [list [expr {$ring_x1 - $far}] $ring_y [expr {$ring_x1 - $bank_length}] $inner_y0] \
  [list $ring_x [expr {$ring_y + $bank_length}] $inner_x0 [expr {$ring_y + $far}]]] {
  create_blockage -region $box -max_density $channel_density
}

# ---------------------------------------------------------------------------
# Units of the netlist
# ---------------------------------------------------------------------------
# Synthesis keeps the hierarchical names of registers, clock gates and
# macros only. A gate takes the units of the cells that its outputs drive,
# through other gates, so that it belongs to a unit when its whole fan-out
# ends there. Logic between units stays free, as do clock, reset and enable
# trees that reach several units.
proc unit_of {name} {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[name_matches $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc fanout_units {inst} {
  set name [$inst getName]
  if {[info exists ::units_of($name)]} {
    return $::units_of($name)
  }
  set ::units_of($name) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      foreach unit [fanout_units [$sink getInst]] {
        dict set units $unit 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      dict set units "" 1
    }
  }
  set ::units_of($name) [dict keys $units]
  return $::units_of($name)
}

array unset ::units_of
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || ![string match _* [$inst getName]]} {
    set ::units_of([$inst getName]) [list [unit_of [$inst getName]]]
  }
}
interp recursionlimit {} 200000
array set unit_members {}
array set unit_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set units [fanout_units $inst]
  if {[llength $units] != 1 || [lindex $units 0] eq ""} {
    continue
  }
  set unit [lindex $units 0]
  lappend unit_members($unit) $inst
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + [master_area [$inst getMaster]]}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Members stay inside; other cells may share the area.
proc make_region {name boxes} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set room   0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $::unit_members($name) {
    $group addInst $inst
  }
  puts [format "region %-12s %6d cells, %8.0f um2, %5.1f%% of %8.0f um2" $name \
    [llength $::unit_members($name)] $::unit_area($name) [expr {100.0 * $::unit_area($name) / $room}] $room]
}

# Store inside the ring, clear of the strips' halos
make_region inside [list [list [expr {$inner_x0 + $macro_halo}] [expr {$inner_y0 + $macro_halo}] \
  [expr {$inner_x1 - $macro_halo}] [expr {$inner_y1 - $macro_halo}]]]

# Bunch events and registers in the corner by the north-west pads, as tall
# as their cells need
set corner_x1     [expr {$ring_x - $macro_halo}]
set corner_height [expr {max($corner_height, $unit_area(north_west) / ($corner_x1 - $core_llx) / $region_fill)}]
set corner_y0     [expr {$core_ury - $corner_height}]
make_region north_west [list [list $core_llx $corner_y0 $corner_x1 $core_ury]]

# Link receivers: links 1 to 4 in slices of the west strip between the pipes
# and the north-west corner, from the north, and links 5 to 8 in slices of
# the band under the pipes, from the west
set west_y0 [expr {$pipe_top + $macro_halo}]
set slice   [expr {($corner_y0 - $west_y0) / 4.0}]
set south_x [expr {$core_width / 4.0}]
set south_y [expr {$pipe_y - $macro_halo}]
for {set link 1} {$link <= 8} {incr link} {
  if {$link <= 4} {
    set top [expr {$corner_y0 - ($link - 1) * $slice}]
    set box [list $core_llx [expr {$top - $slice}] [expr {$core_llx + $link_depth}] $top]
  } else {
    set left [expr {$core_llx + ($link - 5) * $south_x}]
    set box [list $left $core_lly [expr {$left + $south_x}] $south_y]
  }
  make_region link$link [list $box]
}

# Readout in a strip by the east pads, above the pipes and as deep as its
# cells need
set east_height [expr {$core_ury - $west_y0}]
set east_x0     [expr {$core_urx - $unit_area(east) / $east_height / $region_fill}]
make_region east [list [list $east_x0 $west_y0 $core_urx $core_ury]]

# Filters between the pipes and the ring, two over each pipe, and beside the
# ring inside the link and output strips
set band_y1 [expr {$ring_y - $macro_halo}]
make_region filters_west [list \
  [list [expr {$core_llx + $link_depth}] $west_y0 $middle $band_y1] \
  [list [expr {$core_llx + $link_depth}] $band_y1 $corner_x1 $corner_y0]]
make_region filters_east [list \
  [list $middle $west_y0 $east_x0 $band_y1] \
  [list [expr {$ring_x1 + $macro_halo}] $band_y1 $east_x0 $core_ury]]

# ---------------------------------------------------------------------------
# Wide nets split by region
# ---------------------------------------------------------------------------
# Scan enable, the reset synchronizers' outputs and the like reach thousands
# of registers in every region. Left whole, their buffer trees mix loads of
# different regions in one branch, and hundreds of branches then cross the
# bank ring. Each region's loads are taken onto a buffer of their own in the
# region, so that the tree behind it stays there and one wire a region
# remains. Clock nets are left to the clock tree builder.
set wide_net_loads   64
set region_net_loads 16
set region_buffer    sg13g2_buf_4
set clock_pins       {CLK A_CLK clk GATE}

set buffer_master [[ord::get_db] findMaster $region_buffer]
set region_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $wide_net_loads} {
    continue
  }
  set by_group [dict create]
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in $clock_pins} {
      set clocked 1
      break
    }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict lappend by_group [$group getName] $iterm
    }
  }
  if {$clocked} {
    continue
  }
  dict for {name loads} $by_group {
    if {[llength $loads] < $region_net_loads} {
      continue
    }
    incr region_buffers
    set group  [$block findGroup $name]
    set buffer [odb::dbInst_create $block $buffer_master region_buffer_$region_buffers]
    set branch [odb::dbNet_create $block region_net_$region_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    $group addInst $buffer
    $buffer setDoNotTouch 1
  }
}
puts "wide nets: $region_buffers region buffers"
