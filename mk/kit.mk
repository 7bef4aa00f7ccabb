# KIT UPDATE
# The late kit release bans the delay cells and the drive-1 buffers, inverters, XOR2 and XNOR2,
# and raises the wire capacitance of Metal1 to Metal5 by 12%. The ECO reads the updated cell
# lists and RC from build/kit_update, which is made from the installed kit.
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_BANNED ?= sg13g2_dlygate* sg13g2_buf_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_xnor2_1
KIT_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5
KIT_CAPACITANCE_SCALE ?= 1.12
KIT_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules
KIT_SET_RC ?= $(KIT_PLATFORM)/setRC.tcl
KIT_OUT ?= build/kit_update
KIT_BAD := build/kit_update_bad

kit_liberty := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
kit_lef := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
kit_tech_lef := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
kit_settings := $(foreach level,$(LEVELS),flow/settings/$(level).tcl)

# Arguments: banned patterns, rules, setRC.tcl, output folder.
kit_update_run = $(PYTHON) scripts/kit_update.py --liberty $(kit_liberty) --lef $(kit_lef) --tech-lef $(kit_tech_lef) \
  --set-rc $(3) --rules $(2) --settings $(kit_settings) --banned $(foreach pattern,$(1),'$(pattern)') \
  --layers $(KIT_LAYERS) --scale $(KIT_CAPACITANCE_SCALE) --corner-scales flow/rc.tcl --out $(4)

.PHONY: kit-update kit-update-bad

kit-update: $(KIT_OUT)/cells.tcl

# The patterns, layers and scale go into the stamp as words, so a change of any of them redoes
# the update like a change of the kit's files.
$(KIT_OUT)/kit_update.stamp: FORCE
	@$(STAMP) $@ scripts/kit_update.py $(kit_liberty) $(kit_lef) $(kit_tech_lef) $(KIT_RULES) $(KIT_SET_RC) \
	  $(kit_settings) flow/rc.tcl $(foreach pattern,$(KIT_BANNED),'banned=$(pattern)') 'layers=$(KIT_LAYERS)' \
	  'scale=$(KIT_CAPACITANCE_SCALE)'

$(KIT_OUT)/cells.tcl: $(KIT_OUT)/kit_update.stamp
	$(call kit_update_run,$(KIT_BANNED),$(KIT_RULES),$(KIT_SET_RC),$(KIT_OUT)) | tee $(KIT_OUT)/kit_update.log

$(KIT_OUT)/banned_cells.txt $(KIT_OUT)/setRC.tcl $(KIT_OUT)/rcx_patterns.rules \
  $(foreach corner,$(CORNERS),$(KIT_OUT)/rcx_patterns_$(corner).rules): $(KIT_OUT)/cells.tcl ;

# Three bad inputs must each fail: a pattern that matches no cell, extraction rules without
# Metal5's tables, and a setRC.tcl without Metal3.
kit-update-bad:
	rm -rf $(KIT_BAD)
	mkdir -p $(KIT_BAD)
	awk '/^Metal 5 /{skip = 1} /^Metal 6 /{skip = 0} !skip' $(KIT_RULES) > $(KIT_BAD)/no_metal5.rules
	! grep -q '^Metal 5 ' $(KIT_BAD)/no_metal5.rules
	grep -v -- '-layer Metal3 ' $(KIT_SET_RC) > $(KIT_BAD)/no_metal3_setRC.tcl
	-$(call kit_update_run,$(KIT_BANNED) sg13g2_dlyb*,$(KIT_RULES),$(KIT_SET_RC),$(KIT_BAD)/pattern) > $(KIT_BAD)/pattern.log 2>&1
	-$(call kit_update_run,$(KIT_BANNED),$(KIT_BAD)/no_metal5.rules,$(KIT_SET_RC),$(KIT_BAD)/rules) > $(KIT_BAD)/rules.log 2>&1
	-$(call kit_update_run,$(KIT_BANNED),$(KIT_RULES),$(KIT_BAD)/no_metal3_setRC.tcl,$(KIT_BAD)/set_rc) > $(KIT_BAD)/set_rc.log 2>&1
	@cat $(KIT_BAD)/pattern.log $(KIT_BAD)/rules.log $(KIT_BAD)/set_rc.log
	@if grep -q '^KIT UPDATE FAIL: pattern sg13g2_dlyb\* matches no cell' $(KIT_BAD)/pattern.log && \
	    grep -q '^KIT UPDATE FAIL: .*no capacitance table of Metal5' $(KIT_BAD)/rules.log && \
	    grep -q '^KIT UPDATE FAIL: .*gives no capacitance of layer Metal3' $(KIT_BAD)/set_rc.log && \
	    ! ls $(KIT_BAD)/pattern $(KIT_BAD)/rules $(KIT_BAD)/set_rc > /dev/null 2>&1; then \
	  echo "kit_update.py failed on the three bad inputs as expected"; \
	else \
	  echo "kit_update.py did not fail on every bad input"; exit 1; \
	fi

