# Repair after global routing

# Start from the flow's global route, whose last legalisation and routing of the repaired nets took the slow corner
# from +0.2 ns in the repair's own view to -4.7 ns (run swr_top_route_7)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_first.odb 5_1_grt.sdc
estimate_parasitics -global_routing
puts "Slack before the repair"
source $::env(TOP_FLOW)/report_corners.tcl

# Repair setup and hold on the routed estimates, with the global routes of all other nets kept. A second round, or
# a margin of 0.35 ns, left the slow corner no better after the changed cells were legalised and routed again.
source $::env(TOP_FLOW)/grt_layers.tcl
source $::env(TOP_FLOW)/grt_partitions.tcl

# Route every net globally again in this session, with the flow's layers, shares and passes, before the incremental
# route starts. Started on the routes read from the database, the incremental route stopped with GRT-0228 (a
# horizontal edge usage of 65535, an underflow) once the global route held back 65% of Metal2, while the same
# incremental route ran through in the global route's own session.
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
global_route -start_incremental
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 0.1
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
estimate_parasitics -global_routing

# Draw the H-tree's guides again, in case the router's last pass replaced them
source $::env(TOP_FLOW)/htree_route.tcl
puts "Slack after the repair"
source $::env(TOP_FLOW)/report_corners.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
