# Timing repair with the parasitics of the first routing

# Start from the globally routed database, whose cells and nets the first detailed routing kept
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set ::clock_tree_built 1
read_sdc $::env(PORT_GROUP_SDC)
set_propagated_clock [all_clocks]

# Annotate the extracted wires at both corners. Nets that the repair changes fall back to placement estimates.
source [file join [file dirname [info script]] eco_corners.tcl]
scale_corner_rc
estimate_parasitics -placement
read_corner_parasitics $::env(OBJECTS_DIR)/eco_routed.spef
puts "Slack before the repair"
source [file join [file dirname [info script]] report_corners.tcl]

# Buffer the chain ports, which the port buffering left out because the chains were stitched after it
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [get_nets [[$bterm getNet] getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco_port_buffer
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list [get_ports $name]] -buffer_name eco_port_buffer
  }
}

# Repair slew and capacitance, then setup and hold on every failing endpoint. The setup margin covers the change
# of the wires when the repaired cells are routed again.
repair_design_helper
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
puts "Slack after the repair"
source [file join [file dirname [info script]] report_corners.tcl]

# Hand the repaired placement to global routing
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