# COUNT ON A FROZEN BUILD
# The banned instances, the free sites beside them, and the timing of the frozen routes under
# the updated extraction rules (new) and as the flow extracted them (old). The top is timed on
# the partition's frozen views, which were written with the old rules, and flat as well.
KIT_COUNT_FROM ?= build
KIT_COUNT_OUT ?= build/kit_count
KIT_COUNT_JOBS ?= 3
kit_rc_sets := old new
kit_sessions := $(foreach rc,$(kit_rc_sets),$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(rc)/$(level)/$(mode)_$(corner)))))
kit_session_columns := level mode corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns slew_worst_slack \
  slew_violations capacitance_worst_slack capacitance_violations fanout_worst_slack fanout_violations

.PHONY: kit-count

kit-count: $(KIT_OUT)/cells.tcl
	rm -rf $(KIT_COUNT_OUT)
	$(MAKE) --no-print-directory -j $(KIT_COUNT_JOBS) $(foreach level,$(LEVELS),$(KIT_COUNT_OUT)/sites/$(level).tsv) \
	  $(foreach session,$(kit_sessions),$(KIT_COUNT_OUT)/timing/$(session)/result.tsv)
	@for rc in $(kit_rc_sets); do \
	  { echo "rc $(kit_session_columns)" | tr ' ' '\t'; \
	    cat $(KIT_COUNT_OUT)/timing/$$rc/*/*/result.tsv | sed "s/^/$$rc\t/"; } > $(KIT_COUNT_OUT)/timing/$$rc.tsv; \
	done
	@cat $(KIT_COUNT_OUT)/timing/old.tsv <(tail -n +2 $(KIT_COUNT_OUT)/timing/new.tsv) | column -t -s "$$(printf '\t')"
	-$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(KIT_COUNT_OUT)/new/$(TOP) \
	  FLAT_PARTITION_DIR=$(KIT_COUNT_OUT)/new/$(PARTITION) FLAT_OUT=$(KIT_COUNT_OUT)/flat
	@test -f $(KIT_COUNT_OUT)/flat/summary.tsv

$(KIT_COUNT_OUT)/sites/%.tsv: $(KIT_OUT)/cells.tcl
	$(OPENROAD) -python -exit scripts/kit_count.py --odb $(KIT_COUNT_FROM)/$*/6_final.odb --level $* \
	  --banned $(KIT_OUT)/banned_cells.txt --out $@ 2>&1 | grep -v 'memory leak' | tail -n 1 | grep '^KIT COUNT [a-z_]*:'

$(KIT_COUNT_OUT)/new/%/6_final_slow.spef: $(KIT_OUT)/cells.tcl
	@mkdir -p $(@D)
	ODB=$(KIT_COUNT_FROM)/$*/6_final.odb RULES=$(KIT_OUT)/rcx_patterns.rules PREFIX=$(@D)/6_final THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit -log $(@D)/extract.log scripts/kit_extract.tcl > /dev/null
	grep -q '^KIT EXTRACT PASS' $(@D)/extract.log
	ln -sf $(abspath $(KIT_COUNT_FROM)/$*/6_final.v) $(@D)/6_final.v

$(KIT_COUNT_OUT)/old/%/6_final_slow.spef:
	@mkdir -p $(@D)
	for corner in $(CORNERS); do ln -sf $(abspath $(KIT_COUNT_FROM)/$*/6_final_$$corner.spef) $(@D)/6_final_$$corner.spef; done
	ln -sf $(abspath $(KIT_COUNT_FROM)/$*/6_final.v) $(@D)/6_final.v

# Arguments: rc set, level, mode, corner.
define kit_session_rule
$(KIT_COUNT_OUT)/timing/$(1)/$(2)/$(3)_$(4)/result.tsv: $(KIT_COUNT_OUT)/$(1)/$(2)/6_final_slow.spef
	@mkdir -p $$(@D)
	LEVEL=$(2) MODE=$(3) CORNER=$(4) ODB=$(KIT_COUNT_FROM)/$(2)/6_final.odb SPEF=$(KIT_COUNT_OUT)/$(1)/$(2)/6_final_$(4).spef \
	  SDC_FILE=$(CONSTRAINTS)/$(2)/$(3).sdc OUT_DIR=$$(@D) THREADS=$(THREADS) \
	  BLOCK_LIBS="$(foreach block,$(blocks_$(2)),$(KIT_COUNT_FROM)/$(block)/5_abstract/$(block)_$(4).lib)" \
	  $(OPENROAD) -no_init -exit -log $$(@D)/session.log scripts/kit_timing.tcl > /dev/null
	@grep '^KIT TIMING' $$(@D)/session.log
