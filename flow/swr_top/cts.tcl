# After the clock tree

# Trim the top taps' delay lines to the partitions' tree
source $::env(TOP_FLOW)/tap_delay.tcl
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Repair setup on every failing endpoint at both corners
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup

# Take out the rebuffer chains that the repair strings on some paths, then repair again without new buffers
source $::env(TOP_FLOW)/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"

# Repair hold at both corners
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# Report the slack at each corner
estimate_parasitics -placement
source $::env(TOP_FLOW)/report_corners.tcl
