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

# SIGN-OFF
# Every level is rebuilt to GDS first, the partitions ahead of the top.
define level_signoff
.PHONY: signoff-$(1)
signoff-$(1): $(1)-final
	$(SIGNOFF) run signoff/$(1).toml -j $(JOBS) --record
	$(check_floorplan) $(1) $(call results,$(1))/6_final.odb flow/$(1)/config.mk
endef
$(foreach level,$(LEVELS),$(eval $(call level_signoff,$(level))))

integrator-final: lane-final frontend-final
signoff-integrator: signoff-lane signoff-frontend

# The project's own checks read the sign-off outputs of every level.
include scripts/checks.mk

signoff: signoff-integrator
	$(MAKE) -k checks test-fourstate

clean-test:
	rm -rf $(TEST_DIR)
