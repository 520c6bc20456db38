SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := lane frontend integrator
STAGES := synth floorplan place cts route final

JOBS ?= 4
SIGNOFF ?= signoff
OPENROAD ?= openroad
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

TEST_DIR ?= build/test
results = build/$(1)/results/asap7/$(1)/base

.PHONY: all test signoff views clean-test
all: integrator-place

# FLOW STAGES
# ORFS calls its last stage finish.
stage_target = $(if $(filter final,$(1)),finish,$(1))

define level_stages
.PHONY: $(1)-$(2)
$(1)-$(2):
	flow/run.sh $(1) $(call stage_target,$(2)) NUM_CORES=$(JOBS)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_stages,$(level),$(stage)))))

.PHONY: lane-global-place integrator-netlist
lane-global-place:
	flow/run.sh lane 3_3_place_gp NUM_CORES=$(JOBS)

# The top's netlist needs no partition views, unlike its database. ORFS knows the netlist by the
# path that flow/run.sh builds from the working directory, which may differ from CURDIR.
integrator-netlist:
	flow/run.sh integrator $(shell pwd)/$(call results,integrator)/1_2_yosys.v NUM_CORES=$(JOBS)

# The top is floorplanned against the partitions' abstracts.
$(addprefix integrator-,floorplan place cts route final): lane-views frontend-views

# HAND-OFF VIEWS
define level_views
.PHONY: $(1)-views
$(1)-views: $(1)-final
	flow/run.sh $(1) views NUM_CORES=$(JOBS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

views: $(addsuffix -views,$(LEVELS))

# TEST
.PHONY: test-function test-early test-floorplan test-floorplan-bad
test: test-function test-early test-floorplan test-floorplan-bad test-fourstate

define level_function
.PHONY: test-function-$(1)
test-function-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(TEST_DIR)/$(1)-function
test-function: test-function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_function,$(level))))

# Early checks run on the lane as placed and on the other levels' netlists.
.PHONY: test-early-lane test-early-frontend test-early-integrator
test-early: test-early-lane test-early-frontend test-early-integrator

test-early-lane: lane-global-place
	$(SIGNOFF) run signoff/lane.toml -j $(JOBS) --early $(call results,lane)/3_3_place_gp.odb --out $(TEST_DIR)/lane-early

test-early-frontend: frontend-synth
	$(SIGNOFF) run signoff/frontend.toml -j $(JOBS) --early $(call results,frontend)/1_2_yosys.v --out $(TEST_DIR)/frontend-early

test-early-integrator: integrator-netlist
	$(SIGNOFF) run signoff/integrator.toml -j $(JOBS) --early $(call results,integrator)/1_2_yosys.v --out $(TEST_DIR)/integrator-early

# FLOORPLAN CHECK
check_floorplan = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py

test-floorplan: lane-global-place
	$(check_floorplan) lane $(call results,lane)/3_3_place_gp.odb flow/lane/config.mk

# A lane set to route on M6 must be refused for its layers.
test-floorplan-bad: lane-global-place
	mkdir -p $(TEST_DIR)
	! $(check_floorplan) lane $(call results,lane)/3_3_place_gp.odb tests/cases/floorplan_lane_layers.mk > $(TEST_DIR)/floorplan_bad.log
	grep "^FAIL  layers" $(TEST_DIR)/floorplan_bad.log

.PHONY: check-floorplan-integrator
check-floorplan-integrator:
	$(check_floorplan) integrator $(call results,integrator)/3_place.odb flow/integrator/config.mk

# FOUR-STATE SIMULATION
# The bad input is a copy of the AXI slice whose out_valid has lost its reset.
.PHONY: test-fourstate test-fourstate-good test-fourstate-bad
test-fourstate: test-fourstate-good test-fourstate-bad

test-fourstate-good:
	scripts/fourstate.sh --out $(TEST_DIR)/fourstate

test-fourstate-bad:
	! scripts/fourstate.sh --bad --out $(TEST_DIR)/fourstate-bad > /dev/null
	grep "^UNKNOWN  axi_awvalid " $(TEST_DIR)/fourstate-bad/fourstate.log

