# Split the loads of nets whose extracted capacitance stays over the repair's target
#
# repair_design judges a net by its own estimate of the wire and keeps a net whose estimate meets the target, even
# where the net's extracted capacitance does not. In run swr_port_group_eco_8 it left four drivers over the
# capacitance limit in its own view of the extraction (g_port[0].u_output.entry_char[8] and [4],
# g_port[3].u_output.entry_char[0] and output920/X, 0.30 to 0.31 pF against 0.30). Each drives 840 to 920 um of wire
# to loads at the far side of the partition. Here every net that still carries its extracted parasitics and is
# over the repair's target (CAP_MARGIN) gets a buffer halfway between its driver and the centre of its far loads,
# which then drives those loads, so that each half carries about half of the wire.

# Output pin limits of the standard cells at the slow corner, with the library's default for pins without one
proc split_loads_limits { lib } {
  set limits [dict create]
  set default 0.0
  set cell ""
  set pin ""
  set in [open $lib]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      dict set limits $cell/$pin $value
    }
  }
  close $in
  if {$default <= 0.0} {
    error "split_loads: no default_max_capacitance in $lib"
  }
  return [list $default $limits]
}

proc split_loads { lib buffer_cell } {
  lassign [split_loads_limits $lib] default limits
  # Library capacitance is in pF, the timer's in farads
  set fraction [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} {
    error "split_loads: no scene slow"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the nets over the target
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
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
      error "split_loads: net [$net getName] not found by the timer"
    }
    set cap [expr {[$stanet capacitance $scene max] * 1e12}]
    if {$cap > $fraction * $limit} {
      lappend over [list $net $driver $cap $limit]
    }
  }
  puts "Nets over [format %.0f [expr {$fraction * 100}]]% of the capacitance limit: [llength $over]"

  # Buffer the far loads of each
  set count 0
  foreach item $over {
    lassign $item net driver cap limit
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      error "split_loads: driver of [$net getName] has no location"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [$iterm getInst]/[[$iterm getMTerm] getName] $x $y \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend loads [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$bterm getName]]
    }
    set far_distance 0
    foreach load $loads {
      lassign $load kind x y
      set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    set ports 0
    foreach load $loads {
      lassign $load kind x y name
      if {abs($x - $dx) + abs($y - $dy) > $far_distance / 2} {
        lappend far $name
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        if {$kind eq "port"} {
          incr ports
        }
      }
    }
    set bx [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
    set by [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
    set name [$net getName]
    incr count
    if {$ports > 0 || [llength $far] == [llength $loads]} {
      # Every load is far, or a port is: the buffer takes all loads
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list $bx $by] \
        -buffer_name split_loads_$count -net_name split_loads_net_$count
    } else {
      set pins {}
      foreach pin $far {
        lappend pins [sta::find_pin $pin]
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins -location [list $bx $by] \
        -buffer_name split_loads_$count -net_name split_loads_net_$count
    }
    puts [format "Split %s: %.1f fF against %.0f, %d of %d loads beyond %.0f um, buffer at (%.1f, %.1f)" \
      $name [expr {$cap * 1000}] [expr {$limit * 1000}] [llength $far] [llength $loads] \
      [expr {$far_distance / 2.0 / $dbu}] $bx $by]
  }
  puts "Buffers inserted to split loads: $count"
}
