# Hand-off sets of both levels

HANDOFF_BUILD ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_SLICE = $(HANDOFF_BUILD)/wce_slice
HANDOFF_TOP = $(HANDOFF_BUILD)/wce_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_CPUS ?= 6
HANDOFF_THREADS ?= 1
HANDOFF_PIN := taskset -c $(HANDOFF_CPUS)
HANDOFF_OPENROAD := $(HANDOFF_PIN) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := $(HANDOFF_PIN) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-wce_slice handoff-wce_top case-handoff-sdc

handoff: handoff-wce_slice handoff-wce_top

# Only make signoff builds both levels first, and make handoff alone rebuilds nothing.
signoff: handoff
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
handoff-wce_slice: slice-final slice-abstract
handoff-wce_top: top-gds
endif

# $(call handoff_inputs,LEVEL)
define handoff_inputs
	@for file in $(addprefix build/$(1)/,final.odb final.v final.spef final.def final.gds runs.txt); do \
	  [ -s $$file ] || { echo "handoff: FAIL, $$file is missing"; exit 1; }; \
	done
endef

# $(call handoff_sdc,LEVEL,FOLDER)
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_SDC=$(2)/$(1)_$$mode.sdc HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) \
	    $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$$mode.log; exit 1; }; \
	  HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(2)/$(1)_$$mode.sdc HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) \
	    $(HANDOFF_STA) flow/handoff/check_sdc.tcl > $(HANDOFF_LOGS)/$(1)_check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)_check_sdc_$$mode.log; exit 1; }; \
	  if grep -qE "^Warning( [0-9]+)?: $(2)/$(1)_$$mode.sdc" $(HANDOFF_LOGS)/$(1)_check_sdc_$$mode.log; then \
	    grep -E "^Warning( [0-9]+)?: $(2)/$(1)_$$mode.sdc" $(HANDOFF_LOGS)/$(1)_check_sdc_$$mode.log | head -5; \
	    echo "handoff: FAIL, $(2)/$(1)_$$mode.sdc loads with warnings"; exit 1; \
	  fi; \
	  grep '^check_sdc: ' $(HANDOFF_LOGS)/$(1)_check_sdc_$$mode.log; \
	done
endef

# $(call handoff_copy,LEVEL,FOLDER)
define handoff_copy
	rm -rf $(2)
	mkdir -p $(2) $(HANDOFF_LOGS)
	cp build/$(1)/final.gds $(2)/$(1).gds
	cp build/$(1)/final.v $(2)/$(1).v
	cp build/$(1)/final.spef $(2)/$(1).spef
endef

HANDOFF_ORIGIN_COPY = $(1).gds=final.gds,stream-out-of-final.def $(1).v=final.v,stage-final $(1).spef=final.spef,stage-final-extraction
HANDOFF_ORIGIN_SDC = $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=flow/handoff/sdc.tcl,constraints/$(1).sdc,MODE=$(mode))

# slice set and cover check
handoff-wce_slice:
	$(call handoff_inputs,wce_slice)
	$(call handoff_copy,wce_slice,$(HANDOFF_SLICE))
	for corner in $(HANDOFF_CORNERS); do \
	  SLICE_BUILD=build/wce_slice SLICE_THREADS=$(HANDOFF_THREADS) MODE=func SOURCE_STAGE=final VIEW_CORNER=$$corner PORT_DRIVERS=0 \
	    ABSTRACT_DIR=$(HANDOFF_SLICE) ABSTRACT_REPORTS=$(HANDOFF_LOGS) QT_QPA_PLATFORM=offscreen \
	    $(HANDOFF_OPENROAD) flow/slice/abstract.tcl > $(HANDOFF_LOGS)/wce_slice_view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/wce_slice_view_$$corner.log; exit 1; }; \
	done
	$(HANDOFF_PIN) $(PYTHON_EXE) scripts/checks/abstract_cover.py --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --macro wce_slice --def build/wce_slice/final.def --lef $(HANDOFF_SLICE)/wce_slice.lef | tee $(HANDOFF_LOGS)/wce_slice_cover.log
	$(call handoff_sdc,wce_slice,$(HANDOFF_SLICE))
	$(PYTHON_EXE) flow/handoff/manifest.py --level wce_slice --build build/wce_slice --out $(HANDOFF_SLICE) \
	  $(call HANDOFF_ORIGIN_COPY,wce_slice) wce_slice.lef=flow/slice/abstract.tcl,final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),wce_slice_$(corner).lib=flow/slice/abstract.tcl,final.odb+final.spef,$(corner)) \
	  $(call HANDOFF_ORIGIN_SDC,wce_slice)

