# ============================================================================
# regions.tcl : placement regions released once the cells are placed
# ============================================================================

# The legalizer keeps every cell that belongs to no region out of all
# regions, so buffers that repairs and the clock trees add inside a region
# would stand outside it, far from their loads. The regions have done their
# work once global placement has placed the units, and are then taken away.
proc release_regions {} {
  set block   [ord::get_db_block]
  set regions [$block getRegions]
  foreach region $regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "regions: [llength $regions] released"
}
