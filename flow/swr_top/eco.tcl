# Timing and electrical repair on the routed top, with its own extraction

# Start from the detailed route, which still holds every net's global route. The estimates of the global route
# cannot foresee the router's detours and coupling: over run swr_top_route_14 the extracted wire capacitance of nets
# estimated at 50 to 400 fF had a median of 1.0 to 1.1 times the estimate but a tenth of them 1.6 to 1.8 times, and
# the slow corner fell from +0.041 ns at global route to -0.913 ns at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_routed.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract the routed wires with the kit's rules and the cut resistances of the sign-off extraction. The layers'
# own values are put back afterwards, so that the database keeps the technology as read.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kept {}
dict for {layer ohms} $cuts {
  set tech_layer [$tech findLayer $layer]
  dict set kept $layer [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_routed.spef
dict for {layer ohms} $kept {
  [$tech findLayer $layer] setResistance $ohms
}

# Annotate the extraction at both corners, 1.12 times its capacitance at slow and 0.88 at fast, as the sign-off
# timer takes it. Nets that the repair changes fall back to placement estimates.
estimate_parasitics -placement
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $::env(OBJECTS_DIR)/eco_routed_$corner.spef
  set in [open $::env(OBJECTS_DIR)/eco_routed.spef]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[string match "*C_UNIT 1 PF" $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
  read_spef -corner $corner $scaled
}
puts "Slack before the repair"
source $::env(TOP_FLOW)/report_corners.tcl

# Note the master, place and nets of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair slew and capacitance, then setup and hold. The incremental global route stops here with GRT-0703 (no
# segment reaches a pin) on the routed top, so the changed nets take placement estimates, and all nets are routed
# globally again once the cells are placed. Wires stay within 900 um between repeaters, as at placement
# (repair_timing.tcl).
set max_wire_length 900
puts "Maximum wire length $max_wire_length um"
repair_design -max_wire_length $max_wire_length -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(TOP_FLOW)/drive_loads.tcl
drive_loads $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_buf_8
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold
puts "Slack after the repair, in the repair's own view"
source $::env(TOP_FLOW)/report_corners.tcl

# Lock the cells that kept their master, so that legalisation moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set unlocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    dict set unlocked [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Name the cells that legalisation moved furthest. In runs swr_top_route_21 and _22 one cell moved about 700 um.
set dbu [$block getDbUnitsPerMicron]
set moves {}
dict for {name location} $unlocked {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] $name \
    [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "Cells moved furthest by legalisation (um; cell; master; from x y; to x y)"
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
  puts [format "  %8.2f %s %s (%.2f %.2f) -> (%.2f %.2f)" {*}$move]
}
check_placement -verbose
global_connect

# Count the cells that are new, resized or moved, and their nets
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Cells new, resized or moved: $changed_cells"

# Route every net globally again, with the layers and adjustments of the flow's global route
source $::env(TOP_FLOW)/grt_layers.tcl
source $::env(TOP_FLOW)/grt_partitions.tcl
# The detailed router takes what overflow is left: after 100 rounds 42 gcells of the spine stayed one track over (35
# vertical ones with no vertical track left, 7 horizontal ones with 1 to 5), beside the 368 repeaters of this
# repair, and without -allow_congestion the stage stopped there with GRT-0116 (run swr_top_route_20). The gcells
# left over are listed in congestion_eco.rpt.
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Antenna diodes before the final route. The flow's global route stage repairs antennas on its own route
# (MAX_REPAIR_ANTENNAS_ITER_GRT), but the route above replaces that one, and the final route skips the stock rounds
# while it is bounded, so that run swr_top_route_25 ended with 239 nets over the ratio. The wires of the first
# route are still in the database here, so repair_antennas judges each net by them (GRT-0121 says so) and puts
# diodes where that route breaks the ratio with a margin of 30%; the final route follows the new global route, whose
# layers differ for some nets. Diodes only, as in global_route.tcl.
proc count_diodes { block } {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set diodes [count_diodes $block]
repair_antennas -diode_only -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
puts "Antenna diodes added on the new global route: [expr {[count_diodes $block] - $diodes}]"

# Drop every wire. The detailed router then routes all nets again along the new global routes. Kept wires don't
# serve: with only the 292 touched nets dropped, the router stopped with DRT-1010 on untouched nets whose wires hold
# an extended point (1,820 nets have one), and with those dropped too, its first pass stood at 659,330 violations half
# way and was stopped, as the partition's router did in its first ECO (runs/swr_top_eco_1.rst,
# runs/swr_port_group_eco_1.rst).
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "Touched nets: [dict size $touched]; wires dropped: $dropped"

# Draw the H-tree's guides again for the detailed router
source $::env(TOP_FLOW)/htree_route.tcl

# Hand the repaired database to detailed routing
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