# top set
# The model's SDC is the func SDC without set_driving_cell, since write_timing_model counts a
# driver's delay into every arc.
handoff-wce_top: handoff-wce_slice
	$(call handoff_inputs,wce_top)
	$(call handoff_copy,wce_top,$(HANDOFF_TOP))
	$(call handoff_sdc,wce_top,$(HANDOFF_TOP))
	grep -v '^set_driving_cell' $(HANDOFF_TOP)/wce_top_func.sdc > $(HANDOFF_LOGS)/wce_top_model.sdc
	@if cmp -s $(HANDOFF_LOGS)/wce_top_model.sdc $(HANDOFF_TOP)/wce_top_func.sdc; then \
	  echo "handoff: FAIL, the func SDC has no set_driving_cell line to leave out of the model's SDC"; exit 1; fi
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/wce_top_model.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_LOGS)/wce_top_view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/wce_top_view_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff/manifest.py --level wce_top --build build/wce_top --out $(HANDOFF_TOP) \
	  $(call HANDOFF_ORIGIN_COPY,wce_top) wce_top.lef=flow/handoff/top_views.tcl,final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),wce_top_$(corner).lib=flow/handoff/top_views.tcl,final.odb+final.spef+wce_slice_$(corner).lib,$(corner)) \
	  $(call HANDOFF_ORIGIN_SDC,wce_top)

