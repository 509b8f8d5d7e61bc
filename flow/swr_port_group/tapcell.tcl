# Keep-outs around the macros

# Cut the rows within the halo of every macro, so that no cell is legalised there
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# Block the same halo, within the core, for global placement, which does not follow the rows
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
      [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
      [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}
