# Partition views from its placed or clock-tree database

# Read the partition at one corner. Each corner gets a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_suffix.lib
}
read_db $::env(PARTITION_ODB)

# Time it with placement parasitics, with an ideal clock or with the built tree. The constraints leave out the input
# drivers, which the timing model would otherwise count into every arc.
set tree_built [expr {[info exists ::env(PARTITION_TREE_BUILT)] && $::env(PARTITION_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the Liberty view, and the LEF once
write_timing_model -library_name swr_port_group_$corner $::env(VIEW_DIR)/swr_port_group_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/swr_port_group.lef
}
puts "Wrote the $corner view of the partition"
