# wce_slice flow

SLICE_BUILD := build/wce_slice
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/wce_slice/base
SLICE_RTL := $(shell tclsh flow/common/design_files.tcl designs/wce_slice.json)

# twelve cores, as the top
SLICE_CPUS ?= 3-14
SLICE_THREADS ?= 12
SLICE_PIN := taskset -c $(SLICE_CPUS)

# The platform resets DONT_USE_CELLS unless make's command line sets it. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/slice/config.mk \
  WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(SLICE_THREADS) SLICE_RTL="$(SLICE_RTL)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_OPENROAD := $(SLICE_PIN) openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit
SLICE_ENV := SLICE_BUILD=$(SLICE_BUILD) SLICE_THREADS=$(SLICE_THREADS) MODE=flow QT_QPA_PLATFORM=offscreen

# files every stage reads
SLICE_COMMON := flow/slice/settings.tcl flow/common/stage.tcl flow/common/libraries.tcl \
  constraints/wce_slice.sdc $(KIT_SETTINGS)

SLICE_STAGES := floorplan pdn scan place cts grt drt bands split eco fill final

.PHONY: slice slice-synth slice-abstract-placed slice-abstract-routed slice-abstract slice-clean $(addprefix slice-,$(SLICE_STAGES))

slice: slice-final

# synthesis
slice-synth: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.hash: FORCE
	$(call content_hash,$@,$(SLICE_RTL) constraints/wce_slice.sdc $(KIT_SETTINGS) flow/slice/config.mk flow/common/synth.tcl \
	  flow/slice/synth_report.tcl,$(SLICE_DONT_USE))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.hash
	mkdir -p $(SLICE_BUILD)/logs
	rm -f $(SLICE_RESULTS)/1_*
	$(SLICE_PIN) $(SLICE_ORFS_MAKE) synth > $(SLICE_BUILD)/logs/synth.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/synth.log; false)
	cp $(SLICE_RESULTS)/1_2_yosys.v $@
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/synth_report.tcl > $(SLICE_BUILD)/logs/synth_report.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/synth_report.log; false)
	tail -n 12 $(SLICE_BUILD)/logs/synth_report.log

# $(call slice_stage,STAGE,INPUT,EXTRA)
define slice_stage
slice-$(1): $(SLICE_BUILD)/$(1).odb

$(SLICE_BUILD)/$(1).hash: $(2) FORCE
	$$(call content_hash,$$@,$(2) flow/slice/$(1).tcl $(SLICE_COMMON) $(3),$(SLICE_THREADS))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).hash
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/images
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/$(1).tcl > $(SLICE_BUILD)/logs/$(1).log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/$(1).log; false)
	grep -h "^$(1) " $(SLICE_BUILD)/runs.txt | tail -n 1
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,flow/slice/pins.tcl))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/pdn.odb,flow/common/scan.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/scan.odb,flow/slice/pins.tcl))
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place.odb,flow/common/clock.tcl))
$(eval $(call slice_stage,grt,$(SLICE_BUILD)/cts.odb,flow/common/clock_layers.tcl flow/slice/grt_repair.tcl))
$(eval $(call slice_stage,drt,$(SLICE_BUILD)/grt.odb))

# clock branch split on the routed database, then its extraction
SLICE_SPLIT_FILES := flow/slice/split.tcl flow/common/clock.tcl flow/common/clock_layers.tcl flow/common/eco.tcl \
  flow/slice/clock_split.tcl flow/slice/eco_route.tcl
$(SLICE_BUILD)/split.hash: $(SLICE_BUILD)/bands.odb $(SLICE_BUILD)/bands.spef FORCE
	$(call content_hash,$@,$(SLICE_BUILD)/bands.odb $(SLICE_BUILD)/bands.spef $(SLICE_SPLIT_FILES) $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/split.odb: $(SLICE_BUILD)/split.hash
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/split.tcl > $(SLICE_BUILD)/logs/split.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/split.log; false)
	grep -h "^split: " $(SLICE_BUILD)/logs/split.log
	grep -h "^split " $(SLICE_BUILD)/runs.txt | tail -n 1

$(SLICE_BUILD)/extract_split.hash: $(SLICE_BUILD)/split.odb FORCE
	$(call content_hash,$@,$(SLICE_BUILD)/split.odb flow/slice/extract.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/split.spef: $(SLICE_BUILD)/extract_split.hash
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_ENV) SOURCE_STAGE=split $(SLICE_OPENROAD) flow/slice/extract.tcl > $(SLICE_BUILD)/logs/extract_split.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/extract_split.log; false)

slice-split: $(SLICE_BUILD)/split.odb

# ECO on the split database
# eco_swaps.tcl runs in a session of its own, since path searches after repair_design's edits crash
# this OpenSTA build.
$(SLICE_BUILD)/eco.hash: $(SLICE_BUILD)/split.odb FORCE
	$(call content_hash,$@,$(SLICE_BUILD)/split.odb flow/slice/eco.tcl flow/common/clock.tcl flow/slice/eco_route.tcl flow/slice/eco_swaps.tcl flow/common/eco.tcl flow/common/supply_clearance.tcl flow/slice/extract.tcl \
	  flow/common/clock_layers.tcl $(SLICE_COMMON),$(SLICE_THREADS))

