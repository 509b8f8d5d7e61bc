# Top level power grid

source $::env(FLOORPLAN_DIR)/floorplan.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top. TopMetal1 runs up the spine, foot, channels and edge strips, and is cut over the
# partitions, whose own TopMetal1 carries their supply. TopMetal2 crosses the whole die. Both leave the core, which
# is the left arm, to reach the die's edges and the foot.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $floorplan(strap_width) -spacing $floorplan(strap_spacing) \
  -pitch $floorplan(tm1_pitch) -offset $floorplan(tm1_offset) -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid top -layer TopMetal2 -width $floorplan(strap_width) -spacing $floorplan(strap_spacing) \
  -pitch $floorplan(tm2_pitch) -offset $floorplan(tm2_offset) -extend_to_boundary -allow_out_of_core
# Keep the via stacks from the rails to TopMetal1 two columns wide. The kit's five columns block about five Metal2
# and Metal4 tracks under every strap across the spine (runs/swr_top_via_columns.rst).
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Keep the top's TopMetal1 off the partitions while the grid is built, whatever their abstract declares there. The
# blockages are removed again after the grid, in post_pdn.tcl.
set ::partition_blockages {}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "swr_port_group"} continue
  set box [$inst getBBox]
  lappend ::partition_blockages [odb::dbObstruction_create [ord::get_db_block] $top_metal1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Partitions: join their TopMetal1 supply pins from the top's TopMetal2
define_pdn_grid -macro -name partitions -cells swr_port_group -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
