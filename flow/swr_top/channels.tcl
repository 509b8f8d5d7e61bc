# Channel rows and unfed rows

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the rows in the channels between the partitions, which hold no logic. This runs after global placement,
# because the global placer counts every gap between rows against each placement region, and the channel gaps alone
# then fill the arbiter regions. Detailed placement moves any cell left on a removed row out of it. A row piece
# between two partitions goes too when it only reaches into the channel, because it lies in the channel's mouth.
set channel_boxes [lmap channel $floorplan(channels) { lmap value $channel { expr {round($value * $dbu)} } }]
set removed 0
set removed_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}

# Collect the via stacks on each Metal1 rail
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} continue
      lappend stacks([expr {([$shape yMin] + [$shape yMax]) / 2}]) [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
}

# Remove the rows whose rails run longer than two strap pitches without a via stack. pdngen stops the TopMetal1
# straps twice the layer's spacing (3.28 um) short of a partition, so the rail beside a partition's edge meets no
# strap, and its cells would be fed along more than a millimetre of Metal1 from the channel's strap.
set longest_gap [expr {round(2 * $floorplan(tm1_pitch) * $dbu)}]
set unfed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach rail [list [$box yMin] [$box yMax]] {
    set xs [list [$box xMin] [$box xMax]]
    if {[info exists stacks($rail)]} {
      foreach x $stacks($rail) {
        if {$x > [$box xMin] && $x < [$box xMax]} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    set gap 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      set gap [expr {max($gap, $right - $left)}]
    }
    if {$gap > $longest_gap} {
      puts "Row [$row getName]: the rail at y [expr {$rail / double($dbu)}] um runs [expr {$gap / double($dbu)}] um\
        without a via stack"
      lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
      incr unfed
      break
    }
  }
}

# Count the cells that global placement left on the removed rows
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row_box $removed_boxes {
    lassign $row_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr stray
      break
    }
  }
}
puts "Removed $removed rows in the channels and $unfed rows that the straps miss, where $stray cells are moved out\
  by legalisation"
