# Arbiter and plane regions

source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk back from a net through combinational cells of the top, to registers, ports and partition pins
proc cone {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# Hooks run inside a procedure, so the owners are kept in a global
proc claim {inst group} {
  dict set ::owners [$inst getName] $group $inst
}

# Claim each output's arbiter, plane registers and multiplexers for the group that holds the output
set ::owners [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_arbiter\\\[(\d+)\\\]\.u_arbiter/} $name -> output]} {
    claim $inst [expr {$output / 4}]
  } elseif {[regexp {^g_plane\\\[\d+\\\]\.u_plane/out_(data|valid)\\\[(\d+)\\\]} $name -> kind bit]} {
    set output [expr {$kind eq "data" ? $bit / 9 : $bit}]
    claim $inst [expr {$output / 4}]
    dict for {cone_name cone_inst} [cone [[$inst findITerm D] getNet]] {
      claim $cone_inst [expr {$output / 4}]
    }
  } elseif {[[$inst getMaster] getName] eq "swr_port_group" && [regexp {u_group(\d)$} $name -> group]} {
    foreach iterm [$inst getITerms] {
      if {[string match out_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict for {cone_name cone_inst} [cone [$iterm getNet]] {
          claim $cone_inst $group
        }
      }
    }
  }
}

# Put the cells that serve one group alone into a band of the spine along that group's edge. The placer keeps
# other cells out of the bands, so each band is only as tall as its cells need at the placement density, and the
# middle of the spine stays free for the logic that all groups share.
set members [dict create]
set shared 0
dict for {name groups} $::owners {
  if {[dict size $groups] > 1} {
    incr shared
    continue
  }
  dict for {group inst} $groups {
    dict lappend members $group $inst
  }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
for {set group 0} {$group < 4} {incr group} {
  set area 0.0
  foreach inst [dict get $members $group] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign $floorplan(region$group) x0 y0 x1 y1
  set height [expr {ceil($area / ($::env(SPINE_REGION_DENSITY) * ($x1 - $x0)) / $row_height) * $row_height}]
  if {$height > $y1 - $y0} {
    error "regions.tcl: group $group needs a band of $height um, more than its quarter of the spine"
  }
  if {$group < 2} {
    set y1 [expr {$y0 + $height}]
  } else {
    set y0 [expr {$y1 - $height}]
  }
  set region [odb::dbRegion_create $block "spine_group$group"]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set cluster [odb::dbGroup_create $region "spine_group$group"]
  foreach inst [dict get $members $group] {
    $cluster addInst $inst
  }
  puts [format "Region spine_group%d (%.2f %.2f %.2f %.2f): %d cells, %.0f um2" $group $x0 $y0 $x1 $y1 \
    [llength [dict get $members $group]] $area]
}
puts "$shared cells serve several groups and stay free"
