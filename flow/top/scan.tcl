# ============================================================================
# scan.tcl : eight chains stitched by location and clock domain
# ============================================================================

set block [ord::get_db_block]
array set clock_of_pad $clock_pads

proc find_plain {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "scan: no instance $name"
}

# ---------------------------------------------------------------------------
# Elements by domain
# ---------------------------------------------------------------------------
# A walk_pipe copy counts as one element as long as its own segment.
set length_file [open $::env(BLOCK_DIR)/walk_pipe_scan.txt]
set pipe_length [string trim [read $length_file]]
close $length_file

# A synchronizer's first stage may feed nothing but its second stage, so
# the two go into the chain as one element: the first stage's output shifts
# straight into the second.
array set second_stage {}
array set paired {}
foreach flop [scan_flops] {
  if {![name_matches $sync_first_stage [$flop getName]]} {
    continue
  }
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "D" && [[$sink getInst] findITerm SCD] ne "NULL"} {
      set second_stage([$flop getName]) [$sink getInst]
      set paired([[$sink getInst] getName]) 1
    }
  }
}

array set by_domain {}
foreach domain $domain_order {
  set by_domain($domain) {}
}
set unclocked {}
foreach flop [scan_flops] {
  if {[info exists paired([$flop getName])]} {
    continue
  }
  set pad [scan_domain [$flop findITerm CLK]]
  if {![info exists clock_of_pad($pad)]} {
    lappend unclocked [$flop getName]
    continue
  }
  if {[info exists second_stage([$flop getName])]} {
    set second $second_stage([$flop getName])
    scan_connect_input [$second findITerm SCD] [[$flop findITerm Q] getNet]
    set element [scan_element $flop SCD Q 2]
    lset element 5 [$second findITerm Q]
  } else {
    set element [scan_element $flop SCD Q 1]
  }
  lappend by_domain($clock_of_pad($pad)) $element
}
# Each partition begins the chain whose scan input its RTL ties it to, so
# that the layout leaves its scan_in as the RTL has it
array set chain_head {}
foreach pipe [insts_of $pipe_master $pipe_pattern] {
  set pad [scan_domain [$pipe findITerm clk]]
  set head ""
  for {set chain 1} {$chain <= $scan_chains} {incr chain} {
    set entry [[[$block findInst [pad_of_port link${chain}_frame]] findITerm p2c] getNet]
    if {[[$pipe findITerm scan_in] getNet] eq $entry} {
      set head $chain
    }
  }
  if {$head eq ""} {
    error "scan: [$pipe getName] is tied to no chain's scan input"
  }
  set chain_head($head) [list $clock_of_pad($pad) [list [scan_element $pipe scan_in scan_out $pipe_length]]]
}
if {[llength $unclocked] > 0} {
  error "scan: [llength $unclocked] flops reach no clock pad, such as [lindex $unclocked 0]"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each domain is ordered so that a chain crosses the bank ring as seldom as
# possible: the registers inside the ring in bands, then the others in
# sectors around the ring's centre, outwards in one sector and inwards in the
# next. The order is cut into eight parts of equal length, and chain N takes
# part N of every domain.
set dbu    [$block getDbUnitsPerMicron]
set ring_x 0.0
set ring_y 0.0
set banks [insts_of $bank_master $bank_pattern]
foreach bank $banks {
  set box [$bank getBBox]
  set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $banks]}]
  set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $banks]}]
}

proc scan_sectors {elements center_x center_y sectors band} {
  set pi     3.14159265358979
  set keyed  {}
  foreach element $elements {
    lassign $element name x y
    set angle  [expr {atan2($y - $center_y, $x - $center_x) + $pi}]
    set sector [expr {min($sectors - 1, int($angle / (2 * $pi) * $sectors))}]
    set radius [expr {hypot($x - $center_x, $y - $center_y)}]
    set across [expr {$angle * $radius}]
    set row    [expr {int(floor($radius / $band))}]
    set key    [expr {($row % 2) ? -$across : $across}]
    if {$sector % 2} {
      set row [expr {-$row}]
    }
    lappend keyed [list $sector $row $key $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

set offsets {}
for {set chain 1} {$chain <= $scan_chains} {incr chain} {
  lappend offsets [expr {[info exists chain_head($chain)] ? $pipe_length : 0}]
}

array set parts {}
foreach domain $domain_order {
  set inside  {}
  set outside {}
  foreach element $by_domain($domain) {
    set group [[[lindex $element 4] getInst] getGroup]
    if {$group ne "NULL" && [$group getName] eq "inside"} {
      lappend inside $element
    } else {
      lappend outside $element
    }
  }
  set ordered [concat [scan_serpentine $inside $scan_band] \
    [scan_sectors $outside $ring_x $ring_y $scan_sectors $scan_band]]
  set parts($domain) [scan_split $ordered $scan_chains [expr {$domain eq "clk_core" ? $offsets : {}}]]
}

set report [open $::env(RESULTS)/scan_chains.txt w]
puts $report [format "%-6s %-10s %8s %8s  %s" chain scan_in length lockups last]
for {set chain 1} {$chain <= $scan_chains} {incr chain} {
  set groups {}
  if {[info exists chain_head($chain)]} {
    lappend groups $chain_head($chain)
  }
  foreach domain $domain_order {
    set elements [lindex $parts($domain) [expr {$chain - 1}]]
    if {[llength $elements] > 0} {
      lappend groups [list $domain $elements]
    }
  }

  # No chain may end on the first stage of a synchronizer
  set last_group [lindex $groups end]
  lassign $last_group domain elements
  set tries 0
  while {[name_matches $sync_first_stage [lindex $elements end 0]] && [incr tries] < [llength $elements]} {
    set elements [linsert [lrange $elements 0 end-1] 0 [lindex $elements end]]
  }
  lset groups end [list $domain $elements]

  set entry [[[$block findInst [pad_of_port link${chain}_frame]] findITerm p2c] getNet]
  lassign [scan_stitch chain$chain $groups $entry] last_net lockups

  # The chain's tie in the output select gives way to its last register
  set tie [find_plain "u_core.g_chain_out\[[expr {$chain - 1}]\].u_scan_out.u_chain_end"]
  set tie_net [[$tie findITerm L_LO] getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $last_net
    }
  }
  $tie setDoNotTouch 0
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net

  puts $report [format "%-6d %-10s %8d %8d  %s" $chain link${chain}_frame $::scan_length(chain$chain) \
    $lockups [plain_name [lindex $elements end 0]]]
  puts "scan: chain $chain of $::scan_length(chain$chain) registers, $lockups lockup latches"
}
close $report
