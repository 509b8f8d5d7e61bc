# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set halo $::env(MACRO_HALO_UM)
set group_ports 4

# Link pins go to the die edge, crossbar and shared pins to the spine edge, each by port
set link_buses {rx_data rx_valid rx_ready rx_credit link_running tx_ready tx_valid tx_data}
set crossbar_buses {
  req_valid req_output req_priority grant_valid fwd_stop fwd_valid fwd_plane fwd_data
  out_stop out_valid out_data stat_packet stat_discard cfg_port_enable
}
set shared_buses {
  rt_valid rt_write rt_address rt_wdata rt_ack rt_rdata rt_ready cfg_output_enable
  rst_n test_mode scan_en scan_in scan_out
}

# Find every pin and the width of its bus
set bits {}
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> bus bit]} {
    error "pins.tcl: unexpected pin name $name"
  }
  set bit [expr {$bit eq "" ? 0 : $bit}]
  dict lappend bits $bus $bit
  dict set names "$bus $bit" $name
}
foreach bus [dict keys $bits] {
  if {$bus ni [concat $link_buses $crossbar_buses $shared_buses clk]} {
    error "pins.tcl: pin $bus has no side"
  }
}

# List a port's pins in bus order, for buses split evenly across the four ports
proc port_pins {names bits buses port ports} {
  set list {}
  foreach bus $buses {
    if {![dict exists $bits $bus]} continue
    set width [llength [dict get $bits $bus]]
    set per_port [expr {$width / $ports}]
    for {set bit [expr {$port * $per_port}]} {$bit < ($port + 1) * $per_port} {incr bit} {
      lappend list [dict get $names "$bus $bit"]
    }
  }
  return $list
}

proc shared_pins {names bits buses} {
  set list {}
  foreach bus $buses {
    if {![dict exists $bits $bus]} continue
    foreach bit [lsort -integer [dict get $bits $bus]] {
      lappend list [dict get $names "$bus $bit"]
    }
  }
  return $list
}

# Spread pins evenly over a stretch of one edge, on Metal4 tracks
proc spread {pins left right y} {
  set pitch [expr {($right - $left) / [llength $pins]}]
  set x [expr {$left + $pitch / 2}]
  foreach name $pins {
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $track $y] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Find the table by its master, to keep link pins clear of it
set table_left $core_right
set table_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    set table_left [expr {[$box xMin] / double($dbu) - $halo}]
    set table_right [expr {[$box xMax] / double($dbu) + $halo}]
  }
}
if {$table_left >= $table_right} {
  error "pins.tcl: the table is not placed"
}

# Place link ports 0 and 1 left of the table and 2 and 3 right of it, in port order
set left_step [expr {($table_left - $core_left) / 2}]
set right_step [expr {($core_right - $table_right) / 2}]
for {set port 0} {$port < $group_ports} {incr port} {
  if {$port < 2} {
    set from [expr {$core_left + $port * $left_step}]
    set to [expr {$from + $left_step}]
  } else {
    set from [expr {$table_right + ($port - 2) * $right_step}]
    set to [expr {$from + $right_step}]
  }
  spread [port_pins $names $bits $link_buses $port $group_ports] $from $to $die_bottom
}

# Place crossbar pins by port along the spine edge, with the shared pins in the middle and clk at its centre
set shared [shared_pins $names $bits $shared_buses]
set half [expr {[llength $shared] / 2}]
set left_pins [concat [port_pins $names $bits $crossbar_buses 0 $group_ports] [port_pins $names $bits $crossbar_buses 1 $group_ports] \
  [lrange $shared 0 [expr {$half - 1}]]]
set right_pins [concat [lrange $shared $half end] [port_pins $names $bits $crossbar_buses 2 $group_ports] \
  [port_pins $names $bits $crossbar_buses 3 $group_ports]]
set middle [expr {($core_left + $core_right) / 2}]
set clock_x [expr {round($middle / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
spread $left_pins $core_left [expr {$middle - 2.0}] $die_top
spread $right_pins [expr {$middle + 2.0}] $core_right $die_top

# Stop on a pin left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: pins without a place: $unplaced"
}
puts "Pins placed: [llength $left_pins] + [llength $right_pins] + clk on the spine edge, the rest on the die edge"
