# Wire and pin capacitance of every net at the slow corner, from global-route estimates or from a SPEF
#
# NET_CAPS_ODB: database; NET_CAPS_SDC: its SDC; NET_CAPS_SPEF: slow-corner SPEF, or empty for the estimates of
# the global route with set_rc.tcl; NET_CAPS_VIEWS: partition views; NET_CAPS_OUT: output, one line a net:
# name, wire capacitance in fF, pin capacitance in fF.
foreach name {NET_CAPS_ODB NET_CAPS_SDC NET_CAPS_SPEF NET_CAPS_VIEWS NET_CAPS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $::env(NET_CAPS_VIEWS)/swr_port_group_slow.lib
read_liberty -corner fast $::env(NET_CAPS_VIEWS)/swr_port_group_fast.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_db $::env(NET_CAPS_ODB)
read_sdc $::env(NET_CAPS_SDC)
if {$::env(NET_CAPS_SPEF) eq ""} {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] set_rc.tcl]
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(NET_CAPS_SPEF)
}
set scene [sta::find_scene slow]
set out [open $::env(NET_CAPS_OUT) w]
set nets 0
foreach net [get_nets -hierarchical *] {
  puts $out "[get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]"
  incr nets
}
close $out
if {$nets == 0} {
  puts "Error: no nets in $::env(NET_CAPS_ODB)"
  exit 1
}
puts "Wrote $nets nets to $::env(NET_CAPS_OUT)"
