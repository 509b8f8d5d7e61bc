# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO_UM)
set site_width 0.48
set row_height 3.78

# Find the SRAMs by their masters
set buffers {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend buffers $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend tables $inst }
  }
}
if {[llength $buffers] != 4 || [llength $tables] != 1} {
  error "macros.tcl: expected 4 buffer SRAMs and 1 table SRAM, found [llength $buffers] and [llength $tables]"
}

# Order the buffers by the port of their input buffer unit
set ports {}
foreach inst $buffers {
  if {![regexp {\[(\d+)} [$inst getName] -> port]} {
    error "macros.tcl: no port number in [$inst getName]"
  }
  lappend ports [list $port $inst]
}
set buffers [lmap pair [lsort -integer -index 0 $ports] { lindex $pair 1 }]

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc put {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-44s %-2s at %8.2f %8.2f" $name $orient $x $y]
}

# Put the table on the die edge, centred, with its pins facing up into the link band and its decoders
set table [lindex $tables 0]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_x [snap [expr {($core_left + $core_right - $table_width) / 2}] $site_width $core_left]
put $table $table_x $core_bottom MX

# Stack the buffers back to back against the side edges, halfway up the core. The lower pair face the link band,
# which writes them, and the upper pair face the crossbar band, which reads them.
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
set block_height [expr {2 * $buffer_height + $halo}]
set lower_y [snap [expr {($core_bottom + $core_top - $block_height) / 2}] $row_height $core_bottom]
set upper_y [snap [expr {$lower_y + $buffer_height + $halo + $row_height}] $row_height $core_bottom]
set right_x [snap [expr {$core_right - $buffer_width}] $site_width $core_left]
lassign $buffers port0 port1 port2 port3
put $port0 $core_left $lower_y R0
put $port1 $core_left $upper_y MX
put $port2 $right_x $upper_y MX
put $port3 $right_x $lower_y R0
