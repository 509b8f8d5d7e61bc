# Scan swap and regions

# Swap the top's flops for scan flops before the grid is built
source $::env(SCAN_SWAP_TCL)

# Pull each output's arbiter and multiplexers into the spine beside its group
source $::env(TOP_FLOW)/regions.tcl
