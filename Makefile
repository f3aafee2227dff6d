# huai-wce

.DEFAULT_GOAL := all

include mk/common.mk
include mk/slice.mk

# sign-off of every level, the slice's first
signoff: slice-signoff

-include mk/top.mk
-include mk/model.mk
-include mk/checks.mk
include mk/handoff.mk

# the project's own checks after both sign-offs and the hand-off views
signoff: checks

.PHONY: all ci kit check-floorplan signoff clean

# slice hand-off views
all: slice-final slice-abstract

# checks on every landing
ci:
	bash scripts/ci.sh

# kit settings
kit: $(KIT_SETTINGS)

# floorplan and scan targets
check-floorplan: $(SLICE_BUILD)/place.odb
	$(SLICE_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1 || (cat $(SLICE_BUILD)/logs/check_floorplan.log; false)
	grep -E '^(PASS|FAIL|check_floorplan)' $(SLICE_BUILD)/logs/check_floorplan.log

clean: slice-clean
