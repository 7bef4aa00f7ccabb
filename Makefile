SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8

DESIGN_JSON ?= design.json
PARTITION_JSON ?= designs/hist_channel.json
CONSTRAINTS ?= constraints

PARTITION := hist_channel
TOP := wadi_hist
LEVELS := $(PARTITION) $(TOP)
CORNERS := slow typ fast

STAMP := $(PYTHON) flow/stamp.py
RUNS := build/flow/runs.txt

json_$(PARTITION) := $(PARTITION_JSON)
json_$(TOP) := $(DESIGN_JSON)
rtl_files = $(shell $(PYTHON) flow/files.py $(json_$(1)) files)
rtl_inc = $(shell $(PYTHON) flow/files.py $(json_$(1)) inc)

abstract_dir := build/$(PARTITION)/5_abstract
abstract_views := $(abstract_dir)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(abstract_dir)/$(PARTITION)_$(corner).lib \
  $(abstract_dir)/$(PARTITION)_$(corner).insertion)
views_$(PARTITION) :=
views_$(TOP) := $(abstract_views)

blocks_$(PARTITION) :=
blocks_$(TOP) := $(PARTITION)
block_gds_$(PARTITION) :=
block_gds_$(TOP) := build/$(PARTITION)/6_final.gds

run_env = LEVEL=$* THREADS=$(THREADS) SDC_FILE=$(CONSTRAINTS)/$*/flow.sdc

# One line a stage in the run list, with the stage's summary figures
record = echo "$$(date '+%F %T') $(1) rtl=$(json_$(1)) sdc=$(CONSTRAINTS) make $(2)-$(1) seconds=$$(( $$(date +%s) - start )) \
  $$(tr '\n' ' ' < $(3))" >> $(RUNS)

openroad_tcl = $(run_env) $(OPENROAD) -no_init -exit
openroad_python = $(run_env) $(OPENROAD) -python -exit
common_tcl := flow/load.tcl flow/checks.tcl flow/rc.tcl

.PHONY: FORCE place final abstract handoff check-floorplan check-floorplan-bad clean-flow
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# LEVEL TARGETS
place: place-$(PARTITION) place-$(TOP)
final: final-$(PARTITION) final-$(TOP)

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
place-%: build/%/4_place.odb build/%/reports/4_place.png ;
cts-%: build/%/5_cts.odb ;
groute-%: build/%/6_1_groute.odb ;
route-%: build/%/6_2_route.odb ;
eco-%: build/%/6_3_eco.odb ;
final-%: build/%/6_final.odb build/%/6_final.gds ;
picture-%: build/%/reports/6_final.png ;
picture-kit-%: build/%/reports/7_kit.png ;
abstract: $(abstract_views)

# SYNTHESIS
build/%/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/settings/$*.tcl $(json_$*) $(call rtl_files,$*)

build/%/1_synth.v: build/%/1_synth.stamp
	@mkdir -p build/$*/logs
	LEVEL=$* RTL_FILES="$(call rtl_files,$*)" RTL_INC="$(call rtl_inc,$*)" \
	  $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl
	@cat build/$*/reports/synth_cells.txt

# FLOORPLAN
build/%/2_1_floorplan.stamp: build/%/1_synth.v $$(views_$$*) FORCE
	@$(STAMP) $@ $< $(views_$*) $(CONSTRAINTS)/$*/flow.sdc flow/floorplan.tcl $(common_tcl) flow/settings/$*.tcl

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.stamp
	$(openroad_tcl) -log build/$*/logs/2_1_floorplan.log flow/floorplan.tcl

build/%/2_2_macros.stamp: build/%/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/macros.py flow/settings/$*.tcl

build/%/2_2_macros.odb: build/%/2_2_macros.stamp
	$(openroad_python) flow/macros.py 2>&1 | tee build/$*/logs/2_2_macros.log
	@test -f $@

build/%/2_3_pins.stamp: build/%/2_2_macros.odb FORCE
	@$(STAMP) $@ $< flow/pins.py flow/settings/$*.tcl

build/%/2_3_pins.odb: build/%/2_3_pins.stamp
	$(openroad_python) flow/pins.py 2>&1 | tee build/$*/logs/2_3_pins.log
	@test -f $@

build/%/2_floorplan.stamp: build/%/2_3_pins.odb FORCE
	@$(STAMP) $@ $< flow/scan_replace.py flow/settings/$*.tcl

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(openroad_python) flow/scan_replace.py 2>&1 | tee build/$*/logs/2_4_scan_replace.log
	@test -f $@

# POWER GRID
build/%/3_pdn.stamp: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/checks.tcl flow/settings/$*.tcl

build/%/3_pdn.odb: build/%/3_pdn.stamp
	$(openroad_tcl) -log build/$*/logs/3_pdn.log flow/pdn.tcl

