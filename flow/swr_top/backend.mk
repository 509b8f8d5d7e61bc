# Top level, clock tree to GDS

# Metrics reports take half a minute a stage and are not read
export SKIP_REPORT_METRICS = 1

# Clock tree: the H-tree and the top taps' delay lines come first, then the local trees below the taps. Liberty's
# fanout limit of 8 binds the tree too, at the leaves and at the root.
export PRE_CTS_TCL = $(TOP_FLOW)/htree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# Repair after the tree in a hook of our own, once the port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_SDC = $(SDC_FILE)

# Hold margin for both corners. Sign-off extracts its own parasitics.
export HOLD_SLACK_MARGIN = 0.05

# Global route: output buffers and antenna cells at the partitions' edges and the layers before it, and after it a
# repair once the antenna diodes are in, the H-tree's routes and the slack at both corners
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route, up to TopMetal2
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
