# Port group settings with faults for the floorplan check

export MAX_ROUTING_LAYER = TopMetal1
export CORE_UTILIZATION_TARGET = 70
export MACRO_HALO_UM = 10
export SCAN_CHAINS = clk 0