endef
$(foreach rc,$(kit_rc_sets),$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,$(CORNERS),\
  $(eval $(call kit_session_rule,$(rc),$(level),$(mode),$(corner)))))))

# ECO TARGETS
# No banned master, the outline, macros and pins of the frozen database, and at least 85% of its
# standard cells of unbanned masters unchanged, at each level.
ECO_FROZEN_DIR ?= build
ECO_DIR ?= build
ECO_STAGE ?= 7_kit
ECO_TARGETS_OUT ?= build/eco_targets
ECO_TARGETS_BAD := build/eco_targets_bad
ECO_MIN_UNCHANGED_PCT ?= 85

# Arguments: level, frozen database, ECO database, report.
eco_targets_run = $(OPENROAD) -python -exit scripts/eco_targets.py --level $(1) --frozen $(2) --eco $(3) \
  --banned $(KIT_OUT)/banned_cells.txt --min-unchanged-pct $(ECO_MIN_UNCHANGED_PCT) --out $(4) 2>&1 | grep -v 'memory leak'

.PHONY: eco-targets eco-targets-bad

eco-targets: $(KIT_OUT)/cells.tcl
	@failed=0; \
	for level in $(LEVELS); do \
	  $(call eco_targets_run,$$level,$(ECO_FROZEN_DIR)/$$level/6_final.odb,$(ECO_DIR)/$$level/$(ECO_STAGE).odb,$(ECO_TARGETS_OUT)/$$level.txt) \
	    | grep -E '^(PASS|FAIL|ECO TARGETS) ' || true; \
	  grep -q '^ECO TARGETS PASS' $(ECO_TARGETS_OUT)/$$level.txt 2>/dev/null || failed=1; \
	done; \
	test $$failed -eq 0

# The frozen database against itself must fail on its banned masters alone, and a copy with the
# die, core, a macro, a pin, the partition's view and one cell in five moved must fail every
# other target.
eco-targets-bad: $(KIT_OUT)/cells.tcl
	rm -rf $(ECO_TARGETS_BAD)
	mkdir -p $(ECO_TARGETS_BAD)
	@for level in $(LEVELS); do \
	  frozen=$(ECO_FROZEN_DIR)/$$level/6_final.odb; \
	  $(OPENROAD) -python -exit tests/cases/eco_targets_bad.py $$frozen $(ECO_TARGETS_BAD)/$${level}_altered.odb \
	    $(KIT_OUT)/banned_cells.txt 2>&1 | grep '^altered copy'; \
	  $(call eco_targets_run,$$level,$$frozen,$$frozen,$(ECO_TARGETS_BAD)/$${level}_frozen.txt) > /dev/null || true; \
	  $(call eco_targets_run,$$level,$$frozen,$(ECO_TARGETS_BAD)/$${level}_altered.odb,$(ECO_TARGETS_BAD)/$${level}_altered.txt) > /dev/null || true; \
	done
	@cat $(foreach level,$(LEVELS),$(ECO_TARGETS_BAD)/$(level)_frozen.txt $(ECO_TARGETS_BAD)/$(level)_altered.txt)
	@missed=0; \
	for level in $(LEVELS); do \
	  frozen=$(ECO_TARGETS_BAD)/$${level}_frozen.txt; altered=$(ECO_TARGETS_BAD)/$${level}_altered.txt; \
	  grep -q '^FAIL banned:' $$frozen && test $$(grep -c '^FAIL ' $$frozen) -eq 1 && \
	    grep -q "^ECO TARGETS FAIL $$level:" $$frozen || { echo "$$level: the frozen database did not fail on banned masters alone"; missed=1; }; \
	  for check in outline_die outline_core macros pins unchanged; do \
	    grep -q "^FAIL $$check:" $$altered || { echo "$$level: the altered copy passed $$check"; missed=1; }; \
	  done; \
	done; \
	grep -q '^FAIL partition_views:' $(ECO_TARGETS_BAD)/$(TOP)_altered.txt || { echo "$(TOP): the altered copy passed partition_views"; missed=1; }; \
	if [ $$missed -eq 0 ]; then echo "eco_targets.py failed on every bad input as expected"; else exit 1; fi