# PLACEMENT
build/%/4_1_global.stamp: build/%/3_pdn.odb $$(views_$$*) FORCE
	@$(STAMP) $@ $< $(views_$*) $(CONSTRAINTS)/$*/flow.sdc flow/global_place.tcl $(common_tcl) flow/settings/$*.tcl

build/%/4_1_global.odb: build/%/4_1_global.stamp
	$(openroad_tcl) -log build/$*/logs/4_1_global.log flow/global_place.tcl

build/%/4_2_scan.stamp: build/%/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py flow/settings/$*.tcl

build/%/4_2_scan.odb: build/%/4_2_scan.stamp
	$(openroad_python) flow/scan_stitch.py 2>&1 | tee build/$*/logs/4_2_scan.log
	@test -f $@

build/%/4_place.stamp: build/%/4_2_scan.odb $$(views_$$*) FORCE
	@$(STAMP) $@ $< $(views_$*) $(CONSTRAINTS)/$*/flow.sdc flow/place.tcl $(common_tcl) flow/settings/$*.tcl

build/%/4_place.odb: build/%/4_place.stamp
	@mkdir -p build/flow
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/4_place.log flow/place.tcl || exit 1; \
	$(call record,$*,place,build/$*/reports/4_place_summary.txt)
	@cat build/$*/reports/4_place_summary.txt

build/%/reports/4_place.png: build/%/4_place.odb flow/picture.tcl
	LEVEL=$* STAGE=4_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/logs/4_picture.log 2>&1

build/%/reports/6_final.png: build/%/6_final.odb flow/picture.tcl
	LEVEL=$* STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/logs/6_picture.log 2>&1

build/%/reports/7_kit.png: build/%/7_kit.odb flow/picture.tcl
	LEVEL=$* STAGE=7_kit QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/logs/7_picture.log 2>&1

# CLOCK TREE
build/%/5_cts.stamp: build/%/4_place.odb FORCE
	@$(STAMP) $@ $< $(views_$*) $(CONSTRAINTS)/$*/flow.sdc flow/cts.tcl flow/summary.tcl $(common_tcl) flow/settings/$*.tcl

build/%/5_cts.odb: build/%/5_cts.stamp
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/5_cts.log flow/cts.tcl || exit 1; \
	$(call record,$*,cts,build/$*/reports/5_cts_summary.txt)
	@cat build/$*/reports/5_cts_summary.txt

# ROUTING
# Detailed routing starts only from a global route without overflow.
build/%/6_1_groute.stamp: build/%/5_cts.odb FORCE
	@$(STAMP) $@ $< $(CONSTRAINTS)/$*/flow.sdc flow/global_route.tcl flow/edge_antennas.tcl flow/summary.tcl $(common_tcl) flow/settings/$*.tcl

build/%/6_1_groute.odb: build/%/6_1_groute.stamp
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/6_1_groute.log flow/global_route.tcl || exit 1; \
	$(call record,$*,groute,build/$*/reports/6_1_groute_summary.txt)
	@cat build/$*/reports/6_1_groute_summary.txt
	@if ! grep -q '^overflow 0$$' build/$*/reports/6_1_groute_summary.txt; then \
	  mv $@ build/$*/6_1_groute_overflow.odb; echo "FLOW FAIL: global route left overflow"; exit 1; \
	fi

build/%/6_2_route.stamp: build/%/6_1_groute.odb FORCE
	@$(STAMP) $@ $< $(CONSTRAINTS)/$*/flow.sdc flow/detail_route.tcl flow/summary.tcl $(common_tcl) flow/settings/$*.tcl

build/%/6_2_route.odb: build/%/6_2_route.stamp
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/6_2_route.log flow/detail_route.tcl || exit 1; \
	$(call record,$*,route,build/$*/reports/6_2_route_summary.txt)
	@cat build/$*/reports/6_2_route_summary.txt

# ECO ON THE ROUTED DATABASE
# The last setup, hold and electrical misses on the extracted routes are repaired in place, and
# only the nets that changed are routed again.
build/%/6_3_eco.stamp: build/%/6_2_route.odb FORCE
	@$(STAMP) $@ $< $(CONSTRAINTS)/$*/flow.sdc flow/eco.tcl flow/clock_pins.tcl flow/capture_lag.tcl flow/summary.tcl $(common_tcl) flow/settings/$*.tcl

build/%/6_3_eco.odb: build/%/6_3_eco.stamp
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/6_3_eco.log flow/eco.tcl || exit 1; \
	$(call record,$*,eco,build/$*/reports/6_3_eco_summary.txt)
	@cat build/$*/reports/6_3_eco_summary.txt

# FINAL DATABASE, PARASITICS AND STREAM
build/%/6_final.stamp: build/%/6_3_eco.odb FORCE
	@$(STAMP) $@ $< $(CONSTRAINTS)/$*/flow.sdc flow/final.tcl flow/summary.tcl $(common_tcl) flow/settings/$*.tcl

