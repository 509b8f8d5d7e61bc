# Scan flop swap

set block [ord::get_db_block]
set enable_name [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

# Swap every flop for its scan twin. This must run before the grid is built, because scan_replace fails after it.
scan_replace

# Find the scan enable port
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} {
  error "scan_swap.tcl: no port $enable_name"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable_net
}

# Join every scan enable to the port, and find the flops still without scan, leaving out the SRAMs
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $enable_net
    incr scan_flops
  }
}
foreach cell [get_cells -quiet [all_registers -edge_triggered]] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
puts "Scan flops: $scan_flops, joined to $enable_name"
if {[llength $plain_flops]} {
  error "scan_swap.tcl: [llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}
