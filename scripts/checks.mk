# PROJECT CHECKS
# Each check reads the sign-off output folders of the levels it needs.
LANE_SIGNOFF ?= build/signoff/lane
FRONTEND_SIGNOFF ?= build/signoff/frontend
INTEGRATOR_SIGNOFF ?= build/signoff/integrator
CHECKS_DIR ?= build/checks
BAD_SIGNOFF ?= $(LANE_SIGNOFF)

partition_folders = --lane $(LANE_SIGNOFF) --frontend $(FRONTEND_SIGNOFF)

.PHONY: checks check-flat-timing check-flat-timing-bad check-flat-timing-no-helper check-scan-shift-bad check-targets-bad check-ir check-ir-bad
checks: check-flat-timing check-flat-timing-bad check-flat-timing-no-helper check-scan-shift-bad check-targets-bad check-ir check-ir-bad

# PARTITION IR DROP
# The ir check draws a partition's whole current at the midpoints of its M5 pins. This estimate
# spreads it along the straps and adds each partition's own drop from its sign-off run.
partition_views = --lef lane=build/lane/views/lane.lef --lef frontend=build/frontend/views/frontend.lef
check-ir:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_partition.py $(INTEGRATOR_SIGNOFF) $(partition_views) \
	  --own lane=$(LANE_SIGNOFF) --own frontend=$(FRONTEND_SIGNOFF) > $(CHECKS_DIR)/ir.log
	tail -n 3 $(CHECKS_DIR)/ir.log

# Partitions moved 1.08 um east of the grid must stop the estimate.
check-ir-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/ir_partition.py $(INTEGRATOR_SIGNOFF) --def tests/cases/ir_partition_shifted.def \
	  $(partition_views) > $(CHECKS_DIR)/ir-bad.log 2>&1
	grep "^IR ERROR u_frontend" $(CHECKS_DIR)/ir-bad.log

# FLAT TIMING
check-flat-timing:
	scripts/flat_timing.sh $(partition_folders) --out $(CHECKS_DIR)/flat-timing integrator $(INTEGRATOR_SIGNOFF)

# A core clock 243 ps tighter must fail on slack, not on a broken session.
check-flat-timing-bad:
	mkdir -p $(CHECKS_DIR)
	! scripts/flat_timing.sh $(partition_folders) --sdc func=tests/cases/flat_timing_tight.sdc --modes func --corners slow \
	  --out $(CHECKS_DIR)/flat-timing-bad integrator $(INTEGRATOR_SIGNOFF) > $(CHECKS_DIR)/flat-timing-bad.log
	grep "^FLAT FAIL func slow" $(CHECKS_DIR)/flat-timing-bad.log

# Constraints that never source the mean-arrival helper leave the budgets' reference unset to the
# top's registers: the check must stop on it.
check-flat-timing-no-helper:
	mkdir -p $(CHECKS_DIR)
	! scripts/flat_timing.sh $(partition_folders) --sdc func=tests/cases/flat_timing_no_helper.sdc --modes func --corners slow \
	  --out $(CHECKS_DIR)/flat-timing-no-helper integrator $(INTEGRATOR_SIGNOFF) > $(CHECKS_DIR)/flat-timing-no-helper.log
	grep "^FLAT ERROR func slow: the SDC never sourced the mean-arrival helper" $(CHECKS_DIR)/flat-timing-no-helper.log

# SCAN SHIFT AND TARGETS BY LEVEL
define level_checks
.PHONY: check-scan-shift-$(1) check-targets-$(1)
check-scan-shift-$(1):
	scripts/scan_shift.sh $(3) --out $(CHECKS_DIR)/scan-shift-$(1) $(1) $(2)

check-targets-$(1):
	scripts/check_targets.sh $(3) --out $(CHECKS_DIR)/targets-$(1) $(1) $(2)

