# Static drop of one level

set out $::env(IR_OUT)
set started [clock seconds]
proc progress {text} {
  puts "check_ir: [expr {[clock seconds] - $::started}] s: $text"
  flush stdout
}

# Read the typical corner and the routed database, or a DEF with its LEFs
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
if {[string match *.def $::env(IR_ODB)]} {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_ODB)
} else {
  read_db $::env(IR_ODB)
}
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
progress "read [$block getName]"

# Annotate the wires, extracted or estimated from placement
if {$::env(IR_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "check_ir: note: wire loads estimated from placement"
} else {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(IR_SPEF)] 1]
  read_spef $::env(IR_SPEF)
  sta::set_path_divider /
}

# Set the workload's activity, or leave the tool's default one
if {$::env(IR_ACTIVITY) eq "default"} {
  puts "check_ir: note: power from the default activity, an estimate"
} else {
  # The sign-off run's activity file keeps its values in the namespace ::so
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
}
report_power > $out/power.rpt
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts "check_ir: power_w $power"

# Draw each partition instance's power from its own run
foreach {name watts} $::env(IR_BLOCK_POWER) {
  set_pdnsim_inst_power -inst $name -power $watts
  puts "check_ir: block_power_w $name $watts"
}

# Feed each net over its supply pins on the feed layer only. A pin that also has shapes on other layers is
# replaced, in this session only, by one with the feed layer's shapes.
foreach net $::env(IR_NETS) {
  set feeds 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set others 0
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $::env(IR_FEED_LAYER)} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr others
        }
      }
      incr feeds [llength $kept]
      if {!$others} {
        continue
      }
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set feed [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $feed {*}$shape
        }
        $feed setPlacementStatus FIRM
      }
    }
  }
  if {!$feeds} {
    error "$net has no supply pin on $::env(IR_FEED_LAYER), the feed layer"
  }
  puts "check_ir: feed_shapes $net $feeds"
}

# Solve each net
foreach net $::env(IR_NETS) {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq $::env(IR_GROUND) ? 0.0 : $::env(IR_VOLTAGE)}]
}
foreach net $::env(IR_NETS) {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  progress "$net solved"
}
puts "check_ir: complete"
