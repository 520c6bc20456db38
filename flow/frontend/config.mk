export DESIGN_NAME = frontend
export DESIGN_NICKNAME = frontend
export PLATFORM = asap7

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common
MACRO_DIR = $(PLATFORM_DIR)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/oti_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/frontend*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/fe_*.sv)) \
  $(PROJECT_DIR)/rtl/oti_sram_256x64.sv \
  $(COMMON_DIR)/oti_clock_gate.v
export SDC_FILE = $(LEVEL_DIR)/frontend_flow.sdc
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The SRAM has a typical view only, so the same file serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner is read only to write the partition's timing view for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
# The anchor multiply stages miss 943 ps by about 85 ps with the speed script and meet it
# within a picosecond with this one, which maps for delay, for 27% more cells.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# Placement with the delay-mapping script gives 3,292 um2 of cells and 49 um2 of taps besides
# the 702.24 um2 SRAM, so 52% utilization needs 7,827 um2. The column is as tall as the lane
# stack (2 x 88.83 + 12 um, 189.54 um in whole rows), so its 189.0 um core is 41.41 um wide,
# rounded up to 41.472 um on the 0.216 um grid. One empty row at the top and the bottom keeps
# the edge rails and their vias inside the die.
export DIE_AREA = 0 0 41.472 189.54
export CORE_AREA = 0 0.27 41.472 189.27
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_detail_place.tcl
export SCAN_CHAINS = 2

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
