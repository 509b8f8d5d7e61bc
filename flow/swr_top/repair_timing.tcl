# Setup repair at placement

# Repair setup on placement parasitics before legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Take out the rebuffer chains that the repair strings on some paths, then repair again without new buffers
source $::env(TOP_FLOW)/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
report_worst_slack -max
report_tns
