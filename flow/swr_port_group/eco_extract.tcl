# Parasitics of the first routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PORT_GROUP_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_routed.spef

# Report the slack that the repair starts from
source [file join [file dirname [info script]] eco_corners.tcl]
read_corner_parasitics $::env(OBJECTS_DIR)/eco_routed.spef
source [file join [file dirname [info script]] report_corners.tcl]