build/%/6_final.odb: build/%/6_final.stamp
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/6_final.log flow/final.tcl || exit 1; \
	$(call record,$*,final,build/$*/reports/6_final_summary.txt)
	@cat build/$*/reports/6_final_summary.txt

build/%/6_final.gds: build/%/6_final.odb flow/gds.py $$(block_gds_$$*)
	LEVEL=$* BLOCKS="$(blocks_$*)" $(PYTHON) flow/gds.py 2>&1 | tee build/$*/logs/6_gds.log
	@test -f $@

# ABSTRACTS
# The top is built on views of the routed partition. While the partition is still open, the
# views can come from an earlier stage (ABSTRACT_SOURCE=5_cts). Each corner's timing view is
# written in a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output delays.
ABSTRACT_SOURCE ?= 6_final

define views_rules
build/$(1)/5_abstract/views.stamp: build/$(1)/$(2).odb FORCE
	@$$(STAMP) $$@ $$< $$(CONSTRAINTS)/$(1)/flow.sdc flow/abstract.tcl $$(common_tcl) flow/settings/$(1).tcl

build/$(1)/5_abstract/$(1)_%.lib: build/$(1)/5_abstract/views.stamp
	LEVEL=$(1) THREADS=$$(THREADS) CORNER=$$* SOURCE=$(2) SDC_FILE=$$(CONSTRAINTS)/$(1)/flow.sdc \
	  $$(OPENROAD) -no_init -exit -log build/$(1)/logs/5_abstract_$$*.log flow/abstract.tcl

build/$(1)/5_abstract/$(1).lef: build/$(1)/5_abstract/$(1)_slow.lib ;

build/$(1)/5_abstract/$(1)_%.insertion: build/$(1)/5_abstract/$(1)_%.lib ;
endef

$(eval $(call views_rules,$(PARTITION),$(ABSTRACT_SOURCE)))
$(eval $(call views_rules,$(TOP),6_final))

# HAND-OFF VIEWS
# The views come from each level's kit ECO (7_kit) and the partition's views on the updated kit
# (7_abstract): GDS, netlist, SPEF at each corner and SDC of each mode of both levels, the
# partition's LEF and Liberty at each corner, and the report and log of the four sign-off runs.
handoff_dir := build/handoff
handoff_views = build/$(1)/7_kit.gds build/$(1)/7_kit.v $(foreach corner,$(CORNERS),build/$(1)/7_kit_$(corner).spef)

handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level))) build/$(PARTITION)/7_abstract/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),build/$(PARTITION)/7_abstract/$(PARTITION)_$(corner).lib)
	rm -rf $(handoff_dir)
	@for level in $(LEVELS); do \
	  mkdir -p $(handoff_dir)/$$level; \
	  cp build/$$level/7_kit.gds $(handoff_dir)/$$level/$$level.gds; \
	  cp build/$$level/7_kit.v $(handoff_dir)/$$level/$$level.v; \
	  for corner in $(CORNERS); do \
	    cp build/$$level/7_kit_$$corner.spef $(handoff_dir)/$$level/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    cp $(CONSTRAINTS)/$$level/$$mode.sdc $(handoff_dir)/$$level/$${level}_$$mode.sdc; \
	  done; \
	done
	@cp build/$(PARTITION)/7_abstract/$(PARTITION).lef $(handoff_dir)/$(PARTITION)/$(PARTITION).lef
	@for corner in $(CORNERS); do \
	  cp build/$(PARTITION)/7_abstract/$(PARTITION)_$$corner.lib $(handoff_dir)/$(PARTITION)/$(PARTITION)_$$corner.lib; \
	done
	@mkdir -p $(handoff_dir)/signoff
	@for config in $(SIGNOFF_CONFIGS); do \
	  if [ -f build/signoff/$$config/report.json ]; then \
	    cp build/signoff/$$config/report.json $(handoff_dir)/signoff/$$config.json; \
	    cp $(SIGNOFF_LOGS)/$$config.log $(handoff_dir)/signoff/$$config.log; \
	  else \
	    echo "HANDOFF FAIL: no sign-off report of $$config"; exit 1; \
	  fi; \
	done
	@ls -l $(handoff_dir)/*

# FLOORPLAN CHECKS
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

check-floorplan-%: build/%/4_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $< flow/settings/$*.tcl

check-floorplan-bad: build/$(PARTITION)/4_place.odb
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py $< tests/cases/check_floorplan_bad.tcl; then \
	  echo "check_floorplan.py passed a floorplan that breaks its settings"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad case as expected"; \
	fi

clean-flow:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# TESTS AND CASES
cases:
	$(PYTHON) model/make_cases.py

include mk/*.mk
