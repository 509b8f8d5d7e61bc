# Channel rows

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the rows in the channels between the partitions, which hold no logic. This runs after global placement,
# because the global placer counts every gap between rows against each placement region, and the channel gaps alone
# then fill the arbiter regions. Detailed placement moves any cell left in a channel out of it.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $floorplan(channels) {
    lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}

# Count the cells that global placement left there
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach channel $floorplan(channels) {
    lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr stray
    }
  }
}
puts "Removed $removed rows in the channels, where $stray cells are moved out by legalisation"
