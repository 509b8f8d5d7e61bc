# After the clock tree

# Move each buffer of the local trees to the centre of its loads, in passes that let the upper levels follow the
# leaves, and legalise them. The tree builder left 161 of 365 buffers 100 to 300 um from their loads, most of them
# at the spine's middle, where their nets overflowed the global router and one leaf net came to 3.6 ns at the fast
# corner (run swr_top_route_6).
set block [ord::get_db_block]
set tree_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]
set moved 0
for {set level 0} {$level < 8} {incr level} {
  foreach name $tree_buffers {
    set inst [$block findInst $name]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2)}]
    set y [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2)}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 20 * [$block getDbUnitsPerMicron]} {
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      incr moved
    }
  }
}
detailed_placement
puts "Moved local tree buffers $moved times towards their loads"

# Trim the top taps' delay lines to the partitions' tree
source $::env(TOP_FLOW)/tap_delay.tcl
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Let each buffer and inverter tree that the placement's repair and the tree built cross the spine's middle once,
# before the repair. Split after the repair, the trees left 324 endpoints failing by up to 0.66 ns, which sizing
# did not recover (run swr_top_route_10).
source $::env(TOP_FLOW)/split_crossings.tcl
split_crossings
estimate_parasitics -placement

# Repair setup on every failing endpoint at both corners. The rebuffers that the repair strings along the long nets
# stay: with the wire capacitance of set_rc.tcl they are the nets' repeaters, and taking out 653 of them took the
# slack from -0.012 to -3.655 ns, of which sizing recovered only 1.3 ns (run swr_top_route_14).
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup

# Repair hold at both corners
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# Report the slack at each corner
estimate_parasitics -placement
source $::env(TOP_FLOW)/report_corners.tcl