# SDC check cases
case-handoff-sdc:
	@[ -s $(HANDOFF_SLICE)/wce_slice_func.sdc ] || { echo "case-handoff-sdc: run make handoff first"; exit 1; }
	mkdir -p $(CASES_BUILD)
	{ echo "source constraints/wce_slice.sdc"; cat $(HANDOFF_SLICE)/wce_slice_func.sdc; } > $(CASES_BUILD)/handoff_sources.sdc
	$(call expect_failure,hand-off SDC that sources the project's SDC,\
	  env HANDOFF_LEVEL=wce_slice HANDOFF_SDC=$(CASES_BUILD)/handoff_sources.sdc HANDOFF_NETLIST=$(HANDOFF_SLICE)/wce_slice.v \
	    $(HANDOFF_STA) flow/handoff/check_sdc.tcl,\
	  sources a file)
	$(call expect_pass,hand-off SDC of the slice in func,\
	  env HANDOFF_LEVEL=wce_slice HANDOFF_SDC=$(HANDOFF_SLICE)/wce_slice_func.sdc HANDOFF_NETLIST=$(HANDOFF_SLICE)/wce_slice.v \
	    $(HANDOFF_STA) flow/handoff/check_sdc.tcl,\
	  check_sdc: PASS)

# slice views against flat timing
# Flat, the project's SDC counts the port budgets from a mean arrival that takes in the slices'
# registers, later than the top's own. VIEWS_CHECK_SHIFT gives that shift in ps (setup at SS, hold
# at SS, hold at FF) for the pins whose paths start or end at a top port. The flat sessions are kept
# in VIEWS_CHECK/flat until VIEWS_CHECK_FRESH=1.
VIEWS_CHECK ?= $(HANDOFF_BUILD)/views_check
VIEWS_CHECK_VIEWS ?= $(HANDOFF_SLICE)
VIEWS_CHECK_SDC ?=
VIEWS_CHECK_SHIFT ?= 0 0 0
VIEWS_CHECK_BEFORE ?=
VIEWS_CHECK_FRESH ?= 0
VIEWS_CHECK_SETS = $(if $(VIEWS_CHECK_BEFORE),before:$(VIEWS_CHECK_BEFORE)) after:$(VIEWS_CHECK_VIEWS)

.PHONY: handoff-views-check

handoff-views-check:
	$(call handoff_inputs,wce_top)
	$(call handoff_inputs,wce_slice)
	@[ -z "$(VIEWS_CHECK_SDC)" ] || [ -s "$(VIEWS_CHECK_SDC)" ] || { echo "handoff-views-check: FAIL, $(VIEWS_CHECK_SDC) is missing"; exit 1; }
	mkdir -p $(VIEWS_CHECK)/flat
	for corner in SS FF; do \
	  pins=$(VIEWS_CHECK)/flat/pins_func_$$corner.txt; \
	  if [ "$(VIEWS_CHECK_FRESH)" = 1 ] || [ ! -s $$pins ]; then \
	    FLAT_TOP_NETLIST=build/wce_top/final.v FLAT_SLICE_NETLIST=build/wce_slice/final.v FLAT_TOP_SPEF=build/wce_top/final.spef \
	      FLAT_SLICE_SPEF=build/wce_slice/final.spef FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(VIEWS_CHECK)/flat FLAT_PIN_SLACKS=$$pins FLAT_SDC=$(VIEWS_CHECK_SDC) \
	      FLAT_PARASITICS="extracted from the routed databases" $(HANDOFF_STA) scripts/checks/flat_timing.tcl \
	      > $(VIEWS_CHECK)/flat/func_$$corner.log 2>&1; \
	    [ -s $$pins ] || { tail -5 $(VIEWS_CHECK)/flat/func_$$corner.log; exit 1; }; \
	  fi; \
	done
	for set in $(VIEWS_CHECK_SETS); do \
	  name=$${set%%:*}; views=$${set#*:}; mkdir -p $(VIEWS_CHECK)/$$name; \
	  for corner in SS FF; do \
	    FLAT_TOP_NETLIST=build/wce_top/final.v FLAT_TOP_SPEF=build/wce_top/final.spef FLAT_SLICE_LIB=$$views/wce_slice_$$corner.lib \
	      FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(VIEWS_CHECK)/$$name FLAT_PIN_SLACKS=$(VIEWS_CHECK)/$$name/pins_func_$$corner.txt \
	      FLAT_SDC=$(VIEWS_CHECK_SDC) \
	      FLAT_PARASITICS="extracted from the routed database" $(HANDOFF_STA) scripts/checks/flat_timing.tcl \
	      > $(VIEWS_CHECK)/$$name/func_$$corner.log 2>&1; \
	    [ -s $(VIEWS_CHECK)/$$name/pins_func_$$corner.txt ] || { tail -5 $(VIEWS_CHECK)/$$name/func_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON_EXE) flow/handoff/compare_views.py --flat $(VIEWS_CHECK)/flat/pins_func_SS.txt $(VIEWS_CHECK)/flat/pins_func_FF.txt \
	  $(foreach set,$(VIEWS_CHECK_SETS),--views $(VIEWS_CHECK)/$(firstword $(subst :, ,$(set)))/pins_func_SS.txt \
	    $(VIEWS_CHECK)/$(firstword $(subst :, ,$(set)))/pins_func_FF.txt) \
	  --names $(foreach set,$(VIEWS_CHECK_SETS),$(firstword $(subst :, ,$(set)))) --reference-shift $(VIEWS_CHECK_SHIFT) \
	  | tee $(VIEWS_CHECK)/comparison.txt
