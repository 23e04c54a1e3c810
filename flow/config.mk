# Layout settings of trieste_mps

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = trieste_mps
export DESIGN_NICKNAME = trieste_mps
export PLATFORM        = asap7

# Netlist and constraints come from the calling make
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE     ?= $(FUNC_SDC)

# Libraries and corners
# LVT comes first, so the flow takes its flops, ties and hold buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES      = fakeram7_64x256 fakeram7_64x28
MACRO_LIB_FILES  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)pins.tcl
# Order of the pins along each edge, which pins.tcl keeps on any die
export PIN_ORDER           = $(FLOW_DIR)pin_order.txt
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)clock_cells.tcl
export POST_PDN_TCL        = $(FLOW_DIR)write_floorplan_def.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT             = 2
export CORE_MARGIN_UM          = 2.16
# Settings of the speed grade, with the outline that CORE_ROWS and
# CORE_SITES freeze
include $(FLOW_DIR)grade_$(GRADE).mk
# The tall derivative's outline, pins and spares
ifeq ($(OUTLINE),tall)
include $(FLOW_DIR)tall.mk
endif
export MACRO_PLACE_HALO        = 2.16 2.16
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08
export MACRO_CHANNEL_UM        = 16
export SKIP_REPAIR_TIE_FANOUT  = 0

# Routing layers
# M8 and M9 carry the power mesh alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)write_place_def.tcl
export TNS_END_PERCENT       = 100

# Slew and load margins of every repair, in percent of the limit. Hold
# buffers and resizing after the last repair of a stage, and detailed
# routing, add up to 10% of slew on some nets.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 60 -repair_clock_nets -sink_clustering_enable
# Register clock gates are nodes of their clock's tree, which the tree
# builder balances with the ungated sinks. Before the tree, a gate whose
# flops span more than GATE_SPLIT_SPAN_UM, in x plus y, or number more than
# GATE_SPLIT_FLOPS gets a copy for each part, so that at most one level of
# buffers lies below a gate. On a trial of the gated RTL in progress (commits
# 9968fc3 and 4b9968c), 60 um alone left four gates of 546 with two levels
# (19 to 128 flops over 46 to 56 um); 50 um and 64 flops left none, with 292
# copies of 339 gates.
export GATE_SPLIT_SPAN_UM     = 50
export GATE_SPLIT_FLOPS       = 64
# Order of the clock leaves along each scan chain after the tree: met (in
# the order the chain first meets them) or arrival (latest clock first, so
# no flop is clocked after the one that feeds it). The register gates make
# each chain cross about four times as many leaves (1,942 leaf changes on
# release 1.2's layout, 549 on release 1.1's), and in the order met every
# change from an early gated leaf to a later one needs hold buffers. On
# release 1.2's layout, arrival took the scan SI ends under the hold margin
# after the tree from 168 to 28 and the hold buffers of the tree and global
# routing from 7,263 to 6,223, for 45% more chain length (116 against
# 80 mm from flop to flop).
export SCAN_LEAF_ORDER        = arrival
export HOLD_SLACK_MARGIN      = 5
export MACRO_CLOCK_BUFFER     = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_LEVELS     = 2
export SETUP_SLACK_MARGIN     = 0
export FLOW_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE        ?= $(abspath $(FLOW_DIR)../constraints/shift.sdc)

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)final_report.tcl

# Repeatable runs
export OR_SEED = 1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl
