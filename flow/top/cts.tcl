# ============================================================================
# cts.tcl : rcc_top clock trees and repair behind them
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Hold is repaired against the fast corner, setup against the slow one
set corners {slow fast}
set previous_stage 3_place
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/query.tcl

set tree_options {}
run_hook top_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock gates split by place
# ---------------------------------------------------------------------------
# The tree builder balances a clock gate's own pin against the registers, not
# the registers behind it. A gate of a bank slice or a filter reaches several
# hundred registers over a few hundred microns, and the subtree behind it
# came 1 to 3 ns late. Each gate is copied so that every copy drives a cluster
# of at most gate_sinks nearby loads from beside them; the copies share the
# gate's clock, enable and test enable.
set gate_sinks 8

proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc centre_of {loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set clusters [split_by_place $loads $gate_sinks]
  lassign [centre_of [lindex $clusters 0]] x y
  $gate setLocation $x $y
  foreach cluster [lrange $clusters 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$gate_copies"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$gate_copies"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    lassign [centre_of $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates] gates, $gate_copies copies"

# ---------------------------------------------------------------------------
# Bank clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder hangs the banks high up on the tree, well ahead of the
# registers that launch their address and capture their read data. Each
# clock pin is taken off for the build and then joins the nearest leaf with
# room that comes from the same clock net.
set bank_clocks {}
foreach bank [insts_of $bank_master $bank_pattern] {
  set pin [$bank findITerm A_CLK]
  lappend bank_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Test arms of the clock muxes off the tree
# ---------------------------------------------------------------------------
# clk_bx and spi_sclk reach their registers through muxes whose test arm
# takes clk_core. Left on, the tree builder hangs both domains under
# clk_core and balances them against its much deeper tree, which delays the
# link capture registers. The test arms are taken off for the build, so each
# clock gets a tree of its own, and then join the clk_core pad's net again.
set clock_muxes {u_core.u_clk_rst.u_bx_mux.u_cell u_core.u_clk_rst.u_spi_mux.u_cell}
set test_arms   {}
foreach name $clock_muxes {
  set pin [[$block findInst $name] findITerm A1]
  lappend test_arms [list $pin [$pin getNet]]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Link capture registers off the tree
# ---------------------------------------------------------------------------
# The 2 ns hold of the link inputs stands against the clk_bx insertion at the
# capture registers. Balanced with the rest of clk_bx, they sat 11 buffers
# deep (1.03 ns after the pad at the fast corner, run m5). They are taken off
# for the build and get a trunk of their own below.
proc capture_registers {port} {
  set pad   [[ord::get_db_block] findInst [pad_of_port $port]]
  set found {}
  set nets  [list [[$pad findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $pad} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set link_ports     [lsearch -all -inline $bond_order link*]
set capture_groups {}
set capture_root   NULL
foreach port $link_ports {
  set link [lindex [regexp -inline {^link(\d+)_} $port] 1]
  foreach inst [capture_registers $port] {
    set pin [$inst findITerm CLK]
    if {$capture_root eq "NULL"} {
      set capture_root [$pin getNet]
    } elseif {[$pin getNet] ne $capture_root} {
      error "clock tree: [plain_name [$inst getName]] is not on the capture clock net [$capture_root getName]"
    }
    dict lappend capture_groups $link $pin
    $pin disconnect
  }
}
set captures [llength [concat {*}[dict values $capture_groups]]]
if {$captures != [llength $link_ports]} {
  error "clock tree: $captures link capture registers found for [llength $link_ports] link inputs"
}

# ---------------------------------------------------------------------------
# Link receiver registers off the tree
# ---------------------------------------------------------------------------
# Nine in ten clk_bx registers are in the link receivers at the west and
# south pads. On the builder's tree they came 0.5 ns after the capture
# registers at the slow corner (run m9), and since the capture registers are
# port registers timed against the clock's mean, the trunk then had to be
# deepened past the link hold budget. Each receiver's other clk_bx registers
# and clock gates are therefore taken off as well and hang from their link's
# trunk below.
set receiver_groups {}
dict for {link pins} $capture_groups {
  set prefix "[join [lrange [split [plain_name [[[lindex $pins 0] getInst] getName]] .] 0 end-1] .]."
  set found {}
  foreach iterm [$capture_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string first $prefix [plain_name [$inst getName]]] != 0} {
      continue
    }
    if {[$inst findITerm CLK] ne $iterm} {
      error "clock tree: [plain_name [$inst getName]] takes clk_bx on a pin other than CLK"
    }
    lappend found $iterm
  }
  if {[llength $found] == 0} {
    error "clock tree: no clk_bx registers found under $prefix"
  }
  foreach iterm $found {
    $iterm disconnect
  }
  dict set receiver_groups $link $found
}

# ---------------------------------------------------------------------------
# clk_bx mux between the pad and the links
# ---------------------------------------------------------------------------
# The link trunks start beside the clk_bx mux, so the longest clock path to a
# capture register runs from the pad to the mux and on to the farthest link.
# Left free, the tree builder moved the mux to the east, towards the sinks
# left on its tree (run c1), and at the centre of the links the path to link
# 1 ran 4.2 mm (run c2). The mux is placed where the longest of these paths
# is shortest, nearest the centre of the links among equal places, and held
# there for the build. Held, it is not sized by the repair, so it takes the
# larger mux here.
proc span_um {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDefUnits])}]
}

set bx_pad [$block findInst [pad_of_port clk_bx]]
lassign [[$bx_pad findITerm p2c] getAvgXY] found pad_x pad_y
set link_places {}
dict for {link pins} $capture_groups {
  lappend link_places [centre_of $pins]
}
set links_centre [centre_of [concat {*}[dict values $capture_groups]]]
set units        [$block getDefUnits]
lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
set grid_step [expr {20 * $units}]
set best_path ""
for {set x $core_x0} {$x <= $core_x1} {incr x $grid_step} {
  for {set y $core_y0} {$y <= $core_y1} {incr y $grid_step} {
    set longest 0.0
    foreach place $link_places {
      set longest [expr {max($longest, [span_um [list $pad_x $pad_y] [list $x $y]] + [span_um [list $x $y] $place])}]
    }
    set off_centre [span_um [list $x $y] $links_centre]
    if {$best_path eq "" || $longest < $best_path - 1.0} {
      set best_path  $longest
      set best_off   $off_centre
      set best_place [list $x $y]
    } elseif {$longest <= $best_path + 1.0 && $off_centre < $best_off} {
      set best_off   $off_centre
      set best_place [list $x $y]
    }
  }
}
set bx_mux [$block findInst u_core.u_clk_rst.u_bx_mux.u_cell]
$bx_mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
$bx_mux setLocation {*}$best_place
detailed_placement
$bx_mux setPlacementStatus FIRM
puts [format "clock tree: clk_bx mux at (%.0f, %.0f) um, longest path from the pad to a link %.0f um" \
  [expr {[lindex $best_place 0] / double($units)}] [expr {[lindex $best_place 1] / double($units)}] $best_path]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer takes
# eight sinks at most. The partitions' clock pins count with the latency of
# their own trees, which their timing views give.
set leaf_size     8
set leaf_diameter 60

# The trunks cross the whole core from the clock pads on the north side.
# Built from the smallest buffers as well, the clk_core tree came out up to
# 1.6 ns longer.
set tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
  -buf_list $tree_buffers {*}$tree_options

proc trunk_buffer_named {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc trunk_buffer {master net x y} {
  set name "link_trunk_$::trunk_cells"
  incr ::trunk_cells
  return [trunk_buffer_named $name $master $net $x $y]
}

set trunk_cells 0

# A chain of a given number of buffers from one point to another, first
# across, then up or down. The last buffer stands at the far point, or short
# of it by one hop where the chain drives a pin there.
proc trunk_chain_named {prefix master net from to steps {last_at_end 1}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set hops   [expr {$last_at_end ? $steps : $steps + 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $hops}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set net [trunk_buffer_named ${prefix}_$::trunk_cells $master $net $x $y]
    incr ::trunk_cells
  }
  return $net
}

# Test arms back on the clk_core pad, through a chain of buffers from beside
# the pad to the clk_bx mux. Wired straight to the pad, the two arms' wire to
# the muxes gave the root of the clk_core tree a slew of 2.6 ns in the tree's
# estimate and 0.3 ns more delay at the slow corner than clk_bx's pad (run
# m5); in shift the link capture registers take clk_core along this chain.
set core_pad [$block findInst [pad_of_port clk_core]]
lassign [[$core_pad findITerm p2c] getAvgXY] found pad_x pad_y
set core_pad_net [[$core_pad findITerm p2c] getNet]
foreach entry $test_arms {
  lassign $entry pin net
  if {$net ne $core_pad_net} {
    error "clock tree: test arm [plain_name [[$pin getInst] getName]] was not on the clk_core pad"
  }
}
set arm_hop   900
set arm_place [list $pad_x [expr {$pad_y - 20 * $units}]]
set arm_net   [trunk_buffer_named test_arm_root sg13g2_buf_16 $core_pad_net {*}$arm_place]
set bx_arm    [[$block findInst u_core.u_clk_rst.u_bx_mux.u_cell] findITerm A1]
lassign [$bx_arm getAvgXY] found mux_x mux_y
set arm_length [expr {(abs($mux_x - $pad_x) + abs($mux_y - [lindex $arm_place 1])) / double($units)}]
set bx_arm_net [trunk_chain_named test_arm sg13g2_buf_16 $arm_net $arm_place [list $mux_x $mux_y] \
  [expr {max(1, int(ceil($arm_length / $arm_hop)) - 1)}] 0]
$bx_arm connect $bx_arm_net

# In shift the SPI registers take clk_core through the SPI mux's test arm and
# a tree of a few levels. They came 1.18 ns ahead of the core tree's mean at
# the slow corner (run m5), against the port skew limit of 1.2 ns. Two
# buffers on the test arm, which only shift uses, bring them nearer.
set spi_arm [[$block findInst u_core.u_clk_rst.u_spi_mux.u_cell] findITerm A1]
lassign [$spi_arm getAvgXY] found arm_x arm_y
$spi_arm disconnect
set spi_net [trunk_buffer_named spi_arm_delay_0 sg13g2_buf_2 $arm_net $arm_x $arm_y]
set spi_net [trunk_buffer_named spi_arm_delay_1 sg13g2_buf_2 $spi_net $arm_x $arm_y]
$spi_arm connect $spi_net

# ---------------------------------------------------------------------------
# Link capture trunk
# ---------------------------------------------------------------------------
# From a root beside the clk_bx clock mux, chains of buffers run to the link
# capture registers at the west and south pad bands, with a repeater at least
# every trunk_hop microns on the longest.
set trunk_master sg13g2_buf_16
set leaf_master  sg13g2_buf_8
set trunk_hop    600

set mux_xy [$bx_mux getLocation]

# One root beside the mux keeps the mux's own load small
set trunk_root [trunk_buffer $trunk_master $capture_root {*}$mux_xy]

# Each link gets a chain of its own with as many buffers as the farthest
# link needs, so that the near links are not early: the capture registers are
# port registers, timed against the mean arrival of all clk_bx registers.
set farthest 0
dict for {link pins} $capture_groups {
  lassign [centre_of $pins] x y
  set distance [expr {(abs($x - [lindex $mux_xy 0]) + abs($y - [lindex $mux_xy 1])) / double($units)}]
  set farthest [expr {max($farthest, $distance)}]
}
set steps [expr {max(1, int(ceil($farthest / $trunk_hop)))}]

# A receiver's clock gate drives its registers through a leaf buffer beside
# them. Off the builder's tree, the gate's own output reached slews of 0.84 ns
# at the slow corner (run c3). Some gates also clock a lockup latch of a scan
# chain up to 540 um away, and their buffer is a large one.
proc buffer_gated_clock {link gate} {
  set output [[$gate findITerm GCLK] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  set place  [centre_of $loads]
  set master $::leaf_master
  foreach iterm $loads {
    if {[span_um [[$iterm getInst] getLocation] $place] > $::leaf_diameter} {
      set master $::trunk_master
    }
  }
  set net [trunk_buffer_named "link_tree_${link}_$::trunk_cells" $master $output {*}$place]
  incr ::trunk_cells
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# A receiver's registers and clock gates take leaves of at most leaf_size
# sinks each, placed among them, and the leaves as many levels of larger
# buffers as their count needs up to the chain's end. The chain's end also
# drives the capture leaf, so it takes one load less; with eight leaves on it
# the sign-off command found a fanout of 9 (run m10).
proc receiver_tree {link sinks source} {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      buffer_gated_clock $link $inst
    }
  }

  set inputs {}
  foreach cluster [split_by_place $sinks $::leaf_size] {
    set net [trunk_buffer_named "link_tree_${link}_$::trunk_cells" $::leaf_master $source {*}[centre_of $cluster]]
    incr ::trunk_cells
    foreach iterm $cluster {
      $iterm connect $net
    }
    lappend inputs [[[$net getFirstOutput] getInst] findITerm A]
  }
  set levels 1
  while {[llength $inputs] > $::leaf_size - 1} {
    set upper {}
    foreach cluster [split_by_place $inputs [expr {$::leaf_size - 1}]] {
      set net [trunk_buffer_named "link_tree_${link}_$::trunk_cells" $::trunk_master $source {*}[centre_of $cluster]]
      incr ::trunk_cells
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      lappend upper [[[$net getFirstOutput] getInst] findITerm A]
    }
    set inputs $upper
    incr levels
  }
  return $levels
}

set leaves {}
dict for {link pins} $capture_groups {
  set place [centre_of $pins]
  set net   [trunk_chain_named link_trunk $trunk_master $trunk_root $mux_xy $place $steps]
  set leaf  [trunk_buffer $leaf_master $net {*}$place]
  foreach pin $pins {
    $pin connect $leaf
  }
  lappend leaves [list [[$leaf getFirstOutput] getInst] $place]
  set receiver_levels [receiver_tree $link [dict get $receiver_groups $link] $net]
}
puts "clock tree: a chain of $steps buffers to each link, the farthest [format %.0f $farthest] um from the mux"
puts "clock tree: receiver registers $receiver_levels levels below each chain"

# ---------------------------------------------------------------------------
# Trunk depth against the clk_bx mean
# ---------------------------------------------------------------------------
# The sign-off command holds each port register within 3% of the period
# (0.75 ns) of its clock's mean arrival. A trunk of three buffers on one
# placement left the capture registers too early for that, one of four on
# another just within it (runs k1, k2), while the receivers' other registers
# were on the builder's tree. At the slow corner, in the tree's estimate, a
# buffer is put ahead of every capture leaf until the earliest capture
# register is at most trunk_lead ahead of the mean of the other clk_bx
# registers, which leaves about 0.1 ns of the window for the extracted wires.
# With the receivers on the trunks the lead was 0.32 ns and none was added
# (run c3).
set trunk_lead  0.60
set trunk_extra 4

proc capture_lead {captures} {
  set others {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_bx"} {
      lappend others [get_property $pin arrival_max_rise]
    }
  }
  set early ""
  foreach inst $captures {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  return [expr {$mean - $early}]
}

set capture_insts {}
foreach pin [concat {*}[dict values $capture_groups]] {
  lappend capture_insts [$pin getInst]
}
set_propagated_clock [all_clocks]
for {set extra 0} {$extra <= $trunk_extra} {incr extra} {
  estimate_parasitics -placement
  set lead [capture_lead $capture_insts]
  puts [format "clock tree: capture registers %.3f ns ahead of the clk_bx mean, %d buffers added" $lead $extra]
  if {$lead <= $trunk_lead || $extra == $trunk_extra} {
    break
  }
  foreach entry $leaves {
    lassign $entry leaf place
    set input [$leaf findITerm A]
    set net   [$input getNet]
    $input disconnect
    $input connect [trunk_buffer sg13g2_buf_4 $net {*}$place]
  }
}
puts "clock tree: $trunk_cells trunk and test arm cells for $captures link capture registers"

# ---------------------------------------------------------------------------
# Bank clock pins on their leaves
# ---------------------------------------------------------------------------
# A leaf serves if buffers and an even count of inverters lead back to the
# bank's own clock net, with no gate between
proc leaf_from {net root} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne $root} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root && $inversions % 2 == 0}]
}

