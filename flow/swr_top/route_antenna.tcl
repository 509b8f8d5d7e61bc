# Antenna rounds on the bounded final route

# The final route of the flow variant eco stops after its pass numbered TOP_ROUTE_LAST_PASS and skips the stock
# antenna rounds, so that the bounded route is saved once. This session reads that route with its wires and global
# routes and runs the stock flow's rounds itself: repair_antennas, then a detailed route over the kept wires that
# stops after its pass numbered TOP_ANTENNA_ROUTE_LAST_PASS, as long as check_antennas finds a violation, at most
# TOP_ANTENNA_ROUNDS times; with none it writes the bounded route on unchanged. On run swr_top_route_25, a detailed
# route over the kept wires recounted 239 violations in its first three passes and was back at 127 after its fourth
# (runs/swr_top_trial_route_end.rst); two rounds took the antenna nets from 239 to 0 and the router's violations
# from 125 to 384 (runs/swr_top_route_25.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_bounded.odb 5_1_grt.sdc
source $::env(TOP_FLOW)/detail_route.tcl
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_antenna.log -verbose 1 \
  -droute_end_iter $::env(TOP_ANTENNA_ROUTE_LAST_PASS)]

puts "Antenna violations of the bounded route"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_bounded.log
set rounds 0
while {$rounds < $::env(TOP_ANTENNA_ROUNDS)} {
  if {![repair_antennas]} {
    break
  }
  incr rounds
  log_cmd detailed_route {*}$route_args
  if {![check_antennas]} {
    break
  }
}
puts "Antenna rounds: $rounds"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
