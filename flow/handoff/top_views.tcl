# Top level views for chip integration

# Read the routed top at one corner, with the partitions by their views of that corner. Each corner gets a
# session of its own, because with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(VIEW_PARTITION)/swr_port_group_$corner.lib
read_db $::env(VIEW_RESULTS)/6_final.odb

# Scale the extracted capacitance to the corner's RC: maximum at slow, minimum at fast
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(VIEW_DIR)/swr_top_$corner.spef
set in [open $::env(VIEW_RESULTS)/6_final.spef]
set out [open $spef w]
while {[gets $in line] >= 0} {
  if {[string match "*C_UNIT 1 PF" $line]} {
    set line "*C_UNIT $scale PF"
  }
  puts $out $line
}
close $in
close $out
read_spef $spef
file delete $spef

# Time it in functional mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the Liberty view, and the abstract once
write_timing_model -library_name swr_top_$corner $::env(VIEW_DIR)/swr_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/swr_top.lef
}
puts "Wrote the $corner view of the top"
