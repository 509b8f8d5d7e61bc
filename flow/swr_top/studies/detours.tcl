# Nets whose global route runs far beyond their pins' bounding box
#
# DETOURS_ODB: database with global-route guides; DETOURS_COUNT: nets to list (default 40). One line a net:
# guide length and half-perimeter of its pins in um, how far its guides reach beyond its pins' bounding box, that
# box and the guides'. A Steiner tree stays inside its pins' box, so the overhang is the detour.
read_db $::env(DETOURS_ODB)
set count [expr {[info exists ::env(DETOURS_COUNT)] ? $::env(DETOURS_COUNT) : 40}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the guides' lengths along their long side, and box the pins and the guides
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set pin_x [lsort -integer [lmap point $points {lindex $point 0}]]
  set pin_y [lsort -integer [lmap point $points {lindex $point 1}]]
  set pin_box [list [lindex $pin_x 0] [lindex $pin_y 0] [lindex $pin_x end] [lindex $pin_y end]]
  set hpwl [expr {([lindex $pin_box 2] - [lindex $pin_box 0] + [lindex $pin_box 3] - [lindex $pin_box 1]) / double($units)}]
  set length 0
  set guide_box [list 1e12 1e12 -1e12 -1e12]
  foreach guide $guides {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set length [expr {$length + max($width, $height) - min($width, $height)}]
    set guide_box [list [expr {min([lindex $guide_box 0], [$box xMin])}] [expr {min([lindex $guide_box 1], [$box yMin])}] \
      [expr {max([lindex $guide_box 2], [$box xMax])}] [expr {max([lindex $guide_box 3], [$box yMax])}]]
  }
  set length [expr {$length / double($units)}]
  set overhang [expr {(max(0, [lindex $pin_box 0] - [lindex $guide_box 0]) + max(0, [lindex $pin_box 1] - [lindex $guide_box 1]) \
    + max(0, [lindex $guide_box 2] - [lindex $pin_box 2]) + max(0, [lindex $guide_box 3] - [lindex $pin_box 3])) / double($units)}]
  lappend rows [list [$net getName] $length $hpwl $overhang \
    [lmap value $pin_box {format %.0f [expr {$value / double($units)}]}] \
    [lmap value $guide_box {format %.0f [expr {$value / double($units)}]}]]
}

# List the longest detours
puts "net guide_um hpwl_um overhang_um pins_box guides_box"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$count - 1}]] {
  puts [format "%s %.0f %.0f %.0f {%s} {%s}" {*}$row]
}
set over 0
foreach row $rows {
  if {[lindex $row 3] > 100} {
    incr over
  }
}
puts "Listed [expr {min($count, [llength $rows])}] of [llength $rows] routed signal nets, $over with guides more than 100 um beyond their pins"