# ECO ROUND
# The top's last violations are fixed on its routed database by one scripted round. The sizing
# round (eco_round, run by no target) works so: each driver
# over the slew limit gets a larger drive strength (ECO_RESIZE=auto), cells on the worst path are
# sized while the worst setup slack in the flow's view is under ECO_SETUP_SLACK ps (clock cells
# are left alone), and only their nets are routed again while every other net keeps its wiring
# (ECO_ROUTE=held): nets within 1 um of the changed nets' guides as ordinary wiring, so that the
# router checks every rule against them, the rest as special wiring. The round stops on any new
# marker of the router's check around the changed nets. The base's sizing rounds held every
# unchanged net as special wiring (ECO_NEAR_REACH=0), as its rounds on run 23 did: with near nets
# its route stopped on a pin without an access point (DRT-1231, round ecoA4). The revised round
# kept the near nets, as revised11-eco4 did. Both outlines' rounds now keep footprints (below).
ECO_NEAR_REACH_BASE ?= 0
# A round with nothing to change writes the routed database as it stands. Sign-off and the
# hand-off read the round's database. On run 23 the round (ecoA3) resized two inverters.
ECO_VARIANT ?= eco
ECO_SETUP_SLACK ?= 8
eco_results = build/integrator/results/asap7/integrator/$(ECO_VARIANT)
eco_round = ECO_ROUTE=held ECO_RESIZE=auto ECO_SETUP_SLACK=$(ECO_SETUP_SLACK) scripts/eco.sh integrator
# The base's round keeps every footprint (ECO_MODE=swap), so no wire changes and nothing is
# routed again: the lanes' clock delay buffers get their SLVT variants (ECO_SWAP_CELLS; on run 24
# the lanes' clock-to-output misses the drains' address registers by 10.2 ps, and the flat probe
# flow/integrator/probe_lane_clock.tcl read 12.3 ps back from these three swaps), then cells on the
# worst path get faster variants while setup is under ECO_SETUP_SLACK. On run 24 make's sizing
# round stopped on a corner spacing that its reroute made (runs/integrator/closure.rst).
# The input and hold buffers on the ports into the front end get their SLVT variants as well: on
# run 24 the flat check read -1.58 ps at SS from ing_data into the front end, which sign-off,
# timing the front end by its view, does not see (flow/integrator/eco_swap_cells.txt).
ECO_BASE_SWAP_CELLS ?= $(shell grep -v '^\#' flow/integrator/eco_swap_cells.txt)
.PHONY: integrator-eco
integrator-eco: integrator-final
	ECO_MODE=swap ECO_SWAP_CELLS="$(ECO_BASE_SWAP_CELLS)" ECO_SETUP_SLACK=$(ECO_SETUP_SLACK) \
	  scripts/eco.sh integrator base $(ECO_VARIANT) NUM_CORES=$(JOBS)

# SIGN-OFF
# Every level is rebuilt to GDS first, the partitions ahead of the top, whose ECO round comes
# last.
define level_signoff
.PHONY: signoff-$(1)
signoff-$(1): $(1)-$(2)
	$(SIGNOFF) run signoff/$(1).toml -j $(JOBS) --record -D results=$(3)
	$(check_floorplan) $(1) $(3)/6_final.odb flow/$(1)/config.mk
endef
$(eval $(call level_signoff,lane,final,$(call results,lane)))
$(eval $(call level_signoff,frontend,final,$(call results,frontend)))
$(eval $(call level_signoff,integrator,eco,$(eco_results)))

integrator-final: lane-final frontend-final
# The top's stages run in one flow folder, so its placement comes first also when make -j
# starts the revised outline from it.
integrator-final: integrator-place
signoff-integrator: signoff-lane signoff-frontend

# The project's own checks read the sign-off outputs of every level.
include scripts/checks.mk

# DIRECTED MUTANT TESTS
include scripts/mutant_tests.mk
test: test-mutant-units-kill test-mutant-units-kill-bad

# PROOFS OF THE UNOBSERVABLE MUTANTS
include scripts/mutants.mk
test: test-mutant-proofs test-mutant-proofs-bad

# STATUS COHERENCE
include scripts/status_coherence.mk
test: test-status-coherence test-status-coherence-bad

# Both outlines are signed off. The revised outline starts from the base's netlist and scan order
# once the base's tree is built, so its run goes on beside the base's routing under make -j.
signoff: signoff-integrator signoff-integrator-revised
	$(MAKE) -k checks checks-revised test-fourstate

clean-test:
	rm -rf $(TEST_DIR)

