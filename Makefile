# huai-wce: kit settings, then the slice and the top from synthesis to their hand-off views.

.DEFAULT_GOAL := all

include mk/common.mk
include mk/slice.mk
-include mk/top.mk
-include mk/model.mk
-include mk/checks.mk
include mk/handoff.mk

.PHONY: all ci kit check-floorplan signoff clean

# hand-off views of the slice: GDS, netlist, SPEF, LEF and Liberty
all: slice-final slice-abstract

# every level from synthesis to GDS, then sign-off; the top's and the hand-off's files add to this target
signoff: slice-signoff

# the checks that run on every landing
ci:
	bash scripts/ci.sh

# settings derived from the installed kit
kit: $(KIT_SETTINGS)

# floorplan and scan targets of the placed slice
check-floorplan: $(SLICE_BUILD)/place.odb
	$(SLICE_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1 || (cat $(SLICE_BUILD)/logs/check_floorplan.log; false)
	grep -E '^(PASS|FAIL|check_floorplan)' $(SLICE_BUILD)/logs/check_floorplan.log

clean: slice-clean
