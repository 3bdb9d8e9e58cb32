# release the placement regions once global placement has put their cells in place
# the legalizer treats a region as a fence, and the buffers that repair adds later join no group,
# so a region left in the database keeps them out of the strip and they fail to legalize
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "released region [$region getName]"
  odb::dbRegion_destroy $region
}

# chains by the final global placement
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
