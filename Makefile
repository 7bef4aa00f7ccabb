SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4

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
abstract_views := $(abstract_dir)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(abstract_dir)/$(PARTITION)_$(corner).lib)
views_$(PARTITION) :=
views_$(TOP) := $(abstract_views)

run_env = LEVEL=$* THREADS=$(THREADS) SDC_FILE=$(CONSTRAINTS)/$*/flow.sdc
openroad_tcl = $(run_env) $(OPENROAD) -no_init -exit
openroad_python = $(run_env) $(OPENROAD) -python -exit
common_tcl := flow/load.tcl flow/checks.tcl

.PHONY: FORCE place abstract check-floorplan check-floorplan-bad clean-flow
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# LEVEL TARGETS
place: place-$(PARTITION) place-$(TOP)

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
place-%: build/%/4_place.odb build/%/reports/4_place.png ;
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
build/%/4_place.stamp: build/%/3_pdn.odb $$(views_$$*) FORCE
	@$(STAMP) $@ $< $(views_$*) $(CONSTRAINTS)/$*/flow.sdc flow/place.tcl $(common_tcl) flow/settings/$*.tcl

build/%/4_place.odb: build/%/4_place.stamp
	@mkdir -p build/flow
	@start=$$(date +%s); \
	$(openroad_tcl) -log build/$*/logs/4_place.log flow/place.tcl || exit 1; \
	echo "$$(date '+%F %T') $* rtl=$(json_$*) sdc=$(CONSTRAINTS) make place-$* seconds=$$(( $$(date +%s) - start )) \
	  $$(tr '\n' ' ' < build/$*/reports/4_place_summary.txt)" >> $(RUNS)
	@cat build/$*/reports/4_place_summary.txt

build/%/reports/4_place.png: build/%/4_place.odb flow/picture.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/logs/4_picture.log 2>&1

# PARTITION ABSTRACT
# Each corner's timing view is written in a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output delays.
$(abstract_dir)/views.stamp: build/$(PARTITION)/4_place.odb FORCE
	@$(STAMP) $@ $< $(CONSTRAINTS)/$(PARTITION)/flow.sdc flow/abstract.tcl $(common_tcl) flow/settings/$(PARTITION).tcl

$(abstract_dir)/$(PARTITION)_%.lib: $(abstract_dir)/views.stamp
	LEVEL=$(PARTITION) THREADS=$(THREADS) CORNER=$* SDC_FILE=$(CONSTRAINTS)/$(PARTITION)/flow.sdc \
	  $(OPENROAD) -no_init -exit -log build/$(PARTITION)/logs/5_abstract_$*.log flow/abstract.tcl

$(abstract_dir)/$(PARTITION).lef: $(abstract_dir)/$(PARTITION)_slow.lib ;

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
