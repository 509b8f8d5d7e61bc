# Port group partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = swr_port_group
export DESIGN_NICKNAME = swr_port_group
export NUM_CORES = 4

PORT_GROUP_FLOW := $(FLOW_ROOT)/swr_port_group
SCAN_FLOW := $(FLOW_ROOT)/scan

# Synthesis
export VERILOG_FILES = $(REPOSITORY)/rtl/swr_pkg.sv \
  $(filter-out %/swr_pkg.sv,$(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SDC_FILE = $(REPOSITORY)/constraints/swr_port_group.func.sdc

# Floorplan: outline from the synthesized area, tracks on the cells' grid
export PRE_FLOORPLAN_TCL = $(PORT_GROUP_FLOW)/outline.tcl
export FLOORPLAN_SCRIPT = $(PORT_GROUP_FLOW)/floorplan.py
export CORE_UTILIZATION_TARGET = 52
export MAKE_TRACKS = $(PORT_GROUP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PORT_GROUP_FLOW)/fastroute.tcl

# Floorplan: scan flops swapped in before the grid, macros and then pins placed by query
export POST_FLOORPLAN_TCL = $(SCAN_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PORT_GROUP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PORT_GROUP_FLOW)/pins.tcl
export MACRO_HALO_UM = 40
export TAPCELL_TCL = $(PORT_GROUP_FLOW)/tapcell.tcl
export PDN_TCL = $(PORT_GROUP_FLOW)/pdn.tcl

# Placement: two chains stitched after global placement, setup repaired before legalisation
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PORT_GROUP_FLOW)/global_place.tcl
export SCAN_STITCH_TCL = $(SCAN_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 0 1
export POST_RESIZE_TCL = $(PORT_GROUP_FLOW)/repair_timing.tcl

# Repair a tenth of the failing endpoints at placement, the worst first, to bound the run time
export TNS_END_PERCENT = 10

# Clock tree and later stages
include $(PORT_GROUP_FLOW)/backend.mk
