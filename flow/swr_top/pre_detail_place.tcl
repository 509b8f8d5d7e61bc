# Arbiter regions and crossings of the spine

# Drop the arbiter regions before legalisation. Global placement has put their cells in the bands, and this
# OpenROAD's placement check and detailed improvement both fail on a design that still has regions.
set block [ord::get_db_block]
set dropped 0
foreach cluster [$block getGroups] {
  foreach inst [$cluster getInsts] {
    $cluster removeInst $inst
    incr dropped
  }
  odb::dbGroup_destroy $cluster
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Dropped the arbiter regions of $dropped cells before legalisation"

# Let each buffer and inverter tree cross the spine's middle once. Legalisation follows.
source $::env(TOP_FLOW)/split_crossings.tcl
split_crossings
