# Timing repair on the routed partition

# Start from the detailed route of the last round, which still holds every net's global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PORT_GROUP_SDC)
set_propagated_clock [all_clocks]

# Annotate the extracted wires at both corners. A net that the repair changes takes the estimate of its own
# incremental global route, which follows the route's layers and detours. A placement estimate can read far less
# than the routed wire: on the second round's route of run swr_port_group_eco_12, 23 of the 650 nets of 80 fF or more
# at slow were estimated at under 60% of their extraction from placement, and 6 from the global route. One of them
# is the net of _36062_ in g_port[0].u_buffer (seven loads): 78 fF from placement, 138 fF from the global route and
# 159 fF extracted. The repair's moves on that path read 176 ps in its own view and gave 78 ps once routed
# (runs/swr_port_group_eco_13.rst).
source [file join [file dirname [info script]] eco_corners.tcl]
scale_corner_rc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_settings.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
read_corner_parasitics $::env(OBJECTS_DIR)/eco_routed.spef
puts "Slack before the repair"
source [file join [file dirname [info script]] report_corners.tcl]

# Note the master and place of every cell
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair slew and capacitance, then setup and hold, with the global routes of the other nets kept
# Repair to 90% of the slew limit and 80% of the capacitance limit. Without a margin, three pins ended 22 ps over
# the slew limit once the router had added its antenna diodes after this round, and one net 19 fF over the
# capacitance limit (run swr_port_group_eco_5). With 10% on both, slew passed and five pins ended 3 to 16 fF over the
# capacitance limit (worst 316.3 fF, 17% over the repair's target of 270 fF), since the last routing changes the
# wires of these nets (run swr_port_group_eco_7).
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 20
repair_design_helper
source [file join [file dirname [info script]] split_loads.tcl]
split_loads $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_buf_2
set ::env(TNS_END_PERCENT) 100
# Without pin swaps: on the route of run swr_port_group_eco_12's second round the repair swapped the inputs of a
# sg13g2_nor2_2 on the worst path and then found no further move (+0.017 ns against a margin of 0.05); without
# them it buffered that gate's seven loads (+0.5 ns on the path) and met its margin on every endpoint.
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing_helper -hold

# A diode beside each SRAM pin, each gate that an SRAM drives and each input of the partition, where the repair
# moved or split the net away from the one it had
source [file join [file dirname [info script]] .. antenna block_diodes.tcl]
block_diodes::insert -halo $::env(MACRO_HALO_UM) -ports 1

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
detailed_placement
# Legalisation can move a diode out of its gate's reach: give that gate another, three times at most
set rounds 0
while {[block_diodes::insert -halo $::env(MACRO_HALO_UM) -ports 1] > 0 && [incr rounds] <= 3} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# List the cells that are new, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    incr changed
  }
}
puts "Cells new, resized or moved: $changed"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "Slack after the repair"
source [file join [file dirname [info script]] report_corners.tcl]

# Drop every wire. The detailed router then routes all nets again along their kept global routes, which it cannot do
# over wires that it wrote itself with extended end points (DRT-1010).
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
puts "Wires dropped: $dropped"

# Hand the repaired database to detailed routing
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
