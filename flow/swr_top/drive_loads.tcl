# Buffer beside the driver of every net whose extracted capacitance stays over the repair's target
#
# repair_design judges a net by its own estimate of the wire and keeps a net whose estimate meets the target, even
# where the net's extracted capacitance does not. In run swr_top_route_23 two nets of plane 0 that join cells 390 um
# apart across the spine's middle (g_plane[0].u_plane/_00388_ and _05909_) were routed globally some 630 um east and
# back, and their drivers, an sg13g2_a22oi_1 and an sg13g2_nor2_2, drove 386 and 395 fF at sign-off against 300 fF;
# the first of them cost the worst setup path 3.6 ns. The repair's own view of the first route's extraction had
# shown both over the limit. Here every signal net that still carries its extracted parasitics and is over the
# repair's target (CAP_MARGIN) at slow gets a strong buffer at its driver, which then drives all the net's loads.
# Clock nets are left to the tree. The limits come from the kit's slow Liberty, as in the partition's split_loads.tcl.

source [file join $::env(TOP_FLOW) .. swr_port_group split_loads.tcl]

proc drive_loads { lib buffer_cell } {
  lassign [split_loads_limits $lib] default limits
  set fraction [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} {
    error "drive_loads: no scene slow"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match -nocase *clk* [$net getName]]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set key [$master getName]/[[$driver getMTerm] getName]
    set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : $default}]
    set stanet [sta::find_net [$net getName]]
    if {$stanet eq "NULL" || $stanet eq ""} {
      error "drive_loads: net [$net getName] not found by the timer"
    }
    set cap [expr {[$stanet capacitance $scene max] * 1e12}]
    if {$cap > $fraction * $limit} {
      lappend over [list $net $driver $cap $limit]
    }
  }
  puts "Nets over [format %.0f [expr {$fraction * 100}]]% of the capacitance limit: [llength $over]"

  set count 0
  foreach item $over {
    lassign $item net driver cap limit
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      error "drive_loads: driver of [$net getName] has no location"
    }
    set bx [expr {$dx / double($dbu)}]
    set by [expr {$dy / double($dbu)}]
    set name [$net getName]
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list $bx $by] \
      -buffer_name drive_loads_$count -net_name drive_loads_net_$count
    puts [format "Buffered %s at its driver %s: %.1f fF against %.0f, buffer at (%.1f, %.1f)" $name \
      [[$driver getInst] getName] [expr {$cap * 1000}] [expr {$limit * 1000}] $bx $by]
  }
  puts "Buffers inserted at drivers: $count"
}
