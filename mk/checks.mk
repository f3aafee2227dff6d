# The project's own checks beside sign-off, and each check on its committed bad and good cases.
#
# Every check prints its table, a verdict line and one line a figure:
#   FIGURE name value unit condition
# Each target keeps its whole output in build/checks/check_logs/NAME.log; `make checks` empties that
# folder, runs every check and gathers the figures of those that ran into build/checks/figures.txt.

CHECKS_BUILD ?= build/checks
CHECKS_SLICE ?= build/wce_slice
CHECKS_TOP ?= build/wce_top
CHECKS_SIGNOFF ?= build/signoff
CHECKS_LOGS = $(CHECKS_BUILD)/check_logs

# a comma inside $(call ...) arguments
, := ,

# Checks stay on their own three cores.
CHECKS_CPUS ?= 6-8
CHECKS_THREADS ?= 3
CHECKS_PIN := taskset -c $(CHECKS_CPUS)
CHECKS_OPENROAD := $(CHECKS_PIN) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_STA := $(CHECKS_PIN) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_PYTHON := $(CHECKS_PIN) $(PYTHON_EXE)

# $(call check_log,NAME,COMMAND): run COMMAND into the log NAME and show it without the tools'
# INFO and WARNING lines; the command's own status is the recipe's (the shell runs with pipefail).
define check_log
	@mkdir -p $(CHECKS_LOGS)
	$(2) 2>&1 | tee $(CHECKS_LOGS)/$(1).log | grep -v '^\[\(INFO\|WARNING\)'
endef

# $(call newest_stage,BUILD,STAGES): the most recently written of the stages' databases, so that a
# later stage left from an earlier run of the flow does not win over a fresh earlier one
newest_stage = $(shell ls -t $(foreach stage,$(2),$(wildcard $(1)/$(stage).odb)) 2>/dev/null | head -n 1)

CHECK_TARGETS := check-xcheck check-scan check-scan-top check-clock-layers check-floorplan-figures \
  check-clock-figures check-clock-slew check-slvt check-sram-power check-ir check-flat-timing

.PHONY: checks $(CHECK_TARGETS) check-clock-slew-slice check-clock-slew-top check-xcheck-slice check-xcheck-top check-clock-layers-slice check-clock-layers-top check-flat-timing-placed flat-placed-views check-cases

