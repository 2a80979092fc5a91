# ============================================================================
# regroup.tcl : repair cells into their neighbours' regions
# ============================================================================

# Logic that timing-driven placement rebuilds joins no region, and the
# legalizer may then set it far from the logic that it serves. A cell whose
# grouped neighbours on nets of a few pins all belong to one region joins
# it. Clock tree cells, ties and diodes stay free. Repeaters that later
# repairs put on long wires must stay free, or they are pulled into a region
# away from the wire.
proc regroup_cells {max_pins} {
  set block  [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential]
        || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    set groups [dict create]
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
        continue
      }
      foreach pin [$net getITerms] {
        set group [[$pin getInst] getGroup]
        if {[$pin getInst] ne $inst && $group ne "NULL"} {
          dict set groups [$group getName] 1
        }
      }
    }
    if {!$clocked && [dict size $groups] == 1} {
      [$block findGroup [lindex [dict keys $groups] 0]] addInst $inst
      incr joined
    }
  }
  puts "regions: $joined repair cells joined"
}