# REVISED OUTLINE
# The revised outline is a flow variant of the top. Its scripts are the base's, copied and
# patched with eco/revised, and it starts from the base's netlist, the base's scan order and the
# partitions' views as they stand. The stages call the flow's do- steps, which never look back at
# synthesis, so nothing is synthesized again. Any change to the base's scripts or to the patches
# starts the variant again from the floorplan.
REVISED_VARIANT ?= revised
REVISED_FLOW ?= build/revised-flow
REVISED_JOBS ?= $(JOBS)
REVISED_BASE ?= $(call results,integrator)
REVISED_SCAN_ORDER ?= $(REVISED_BASE)/scan_order.txt
revised = build/integrator/results/asap7/integrator/$(REVISED_VARIANT)
revised_stamp = $(REVISED_FLOW)/patched.stamp
revised_run = flow/run.sh integrator $(1) FLOW_VARIANT=$(REVISED_VARIANT) PROJECT_DIR=$(shell pwd) \
  DESIGN_CONFIG=$(shell pwd)/$(REVISED_FLOW)/flow/integrator/config.mk NUM_CORES=$(REVISED_JOBS) \
  BASE_SCAN_ORDER=$(abspath $(REVISED_SCAN_ORDER))

.PHONY: $(addprefix integrator-revised-,flow floorplan global-place place cts route final eco bumps)

# Only the files that differ are replaced, so that a run in progress keeps the scripts it started with.
$(revised_stamp): $(wildcard flow/integrator/*) $(wildcard eco/revised/*.patch)
	rm -rf $(REVISED_FLOW)/stage
	mkdir -p $(REVISED_FLOW)/stage/flow $(REVISED_FLOW)/flow/integrator
	cp -a flow/integrator $(REVISED_FLOW)/stage/flow/
	for patch in eco/revised/*.patch; do \
	  patch -d $(REVISED_FLOW)/stage -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch || \
	  { echo "REVISED FAIL $$patch no longer applies to flow/integrator" >&2; exit 1; }; \
	done
	for file in $(REVISED_FLOW)/stage/flow/integrator/*; do \
	  cmp -s $$file $(REVISED_FLOW)/flow/integrator/$${file##*/} || cp $$file $(REVISED_FLOW)/flow/integrator/; \
	done
	touch $@

integrator-revised-flow: $(revised_stamp)

