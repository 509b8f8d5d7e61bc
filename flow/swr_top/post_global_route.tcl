# After global routing

# Repair setup and hold again on the final global routes. The antenna repair before this hook puts some 2,000 diodes
# and 500 jumpers on the spine's long nets, which took the slow corner from -0.04 to -0.97 ns and hold at the fast
# corner below zero. Setup is repaired with 0.3 ns of margin, because legalising the new cells and routing their nets
# again in the spine's crowded middle took back 0.6 ns of what the repair had won in its own view.
estimate_parasitics -global_routing
global_route -start_incremental
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
estimate_parasitics -global_routing

# Draw the H-tree's routes on TopMetal1 and TopMetal2 for the detailed router
source $::env(TOP_FLOW)/htree_route.tcl

# Report the slack at each corner
source $::env(TOP_FLOW)/report_corners.tcl
