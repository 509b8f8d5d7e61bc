# TopMetal1 blockages

# Remove the TopMetal1 blockages that kept the top's straps off the partitions
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "Removed [llength $::partition_blockages] TopMetal1 blockages over the partitions"
