# Port group partition, clock tree to GDS

# Clock tree. Liberty's fanout limit of 8 binds the tree too, at the leaves and at the root.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# Repair after the tree in a hook of our own, once the port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PORT_GROUP_FLOW)/cts.tcl
export PORT_GROUP_SDC = $(SDC_FILE)

# Hold margin for both corners. Sign-off extracts its own parasitics, and 30 ps left nothing there.
export HOLD_SLACK_MARGIN = 0.05

# Global route: layer adjustments, antenna repair and the slack at both corners
export PRE_GLOBAL_ROUTE_TCL = $(PORT_GROUP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PORT_GROUP_FLOW)/report_corners.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
