# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in_name [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_name [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : "*first_stage*"}]
set stripe_um 20.0

# Read the chains of each clock, such as "clk 0 1 hclk 2"
set chains_of {}
set clock ""
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains_of $clock $word
  } else {
    set clock $word
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return $bterm
}

proc output_net {inst pin chain} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_chain${chain}_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Place a port buffer at the port, for the legaliser to move into the rows
proc port_buffer {block port name} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Find the clock of every flop
set clock_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict set clock_of [$inst getName] [lmap clock [get_property $pin clocks] { get_full_name $clock }]
}

# Pair each synchroniser's first stage with the second stage that its Q drives
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set second_of {}
foreach inst $scan_flops {
  if {![is_first_stage $inst $first_stages]} continue
  foreach iterm [input_loads [[$inst findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      dict set second_of [$inst getName] [$iterm getInst]
    }
  }
  if {![dict exists $second_of [$inst getName]]} {
    error "scan_stitch.tcl: first stage [$inst getName] drives no second stage"
  }
}
set seconds [lmap inst [dict values $second_of] { $inst getName }]

# Group the flops by clock, each first stage just ahead of its second stage
set units_of {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {$name in $seconds} continue
  if {![dict exists $clock_of $name] || [llength [dict get $clock_of $name]] != 1} {
    error "scan_stitch.tcl: $name has no single clock"
  }
  set clock [dict get $clock_of $name]
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch.tcl: no chain for clock $clock of $name"
  }
  if {[dict exists $second_of $name]} {
    dict lappend units_of $clock [list $inst [dict get $second_of $name]]
  } else {
    dict lappend units_of $clock [list $inst]
  }
}

# Stitch the chains of each clock
set die [$block getDieArea]
set report {}
dict for {clock indexes} $chains_of {
  if {![dict exists $units_of $clock]} {
    error "scan_stitch.tcl: clock $clock reaches no scan flop"
  }
  set units [dict get $units_of $clock]

  # Find the die edge nearest the chains' outputs, to end every chain there. SCAN_END_EDGE names it instead, for an
  # outline that is not a rectangle.
  set sum_x 0
  set sum_y 0
  foreach index $indexes {
    lassign [center [find_port $block "$out_name\[$index\]"]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / [llength $indexes]}]
  set pin_y [expr {$sum_y / [llength $indexes]}]
  set gaps [dict create \
    bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}] \
    left [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}]]
  set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  if {[info exists ::env(SCAN_END_EDGE)]} {
    set edge $::env(SCAN_END_EDGE)
  }
  set along_axis [expr {$edge in {bottom top} ? 0 : 1}]

  # Slice the flops along that edge, one slice a chain, in the order of the chains' pins
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set along [expr {$along_axis == 0 ? $x : $y}]
    set depth [switch $edge {
      bottom { expr {$y - [$die yMin]} }
      top { expr {[$die yMax] - $y} }
      left { expr {$x - [$die xMin]} }
      right { expr {[$die xMax] - $x} }
    }]
    lappend keyed [list $along $depth $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set pins_along {}
  foreach index $indexes {
    lassign [center [find_port $block "$out_name\[$index\]"]] x y
    lappend pins_along [list [expr {$along_axis == 0 ? $x : $y}] $index]
  }
  set ordered_indexes [lmap pair [lsort -real -index 0 $pins_along] { lindex $pair 1 }]
  set count [llength $keyed]
  set slices [llength $ordered_indexes]

  for {set slice 0} {$slice < $slices} {incr slice} {
    set chain [lindex $ordered_indexes $slice]
    set from [expr {$slice * $count / $slices}]
    set to [expr {($slice + 1) * $count / $slices - 1}]

    # Snake through stripes parallel to the edge, from the far side to the edge
    set stripe_dbu [expr {$stripe_um * $dbu}]
    set snake {}
    foreach item [lrange $keyed $from $to] {
      lassign $item along depth unit
      set stripe [expr {int($depth / $stripe_dbu)}]
      set key [expr {$stripe % 2 ? -$along : $along}]
      lappend snake [list $stripe $key $unit]
    }
    set snake [lsort -real -index 1 $snake]
    set snake [lsort -integer -decreasing -index 0 $snake]
    set flops [concat {*}[lmap item $snake { lindex $item 2 }]]

    # Join scan_in to the first flop, each Q to the next SCD, and the last Q to scan_out
    set in_port [find_port $block "$in_name\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_net$chain"]
      $in_port connect $in_net
    }
    set loads [input_loads $in_net]
    set port_buffer ""
    if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_buffer [[lindex $loads 0] getInst]
    }

    # Buffer a port that had no load when the flow buffered the ports
    if {$port_buffer eq ""} {
      if {[llength $loads]} {
        error "scan_stitch.tcl: $in_name\[$chain\] already has loads"
      }
      set port_buffer [port_buffer $block $in_port "scan_in_buffer$chain"]
      [$port_buffer findITerm A] connect $in_net
    }
    set in_net [output_net $port_buffer X $chain]
    set previous $in_net
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q $chain]
    }
    set last [lindex $flops end]
    if {[is_first_stage $last $first_stages]} {
      error "scan_stitch.tcl: chain $chain ends on the first stage [$last getName]"
    }

    # Replace the tie on scan_out, keeping the port's own buffer
    set out_port [find_port $block "$out_name\[$chain\]"]
    set out_net [$out_port getNet]
    set driver ""
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {

      # Buffer a port that was tied when the flow buffered the ports
      set old_net $out_net
      if {$out_net ne "NULL"} {
        $out_port disconnect
      }
      set port_buffer [port_buffer $block $out_port "scan_out_buffer$chain"]
      [$port_buffer findITerm A] connect $previous
      set port_net [odb::dbNet_create $block "scan_out_net$chain"]
      [$port_buffer findITerm X] connect $port_net
      $out_port connect $port_net
    }
    if {$old_net ne "NULL" && $old_net ne $previous} {
      if {![llength [input_loads $old_net]] && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
          if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old_net
      }
    }

    lappend report [format "%-6d %-6s %6d  %s  ->  %s" $chain $clock [llength $flops] \
      [[lindex $flops 0] getName] [$last getName]]
  }
}

# Report the chains
set lines [concat [list "chain  clock  length  first  ->  last"] [lsort $report]]
puts [join $lines "\n"]
set file [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $file [join $lines "\n"]
close $file
