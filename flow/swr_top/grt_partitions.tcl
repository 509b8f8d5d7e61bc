# TopMetal1 over the partitions

# Keep the global routes off TopMetal1 over the partitions, in every session that routes globally. Their abstract
# obstructs the layer, but the global router took no resources off TopMetal1 for it, so that the long link_running
# nets from the die edge to the register slave crossed the partitions on TopMetal1. After ten passes, 686 of the
# detailed router's 1,097 violations were on TopMetal1 there (run swr_top_route_11). With the adjustment, its first
# pass left 357 shorts on TopMetal1 instead of 1,653 (run swr_top_route_13).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set outline [$partition getBBox]
  set_global_routing_region_adjustment [list [expr {[$outline xMin] / double($dbu)}] \
    [expr {[$outline yMin] / double($dbu)}] [expr {[$outline xMax] / double($dbu)}] \
    [expr {[$outline yMax] / double($dbu)}]] -layer TopMetal1 -adjustment 1.0
}
