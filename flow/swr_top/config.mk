# Switch top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = swr_top
export DESIGN_NICKNAME = swr_top
export NUM_CORES = 6

export TOP_FLOW := $(FLOW_ROOT)/swr_top
SCAN_FLOW := $(FLOW_ROOT)/scan

# Partition abstract: LEF and Liberty at both corners
export PARTITION_VIEWS ?= $(REPOSITORY)/build/swr_port_group/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/swr_port_group.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/swr_port_group_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/swr_port_group_fast.lib

# Partition layout for the merge. It already holds its SRAMs, so their own layouts are not merged again.
PARTITION_GDS ?= $(REPOSITORY)/build/swr_port_group/results/ihp-sg13g2/swr_port_group/eco3/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Synthesis: the partition is a black box, and the top keeps its hierarchy so that the floorplan finds each output's
# arbiter by name
export VERILOG_FILES = $(REPOSITORY)/rtl/swr_pkg.sv \
  $(filter-out %/swr_pkg.sv,$(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SDC_FILE = $(REPOSITORY)/constraints/swr_top.func.sdc
export SYNTH_BLACKBOXES = swr_port_group
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl

# Floorplan: L outline, partitions and pins from floorplan.py, tracks on the cells' grid
export FLOORPLAN_DIR ?= $(REPOSITORY)/build/swr_top/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Floorplan: scan flops before the grid, then the arbiter regions, sized for this density. At 0.55 the bands were
# 76 um high and the placed cells filled them to 60-84% with 35-44 pins per 100 um2; the detailed router's
# violations lay in those bands, 20 to 75 um from the partitions' edges (run swr_top_route_7). At 0.32 the bands are
# 128 um high and the cells fill them to at most 50% (run swr_top_route_8).
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export SCAN_SWAP_TCL = $(SCAN_FLOW)/scan_swap.tcl
export SPINE_REGION_DENSITY = 0.32

# Floorplan: rows cut under the partitions, grid of the top joined to the partitions' pins
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# Placement: the spine's middle stays below 40% full, so a low target density costs no room. At 0.72 the placer
# packed the arbiter bands beyond what the detailed router could route; 0.45 spreads them, with the same slack
# after the tree (run swr_top_route_8).
export PLACE_DENSITY = 0.45

# The global router's estimate overflows in the spine, where every request and character bus runs its full length,
# and the routability mode then inflates the arbiter regions until the placer diverges. Placement follows wire
# length alone, and congestion is judged at global routing.
export GPL_ROUTABILITY_DRIVEN = 0

# Placement: the top's three chains stitched and the channel rows removed after global placement, setup repaired
# before legalisation
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SCAN_STITCH_TCL = $(SCAN_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 8 9 hclk 10
export POST_RESIZE_TCL = $(TOP_FLOW)/repair_timing.tcl
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl

# Estimates: wire capacitance raised to what the sign-off extraction of the routed top gave
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# Repair to 90% of the slew and capacitance limits. Extracted wire capacitance spreads to 1.4 times the estimate on a
# tenth of the nets, and run swr_top_route_11 ended with 207 pins over the slew limit and 96 over the capacitance limit.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Clock tree to GDS
include $(TOP_FLOW)/backend.mk
