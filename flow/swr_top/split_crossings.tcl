# Buffer and inverter trees that cross the spine's middle once
#
# A character, valid or lock signal of one side reaches the planes' multiplexers of both sides through a tree of
# buffers and inverters. Neither the placer nor the repair knows the sides, so the nets of one tree cross the
# middle of the spine up to six times, and about 2,000 nets cross it where Metal3 and Metal5 hold 2,172 tracks
# (run swr_top_route_9). split_crossings gives each buffer or inverter whose net has loads on both sides a copy on
# the far side, which takes the far loads. Its input net then has a load on the far side, and its own driver is
# split in turn, until the crossing reaches a gate that is not a buffer or an inverter. Each tree then crosses once.
# The near side is the side of the driver's own input, so that the original cells stay on the side of the tree's
# root. The moved and new cells are left for the next legalisation.

proc split_crossings_side {x} {
  return [expr {$x < $::split_middle ? "L" : "R"}]
}

# Position of an instance pin, from its shapes or else from its instance
proc split_crossings_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The pins of a net: its driver and its loads with their sides, or an empty list for a net that is left alone
proc split_crossings_pins {net} {
  if {[$net getSigType] ni {SIGNAL}} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    return {}
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [split_crossings_xy $iterm] x y
    if {$y < $::split_y0 || $y > $::split_y1} {
      return {}
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm [split_crossings_side $x] $x $y]
    }
  }
  if {$driver eq {}} {
    return {}
  }
  return [list $driver $loads]
}

proc split_crossings_count {block} {
  set crossing 0
  foreach net [$block getNets] {
    set pins [split_crossings_pins $net]
    if {$pins eq {}} continue
    lassign $pins driver loads
    lassign [split_crossings_xy $driver] x y
    set sides [dict create [split_crossings_side $x] 1]
    foreach load $loads {
      dict set sides [lindex $load 1] 1
    }
    if {[dict size $sides] > 1} {
      incr crossing
    }
  }
  return $crossing
}

proc split_crossings {} {
  # Hooks run inside a procedure, so the floorplan's positions are read into the global scope
  uplevel #0 [list source $::env(FLOORPLAN_DIR)/floorplan.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::floorplan(spine) x0 y0 x1 y1
  lassign [lindex $::floorplan(channels) 0] cx0 - cx1 -
  set ::split_middle [expr {round(($cx0 + $cx1) / 2.0 * $dbu)}]
  set ::split_y0 [expr {round($y0 * $dbu) - $dbu}]
  set ::split_y1 [expr {round($y1 * $dbu) + $dbu}]
  set max_fanout 8
  set ::split_serial 1
  set before [split_crossings_count $block]
  set split 0
  set full [dict create]
  set pass 0
  while {1} {
    incr pass
    set changed 0
    foreach net [$block getNets] {
      set pins [split_crossings_pins $net]
      if {$pins eq {}} continue
      lassign $pins driver loads
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isDoNotTouch] || [$net isDoNotTouch]} continue
      if {[string match partition_out_buffer_* [$inst getName]]} continue
      # The clock: the H-tree's delay lines are signal nets, and the trees below the taps are clock nets
      if {[regexp -nocase {clk|clock} [$net getName]] || [regexp -nocase {clk|clock|htree|tap} [$inst getName]]} continue
      if {[regexp {^sg13g2_(dlygate|antenna|fill|decap|tap|sighold|lgcp|slgcp)} [$master getName]]} continue
      set chain [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]
      set sides [dict create]
      foreach load $loads {
        dict set sides [lindex $load 1] 1
      }
      lassign [split_crossings_xy $driver] dx dy
      dict set sides [split_crossings_side $dx] 1
      if {[dict size $sides] < 2} continue

      # The cell's inputs, the sides of their drivers, and whether each has a pin on either side
      set inputs {}
      set votes [dict create L 0 R 0]
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          if {$input eq "NULL"} {
            set inputs {}
            break
          }
          set source {}
          set input_sides [dict create]
          foreach pin [$input getITerms] {
            lassign [split_crossings_xy $pin] px py
            dict set input_sides [split_crossings_side $px] 1
            if {[$pin isOutputSignal]} {
              set source $pin
            }
          }
          if {$source eq {}} {
            set inputs {}
            break
          }
          lassign [split_crossings_xy $source] sx sy
          dict incr votes [split_crossings_side $sx]
          lappend inputs [list $iterm $input $input_sides]
        }
      }
      if {![llength $inputs] || $outputs != 1} continue
      set near [expr {[dict get $votes L] >= [dict get $votes R] ? "L" : "R"}]
      set far [expr {$near eq "L" ? "R" : "L"}]

      # A buffer or inverter is always copied: its input's driver is split in turn. A gate is copied only where each
      # of its inputs already has a pin on the far side, so that the copy adds no crossing.
      set fits 1
      foreach entry $inputs {
        lassign $entry iterm input input_sides
        if {[llength [$input getITerms]] > $max_fanout} {
          set fits 0
        }
        if {!$chain && ![dict exists $input_sides $far]} {
          set fits -1
        }
      }
      if {$fits == 0} {
        dict set full [$net getName] 1
        continue
      }
      if {$fits < 0} continue
      set near_loads {}
      set far_loads {}
      foreach load $loads {
        if {[lindex $load 1] eq $near} {
          lappend near_loads $load
        } else {
          lappend far_loads $load
        }
      }
      if {![llength $near_loads]} {
        # Every load is on the far side: the crossing is the input's, and the cell moves to its loads
        set near_loads $far_loads
        set far_loads {}
      }

      # The copy on the far side, at the centre of its loads
      if {[llength $far_loads]} {
        # Each stage that splits numbers its copies on from those that the database holds
        incr split
        while {[$block findNet "split_net_$::split_serial"] ne "NULL" || \
               [$block findInst "split_$::split_serial"] ne "NULL"} {
          incr ::split_serial
        }
        set copy [odb::dbInst_create $block $master "split_$::split_serial"]
        set copy_net [odb::dbNet_create $block "split_net_$::split_serial"]
        set sum_x 0
        set sum_y 0
        foreach load $far_loads {
          lassign $load iterm - x y
          $iterm disconnect
          $iterm connect $copy_net
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        foreach entry $inputs {
          lassign $entry iterm input
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        }
        foreach iterm [$copy getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
          }
        }
        $copy setLocation [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]
        $copy setPlacementStatus PLACED
      }

      # The original at the centre of the loads it keeps
      if {[llength $near_loads]} {
        set sum_x 0
        set sum_y 0
        foreach load $near_loads {
          lassign $load - - x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        $inst setLocation [expr {$sum_x / [llength $near_loads]}] [expr {$sum_y / [llength $near_loads]}]
      }
      incr changed
    }
    puts "split_crossings: pass $pass changed $changed"
    if {!$changed || $pass >= 12} break
  }
  global_connect
  set after [split_crossings_count $block]
  puts "split_crossings: $split cells copied in $pass passes, [dict size $full] nets left where an input's fanout is\
    full; nets across the spine's middle $before before, $after after"
}
