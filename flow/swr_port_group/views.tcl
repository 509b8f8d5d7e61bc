# Partition views for the top

# Read the routed partition at one corner. Each corner gets a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_suffix.lib
}
read_db $::env(VIEW_RESULTS)/6_final.odb

# Scale the extracted capacitance to the corner's RC: maximum at slow, minimum at fast, as the sign-off timer does
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(VIEW_DIR)/swr_port_group_$corner.spef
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

# Time it with the built tree. The budgets then count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the Liberty view, and the abstract once
write_timing_model -library_name swr_port_group_$corner $::env(VIEW_DIR)/swr_port_group_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/swr_port_group.lef
}
puts "Wrote the $corner view of the partition"
