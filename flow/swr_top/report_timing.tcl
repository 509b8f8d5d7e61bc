# Placed timing at the slow corner

# Read the slow views, the placed database and the functional constraints as sign-off does
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack, the worst paths and the worst endpoint of each register group
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -fields {fanout capacitance slew} -digits 3
report_checks -path_delay max -format end -group_path_count 200 -digits 3