# BASE NETLIST AND SCAN ORDER
$(revised)/1_synth.odb: $(REVISED_BASE)/1_synth.odb
	mkdir -p $(@D)
	cp $(addprefix $(REVISED_BASE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc) $(@D)/
	cp $< $@

# The base writes its final scan order when it stitches its chains again by clock leaf, after the
# tree. Started from the base of this checkout, the revised outline builds the base's tree first;
# any other base must exist.
ifeq ($(REVISED_BASE),$(call results,integrator))
$(REVISED_BASE)/1_synth.odb $(REVISED_SCAN_ORDER): | integrator-cts
else
$(REVISED_SCAN_ORDER):
	@echo "REVISED FAIL $@ is missing: place the base first" >&2
	@exit 1
endif

# STAGES
$(revised)/2_floorplan.odb: $(revised)/1_synth.odb $(revised_stamp)
	$(call revised_run,do-floorplan)

# The chains are walked again once stitched, and must read exactly as the base's.
$(revised)/3_3_place_gp.odb: $(revised)/2_floorplan.odb $(REVISED_SCAN_ORDER)
	for step in 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp; do $(call revised_run,do-$$step) || exit 1; done
	cmp $(REVISED_SCAN_ORDER) $(revised)/scan_order.txt || \
	  { echo "REVISED FAIL chains 10 and 11 are not in the base's order" >&2; rm -f $@; exit 1; }

$(revised)/3_place.odb: $(revised)/3_3_place_gp.odb
	for step in 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc; do $(call revised_run,do-$$step) || exit 1; done

$(revised)/4_cts.odb: $(revised)/3_place.odb
	$(call revised_run,do-cts)

# The global-route stage runs in two halves (flow/integrator/revised_grt_repair.tcl and
# revised_grt_route.tcl): the repair's buffers left the flow's incremental route with overflow in
# the east column's south-east corner, so every net is routed again after the repair with more of
# M4 and M6 given to global routing. Either half stops the stage if it writes no database.
$(revised)/5_1_repaired.odb: $(revised)/4_cts.odb
	rm -f $@
	$(call revised_run,run) RUN_SCRIPT=$(shell pwd)/$(REVISED_FLOW)/flow/integrator/revised_grt_repair.tcl \
	  RUN_LOG_NAME_STEM=5_1_repair
	test -s $@ || { echo "REVISED FAIL $@ not written" >&2; exit 1; }

$(revised)/5_1_grt.odb: $(revised)/5_1_repaired.odb
	rm -f $@
	$(call revised_run,run) RUN_SCRIPT=$(shell pwd)/$(REVISED_FLOW)/flow/integrator/revised_grt_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt
	test -s $@ || { echo "REVISED FAIL $@ not written" >&2; exit 1; }

$(revised)/5_route.odb: $(revised)/5_1_grt.odb
	for step in 5_2_route 5_3_fillcell 5_route 5_route.sdc; do $(call revised_run,do-$$step) || exit 1; done

$(revised)/6_final.gds: $(revised)/5_route.odb
	$(call revised_run,do-finish)
	$(call revised_run,do-gds)

# The revised top's round keeps every footprint too (ECO_MODE=swap), with its own flow settings:
# slew pins, then faster variants on the worst path while setup is under ECO_SETUP_SLACK. Its
# worst paths at global route (revised run 12, -11.4 ps) are AXI read-data inputs through their
# hold buffers in the east column's south-east corner, where revised run 11's rerouting rounds
# made corner spacings (revised11-eco, -eco2); a swap changes no wire. Several read-data bits
# miss by about the same amount, so the round may take up to 40 setup swaps. The sizing round
# (eco_round above) stays for the base's and the revised outline's earlier layouts.
REVISED_ECO_SETUP_STEPS ?= 40
revised_eco = build/integrator/results/asap7/integrator/$(REVISED_VARIANT)-eco
$(revised_eco)/6_final.gds: $(revised)/6_final.gds
	ECO_MODE=swap ECO_SETUP_SLACK=$(ECO_SETUP_SLACK) ECO_SETUP_STEPS=$(REVISED_ECO_SETUP_STEPS) \
	  scripts/eco.sh integrator $(REVISED_VARIANT) $(REVISED_VARIANT)-eco \
	  PROJECT_DIR=$(shell pwd) DESIGN_CONFIG=$(shell pwd)/$(REVISED_FLOW)/flow/integrator/config.mk \
	  NUM_CORES=$(REVISED_JOBS) BASE_SCAN_ORDER=$(abspath $(REVISED_SCAN_ORDER))

integrator-revised-floorplan: $(revised)/2_floorplan.odb
integrator-revised-global-place: $(revised)/3_3_place_gp.odb
integrator-revised-place: $(revised)/3_place.odb
integrator-revised-cts: $(revised)/4_cts.odb
integrator-revised-route: $(revised)/5_route.odb
integrator-revised-final: $(revised)/6_final.gds
integrator-revised-eco: $(revised_eco)/6_final.gds

# The revised sign-off reads its bumps from eco/revised/bumps.toml, written here from the
# revised floorplan as it stands, so that a run in progress is not started again.
integrator-revised-bumps: $(revised_stamp)
	BUMP_ODB=$(revised)/2_floorplan.odb BUMP_MAP=eco/revised/bumps.toml \
	  $(OPENROAD) -no_splash -exit $(REVISED_FLOW)/flow/integrator/bump_map.tcl

# CHANNEL USE
# Signal wire by layer in the channels between the partitions and in the east column, from each
# outline's final DEF. The test reads a one-net case, and a copy with a route statement that the
# script does not read must stop it.
channel_use = python3 scripts/channel_use.py
.PHONY: channel-use channel-use-revised test-channel-use
test: test-channel-use
test-channel-use:
	mkdir -p $(TEST_DIR)
	$(channel_use) tests/cases/channel_use.def --lef lane=tests/cases/channel_lane.lef \
	  --lef frontend=tests/cases/channel_frontend.lef > $(TEST_DIR)/channel_use.log
	grep -A4 "^east column" $(TEST_DIR)/channel_use.log | grep "M3  *50.0 um"
	! $(channel_use) tests/cases/channel_use_bad.def --lef lane=tests/cases/channel_lane.lef \
	  --lef frontend=tests/cases/channel_frontend.lef > $(TEST_DIR)/channel_use_bad.log
	grep "^CHANNEL ERROR line 25: unread end" $(TEST_DIR)/channel_use_bad.log

channel_views = --lef lane=$(LANE_VIEWS)/lane.lef --lef frontend=$(FRONTEND_VIEWS)/frontend.lef
channel-use:
	$(channel_use) $(eco_results)/6_final.def $(channel_views) --csv $(eco_results)/channel_use.csv
channel-use-revised:
	$(channel_use) $(REVISED_FINAL)/6_final.def $(channel_views) --csv $(REVISED_FINAL)/channel_use.csv

# COMPARISON OF THE OUTLINES
# Timing, interface slack, port-register skew, IR drop and channel use of both outlines from
# their sign-off folders, written to runs/integrator/outlines.txt.
BASE_SIGNOFF_FOLDER ?= build/signoff/integrator
REVISED_SIGNOFF_FOLDER ?= build/signoff/integrator_revised
.PHONY: compare-outlines
compare-outlines: channel-use channel-use-revised
	{ echo "Generated by scripts/compare_outlines.py (make compare-outlines); do not edit."; \
	  python3 scripts/compare_outlines.py --outline base=$(BASE_SIGNOFF_FOLDER),$(eco_results)/channel_use.csv \
	    --outline revised=$(REVISED_SIGNOFF_FOLDER),$(REVISED_FINAL)/channel_use.csv; } > runs/integrator/outlines.txt

# PIN COMPARISON
# The revised block's origin lies 23.004 um north of the base's.
REVISED_OFFSET := 23.004
compare_pins = scripts/compare_pins.py --offset $(REVISED_OFFSET)

.PHONY: test-pins test-pins-bad check-pins-revised
test: test-pins test-pins-bad

test-pins:
	$(compare_pins) tests/cases/pins_base.def tests/cases/pins_revised.def

# One east pin a track lower, two south pins swapped and one west pin taken to the south edge.
test-pins-bad:
	mkdir -p $(TEST_DIR)
	! $(compare_pins) tests/cases/pins_base.def tests/cases/pins_moved.def > $(TEST_DIR)/pins_moved.log
	grep "^PINS FAIL moved axi_rdata\[1\] east" $(TEST_DIR)/pins_moved.log
	! $(compare_pins) tests/cases/pins_base.def tests/cases/pins_swapped.def > $(TEST_DIR)/pins_swapped.log
	grep "^PINS FAIL order south" $(TEST_DIR)/pins_swapped.log
	! $(compare_pins) tests/cases/pins_base.def tests/cases/pins_edge.def > $(TEST_DIR)/pins_edge.log
	grep "^PINS FAIL edge ing_valid west to south" $(TEST_DIR)/pins_edge.log

# Both outlines' databases of one stage, as they stand: by default the revised top after its ECO
# round.
PINS_STAGE ?= 6_final
REVISED_FINAL ?= $(revised_eco)
check-pins-revised:
	$(OPENROAD) -python -no_splash -exit $(compare_pins) \
	  $(REVISED_BASE)/$(PINS_STAGE).odb $(REVISED_FINAL)/$(PINS_STAGE).odb

# The floorplan check holds the revised block's west and east pins to the base's nine tenths in
# the chip's frame.
.PHONY: check-floorplan-revised
check-floorplan-revised:
	$(check_floorplan) integrator $(REVISED_FINAL)/$(PINS_STAGE).odb $(REVISED_FLOW)/flow/integrator/config.mk \
	  --offset=$(REVISED_OFFSET)

.PHONY: signoff-integrator-revised
signoff-integrator-revised: $(revised_eco)/6_final.gds
	$(SIGNOFF) run signoff/integrator_revised.toml -j $(JOBS) --record -D base=$(REVISED_BASE) -D results=$(revised_eco)
	$(MAKE) check-pins-revised check-floorplan-revised

# HAND-OFF VIEWS OF BOTH OUTLINES
include scripts/handoff_views.mk

# RELEASE
# The release's manifest names each outline's hand-off (its commit and database) and the SHA-256
# of every view, and of the partitions' GDS, so that a rebuild can be compared with it.
RELEASE ?= 1.0
.PHONY: release-manifest
release-manifest:
	mkdir -p runs/release
	scripts/release_manifest.sh $(RELEASE) $(HANDOFF_DIR) $(call results,lane)/6_final.gds \
	  $(call results,frontend)/6_final.gds > runs/release/$(RELEASE).txt.new
	mv runs/release/$(RELEASE).txt.new runs/release/$(RELEASE).txt
