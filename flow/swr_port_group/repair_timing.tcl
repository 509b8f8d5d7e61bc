# Setup repair at placement

# Repair setup on placement parasitics before legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Join the supplies of the cells added by repair
global_connect
