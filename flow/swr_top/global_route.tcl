# Before global routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_DIR)/floorplan.tcl
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_cell {master name x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer every partition output on the spine edge beside its pin. Its net runs up to 2.5 mm along the spine, which
# the partition's own output cell drives slowly, and the buffer is then the only gate that the partition drives.
set buffers 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} continue
    lassign [pin_centre $iterm] x y
    if {$y < $spine_y0 - 1 || $y > $spine_y1 + 1} continue
    set inner [odb::dbNet_create $block "partition_out_[incr buffers]"]
    $iterm disconnect
    $iterm connect $inner
    set buffer [place_cell sg13g2_buf_8 "partition_out_buffer_$buffers" $x [expr {$y < ($spine_y0 + $spine_y1) / 2 ? $y + 0.5 : $y - 4.5}]]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
}
puts "Buffered $buffers partition outputs on the spine edge"

# Put an antenna diode beside every partition input and beside every gate that a partition drives. The partition's
# abstract states no antenna area, so the router's repair can't see the gates inside it, nor the long wires that
# reach the top's gates from its pins.
set ::partition_diodes 0
proc add_diode {net x y} {
  set inst [place_cell sg13g2_antennanp "partition_diode_[incr ::partition_diodes]" $x $y]
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [pin_centre $iterm] x y

    # Place the diode of an input just outside the partition's edge, above or below the pin
    if {[$iterm isInputSignal]} {
      if {$y > ([$outline yMin] + [$outline yMax]) / 2.0 / $dbu} {
        add_diode $net $x [expr {[$outline yMax] / double($dbu) + 0.5}]
      } else {
        add_diode $net $x [expr {[$outline yMin] / double($dbu) - 4.5}]
      }
      continue
    }

    # Place one diode beside each gate that an output drives
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      add_diode $net [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "Placed $::partition_diodes antenna diodes at the partitions' edges"

# Layers and shares of every global route of the top
source $::env(TOP_FLOW)/grt_layers.tcl

source $::env(TOP_FLOW)/grt_partitions.tcl

# Give the router 100 passes against overflow instead of 30. After 30 the last four tiles in the spine's middle were
# one track over capacity and still falling (run swr_top_route_6).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 10 -verbose"

# Repair every failing endpoint
set ::env(TNS_END_PERCENT) 100

# Make the flow's antenna repair add diodes alone. In run swr_top_route_21 it also lifted 201 segments to higher
# layers (jumpers, GRT-0302), and the incremental global route of post_global_route.tcl then stopped with GRT-0229,
# a vertical edge usage of 65535, which is an underflow. The repair before the antennas had passed.
if {[info commands flow_repair_antennas] eq ""} {
  rename repair_antennas flow_repair_antennas
  proc ::repair_antennas {args} {
    flow_repair_antennas -diode_only {*}$args
  }
}
