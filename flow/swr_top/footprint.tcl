# Top level footprint

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find the four partitions by their master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swr_port_group"} continue
  if {![regexp {u_group(\d)$} [$inst getName] -> group]} {
    error "footprint.tcl: partition [$inst getName] has no group number"
  }
  dict set partitions $group $inst
}
if {[dict size $partitions] != 4} {
  error "footprint.tcl: found [dict size $partitions] partitions, not 4"
}

# Place them: groups 0 and 1 upright below the spine, groups 2 and 3 mirrored above it
dict for {group inst} $partitions {
  lassign $floorplan(group$group) x y orientation
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at ($x, $y) $orientation: [inst_box $inst]"
}

# Place each link port on the die edge beside the partition pin that it feeds or reads. A location is the pin's
# centre, so it lies half the pin's length inside the edge.
set edge_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  if {![regexp {^(rx_|tx_|link_)} $name]} continue
  set partition_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "swr_port_group"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "footprint.tcl: link port $name reaches no partition"
  }
  set pin_box [$partition_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
  set edge_y [expr {$y < $floorplan(height) / 2 ? 0.4 : $floorplan(height) - 0.4}]
  place_pin -pin_name $name -layer Metal4 -location [list $x $edge_y] -pin_size {0.2 0.8}
  incr edge_ports
}
puts "Placed $edge_ports link ports on the bottom and top edges"

# Place the bus, clock, reset and test ports on the notch edge at the spine's east end, with clk at the middle
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set middle [expr {round(($spine_y0 + $spine_y1) / 2 / 0.42) * 0.42}]
set edge_x [expr {$floorplan(arm) - 0.4}]
set pitch 1.26
set below {}
set above {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rx_|tx_|link_)} $name] || $name eq "clk"} continue
  if {[regexp {^(test_mode|scan_|rst_n)} $name]} {
    lappend below $name
  } else {
    lappend above $name
  }
}
set below [lsort -dictionary $below]
set above [lsort -dictionary $above]
if {([llength $below] + 1) * $pitch > $middle - $spine_y0 || ([llength $above] + 1) * $pitch > $spine_y1 - $middle} {
  error "footprint.tcl: the notch edge of the spine can't hold [llength $below] and [llength $above] ports"
}
place_pin -pin_name clk -layer Metal3 -location [list $edge_x $middle] -pin_size {0.8 0.2}
set step 1
foreach name $below {
  place_pin -pin_name $name -layer Metal3 -location [list $edge_x [expr {$middle - $step * $pitch}]] \
    -pin_size {0.8 0.2}
  incr step
}
set step 1
foreach name $above {
  place_pin -pin_name $name -layer Metal3 -location [list $edge_x [expr {$middle + $step * $pitch}]] \
    -pin_size {0.8 0.2}
  incr step
}
puts "Placed clk at ($floorplan(arm), $middle), [llength $below] ports below it and [llength $above] above"
