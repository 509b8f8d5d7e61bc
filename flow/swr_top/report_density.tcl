# Cell utilization and pin density of the spine, in bands of 10 um counted from the nearer partition edge
#
# Reads DENSITY_ODB and the floorplan's spine from FLOORPLAN_DIR. Each line gives the band's distance from the edge,
# the half of the spine (L or R of the channel), the cells' share of the band's area, the cell pins per 100 um2,
# and the share of the cells' area that belongs to the crossbar planes. Fill, tap and antenna cells are left out.

foreach name {DENSITY_ODB FLOORPLAN_DIR} {
  if {![info exists ::env($name)]} {
    error "report_density.tcl: $name is not set"
  }
}
if {![file exists $::env(DENSITY_ODB)]} {
  error "report_density.tcl: no database $::env(DENSITY_ODB)"
}
source $::env(FLOORPLAN_DIR)/floorplan.tcl
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
lassign [lindex $floorplan(channels) 0] channel_x0 - channel_x1 -
set middle [expr {($channel_x0 + $channel_x1) / 2.0}]

read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step 10
set counted 0
set cells [dict create]
set pins [dict create]
set planes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {(?i)fill|tap|antenna} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$y < $spine_y0 || $y > $spine_y1} continue
  set band [expr {int(min($y - $spine_y0, $spine_y1 - $y) / $step) * $step}]
  set key "$band [expr {$x < $middle ? "L" : "R"}]"
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr pins $key [llength [$inst getITerms]]
  dict set cells $key [expr {[dict exists $cells $key] ? [dict get $cells $key] + $area : $area}]
  if {[string match g_plane* [$inst getName]]} {
    dict set planes $key [expr {[dict exists $planes $key] ? [dict get $planes $key] + $area : $area}]
  }
  incr counted
}
if {$counted == 0} {
  error "report_density.tcl: no cell in the spine"
}

# Each band is two strips of the step's height, one along the lower and one along the upper partitions, across a
# half of the spine
set half_width [expr {$channel_x0 - $spine_x0}]
puts "band_um half utilization pins_per_100um2 plane_share"
foreach key [lsort -command {apply {{a b} {
  set c [expr {[lindex $a 0] - [lindex $b 0]}]
  expr {$c != 0 ? $c : [string compare [lindex $a 1] [lindex $b 1]]}
}}} [dict keys $cells]] {
  set strip [expr {2.0 * $step * $half_width}]
  set plane [expr {[dict exists $planes $key] ? [dict get $planes $key] : 0.0}]
  puts [format "%7d %4s %11.2f %16.1f %11.2f" {*}$key [expr {[dict get $cells $key] / $strip}] \
    [expr {100.0 * [dict get $pins $key] / $strip}] [expr {$plane / [dict get $cells $key]}]]
}
