# Flat timing across the hierarchy

set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
set started [clock seconds]
proc progress {text} {
  puts "flat_timing: [expr {[clock seconds] - $::started}] s: $text"
  flush stdout
}

# Read the corner's libraries
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
progress "libraries read"

# Link the top with the partition's netlist in place of its views
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "$instance is not a linked partition: its netlist did not replace its view"
  }
}
progress "linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top, then of each partition instance. Converted copies are kept by source file,
# because both levels name their SPEF after the corner.
set ::converted [dict create]
proc read_level {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]

  # A flat netlist whose names hold a slash comes with a SPEF that divides by another character. Escape the slashes
  # and make the divider a slash, so that the names meet the netlist's escaped names.
  if {$divider ne "/"} {
    if {![dict exists $::converted $file]} {
      set converted $::out/level[dict size $::converted]_[file rootname [file tail $file]]_slash.spef
      exec sed -e {1,/^\*NAME_MAP/{s|^\*DIVIDER .*|*DIVIDER /|;b}} -e {s|/|\\/|g} -e "s#\[$divider\]#/#g" $file > $converted
      dict set ::converted $file $converted
    }
    set file [dict get $::converted $file]
  }
  read_spef {*}$args $file
}
read_level $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_level $::env(FLAT_PARTITION_SPEF) -path $instance
}
progress "parasitics read"

# Read the mode's constraints with the clock tree built
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER_NAME)
set ::env(SIGNOFF_ROLE) $::env(FLAT_CORNER)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "constraints read"

# Read the parasitics again, because the timer keeps the reduced nets of the arrivals that the constraints asked
# for, and the output loads set after them would not reach those
read_level $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_level $::env(FLAT_PARTITION_SPEF) -path $instance
}
progress "parasitics read again"

set summary [open $out/summary.tsv w]
proc record {args} {
  puts $::summary [join $args \t]
}

# Count the drivers with loads that no SPEF annotates
proc has_loads {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
set listing [open $out/unannotated.txt w]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$section eq "partially unannotated"} {
    puts $listing "partial\t$name"
    incr partial
  } elseif {[has_loads $pin]} {
    puts $listing "unannotated\t$name"
    incr unannotated
  }
}
close $listing
record unannotated_loaded [expr {$unannotated + $partial}]
progress "$unannotated unannotated and $partial partially annotated drivers with loads"

# Record setup and hold over every endpoint
record setup_wns [format %.4f [worst_slack -max]]
record setup_tns [format %.4f [total_negative_slack -max]]
record hold_wns [format %.4f [worst_slack -min]]
record hold_tns [format %.4f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/hold.rpt
progress "slack recorded"

# Record the worst paths through a partition's pins, with the levels that each one passes
proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}
set edge_pins [get_pins [lmap instance $instances { string cat $instance /* }]]
foreach {check side} {setup max hold min} {
  set ends [sta::find_timing_paths -through $edge_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    set levels {}
    foreach point [get_property $end points] {
      set level [owner [get_property $point pin]]
      if {[lindex $levels end] ne $level} {
        lappend levels $level
      }
    }
    record crossing $check [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [join $levels >]
  }
  report_checks -through $edge_pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 3 \
    > $out/crossing_$check.rpt
}
progress "crossing paths recorded"

# Record the clock arrival at every register and at each partition's clock pin
set arrivals [open $out/clock.tsv w]
puts $arrivals "kind\tpin\tearly_ns\tlate_ns"
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $::env(FLAT_CLOCK)] < 0} {
    continue
  }
  puts $arrivals "register\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
foreach instance $instances {
  foreach pin [get_pins -of_objects [get_nets $instance/$::env(FLAT_CLOCK)]] {
    if {[string match $instance/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
      puts $arrivals "tap\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    }
  }
}
close $arrivals
progress "clock arrivals recorded"

record complete 1
close $summary