# pins across the bands
$(eval $(call slice_stage,bands,$(SLICE_BUILD)/drt.odb))

# extraction of stage bands
# Extraction drops the router's patches from the wires, so it runs in a session of its own.
$(SLICE_BUILD)/extract_bands.hash: $(SLICE_BUILD)/bands.odb FORCE
	$(call content_hash,$@,$(SLICE_BUILD)/bands.odb flow/slice/extract.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/bands.spef: $(SLICE_BUILD)/extract_bands.hash
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_ENV) SOURCE_STAGE=bands $(SLICE_OPENROAD) flow/slice/extract.tcl > $(SLICE_BUILD)/logs/extract_bands.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/extract_bands.log; false)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.hash $(SLICE_BUILD)/split.spef
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/images
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/eco.tcl > $(SLICE_BUILD)/logs/eco.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/eco.log; false)
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/eco_swaps.tcl > $(SLICE_BUILD)/logs/eco_swaps.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/eco_swaps.log; false)
	grep -h "^eco_swaps: " $(SLICE_BUILD)/logs/eco_swaps.log
	grep -h "^eco " $(SLICE_BUILD)/runs.txt | tail -n 1

slice-eco: $(SLICE_BUILD)/eco.odb

$(eval $(call slice_stage,fill,$(SLICE_BUILD)/eco.odb))
$(eval $(call slice_stage,final,$(SLICE_BUILD)/fill.odb,flow/common/clock_layers.tcl))

# timing views and LEF
# Each corner has a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output. The port drivers stay out, since write_timing_model would count their
# delay into every arc. The top starts on the routed views, which the ECO, fill and final extraction
# change only a little.
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
SLICE_VIEW_CORNERS := SS TT FF
SLICE_VIEW_FILES := wce_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),wce_slice_$(corner).lib)

# abstract cover check
SLICE_ABSTRACT_COVER := $(PYTHON_EXE) scripts/checks/abstract_cover.py \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --macro wce_slice

define slice_abstract
$(SLICE_BUILD)/abstract_$(2).hash: $(SLICE_BUILD)/$(2).odb FORCE
	$$(call content_hash,$$@,$(SLICE_BUILD)/$(2).odb flow/slice/abstract.tcl scripts/checks/abstract_cover.py $(SLICE_COMMON),$(SLICE_VIEW_CORNERS) $(3))

$(SLICE_BUILD)/abstract_$(2).done: $(SLICE_BUILD)/abstract_$(2).hash $(if $(filter bands,$(2)),$(SLICE_BUILD)/bands.spef)
	mkdir -p $(3) $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_ENV) MODE=func SOURCE_STAGE=$(2) VIEW_CORNER=$$$$corner PORT_DRIVERS=0 ABSTRACT_DIR=$(3) $(SLICE_OPENROAD) flow/slice/abstract.tcl \
	    > $(SLICE_BUILD)/logs/abstract_$(2)_$$$$corner.log 2>&1 || { tail -40 $(SLICE_BUILD)/logs/abstract_$(2)_$$$$corner.log; exit 1; }; \
	done
	$(if $(filter bands final,$(2)),$(SLICE_ABSTRACT_COVER) --def $(SLICE_BUILD)/$(2).def --lef $(3)/wce_slice.lef \
	  | tee $(SLICE_BUILD)/reports/abstract_cover_$(2).txt)
	touch $$@

$(1): $(SLICE_BUILD)/abstract_$(2).done

$(addprefix $(3)/,$(SLICE_VIEW_FILES)): $(SLICE_BUILD)/abstract_$(2).done ;
endef

$(eval $(call slice_abstract,slice-abstract-placed,place,$(SLICE_BUILD)/abstract_place))
$(eval $(call slice_abstract,slice-abstract-routed,bands,$(SLICE_BUILD)/abstract_routed))
$(eval $(call slice_abstract,slice-abstract,final,$(SLICE_ABSTRACT)))

slice-clean:
	rm -rf $(SLICE_BUILD)

# GDS
# The fakeram macros ship no layout, so their cells stay empty.
SLICE_VT_TAGS := L R SL
SLICE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(SLICE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SLICE_GDS_CELLS := $(foreach tag,$(SLICE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wce_slice -rd in_def=$(SLICE_BUILD)/final.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1 || (tail -20 $(SLICE_BUILD)/logs/gds.log; false)

slice-final: $(SLICE_BUILD)/final.gds

# layout pictures
.PHONY: slice-pictures
slice-pictures: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/final.odb
	for stage in place final; do \
	  $(SLICE_ENV) PICTURE_STAGE=$$stage $(SLICE_OPENROAD) flow/slice/pictures.tcl > $(SLICE_BUILD)/logs/pictures_$$stage.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/logs/pictures_$$stage.log; exit 1; }; \
	done

# slice sign-off
.PHONY: slice-signoff
slice-signoff: slice-final
	$(SLICE_PIN) signoff run signoff/wce_slice.toml
