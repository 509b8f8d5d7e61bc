# Delay lines of the top's taps

source $::env(TOP_FLOW)/partition_clock.tcl
set block [ord::get_db_block]

# Collect the register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {net} {
  set arrivals [lmap iterm [tree_sinks $net] { pin_arrival $iterm }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A line is the string of buffers named PREFIX_1, PREFIX_2 and so on ahead of the cell that it delays
proc line_stages {prefix} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)$" [$inst getName] -> stage]} {
      lappend stages [list $stage $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $stages] { lindex $entry 1 }]
}

# Lengthen a line by one buffer just ahead of the cell that it delays
proc add_stage {prefix delayed} {
  set block [ord::get_db_block]
  set last [lindex [line_stages $prefix] end]
  set number [expr {$last eq "" ? 1 : [lindex [split [$last getName] _] end] + 1}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_$number]
  set net [odb::dbNet_create $block ${prefix}_${number}_net]
  lassign [$delayed getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$delayed findITerm A] getNet]
  [$inst findITerm X] connect $net
  [$delayed findITerm A] disconnect
  [$delayed findITerm A] connect $net
}

# Shorten a line by its last buffer
proc remove_stage {prefix delayed} {
  set last [lindex [line_stages $prefix] end]
  if {$last eq ""} return
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm X] getNet]
  [$delayed findITerm A] disconnect
  [$delayed findITerm A] connect $input
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
}

proc change_line {prefix delayed step} {
  for {set count 0} {$count < abs($step)} {incr count} {
    if {$step > 0} {
      add_stage $prefix $delayed
    } else {
      remove_stage $prefix $delayed
    }
  }
}

# Aim the top's registers at the middle of the partitions' registers, at the slow corner. Every quarter's line
# shares its leg with two partition taps, so the part of the tree above the legs drops out. The quarter's line sets
# its latest tap on the target, and a short line ahead of each earlier tap brings it up to that one. Arrivals are
# taken without the constraints' derates, which the caller reads again afterwards.
lassign [partition_clock_tree $::env(PARTITION_VIEWS) slow] inner_min inner_max
set_propagated_clock [all_clocks]
unset_timing_derate
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set partition_sum 0.0
  foreach group {0 1 2 3} {
    set partition_sum [expr {$partition_sum + [pin_arrival [[$block findInst u_group$group] findITerm clk]]}]
  }
  set target [expr {$partition_sum / 4 + ($inner_min + $inner_max) / 2}]

  set changed 0
  foreach group {0 1 2 3} {
    set hub [$block findInst clk_hub_spine$group]
    set stages [line_stages clk_delay_group$group]
    set line_start [pin_arrival [[lindex $stages 0] findITerm A]]
    set stage_delay [expr {([pin_arrival [$hub findITerm A]] - $line_start) / [llength $stages]}]
    if {$stage_delay < 0.02} {
      error "tap_delay.tcl: the delay line of quarter $group gives [format %.3f $stage_delay] ns a stage"
    }

    # Find the latest tap of the quarter
    set means [dict create]
    foreach net [$block getNets] {
      if {[regexp "^clk_spine${group}_(\\d+)$" [$net getName] -> slice]} {
        dict set means $slice [mean_arrival $net]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]

    # Bring the earlier taps up to it
    dict for {slice mean} $means {
      set step [expr {round(($latest - $mean) / $stage_delay)}]
      set tap [$block findInst clk_tap_spine${group}_$slice]
      set step [expr {max($step, -[llength [line_stages clk_delay_spine${group}_$slice]])}]
      if {$step != 0} {
        change_line clk_delay_spine${group}_$slice $tap $step
        set changed 1
      }
    }

    # Move the latest tap onto the target
    set step [expr {round(($target - $latest) / $stage_delay)}]
    set step [expr {max($step, 1 - [llength $stages])}]
    puts [format "Round %d, quarter %d: taps %s ns, latest %.3f against %.3f, line of %d stages of %.3f ns, change by %d" \
      $round $group [join [lmap value [dict values $means] { format %.3f $value }] " "] $latest $target \
      [llength $stages] $stage_delay $step]
    if {$step != 0} {
      change_line clk_delay_group$group $hub $step
      set changed 1
    }
  }
  if {!$changed} break
}
