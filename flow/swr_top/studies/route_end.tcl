# Trial: the final detailed route carried on past its bound, and the antenna rounds after it

# The final route of the flow variant eco stops after its pass numbered TOP_ROUTE_LAST_PASS and skips the antenna
# rounds. This session reads that route (5_2_route.odb copied as 5_2_route_bounded.odb into a flow variant of its
# own, with 5_1_grt.sdc) with its wires and global routes, and runs the detailed router again with the same settings
# and no bound: the router keeps the existing wires and works on the regions that still hold violations. The stock
# flow's antenna rounds would follow. Run through ORFS's 'run' target with RUN_SCRIPT set to this file and
# FLOW_VARIANT set to that variant. Not part of the flow: on run swr_top_route_25 the router's count went from 125
# to 117 in seven passes and then stood (runs/swr_top_trial_route_end.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_bounded.odb 5_1_grt.sdc
source $::env(TOP_FLOW)/detail_route.tcl
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_end_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_end.log -verbose 1 -drc_report_iter_step 5]
log_cmd detailed_route {*}$route_args

set rounds 0
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
incr rounds
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
puts "Antenna rounds: $rounds"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