# A leaf drives registers alone, so the bank takes their latency
proc only_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne $iterm} {
      return 0
    }
  }
  return 1
}

# The registers that take a bank's read data, behind any buffers
proc read_registers {bank} {
  set found {}
  set nets {}
  foreach iterm [$bank getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $bank} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# Among the leaves near the clock pin, the one whose registers' clock arrives
# nearest the mean of the bank's read data registers and whose driver's own
# net has room for one more buffer
proc matching_leaf {pin root size reach target} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set units [[ord::get_db_block] getDefUnits]
  set leaf  NULL
  set best  0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {$net eq $root} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set span [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    if {$span > $reach || ![only_registers $net] || ![leaf_from $net $root]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= $size} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival - $target)}]
    if {$leaf eq "NULL" || $cost < $best} {
      set leaf $net
      set best $cost
    }
  }
  return $leaf
}

# The tree is timed with the banks off. Each bank then gets a buffer of its
# own beside a leaf whose registers match its read data registers: the nearest
# leaf with room had taken bank 7 0.34 ns early and five others up to 0.21 ns
# late (run m5).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_reach 250
foreach entry $bank_clocks {
  lassign $entry pin root
  set bank  [$pin getInst]
  set times {}
  foreach register [read_registers $bank] {
    set arrival [clock_arrival $register]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {[llength $times] == 0} {
    error "clock tree: no timed read data register found for [plain_name [$bank getName]]"
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaf [matching_leaf $pin $root $leaf_size $leaf_reach $target]
  if {$leaf eq "NULL"} {
    error "clock tree: no leaf near [plain_name [$bank getName]]/A_CLK has a driver with room"
  }

  # A copy of the leaf's buffer, on the same parent net, drives the bank alone
  set driver [[$leaf getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name  "bank_clock_[regexp -inline {\d+} [plain_name [$bank getName]]]"
  set copy  [odb::dbInst_create $block [$driver getMaster] $name]
  [$copy findITerm A] connect $parent
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm X] connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  $pin connect $net
  puts [format "clock tree: %s beside leaf %s, read data registers at %.3f ns" [plain_name [$bank getName]] [$leaf getName] $target]
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Constraints with the trees built
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "trees built"
foreach corner $corners {
  report_clock_latency -include_internal_latency -scene $corner -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is repaired with 0.1 ns in hand at every end, which the banks' inputs
# need once the wires are routed and extracted
set hold_margin 0.1

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift paths are constant in the functional constraints; with scan_en free
# their hold is repaired too. In shift the test arms clock every register
# from clk_core, so paths between the functional domains, such as FIFO
# pointers into their synchronizers, are timed there as well: their hold is
# repaired once more with test_mode high.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_placed 4_cts
report_worst_slack -min -digits 3

# Link capture and readout registers at the fast corner, against the link
# inputs' hold budget at the pins
set report $::env(RESULTS)/4_cts.timing.rpt
foreach corner $corners {
  report_clock_latency -include_internal_latency -scene $corner -digits 3 >> $report
}
report_checks -path_delay min -scene fast -through [get_ports link*] -group_path_count 3 \
  -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -scene slow -to [get_ports {ro_data* ro_valid}] -group_path_count 2 \
  -format full_clock_expanded -digits 3 >> $report
set bank_pins [get_pins -of_objects [get_cells u_core.u_store.*.u_macro] -filter "direction == input"]
report_checks -path_delay min -scene fast -to $bank_pins -group_path_count 8 -digits 3 >> $report

save_stage 4_cts
