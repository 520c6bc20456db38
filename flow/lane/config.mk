export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export PLATFORM = asap7

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common
MACRO_DIR = $(PLATFORM_DIR)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/oti_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lane*.sv)) \
  $(PROJECT_DIR)/rtl/oti_sram_256x64.sv \
  $(COMMON_DIR)/oti_clock_gate.v
export SDC_FILE = $(LEVEL_DIR)/lane_flow.sdc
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
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# With SUBPIXEL_BITS at 7 the placed lane has 3,159 um2 of cells, 64 um2 of taps and eight
# SRAMs of 702.24 um2, so 53% utilization needs 16,681 um2. The height stays at 327 rows
# (88.29 um) to keep the lane stack of the floorplan, and 3,498 sites (188.892 um) give
# 16,677 um2. The four SRAM pin channels are then 13.78 um wide. The core top, where the SRAMs
# end, is a multiple of 2.16 um, and one empty row at the top and the bottom keeps the edge
# rails and their vias inside the die.
export DIE_AREA = 0 0 188.892 88.83
export CORE_AREA = 0 0.27 188.892 88.56
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(COMMON_DIR)/pdn_partition.tcl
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

# Extracted wires gave about 30% more slew than repair estimated on the drain path's select
# nets of 65 to 108 loads, so repair aims 30% under the limit at every stage.
export SLEW_MARGIN = 30

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5
