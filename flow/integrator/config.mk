export DESIGN_NAME = integrator
export DESIGN_NICKNAME = integrator
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

# SOURCES
# The partitions are hardened blocks, so synthesis takes only their ports from the RTL.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/oti_pkg.sv \
  $(filter-out %/oti_pkg.sv %/oti_clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
  $(COMMON_DIR)/oti_clock_gate.v
export SYNTH_BLACKBOXES = lane frontend
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_blackboxes.tcl
export SDC_FILE = $(LEVEL_DIR)/integrator_func.sdc

# PARTITION VIEWS
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
FRONTEND_VIEWS ?= $(PROJECT_DIR)/build/frontend/views
PARTITION_LEFS = $(LANE_VIEWS)/lane.lef $(FRONTEND_VIEWS)/frontend.lef
PARTITION_SLOW_LIBS = $(LANE_VIEWS)/lane_slow.lib $(FRONTEND_VIEWS)/frontend_slow.lib
PARTITION_FAST_LIBS = $(LANE_VIEWS)/lane_fast.lib $(FRONTEND_VIEWS)/frontend_fast.lib

# Synthesis needs no views, so they are read once both partitions have written them.
ifneq ($(words $(wildcard $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS))),6)
PARTITION_LEFS =
PARTITION_SLOW_LIBS =
PARTITION_FAST_LIBS =
endif
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
# The SRAM's Liberty declares the macro that the partitions' RTL names. No SRAM is placed at the top.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
# The typical corner serves the hand-off views only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(LANE_VIEWS)/lane_typical.lib $(FRONTEND_VIEWS)/frontend_typical.lib)
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# The outline is fixed at RTL freeze. The height holds the lane stack and its margins in the
# northern nine tenths, above a south band of 23.004 um (230.04 / 10). Across the die:
#   1.152 (edge) + 41.472 (front end) + 2 x 188.892 (lanes) + 24 (two channels)
#   + 46.0 (east column) + 1.08 (core margin) = 491.488 um
# The width is rounded up to 491.616 um, a multiple of 0.432 um, so that the die edge lies on both
# the 0.054 um site grid and the 0.144 um grid of the partitions' pins. The channels are snapped
# down to that pin grid (11.952 and 11.988 um), so the east column comes out at 46.188 um, which
# must hold every top cell once the south band is ceded.
export DIE_AREA = 0 0 491.616 230.04
export CORE_AREA = 1.08 1.08 490.536 228.96
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
# With the south band blocked the east column holds all of the top's logic. Top run 20, without
# padding, still overflowed after 23 extra global-routing iterations; run 20p, padded by one site
# on each side, ended with none after 19, and read setup +20.9 ps against -21.9 ps after placement.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_detail_place.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
# Routed top run 14 read hold +7.4 ps at global route and -13.3 ps at sign-off (fast corner).
# The reference register of the port budgets and the clock slew took part of that, and are
# mended in the scripts. The margin covers the rest, and the 4 to 6 ps by which flat timing reads a
# partition's hold worse than its view.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
# Run 14 left 110 pins over the 320 ps data slew limit at sign-off, most of them scan enable pins
# and repeaters on long wires that routing made longer than the estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# GDS
# The top's GDS holds the partitions' own layouts, merged in by the flow.
LANE_GDS ?= $(PROJECT_DIR)/build/lane/results/asap7/lane/base/6_final.gds
FRONTEND_GDS ?= $(PROJECT_DIR)/build/frontend/results/asap7/frontend/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS) $(FRONTEND_GDS)
