# The detailed placer's check stops with a range error while any fence exists, so the
# pass-through fences end here, once global placement has put the stage registers in them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SPARE CELLS
source [file join [file dirname [info script]] ../common/spare_cells.tcl]
