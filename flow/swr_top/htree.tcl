# H-tree of the core clock

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tree cells are placed where the tree needs them, and legalised together once all are in
proc tree_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::htree_cells $inst
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Find the clock port and the sinks on its net
set clock_port [lindex [get_property [get_clocks clk] sources] 0]
set clock_bterm [$block findBTerm [get_full_name $clock_port]]
set clock_net [$clock_bterm getNet]
set partition_pins [dict create]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_group(\d)$} [$inst getName] -> group]} {
      error "htree.tcl: partition [$inst getName] has no group number"
    }
    dict set partition_pins $group $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend top_sinks $iterm
  }
}
if {[dict size $partition_pins] != 4} {
  error "htree.tcl: clk reaches [dict size $partition_pins] partitions, not 4"
}
puts "clk enters at [get_full_name $clock_port] and reaches 4 partitions and [llength $top_sinks] sinks of the top"

# Take the H's corners from the partitions' clock pins. Mirrored partitions share the x of their pins.
foreach group {0 1 2 3} {
  lassign [centre [dict get $partition_pins $group]] pin_x($group) pin_y($group)
}
foreach {lower upper} {0 2 1 3} {
  if {abs($pin_x($lower) - $pin_x($upper)) > 0.5} {
    error "htree.tcl: clock pins of groups $lower and $upper are not mirrored ($pin_x($lower), $pin_x($upper))"
  }
}
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set middle [expr {($spine_y0 + $spine_y1) / 2}]
set left_x $pin_x(0)
set right_x $pin_x(1)
set centre_x [expr {($left_x + $right_x) / 2}]
set row_height 3.78
puts [format "H from (%.2f, %.2f) over (%.2f .. %.2f), taps at y = %.2f and %.2f" $centre_x $middle $left_x \
  $right_x $pin_y(0) $pin_y(2)]

set ::htree_cells {}

# Drive the trunk from the clock pin at the notch edge to the spine's centre
set trunk [tree_net clk_trunk]
tree_buffer clk_htree_root sg13g2_buf_16 [expr {$floorplan(arm) - 12}] $middle $clock_net $trunk

# Drive the H's bar from its centre to both columns of partitions
set bar [tree_net clk_bar]
tree_buffer clk_htree_centre sg13g2_buf_16 $centre_x $middle $trunk $bar

# Drive the legs at both ends of the bar. Each leg net reaches the two partition taps above and below, and the two
# delay lines of the top's own sinks beside them, so that the four legs carry the same load.
set legs [dict create]
foreach side {left right} x [list $left_x $right_x] {
  set leg [tree_net clk_leg_$side]
  tree_buffer clk_htree_$side sg13g2_buf_16 $x $middle $bar $leg
  dict set legs $side $leg
}

# Tap each partition's clock pin with a buffer at the pin, one row inside the spine
set tap_nets {}
foreach group {0 1 2 3} {
  set side [expr {$group % 2 ? "right" : "left"}]
  set pin [dict get $partition_pins $group]
  set y [expr {$group < 2 ? $spine_y0 + 2 : $spine_y1 - $row_height - 2}]
  set net [tree_net clk_group$group]
  $pin disconnect
  $pin connect $net
  tree_buffer clk_tap_group$group sg13g2_buf_16 $pin_x($group) $y [dict get $legs $side] $net
}

# Share the top's sinks among the four quarters of the spine, each beside the partition whose band it holds
set quarter_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $top_sinks {
  lassign [centre $iterm] x y
  set group [expr {($x < $centre_x ? 0 : 1) + ($y < $middle ? 0 : 2)}]
  dict lappend quarter_sinks $group [list $x $y $iterm]
}

# Delay each quarter behind its leg by a line of buffers, so that the top's registers see the clock when the
# partitions' registers do. The partitions' views carry their own tree as the clock tree path of the clock pin.
# The line starts at the length that a local tree of about 0.6 ns needs and is trimmed once the local trees exist.
source $::env(TOP_FLOW)/partition_clock.tcl
lassign [partition_clock_tree $::env(PARTITION_VIEWS) slow] inner_min inner_max
set stage_delay 0.12
set local_tree 0.6
set stages [expr {max(1, round((($inner_min + $inner_max) / 2 - $local_tree) / $stage_delay))}]
puts [format "Partition tree %.3f to %.3f ns at slow, %d delay stages to start with" $inner_min $inner_max $stages]

# A quarter is 1.25 mm long, too long for one local tree, so a hub at the quarter's centre drives one tap in each of
# six slices of equal width
set slices 6
foreach group {0 1 2 3} {
  set side [expr {$group % 2 ? "right" : "left"}]
  set start_x [expr {$group % 2 ? $right_x : $left_x}]
  set start_y [expr {$group < 2 ? $middle - $row_height : $middle + $row_height}]
  set sinks [dict get $quarter_sinks $group]
  set hub_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
  set hub_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set low_x [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 0 }]]
  set high_x [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 0 }]]
  set slice_width [expr {($high_x - $low_x) / $slices + 0.01}]

  # Lay the line from the leg towards the hub
  set input [dict get $legs $side]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set x [expr {$start_x + $fraction * ($hub_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($hub_y - $start_y)}]
    # A net named like an instance makes SPEF readers take its nodes (NAME:1) for that instance's pins
    set output [odb::dbNet_create $block clk_delay_group${group}_${stage}_net]
    tree_buffer clk_delay_group${group}_$stage sg13g2_buf_2 $x $y $input $output
    set input $output
  }
  set hub_net [tree_net clk_spine$group]
  tree_buffer clk_hub_spine$group sg13g2_buf_16 $hub_x $hub_y $input $hub_net

  # Move each slice's sinks onto a tap at the slice's centre
  set members [dict create]
  foreach sink $sinks {
    dict lappend members [expr {int(([lindex $sink 0] - $low_x) / $slice_width)}] $sink
  }
  dict for {slice slice_sinks} $members {
    set tap_x [expr {[tcl::mathop::+ {*}[lmap sink $slice_sinks { lindex $sink 0 }]] / [llength $slice_sinks]}]
    set tap_y [expr {[tcl::mathop::+ {*}[lmap sink $slice_sinks { lindex $sink 1 }]] / [llength $slice_sinks]}]
    set net [tree_net clk_spine${group}_$slice]
    tree_buffer clk_tap_spine${group}_$slice sg13g2_buf_16 $tap_x $tap_y $hub_net $net
    foreach sink $slice_sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "Top tap %d.%d at (%.1f, %.1f): %d sinks" $group $slice $tap_x $tap_y [llength $slice_sinks]]
  }
}

# Legalise the tree cells and fix them, so that the tree builder and later placement leave them where they are
global_connect
detailed_placement
foreach inst $::htree_cells {
  $inst setPlacementStatus FIRM
}
puts "Placed [llength $::htree_cells] cells of the H-tree and its delay lines"

# Have the flow's tree builder, which runs after this hook, make the local trees below the top's taps and a stock
# tree for hclk. Liberty's fanout limit of 8 binds the tree too, at the leaves and the root, so the flow's own
# settings are repeated as flags.
set hclk_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks hclk] sources] 0]]] getNet]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets [$hclk_net getName]] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets]
puts "Local trees: clock_tree_synthesis $::env(CTS_ARGS)"
