# Partition clock tree from its view

# Return the earliest and latest rising arrival of the clock at the partition's registers, counted from its clock
# pin, as the view of one corner gives them
proc partition_clock_tree {views corner} {
  set file [open $views/swr_port_group_$corner.lib]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "partition_clock_tree: the $corner view of the partition has no $kind clock tree path"
    }
    lappend times $time
  }
  return $times
}
