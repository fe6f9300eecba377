# attn_tile: settings of the stock flow, by stage
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/attn_tile
export COMMON_DIR = $(PROJECT_DIR)/flow/common

export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/attn_tile_1500.func.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)

# libraries: LVT first, so that taps, ties, fill and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: the frozen outline, 53.298 x 91.26 um of rows inside a die of
# one row and four sites more
export DIE_AREA = 0 0 53.730 91.800
export CORE_AREA = 0.216 0.27 53.514 91.53
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# power grid, pins on M6
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare groups of eleven gates and a tie cell, for about 1% of the final
# cells (17,103 in run r18), placed with the scan chains after global placement
export SPARE_GROUPS = 16
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SCAN_CHAINS = 4

# clock tree and routing, in files of their own so that a change there
# restarts the flow from that stage
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
