# KIT UPDATE ECO
# Each level's frozen database is closed on the updated kit: the partition first, then its views
# on the updated RC, then the top on those views.
KIT_UPDATE := build/kit_update
kit_update_files := $(KIT_UPDATE)/cells.tcl $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules
kit_tcl := flow/kit_load.tcl flow/checks.tcl flow/rc.tcl

kit_abstract_dir := build/$(PARTITION)/7_abstract
kit_abstract_views := $(kit_abstract_dir)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(kit_abstract_dir)/$(PARTITION)_$(corner).lib \
  $(kit_abstract_dir)/$(PARTITION)_$(corner).insertion)
kit_views_$(PARTITION) :=
kit_views_$(TOP) := $(kit_abstract_views)
kit_block_gds_$(PARTITION) :=
kit_block_gds_$(TOP) := build/$(PARTITION)/7_kit.gds

.PHONY: kit-eco kit-abstract kit-groups-bad

kit-eco: kit-eco-$(PARTITION) kit-abstract kit-eco-$(TOP)
kit-eco-%: build/%/7_kit.odb build/%/7_kit.gds ;
kit-abstract: $(kit_abstract_views)

# ECO ON THE FROZEN DATABASE
build/%/7_kit.stamp: build/%/6_final.odb $$(kit_views_$$*) $(kit_update_files) FORCE
	@$(STAMP) $@ $< $(kit_views_$*) $(kit_update_files) $(CONSTRAINTS)/$*/flow.sdc flow/kit_eco.tcl flow/kit_lag.tcl flow/clock_pins.tcl flow/kit_groups.tcl \
	  flow/summary.tcl $(kit_tcl) flow/settings/$*.tcl

# Each round is a session of its own, and the last one writes the stage's database.
build/%/7_kit.odb: build/%/7_kit.stamp
	@rm -f $@
	@start=$$(date +%s); \
	for round in 0 1 2 3 4 5; do \
	  KIT_ROUND=$$round $(openroad_tcl) -log build/$*/logs/7_kit_$$round.log flow/kit_eco.tcl || exit 1; \
	  test -f $@ && break; \
	done; \
	test -f $@ || { echo "FLOW FAIL: the kit ECO ended without its database"; exit 1; }; \
	$(call record,$*,kit-eco,build/$*/reports/7_kit_summary.txt)
	@cat build/$*/reports/7_kit_summary.txt

build/%/7_kit.v build/%/7_kit.sdc build/%/7_kit.def $(foreach corner,$(CORNERS),build/%/7_kit_$(corner).spef): build/%/7_kit.odb ;

# STREAM
# gds.py streams build/LEVEL/6_final.def with each block's 6_final.gds and 5_abstract LEF, so it
# runs in a folder of its own whose build/ gives those names to the kit ECO's files.
build/%/7_kit.gds: build/%/7_kit.def flow/gds.py $$(kit_block_gds_$$*) $$(kit_views_$$*)
	rm -rf build/$*/7_kit_stream
	mkdir -p build/$*/7_kit_stream/build/$*
	ln -s $(abspath build/$*/7_kit.def) build/$*/7_kit_stream/build/$*/6_final.def
	@for block in $(blocks_$*); do \
	  mkdir -p build/$*/7_kit_stream/build/$$block/5_abstract; \
	  ln -s $(abspath build/$$block/7_kit.gds) build/$*/7_kit_stream/build/$$block/6_final.gds; \
	  ln -s $(abspath build/$$block/7_abstract/$$block.lef) build/$*/7_kit_stream/build/$$block/5_abstract/$$block.lef; \
	done
	cd build/$*/7_kit_stream && LEVEL=$* BLOCKS="$(blocks_$*)" $(PYTHON) $(abspath flow/gds.py) 2>&1 | tee $(abspath build/$*/logs/7_kit_gds.log)
	mv build/$*/7_kit_stream/build/$*/6_final.gds $@
	rm -rf build/$*/7_kit_stream

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, as for the frozen views.
$(kit_abstract_dir)/views.stamp: build/$(PARTITION)/7_kit.odb FORCE
	@$(STAMP) $@ $< $(foreach corner,$(CORNERS),build/$(PARTITION)/7_kit_$(corner).spef) $(kit_update_files) \
	  $(CONSTRAINTS)/$(PARTITION)/flow.sdc flow/kit_abstract.tcl $(kit_tcl) flow/settings/$(PARTITION).tcl

$(kit_abstract_dir)/$(PARTITION)_%.lib: $(kit_abstract_dir)/views.stamp
	LEVEL=$(PARTITION) THREADS=$(THREADS) CORNER=$* SDC_FILE=$(CONSTRAINTS)/$(PARTITION)/flow.sdc \
	  $(OPENROAD) -no_init -exit -log build/$(PARTITION)/logs/7_abstract_$*.log flow/kit_abstract.tcl

$(kit_abstract_dir)/$(PARTITION).lef: $(kit_abstract_dir)/$(PARTITION)_slow.lib ;

$(kit_abstract_dir)/$(PARTITION)_%.insertion: $(kit_abstract_dir)/$(PARTITION)_%.lib ;

# GROUP CHECK
# With the XOR and XNOR groups swapped, the check against the Liberty functions must fail.
kit-groups-bad:
	@if $(OPENROAD) -no_init -exit tests/cases/kit_groups_bad.tcl > build/kit_groups_bad.log 2>&1; then \
	  echo "the group check passed swapped XOR and XNOR groups"; exit 1; \
	elif grep -q '^FLOW FAIL: .* do not give sg13g2_xor2_1' build/kit_groups_bad.log; then \
	  echo "the group check rejected the swapped groups as expected"; \
	else \
	  cat build/kit_groups_bad.log; echo "the group check stopped without its verdict"; exit 1; \
	fi
