# H-tree routes on TopMetal1 and TopMetal2

# The global router gives one layer range to every clock net that drives no register, so it can't keep the H-tree
# on the top metals alone. The H's guides are drawn here instead, after global routing, for the detailed router: a
# TopMetal2 spine along the driver's row, a TopMetal1 column from it to each pin, and a stack of every layer at each
# pin. Boxes are three routing cells wide, so that a pin under a grid strap can still be reached beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cell [expr {round(7.2 * $dbu)}]
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc add_guide {net layer_name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set box [odb::Rect]
  $box init [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
  odb::dbGuide_create $net $layer $layer $box 0
}

set routed {}
foreach net [$block getNets] {
  if {![regexp {^clk_(trunk|bar|leg_left|leg_right|spine\d)$} [$net getName]]} continue

  # Find the routing cell of each pin, the driver's first
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2) / $cell}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $cell}]
    if {[$iterm isOutputSignal]} {
      set cells [linsert $cells 0 [list $column $row]]
    } else {
      lappend cells [list $column $row]
    }
  }
  lassign [lindex $cells 0] driver_column spine_row
  set columns [lmap entry $cells { lindex $entry 0 }]

  $net clearGuides

  # Draw the spine along the driver's row
  add_guide $net TopMetal2 [expr {([tcl::mathfunc::min {*}$columns] - 1) * $cell}] [expr {($spine_row - 1) * $cell}] \
    [expr {([tcl::mathfunc::max {*}$columns] + 2) * $cell}] [expr {($spine_row + 2) * $cell}]

  # Draw a column from the spine to each pin, and the stack down to the pin
  foreach entry $cells {
    lassign $entry column row
    add_guide $net TopMetal1 [expr {($column - 1) * $cell}] [expr {(min($row, $spine_row) - 1) * $cell}] \
      [expr {($column + 2) * $cell}] [expr {(max($row, $spine_row) + 2) * $cell}]
    foreach layer $stack {
      add_guide $net $layer [expr {($column - 1) * $cell}] [expr {($row - 1) * $cell}] \
        [expr {($column + 2) * $cell}] [expr {($row + 2) * $cell}]
    }
  }
  lappend routed [$net getName]
}
puts "Guides of the H-tree on TopMetal1 and TopMetal2: [join $routed {, }]"
if {[llength $routed] != 8} {
  error "htree_route.tcl: found [llength $routed] nets of the H-tree, not 8"
}
