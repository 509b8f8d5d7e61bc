# Antenna diodes at the edges of hardened blocks
#
# The antenna check of the flow reads a hardened block (an SRAM, or the partition at the top) only by what its LEF
# states: neither the metal and gates inside the block nor the wires that a parent adds on its pins. A net across a
# block's edge can then break the technology LEF's ratio in the GDS while check_antennas finds nothing. A diode
# joined on the lowest metal beside each such gate covers it on every layer, wherever the router puts the wire.
#
# block_diodes::insert puts an sg13g2_antennanp on the net
#   - beside each signal input of each hardened block (an instance whose master is a block), just outside the block
#     and its halo, on the side of the pin;
#   - beside each gate that a hardened block's output drives;
#   - with -ports, beside each gate that an input port of the design drives, since the design is a hardened block at
#     the level above, whose wires reach those gates through the port.
# A target that already has a diode on its net within its reach is left alone, so that the procedure can run again
# after a repair has moved or split nets, or after legalisation has moved a diode out of reach; it reports what it
# found and what it added, and returns the number added. The caller legalises the new cells and joins their supplies.

namespace eval block_diodes {
  variable master_name sg13g2_antennanp
  variable prefix block_diode_
}

# Distance in um between two points, along the axes
proc block_diodes::distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Whether the net has a diode within the reach (um) of the point
proc block_diodes::covered {net x y reach dbu} {
  variable master_name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[distance $cx $cy $x $y] <= $reach} {
      return 1
    }
  }
  return 0
}

# Whether a net carries a signal that a diode may join
proc block_diodes::signal_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  if {[$net isSpecial]} {
    return 0
  }
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# The point beside a block's pin: out of the block's nearest edge by the halo and a row, within the core
proc block_diodes::beside_block_pin {inst iterm halo dbu core} {
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set box [$inst getBBox]
  set left [expr {$px - [$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu) - $px}]
  set bottom [expr {$py - [$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu) - $py}]
  set away [expr {$halo + 4.0}]
  set nearest [lindex [lsort -real -index 1 [list [list left $left] [list right $right] [list bottom $bottom] \
    [list top $top]]] 0 0]
  switch $nearest {
    left { set x [expr {[$box xMin] / double($dbu) - $away}]; set y $py }
    right { set x [expr {[$box xMax] / double($dbu) + $away}]; set y $py }
    bottom { set x $px; set y [expr {[$box yMin] / double($dbu) - $away}] }
    top { set x $px; set y [expr {[$box yMax] / double($dbu) + $away}] }
  }
  return [clamp $x $y $core $dbu]
}

# A point moved into the core by a few um
proc block_diodes::clamp {x y core dbu} {
  set margin 3.0
  set x [expr {max([$core xMin] / double($dbu) + $margin, min([$core xMax] / double($dbu) - $margin - 1.44, $x))}]
  set y [expr {max([$core yMin] / double($dbu) + $margin, min([$core yMax] / double($dbu) - $margin - 3.78, $y))}]
  return [list $x $y]
}

# The targets: {net x y reach kind name} for each gate that needs a diode beside it
proc block_diodes::targets {block halo ports} {
  variable master_name
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_net $net]} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        lassign [beside_block_pin $inst $iterm $halo $dbu $core] x y
        lappend targets [list $net $x $y [expr {$halo + 16.0}] block_input $name]
      } elseif {[$iterm isOutputSignal]} {
        foreach target [gates $net $core $dbu driven_gate 16.0] {
          lappend targets $target
        }
      }
    }
  }
  if {$ports} {
    # Each gate that an input port drives, which the port buffering put beside the pin. The port buffers crowd the
    # die's edge, where legalisation puts up to a tenth of these diodes 30 to 40 um away.
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$bterm getNet]
      if {![signal_net $net]} {
        continue
      }
      foreach target [gates $net $core $dbu input_port 48.0] {
        lappend targets $target
      }
    }
  }
  return $targets
}

# A target beside each gate on the net: each input pin of a cell that is neither a block nor a diode
proc block_diodes::gates {net core dbu kind reach} {
  variable master_name
  set targets {}
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    set sink_master [$sink_inst getMaster]
    if {[$sink_master isBlock] || [$sink_master getName] eq $master_name || ![$sink isInputSignal]} {
      continue
    }
    lassign [$sink getAvgXY] ok x y
    if {!$ok} {
      error "block_diodes: no place for pin [$sink_inst getName]/[[$sink getMTerm] getName]"
    }
    lassign [clamp [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $core $dbu] x y
    lappend targets [list $net $x $y $reach $kind "[$sink_inst getName]/[[$sink getMTerm] getName]"]
  }
  return $targets
}

# Put a diode beside each target without one. halo: the keep-out around the blocks, in um.
proc block_diodes::insert {args} {
  variable master_name
  variable prefix
  set halo 0.0
  set ports 0
  foreach {key value} $args {
    switch -- $key {
      -halo { set halo $value }
      -ports { set ports $value }
      default { error "block_diodes::insert: unknown option $key" }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "block_diodes: no master $master_name"
  }

  # Number the new diodes after the highest number in use
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }

  set counts [dict create block_input {0 0} driven_gate {0 0} input_port {0 0}]
  foreach target [targets $block $halo $ports] {
    lassign $target net x y reach kind name
    lassign [dict get $counts $kind] found added
    if {[covered $net $x $y $reach $dbu]} {
      dict set counts $kind [list [expr {$found + 1}] $added]
      continue
    }
    set inst [odb::dbInst_create $block $master "${prefix}${next}"]
    incr next
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set counts $kind [list $found [expr {$added + 1}]]
  }
  set total 0
  dict for {kind pair} $counts {
    lassign $pair found added
    puts [format "block_diodes: %-12s %5d with a diode, %5d added" $kind $found $added]
    incr total $added
  }
  return $total
}
