# Clock figures of one corner across both levels

# Read one corner alone: the cells, the partition's view, the database and its parasitics
set corner $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(PARTITION_VIEWS)/swr_port_group_$corner.lib
read_db $::env(CLOCK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Arrivals are nominal: the derates of the constraints are taken off, so early and late agree
unset_timing_derate
source $::env(TOP_FLOW)/partition_clock.tcl
lassign [partition_clock_tree $::env(PARTITION_VIEWS) $corner] inner_min inner_max
puts "Clock clk at the $corner corner, $parasitics, rising edge"
puts [format "Partition tree from its view: %.3f to %.3f ns" $inner_min $inner_max]

# Arrival at each partition tap
set taps {}
foreach group {0 1 2 3} {
  set arrival [get_property [get_pins u_group$group/clk] arrival_max_rise]
  lappend taps $arrival
  puts [format "Tap u_group%d/clk %.3f ns, its registers %.3f to %.3f ns" $group $arrival \
    [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
}
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]

# Arrival at the top's own registers of clk, by quarter of the spine
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "swr_port_group"} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set count [llength $arrivals]
set top_min [tcl::mathfunc::min {*}$arrivals]
set top_max [tcl::mathfunc::max {*}$arrivals]
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
puts [format "Top registers: %d, %.3f to %.3f ns, mean %.3f ns" $count $top_min $top_max $top_mean]

# Insertion and skew over the registers of both levels
set earliest [expr {min($top_min, [tcl::mathfunc::min {*}$taps] + $inner_min)}]
set latest [expr {max($top_max, [tcl::mathfunc::max {*}$taps] + $inner_max)}]
set skew [expr {$latest - $earliest}]
puts [format "figure %s tap_spread_ps %.0f (limit 120)" $corner [expr {$tap_spread * 1000}]]
puts [format "figure %s insertion_ns %.3f (limit 5.1)" $corner $latest]
puts [format "figure %s skew_ns %.3f (limit 0.6)" $corner $skew]
puts [format "figure %s top_mean_after_partition_mean_ns %.3f" $corner \
  [expr {$top_mean - ([tcl::mathop::+ {*}$taps] / 4 + ($inner_min + $inner_max) / 2)}]]
set misses {}
if {$tap_spread > 0.120} { lappend misses "tap spread" }
if {$latest > 5.1} { lappend misses "insertion" }
if {$skew > 0.6} { lappend misses "skew" }
if {[llength $misses]} {
  puts "Clock limits missed at $corner: [join $misses {, }]"
  if {[info exists ::env(CLOCK_STRICT)] && $::env(CLOCK_STRICT)} {
    exit 1
  }
} else {
  puts "Clock limits met at $corner"
}
