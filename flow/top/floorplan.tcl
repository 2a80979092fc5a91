# ============================================================================
# floorplan.tcl : rcc_top die, pad ring, macros and regions
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
run_hook floorplan
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# Counted as the plan counts it: the standard cells of this level and of both
# walk_pipe copies, with all ten SRAMs, over the core area.
set top_cells 0.0
set sram_area 0.0
set pipe_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE* {
      set top_cells [expr {$top_cells + [master_area $master]}]
    }
    BLOCK {
      if {[$master getName] eq $pipe_master} {
        incr pipe_count
      } else {
        set sram_area [expr {$sram_area + [master_area $master]}]
      }
    }
  }
}
set figures [open $::env(BLOCK_DIR)/walk_pipe_area.txt]
lassign [read $figures] pipe_cells pipe_sram
close $figures
set total_area [expr {$top_cells + $pipe_count * ($pipe_cells + $pipe_sram) + $sram_area}]

if {$core_side_fixed ne ""} {
  set core_side $core_side_fixed
} else {
  set core_side [expr {sqrt($total_area / $utilization)}]
}
set core_width  [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# The die must also hold 22 pads a side between the corner cells, with room
# for fillers between them
set pad_master  [[ord::get_db] findMaster sg13g2_IOPadIn]
set pad_row     [expr {$pads_per_side * [$pad_master getWidth] / double($dbu) + $pad_spare}]
set die_side    [expr {max($core_width, $core_height) + 2 * ($io_offset + $pad_depth + $core_to_pads)}]
set die_side    [expr {ceil(max($die_side, $pad_row + 2 * ($io_offset + $pad_depth)))}]
set core_llx    [expr {round(($die_side - $core_width)  / 2.0 / $site_width) * $site_width}]
set core_lly    [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(FLOW_DIR)/common/tracks.tcl

set all_sram [expr {$sram_area + $pipe_count * $pipe_sram}]
set planned  [expr {100.0 * $total_area / ($core_width * $core_height)}]
puts [format "die %.0f um square, core %.2f x %.2f um, cells %.0f + %d x %.0f um2, SRAM %.0f um2, utilization %.1f%%" \
  $die_side $core_width $core_height $top_cells $pipe_count $pipe_cells $all_sram $planned]

# Figures for the floorplan check
set record [open $::env(RESULTS)/floorplan.txt w]
puts $record "die_um          $die_side"
puts $record "core_um         $core_llx $core_lly $core_urx $core_ury"
puts $record "top_cells_um2   $top_cells"
puts $record "pipe_cells_um2  $pipe_cells"
puts $record "pipes           $pipe_count"
puts $record "sram_um2        $all_sram"
puts $record "utilization_pct $planned"
puts $record "core_fixed      [expr {$core_side_fixed ne {}}]"
close $record

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
set scan_enable_net [[[[ord::get_db_block] findInst [pad_of_port scan_en]] findITerm p2c] getNet]
scan_swap_flops [$scan_enable_net getName]

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
# Synthesis leaves one tie-high cell for the reset pins of every register
# without a reset, several thousand loads across the die. Each load gets a
# tie cell of its own, which the placer sets beside it. Ties that the RTL
# places by name, such as the scan chains' ends, stay as they are.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match _* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Buffers from synthesis were chosen before any cell had a place; the repair
# behind placement buffers those nets again
remove_buffers

# ---------------------------------------------------------------------------
# Pads, macros, regions
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/top/pads.tcl
source $::env(FLOW_DIR)/top/macros.tcl

save_stage 1_floorplan
