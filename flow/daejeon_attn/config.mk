# daejeon_attn: settings of the stock flow, by stage
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/daejeon_attn
export COMMON_DIR = $(PROJECT_DIR)/flow/common
export TILE_VIEWS = $(BUILD_DIR)/attn_tile/views

export DESIGN_NAME = daejeon_attn
export DESIGN_NICKNAME = daejeon_attn
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/daejeon_attn_1500.func.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)

# libraries: LVT first; the tile by its abstract, the SRAMs by their typical view
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/attn_tile_ss.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/attn_tile_ff.lib $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/attn_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_GDS = $(BUILD_DIR)/attn_tile/eco/results/6_final.gds

# floorplan: the frozen outline, a 1.6:1 die of 477.144 x 298.35 um, core
# 1.08 um in
export DIE_AREA = 0 0 477.144 298.35
export CORE_AREA = 1.08 1.08 476.064 297.27
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# macros, placed by script and locked
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# routing layers: signals up to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare groups of eleven gates and a tie cell, for about 1% of the final
# cells (84,451 in run r18), placed with the scan chains after global placement
export SPARE_GROUPS = 77
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/port_flops.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_finish.tcl
export TNS_END_PERCENT = 100
export SCAN_CHAINS = 8

# clock tree, in a file of its own so that a change there restarts the flow
# from that stage
include $(LEVEL_DIR)/cts.mk

# routing and finishing, in a file of its own for the same reason
include $(LEVEL_DIR)/route.mk