# Every check runs, and the figures of those that ran are gathered; a failed check fails the target.
checks:
	@rm -rf $(CHECKS_LOGS)
	@mkdir -p $(CHECKS_LOGS)
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	cat $(CHECKS_LOGS)/*.log | grep '^FIGURE ' > $(CHECKS_BUILD)/figures.txt || true; \
	echo "checks: figures in $(CHECKS_BUILD)/figures.txt"; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: PASS"

# four-state reset simulation of both levels
XCHECK_RESET_CYCLES ?= 16

# One target a level, so that a miss at one level leaves the other's check to run (make -k).
check-xcheck: check-xcheck-slice check-xcheck-top
check-xcheck-slice:
	$(call check_log,xcheck_slice,$(CHECKS_PYTHON) scripts/checks/xcheck.py wce_slice --out $(CHECKS_BUILD)/xcheck --reset-cycles $(XCHECK_RESET_CYCLES))
check-xcheck-top:
	$(call check_log,xcheck_top,$(CHECKS_PYTHON) scripts/checks/xcheck.py wce_top --out $(CHECKS_BUILD)/xcheck --reset-cycles $(XCHECK_RESET_CYCLES))

# Scan flush of the slice's four chains: the final netlist, or the latest scan-inserted database until then.
SCAN_SLICE_ODB ?= $(call newest_stage,$(CHECKS_SLICE),scan place cts grt drt eco fill final)
SCAN_INPUT ?= $(if $(wildcard $(CHECKS_SLICE)/final.v),--netlist $(CHECKS_SLICE)/final.v,--odb $(SCAN_SLICE_ODB))

check-scan:
	$(call check_log,scan_slice,$(PYTHON_EXE) scripts/checks/scan_flush.py $(SCAN_INPUT) --top wce_slice --chains 4 \
	  --out $(CHECKS_BUILD)/scan_flush --cpus $(CHECKS_CPUS))

# Scan flush of the top's eight chains through the slices: both final netlists, or until then the
# netlists of the latest scan-inserted databases.
SCAN_TOP_STAGES := scan place cts grt drt fill final
SCAN_TOP_ODB ?= $(call newest_stage,$(CHECKS_TOP),$(SCAN_TOP_STAGES))
SCAN_TOP_INPUT ?= $(if $(wildcard $(CHECKS_TOP)/final.v),--netlist $(CHECKS_TOP)/final.v,--odb $(SCAN_TOP_ODB))
SCAN_TOP_SLICE_ODB ?= $(SCAN_SLICE_ODB)
SCAN_TOP_SLICE_NETLIST ?= $(if $(wildcard $(CHECKS_SLICE)/final.v),$(CHECKS_SLICE)/final.v,$(CHECKS_BUILD)/scan_flush_top/wce_slice.v)
# The whole top shifts about 5,000 cycles through 280,000 cells: allow an hour for the simulation.
SCAN_TOP_TIME_LIMIT ?= 3600

check-scan-top:
	mkdir -p $(CHECKS_BUILD)/scan_flush_top
	@if [ ! -e $(CHECKS_SLICE)/final.v ]; then \
	  echo "check-scan-top: slice netlist from $(SCAN_TOP_SLICE_ODB)"; \
	  NETLIST_ODB=$(SCAN_TOP_SLICE_ODB) NETLIST_FILE=$(SCAN_TOP_SLICE_NETLIST) $(CHECKS_OPENROAD) scripts/checks/write_netlist.tcl \
	    > $(CHECKS_BUILD)/scan_flush_top/slice_netlist.log 2>&1 || { echo "check-scan-top: FAIL, no slice netlist"; exit 1; }; \
	fi
	$(call check_log,scan_top,$(PYTHON_EXE) scripts/checks/scan_flush.py --top wce_top --chains 8 $(SCAN_TOP_INPUT) \
	  --netlist $(SCAN_TOP_SLICE_NETLIST) --out $(CHECKS_BUILD)/scan_flush_top --cpus $(CHECKS_CPUS) --time-limit $(SCAN_TOP_TIME_LIMIT))

# clock wire by layer on the routed databases
CLOCK_LAYERS_SLICE_ODB ?= $(CHECKS_SLICE)/final.odb
CLOCK_LAYERS_TOP_ODB ?= $(CHECKS_TOP)/final.odb

check-clock-layers: check-clock-layers-slice check-clock-layers-top
check-clock-layers-slice:
	$(call check_log,clock_layers_slice,CHECK_ODB=$(CLOCK_LAYERS_SLICE_ODB) CHECK_LEVEL=slice CHECK_OUT=$(CHECKS_BUILD)/clock_layers_slice \
	  $(CHECKS_OPENROAD) scripts/checks/clock_layers.tcl)
check-clock-layers-top:
	$(call check_log,clock_layers_top,CHECK_ODB=$(CLOCK_LAYERS_TOP_ODB) CHECK_LEVEL=top CHECK_OUT=$(CHECKS_BUILD)/clock_layers_top \
	  $(CHECKS_OPENROAD) scripts/checks/clock_layers.tcl)

# starting utilization of the slice, channels of the top
check-floorplan-figures:
	$(call check_log,floorplan_slice,CHECK_ODB=$(CHECKS_SLICE)/floorplan.odb CHECK_LEVEL=slice $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl)
	$(call check_log,floorplan_top,CHECK_ODB=$(CHECKS_TOP)/floorplan.odb CHECK_LEVEL=top $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl)

# Clock insertion delay and skew, one session a corner, on the final databases with their SPEF.
# CLOCK_FIGURES_STAGE=cts gives figures with parasitics estimated from placement.
CLOCK_FIGURES_STAGE ?= final
CLOCK_FIGURES_CORNERS := SS TT FF
CLOCK_FIGURES_LEVELS ?= slice top

check-clock-figures:
	@mkdir -p $(CHECKS_LOGS)
	@for corner in $(CLOCK_FIGURES_CORNERS); do \
	  for level in $(CLOCK_FIGURES_LEVELS); do \
	    build=$(CHECKS_SLICE); [ $$level = top ] && build=$(CHECKS_TOP); \
	    spef=""; [ $(CLOCK_FIGURES_STAGE) = final ] && spef=$$build/final.spef; \
	    CHECK_ODB=$$build/$(CLOCK_FIGURES_STAGE).odb CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	      $(CHECKS_OPENROAD) scripts/checks/clock_figures.tcl 2>&1 | tee $(CHECKS_LOGS)/clock_figures_$${level}_$$corner.log \
	      | grep -v '^\[\(INFO\|WARNING\)' || exit 1; \
	  done; \
	done

# Clock slew on each level's final database with its SPEF: the slice at every corner in both
# modes, the top at SS in func mode. Sign-off reads clock pins at the typical corner only, and the
# timer does not apply the SDC's clock-path slew limit.
check-clock-slew: check-clock-slew-slice check-clock-slew-top
check-clock-slew-slice:
	@mkdir -p $(CHECKS_LOGS)
	@failed=0; \
	for run in func:SS func:TT func:FF shift:SS shift:TT shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=clock_slew_slice_$${mode}_$$corner; \
	  [ $$run = func:SS ] && log=clock_slew_slice; \
	  CHECK_ODB=$(CHECKS_SLICE)/final.odb CHECK_LEVEL=slice CHECK_SPEF=$(CHECKS_SLICE)/final.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl 2>&1 | tee $(CHECKS_LOGS)/$$log.log \
	    | grep -v '^\[\(INFO\|WARNING\)' || failed=1; \
	done; \
	exit $$failed
check-clock-slew-top:
	$(call check_log,clock_slew_top,CHECK_ODB=$(CHECKS_TOP)/final.odb CHECK_LEVEL=top CHECK_SPEF=$(CHECKS_TOP)/final.spef \
	  $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl)

# SLVT share at each level
SLVT_STAGE ?= final
SLVT_SLICE_ODB ?= $(CHECKS_SLICE)/$(SLVT_STAGE).odb
SLVT_TOP_ODB ?= $(CHECKS_TOP)/$(SLVT_STAGE).odb

check-slvt:
	$(call check_log,slvt_slice,CHECK_ODB=$(SLVT_SLICE_ODB) $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl)
	$(call check_log,slvt_top,CHECK_ODB=$(SLVT_TOP_ODB) $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl)

# figures of a whole sign-off run: SRAM power of the slice's workload, IR drop of each level
check-sram-power:
	$(call check_log,sram_power,$(CHECKS_PYTHON) scripts/checks/sram_power.py $(CHECKS_SIGNOFF)/wce_slice/power/instances.tsv --expect 10 --level wce_slice)

check-ir:
	$(call check_log,ir_slice,$(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CHECKS_SIGNOFF)/wce_slice/report.json --level wce_slice)
	$(call check_log,ir_top,$(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CHECKS_SIGNOFF)/wce_top/report.json --level wce_top)

# Flat timing of the top with its slices, one session a mode and corner, into FLAT_OUT. A SPEF
# name may hold %CORNER%, for sign-off's parasitics/CORNER.spef.
FLAT_TOP_NETLIST ?= $(CHECKS_TOP)/final.v
FLAT_SLICE_NETLIST ?= $(CHECKS_SLICE)/final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP)/final.spef
FLAT_SLICE_SPEF ?= $(CHECKS_SLICE)/final.spef
FLAT_PARASITICS ?= extracted from the routed databases
FLAT_CLOCKS ?= propagated
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF
FLAT_OUT ?= $(CHECKS_BUILD)/flat_timing
FLAT_RUN ?= make check-flat-timing
# The port budgets' reference registers come from a session of the top on the slice's Liberty,
# as sign-off's; %CORNER% as above.
FLAT_REFERENCE_LIB ?= $(CHECKS_SLICE)/abstract/wce_slice_%CORNER%.lib

# $(call flat_sessions): each session's log, then a summary whose first line names the run
define flat_sessions
	@mkdir -p $(FLAT_OUT)
	@summary=$(FLAT_OUT)/summary.txt; \
	{ echo "# Flat timing of wce_top with 8 wce_slice, generated by scripts/checks/flat_timing.tcl from '$(FLAT_RUN)' on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "# netlists $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST); SPEF $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF), $(FLAT_PARASITICS); $(FLAT_CLOCKS) clocks"; } > $$summary; \
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	  reference=$(FLAT_OUT)/$${mode}_$${corner}_reference.txt; rm -f $$reference; \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_LIB=$$(echo '$(FLAT_REFERENCE_LIB)' | sed "s/%CORNER%/$$corner/") \
	  FLAT_TOP_SPEF=$$(echo '$(FLAT_TOP_SPEF)' | sed "s/%CORNER%/$$corner/") \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REFERENCE_OUT=$$reference \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$${corner}_reference.log 2>&1; \
	  grep '^flat_timing' $(FLAT_OUT)/$${mode}_$${corner}_reference.log | tee -a $$summary; \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$$(echo '$(FLAT_TOP_SPEF)' | sed "s/%CORNER%/$$corner/") \
	  FLAT_SLICE_SPEF=$$(echo '$(FLAT_SLICE_SPEF)' | sed "s/%CORNER%/$$corner/") \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_REFERENCE=$$reference \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^reference' $$log | tee -a $$summary; \
	  grep -E '^(mode|func|shift|annotation|flat_timing|FIGURE)' $$log | tee -a $$summary; \
	  grep -q '^flat_timing: \(PASS\|FAIL\)' $$log || { echo "flat_timing: FAIL, $$mode at $$corner stopped without a verdict, see $$log" | tee -a $$summary; failed=1; }; \
	done; \
	mkdir -p $(CHECKS_LOGS); \
	cp $$summary $(CHECKS_LOGS)/$(notdir $(FLAT_OUT)).log; \
	echo "check-flat-timing: summary in $$summary"; \
	[ $$failed -eq 0 ]
endef

check-flat-timing:
	$(call flat_sessions)

# Before the final views: netlists of the latest placed or clocked databases of both levels, with
# parasitics estimated from placement. The databases are copied first, so that netlist and SPEF come
# from one database while the flows run on. Clocks are propagated once both levels have their tree,
# ideal before. Its figures are estimates.
FLAT_SLICE_STAGE ?= $(notdir $(basename $(call newest_stage,$(CHECKS_SLICE),place cts grt)))
FLAT_TOP_STAGE ?= $(notdir $(basename $(call newest_stage,$(CHECKS_TOP),place cts grt)))
FLAT_PLACED_CLOCKS ?= $(if $(filter place,$(FLAT_SLICE_STAGE) $(FLAT_TOP_STAGE)),ideal,propagated)
FLAT_PLACED := $(CHECKS_BUILD)/flat_placed

flat-placed-views:
	mkdir -p $(FLAT_PLACED)
	@echo "flat-placed-views: slice $(FLAT_SLICE_STAGE).odb, top $(FLAT_TOP_STAGE).odb, $(FLAT_PLACED_CLOCKS) clocks"
	cp $(CHECKS_SLICE)/$(FLAT_SLICE_STAGE).odb $(FLAT_PLACED)/wce_slice.odb
	cp $(CHECKS_TOP)/$(FLAT_TOP_STAGE).odb $(FLAT_PLACED)/wce_top.odb
	echo "slice $(FLAT_SLICE_STAGE) top $(FLAT_TOP_STAGE) clocks $(FLAT_PLACED_CLOCKS)" > $(FLAT_PLACED)/stages.txt
	NETLIST_ODB=$(FLAT_PLACED)/wce_slice.odb NETLIST_FILE=$(FLAT_PLACED)/wce_slice.v \
	  $(CHECKS_OPENROAD) scripts/checks/write_netlist.tcl > $(FLAT_PLACED)/netlists.log 2>&1
	NETLIST_ODB=$(FLAT_PLACED)/wce_top.odb NETLIST_FILE=$(FLAT_PLACED)/wce_top.v \
	  $(CHECKS_OPENROAD) scripts/checks/write_netlist.tcl >> $(FLAT_PLACED)/netlists.log 2>&1
	CHECK_ODB=$(FLAT_PLACED)/wce_slice.odb CHECK_LEVEL=slice CHECK_SPEF=$(FLAT_PLACED)/wce_slice.spef \
	  CHECK_CLOCKS=$(if $(filter place,$(FLAT_SLICE_STAGE)),ideal,propagated) \
	  $(CHECKS_OPENROAD) scripts/checks/estimate_spef.tcl > $(FLAT_PLACED)/spef.log 2>&1
	CHECK_ODB=$(FLAT_PLACED)/wce_top.odb CHECK_LEVEL=top CHECK_SPEF=$(FLAT_PLACED)/wce_top.spef \
	  CHECK_CLOCKS=$(if $(filter place,$(FLAT_TOP_STAGE)),ideal,propagated) \
	  $(CHECKS_OPENROAD) scripts/checks/estimate_spef.tcl >> $(FLAT_PLACED)/spef.log 2>&1

check-flat-timing-placed: flat-placed-views
	$(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(FLAT_PLACED) FLAT_RUN="make check-flat-timing-placed" \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/wce_top.v FLAT_SLICE_NETLIST=$(FLAT_PLACED)/wce_slice.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED)/wce_top.spef FLAT_SLICE_SPEF=$(FLAT_PLACED)/wce_slice.spef FLAT_CLOCKS=$(FLAT_PLACED_CLOCKS) \
	  FLAT_PARASITICS="estimated from placement of the top's $(FLAT_TOP_STAGE).odb and the slice's $(FLAT_SLICE_STAGE).odb"

# ---------------------------------------------------------------------------------------------
# Each check on its committed bad cases, where it must fail and say why, and on a good input,
# where it must pass. Cases are small DEF, SPEF, TSV and JSON files under tests/cases, or edits
# (sed, awk) of the latest real netlists and SPEF; an edit that changes nothing fails its case.

CASES := tests/cases
CASES_BUILD := $(CHECKS_BUILD)/cases
CASE_TARGETS := case-xcheck case-scan case-scan-top case-clock-layers case-floorplan case-clock-figures case-clock-slew \
  case-slvt case-sram-power case-ir case-flat-timing case-abstract-cover case-handoff-sdc

.PHONY: $(CASE_TARGETS)

check-cases:
	@failed=""; \
	for target in $(CASE_TARGETS); do \
	  $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-cases: FAIL,$$failed"; exit 1; fi; \
	echo "check-cases: PASS, every check failed on its bad cases and passed on its good input"

# $(call expect_failure,NAME,COMMAND,SAYS): COMMAND must exit non-zero and print SAYS
define expect_failure
	@mkdir -p $(CASES_BUILD)
	@output=$$($(strip $(2)) 2>&1); status=$$?; \
	echo "$$output" | grep -v '^\[\(INFO\|WARNING\)' | tail -n 3 | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q -- '$(strip $(3))'; then \
	  echo "check-cases: $(strip $(1)): fails as it must"; \
	else \
	  echo "check-cases: $(strip $(1)): NOT caught (exit $$status)"; exit 1; \
	fi
endef

# $(call expect_pass,NAME,COMMAND,SAYS): COMMAND must exit 0 and print SAYS
define expect_pass
	@mkdir -p $(CASES_BUILD)
	@output=$$($(strip $(2)) 2>&1); status=$$?; \
	echo "$$output" | grep -v '^\[\(INFO\|WARNING\)' | tail -n 3 | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && echo "$$output" | grep -q -- '$(strip $(3))'; then \
	  echo "check-cases: $(strip $(1)): passes as it must"; \
	else \
	  echo "check-cases: $(strip $(1)): does NOT pass (exit $$status)"; exit 1; \
	fi
endef

# $(call edited,OUTPUT,INPUT): OUTPUT must differ from INPUT, or the case's edit found nothing
define edited
	@if cmp -s $(1) $(2); then echo "check-cases: the edit of $(2) changed nothing"; exit 1; fi
endef

# databases of the DEF cases, with the case LEF of a slice block
$(CASES_BUILD)/%.odb: $(CASES)/%.def $(CASES)/wce_slice_block.lef scripts/checks/case_database.tcl
	mkdir -p $(CASES_BUILD)
	CASE_DEF=$< CASE_ODB=$@ CASE_LEFS=$(CASES)/wce_slice_block.lef $(CHECKS_OPENROAD) scripts/checks/case_database.tcl \
	  > $(CASES_BUILD)/$*.log 2>&1 || (tail -20 $(CASES_BUILD)/$*.log; false)

case-xcheck:
	$(call expect_failure,xcheck with reset held off,\
	  $(CHECKS_PYTHON) scripts/checks/xcheck.py wce_slice --out $(CASES_BUILD)/xcheck @$(CASES)/xcheck_reset_held_off.args,\
	  FAIL$(,) unknown control outputs)
	$(call expect_pass,xcheck of the slice after 16 reset cycles,\
	  $(CHECKS_PYTHON) scripts/checks/xcheck.py wce_slice --out $(CASES_BUILD)/xcheck --reset-cycles 16,\
	  wce_slice: PASS)

# The slice's latest scan-inserted netlist is the good input and the base of the bad ones.
CASE_SCAN_ODB ?= $(call newest_stage,$(CHECKS_SLICE),scan place cts grt drt eco fill final)

case-scan:
	mkdir -p $(CASES_BUILD)
	NETLIST_ODB=$(CASE_SCAN_ODB) NETLIST_FILE=$(CASES_BUILD)/scan_clean.v $(CHECKS_OPENROAD) scripts/checks/write_netlist.tcl \
	  > $(CASES_BUILD)/scan_netlist.log 2>&1
	sed -f $(CASES)/scan_flush_double_driver.sed $(CASES_BUILD)/scan_clean.v > $(CASES_BUILD)/scan_double_driver.v
	$(call edited,$(CASES_BUILD)/scan_double_driver.v,$(CASES_BUILD)/scan_clean.v)
	$(call expect_failure,scan flush with two drivers on scan_out[0],\
	  $(PYTHON_EXE) scripts/checks/scan_flush.py --netlist $(CASES_BUILD)/scan_double_driver.v --out $(CASES_BUILD)/scan_flush --cpus $(CHECKS_CPUS),\
	  scan_out\[0\] has 2 drivers)
	sed -f $(CASES)/scan_flush_cut_enable.sed $(CASES_BUILD)/scan_clean.v > $(CASES_BUILD)/scan_cut_enable.v
	$(call edited,$(CASES_BUILD)/scan_cut_enable.v,$(CASES_BUILD)/scan_clean.v)
	$(call expect_failure,scan flush with a scan enable cut,\
	  $(PYTHON_EXE) scripts/checks/scan_flush.py --netlist $(CASES_BUILD)/scan_cut_enable.v --out $(CASES_BUILD)/scan_flush --cpus $(CHECKS_CPUS),\
	  do not shift their pattern through)
	$(call expect_pass,scan flush of $(CASE_SCAN_ODB),\
	  $(PYTHON_EXE) scripts/checks/scan_flush.py --netlist $(CASES_BUILD)/scan_clean.v --out $(CASES_BUILD)/scan_flush --cpus $(CHECKS_CPUS),\
	  scan_flush: PASS)

# The top's case reads the slice's netlist of case-scan; its good input is check-scan-top, whose
# simulation of the whole top takes about 15 minutes.
CASE_SCAN_TOP_ODB ?= $(SCAN_TOP_ODB)

case-scan-top:
	@[ -e $(CASES_BUILD)/scan_clean.v ] || $(MAKE) --no-print-directory case-scan
	NETLIST_ODB=$(CASE_SCAN_TOP_ODB) NETLIST_FILE=$(CASES_BUILD)/scan_top_clean.v $(CHECKS_OPENROAD) scripts/checks/write_netlist.tcl \
	  > $(CASES_BUILD)/scan_top_netlist.log 2>&1
	sed -f $(CASES)/scan_flush_top_link_cut.sed $(CASES_BUILD)/scan_top_clean.v > $(CASES_BUILD)/scan_top_link_cut.v
	$(call edited,$(CASES_BUILD)/scan_top_link_cut.v,$(CASES_BUILD)/scan_top_clean.v)
	$(call expect_failure,top scan flush with slice 0's chain 1 cut off,\
	  $(PYTHON_EXE) scripts/checks/scan_flush.py --top wce_top --chains 8 --netlist $(CASES_BUILD)/scan_top_link_cut.v \
	    --netlist $(CASES_BUILD)/scan_clean.v --out $(CASES_BUILD)/scan_flush_top --cpus $(CHECKS_CPUS),\
	  chain 0 stops after)

case-clock-layers: $(CASES_BUILD)/clock_layers_trunk_on_m3.odb $(CASES_BUILD)/clock_layers_clean.odb
	$(call expect_failure,clock layers with a trunk net on M3,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_trunk_on_m3.odb CHECK_LEVEL=slice CHECK_OUT=$(CASES_BUILD)/clock_layers \
	    $(CHECKS_OPENROAD) scripts/checks/clock_layers.tcl,\
	  trunk net trunk_1 has wire on M3)
	$(call expect_pass,clock layers of the clean tree,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_OUT=$(CASES_BUILD)/clock_layers \
	    $(CHECKS_OPENROAD) scripts/checks/clock_layers.tcl,\
	  clock_layers: PASS)

case-floorplan: $(CASES_BUILD)/floorplan_utilization_low.odb $(CASES_BUILD)/floorplan_channel_wide.odb \
  $(CASES_BUILD)/floorplan_channels_ok.odb
	$(call expect_failure,slice utilization far below 53%,\
	  env CHECK_ODB=$(CASES_BUILD)/floorplan_utilization_low.odb CHECK_LEVEL=slice $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl,\
	  utilization .* MISSED)
	$(call expect_failure,top with a 12.5 um channel,\
	  env CHECK_ODB=$(CASES_BUILD)/floorplan_channel_wide.odb CHECK_LEVEL=top $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl,\
	  u_slice0 north  *12.500 um .* MISSED)
	$(call expect_pass,top with 12.0 um channels,\
	  env CHECK_ODB=$(CASES_BUILD)/floorplan_channels_ok.odb CHECK_LEVEL=top $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl,\
	  floorplan_figures: PASS)
	$(call expect_pass,slice floorplan $(CHECKS_SLICE)/floorplan.odb,\
	  env CHECK_ODB=$(CHECKS_SLICE)/floorplan.odb CHECK_LEVEL=slice $(CHECKS_OPENROAD) scripts/checks/floorplan_figures.tcl,\
	  floorplan_figures: PASS)

case-clock-figures: $(CASES_BUILD)/clock_figures_no_sinks.odb $(CASES_BUILD)/clock_layers_clean.odb
	$(call expect_failure,clock figures of a clock with no register,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_figures_no_sinks.odb CHECK_LEVEL=slice CHECK_CORNER=SS CHECK_SDC=$(CASES)/clock_case.sdc \
	    $(CHECKS_OPENROAD) scripts/checks/clock_figures.tcl,\
	  the setup skew of core_clk could not be read)
	$(call expect_failure,clock figures over a 50 ps latency limit,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_CORNER=SS CHECK_SDC=$(CASES)/clock_case.sdc \
	    CHECK_LATENCY_MAX_PS=50 $(CHECKS_OPENROAD) scripts/checks/clock_figures.tcl,\
	  1 clocks over their limits)
	$(call expect_pass,clock figures of the clean tree,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_CORNER=SS CHECK_SDC=$(CASES)/clock_case.sdc \
	    $(CHECKS_OPENROAD) scripts/checks/clock_figures.tcl,\
	  clock_figures: PASS)

# The clean tree's leaf pins read about 59 ps at SS on estimated parasitics.
case-clock-slew: $(CASES_BUILD)/clock_layers_clean.odb
	$(call expect_failure,clock slew of the clean tree against 45 ps,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_SDC=$(CASES)/clock_case.sdc \
	    $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl,\
	  clock pins over 45.0 ps)
	$(call expect_failure,clock slew with no clock defined,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_SDC=$(CASES)/no_clock.sdc \
	    $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl,\
	  no pin on a clock network)
	$(call expect_failure,clock slew in a mode the SDC has not,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_SDC=$(CASES)/clock_case.sdc CHECK_MODE=capture \
	    $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl,\
	  CHECK_MODE func or shift)
	$(call expect_pass,clock slew of the clean tree against 60 ps,\
	  env CHECK_ODB=$(CASES_BUILD)/clock_layers_clean.odb CHECK_LEVEL=slice CHECK_SDC=$(CASES)/clock_case.sdc CHECK_SLEW_MAX_PS=60 \
	    $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl,\
	  clock_slew: PASS)

case-slvt: $(CASES_BUILD)/slvt_over.odb $(CASES_BUILD)/slvt_at_limit.odb
	$(call expect_failure,SLVT share over 25%,\
	  env CHECK_ODB=$(CASES_BUILD)/slvt_over.odb $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl,\
	  SLVT 50.0% of 4 cells$(,) over 25%)
	$(call expect_pass,SLVT share at 25%,\
	  env CHECK_ODB=$(CASES_BUILD)/slvt_at_limit.odb $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl,\
	  slvt_share: PASS$(,) SLVT 25.0%)

case-sram-power:
	$(call expect_failure,SRAM over 2 mW,\
	  $(CHECKS_PYTHON) scripts/checks/sram_power.py $(CASES)/sram_power_over.tsv --expect 2,\
	  1 of 2 SRAMs over 2.0 mW)
	$(call expect_failure,SRAM power report without its total column,\
	  $(CHECKS_PYTHON) scripts/checks/sram_power.py $(CASES)/sram_power_no_total.tsv --expect 2,\
	  has no column total_w)
	$(call expect_failure,SRAM power report with 2 of 10 SRAMs,\
	  $(CHECKS_PYTHON) scripts/checks/sram_power.py $(CASES)/sram_power_ok.tsv --expect 10,\
	  2 SRAM rows$(,) 10 expected)
	$(call expect_pass,SRAMs within 2 mW,\
	  $(CHECKS_PYTHON) scripts/checks/sram_power.py $(CASES)/sram_power_ok.tsv --expect 2,\
	  sram_power: PASS)

case-ir:
	$(call expect_failure,IR drop over the slice's share,\
	  $(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CASES)/ir_drop_over.json --level wce_slice,\
	  1 rails over 0.8%)
	$(call expect_failure,IR drop that sign-off could not measure,\
	  $(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CASES)/ir_drop_unmeasured.json --level wce_slice,\
	  the drop of VDD reads)
	$(call expect_pass,IR drop within the slice's share,\
	  $(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CASES)/ir_drop_ok.json --level wce_slice,\
	  ir_drop: PASS)
	$(call expect_failure,IR drop report without VSS,\
	  $(CHECKS_PYTHON) scripts/checks/ir_drop.py $(CASES)/ir_drop_vss_missing.json --level wce_slice,\
	  no drop of VSS)

# Flat timing's cases edit the views of flat-placed-views, which this target makes when they are
# missing. Its good inputs are the shift sessions at SS and FF on those views; the heavy-capacitance
# case fails the same SS session that passes on the unedited views.
FLAT_CASE_ENV = FLAT_TOP_NETLIST=$(FLAT_PLACED)/wce_top.v FLAT_SLICE_NETLIST=$(FLAT_PLACED)/wce_slice.v \
  FLAT_TOP_SPEF=$(FLAT_PLACED)/wce_top.spef FLAT_SLICE_SPEF=$(FLAT_PLACED)/wce_slice.spef \
  FLAT_CLOCKS=$$(awk '{print $$6}' $(FLAT_PLACED)/stages.txt) FLAT_PARASITICS=estimated FLAT_OUT=$(CASES_BUILD)/flat_timing

case-flat-timing:
	@[ -e $(FLAT_PLACED)/wce_top.spef ] || $(MAKE) --no-print-directory flat-placed-views
	mkdir -p $(CASES_BUILD)
	sed -f $(CASES)/flat_timing_no_slice7.sed $(FLAT_PLACED)/wce_top.v > $(CASES_BUILD)/flat_top_no_slice7.v
	$(call edited,$(CASES_BUILD)/flat_top_no_slice7.v,$(FLAT_PLACED)/wce_top.v)
	awk -f $(CASES)/flat_timing_spef_cut.awk $(FLAT_PLACED)/wce_slice.spef > $(CASES_BUILD)/flat_slice_cut.spef
	$(call edited,$(CASES_BUILD)/flat_slice_cut.spef,$(FLAT_PLACED)/wce_slice.spef)
	awk -f $(CASES)/flat_timing_spef_heavy.awk $(FLAT_PLACED)/wce_slice.spef > $(CASES_BUILD)/flat_slice_heavy.spef
	$(call edited,$(CASES_BUILD)/flat_slice_heavy.spef,$(FLAT_PLACED)/wce_slice.spef)
	$(call expect_failure,flat timing with the top's SPEF missing,\
	  env $(FLAT_CASE_ENV) FLAT_TOP_SPEF=$(CASES_BUILD)/none.spef FLAT_MODE=func FLAT_CORNER=FF $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  FLAT_TOP_SPEF ($(CASES_BUILD)/none.spef) is missing)
	$(call expect_failure,flat timing of a top without slice 7,\
	  env $(FLAT_CASE_ENV) FLAT_TOP_NETLIST=$(CASES_BUILD)/flat_top_no_slice7.v FLAT_MODE=func FLAT_CORNER=FF \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  7 slice instances$(,) not 8)
	$(call expect_failure,flat timing with the slice's SPEF cut after 1000 nets,\
	  env $(FLAT_CASE_ENV) FLAT_SLICE_SPEF=$(CASES_BUILD)/flat_slice_cut.spef FLAT_MODE=func FLAT_CORNER=FF \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  loaded nets without parasitics)
	$(call expect_failure,flat timing with the slice's capacitances 1000 times larger$(,) shift at SS,\
	  env $(FLAT_CASE_ENV) FLAT_SLICE_SPEF=$(CASES_BUILD)/flat_slice_heavy.spef FLAT_MODE=shift FLAT_CORNER=SS \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  path groups with negative slack in shift at SS)
	printf 'core_clk u_nowhere/CLK\n' > $(CASES_BUILD)/flat_reference_bad.txt
	$(call expect_failure,flat timing with a reference register that is not in the design,\
	  env $(FLAT_CASE_ENV) FLAT_REFERENCE=$(CASES_BUILD)/flat_reference_bad.txt FLAT_MODE=func FLAT_CORNER=FF \
	    $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  the reference register pin u_nowhere/CLK of core_clk is not in the flat design)
	$(call expect_pass,flat timing of the placed views$(,) setup and hold in shift at SS,\
	  env $(FLAT_CASE_ENV) FLAT_MODE=shift FLAT_CORNER=SS $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  flat_timing: PASS)
	$(call expect_pass,flat timing of the placed views$(,) hold in shift at FF,\
	  env $(FLAT_CASE_ENV) FLAT_MODE=shift FLAT_CORNER=FF $(CHECKS_STA) scripts/checks/flat_timing.tcl,\
	  flat_timing: PASS)

# The abstract's cover of the slice's routing: the slice's own final DEF and abstract pass; the same
# abstract with its east obstructions cut back 5 um leaves slice wires uncovered and fails.
ABSTRACT_COVER := $(PYTHON_EXE) scripts/checks/abstract_cover.py --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --macro wce_slice --def $(CHECKS_SLICE)/final.def

case-abstract-cover:
	mkdir -p $(CASES_BUILD)
	awk -f $(CASES)/abstract_cut_east.awk $(CHECKS_SLICE)/abstract/wce_slice.lef > $(CASES_BUILD)/abstract_cut_east.lef
	$(call edited,$(CASES_BUILD)/abstract_cut_east.lef,$(CHECKS_SLICE)/abstract/wce_slice.lef)
	$(call expect_failure,abstract cover with the east obstructions cut back 5 um,\
	  $(ABSTRACT_COVER) --lef $(CASES_BUILD)/abstract_cut_east.lef,\
	  routed points lie outside)
	$(call expect_pass,abstract cover of the slice's own abstract,\
	  $(ABSTRACT_COVER) --lef $(CHECKS_SLICE)/abstract/wce_slice.lef,\
	  abstract_cover: PASS)

# cells of each level's final database by source (a report, not a check)
.PHONY: report-cells
report-cells: $(CHECKS_SLICE)/final.odb $(CHECKS_TOP)/final.odb
	@for level in $(CHECKS_SLICE) $(CHECKS_TOP); do \
	  echo "$$level/final.odb"; \
	  CELLS_ODB=$$level/final.odb $(CHECKS_OPENROAD) scripts/cell_sources.tcl 2>&1 | grep -v '^\[\(INFO\|WARNING\)' || exit 1; \
	done
