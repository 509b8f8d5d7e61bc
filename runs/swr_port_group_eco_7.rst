swr_port_group eco 7: the partition built again on the RTL of df5c6f3
=====================================================================

This run is `make -k port_group_views signoff_group` in the clean checkout's build folder, on a tree whose RTL,
constraints and flow equal those of commit df5c6f3 (the discard after a cut by a disable, and port buffers on the
scan chains). Every stage ran again from synthesis, because the RTL and `scan_stitch.tcl` had changed. The flow is
that of run `swr_port_group_eco_6` with the repair margins of commit bb75cfe in its last round, which had not run
before. The detailed router ran on eight threads beside the top's run `swr_top_route_14` on seven.

Figures
-------

Slack at slow is setup in the functional mode, hold is at fast. "Extracted" is the slack on the extracted
parasitics of the routing before the round, "after" the slack on the round's own estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup, ns
     - Fast hold, ns
     - Router, first and last pass
     - Router time
   * - base route
     - 
     - 
     - 11,781 to 0
     - 1 h 06 min
   * - eco (extracted, after)
     - -1.348, +0.105
     - -0.016, +0.051
     - 11,627 to 0
     - 1 h 31 min
   * - eco2 (extracted, after)
     - -0.009, +0.033
     - +0.038, +0.051
     - 11,800 to 0
     - 1 h 02 min
   * - eco3 (extracted, after; 27 cells new, resized or moved)
     - -0.223, +0.102
     - +0.054, +0.054
     - 11,659 to 0
     - 1 h 03 min

The last round's detailed route ended with no violation, and fill, GDS and the first view (slow) followed. The run
was writing the partition's views when this record was written, and its sign-off, which follows in the same
command, is not recorded here yet.