checks: check-scan-shift-$(1) check-targets-$(1)
endef
$(eval $(call level_checks,lane,$(LANE_SIGNOFF)))
$(eval $(call level_checks,frontend,$(FRONTEND_SIGNOFF)))
$(eval $(call level_checks,integrator,$(INTEGRATOR_SIGNOFF),$(partition_folders)))

# REVISED OUTLINE
# The revised sign-off folder is judged by the same scripts, with the patched configuration.
INTEGRATOR_REVISED_SIGNOFF ?= build/signoff/integrator_revised
.PHONY: checks-revised check-flat-timing-revised check-scan-shift-revised check-targets-revised check-ir-revised
checks-revised: check-flat-timing-revised check-scan-shift-revised check-targets-revised check-ir-revised

check-ir-revised:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_partition.py $(INTEGRATOR_REVISED_SIGNOFF) $(partition_views) \
	  --own lane=$(LANE_SIGNOFF) --own frontend=$(FRONTEND_SIGNOFF) > $(CHECKS_DIR)/ir-revised.log
	tail -n 3 $(CHECKS_DIR)/ir-revised.log

check-flat-timing-revised:
	scripts/flat_timing.sh $(partition_folders) --out $(CHECKS_DIR)/flat-timing-revised integrator $(INTEGRATOR_REVISED_SIGNOFF)

check-scan-shift-revised:
	scripts/scan_shift.sh $(partition_folders) --out $(CHECKS_DIR)/scan-shift-revised integrator $(INTEGRATOR_REVISED_SIGNOFF)

check-targets-revised:
	scripts/check_targets.sh $(partition_folders) --config $(REVISED_FLOW)/flow/integrator/config.mk \
	  --offset $(REVISED_OFFSET) --out $(CHECKS_DIR)/targets-revised integrator $(INTEGRATOR_REVISED_SIGNOFF)

# A netlist with one scan link cut, and one with two links swapped, must each mismatch.
check-scan-shift-bad:
	mkdir -p $(CHECKS_DIR)
	! scripts/scan_shift.sh --break cut --out $(CHECKS_DIR)/scan-shift-cut lane $(BAD_SIGNOFF) > $(CHECKS_DIR)/scan-shift-cut.log
	grep "^SCAN MISMATCH" $(CHECKS_DIR)/scan-shift-cut.log
	! scripts/scan_shift.sh --break swap --out $(CHECKS_DIR)/scan-shift-swap lane $(BAD_SIGNOFF) > $(CHECKS_DIR)/scan-shift-swap.log
	grep "^SCAN MISMATCH" $(CHECKS_DIR)/scan-shift-swap.log

# Limits that no layout meets must fail the SLVT share and the SRAM clock lead, and a clock
# slew limit of 10 ps must fail where the SDC sets it.
check-targets-bad:
	mkdir -p $(CHECKS_DIR)
	! scripts/check_targets.sh --limits tests/cases/targets_tight.sh --out $(CHECKS_DIR)/targets-tight \
	  lane $(BAD_SIGNOFF) > $(CHECKS_DIR)/targets-tight.log
	grep "^TARGET FAIL .* slvt share" $(CHECKS_DIR)/targets-tight.log
	grep "^TARGET FAIL .* sram lead" $(CHECKS_DIR)/targets-tight.log
	! scripts/check_targets.sh --sdc func=tests/cases/targets_clock_slew.sdc --out $(CHECKS_DIR)/targets-clock-slew \
	  lane $(BAD_SIGNOFF) > $(CHECKS_DIR)/targets-clock-slew.log
	grep "^TARGET FAIL func slow clock slew" $(CHECKS_DIR)/targets-clock-slew.log
	! scripts/check_targets.sh --limits tests/cases/targets_lead_fast.sh --out $(CHECKS_DIR)/targets-lead-fast \
	  lane $(BAD_SIGNOFF) > $(CHECKS_DIR)/targets-lead-fast.log
	grep "^TARGET FAIL func fast sram lead" $(CHECKS_DIR)/targets-lead-fast.log
