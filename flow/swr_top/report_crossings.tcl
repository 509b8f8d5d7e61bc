# Nets whose global routes cross the spine's middle, against the tracks there
#
# Reads CROSSINGS_ODB, a database with global routes, and the floorplan's spine and channels from FLOORPLAN_DIR.
# For each horizontal routing layer it counts the nets with a guide across the vertical line through the middle of
# the channels, inside the spine, and the layer's tracks across the spine's height, from MIN_ROUTING_LAYER (Metal2
# when it is not set) up. It stops with an error when an
# input is missing or the database holds no guides.

foreach name {CROSSINGS_ODB FLOORPLAN_DIR} {
  if {![info exists ::env($name)]} {
    error "report_crossings.tcl: $name is not set"
  }
}
if {![file exists $::env(CROSSINGS_ODB)]} {
  error "report_crossings.tcl: no database $::env(CROSSINGS_ODB)"
}
source $::env(FLOORPLAN_DIR)/floorplan.tcl
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
lassign [lindex $floorplan(channels) 0] channel_x0 - channel_x1 -

read_db $::env(CROSSINGS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(($channel_x0 + $channel_x1) / 2.0 * $dbu)}]
set y0 [expr {round($spine_y0 * $dbu)}]
set y1 [expr {round($spine_y1 * $dbu)}]

set guides 0
set crossing [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      dict set crossing [[$guide getLayer] getName] [$net getName] 1
    }
  }
}
if {!$guides} {
  error "report_crossings.tcl: $::env(CROSSINGS_ODB) holds no global routes"
}

# Layers from the lowest signal layer up
set lowest [[ord::get_db_tech] findLayer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "Metal2"}]]
if {$lowest eq "NULL"} {
  error "report_crossings.tcl: no layer $::env(MIN_ROUTING_LAYER)"
}
set total_nets 0
set total_tracks 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] < [$lowest getRoutingLevel]} continue
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  set tracks 0
  foreach position [$grid getGridY] {
    if {$position >= $y0 && $position <= $y1} {
      incr tracks
    }
  }
  set nets [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
  puts [format "layer %-10s nets %5d tracks %5d share %5.1f%%" $name $nets $tracks \
    [expr {$tracks ? 100.0 * $nets / $tracks : 0}]]
  incr total_nets $nets
  incr total_tracks $tracks
}
puts [format "all horizontal layers: nets %d tracks %d share %.1f%%" $total_nets $total_tracks \
  [expr {$total_tracks ? 100.0 * $total_nets / $total_tracks : 0}]]
