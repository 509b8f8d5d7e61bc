# After the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_GROUP_SDC)
estimate_parasitics -placement

# Buffer the test_mode net with its case analysis lifted. The resizer leaves a constant net alone, and this one
# reaches every clock gate, far beyond the fanout limit of 8.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Repair setup and hold at both corners on every failing endpoint
set ::env(TNS_END_PERCENT) 100
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the slack at each corner
estimate_parasitics -placement
source [file join [file dirname [info script]] report_corners.tcl]
