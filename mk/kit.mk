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
  --layers $(KIT_LAYERS) --scale $(KIT_CAPACITANCE_SCALE) --out $(4)

.PHONY: kit-update kit-update-bad

kit-update: $(KIT_OUT)/cells.tcl

# The patterns, layers and scale go into the stamp as words, so a change of any of them redoes
# the update like a change of the kit's files.
$(KIT_OUT)/kit_update.stamp: FORCE
	@$(STAMP) $@ scripts/kit_update.py $(kit_liberty) $(kit_lef) $(kit_tech_lef) $(KIT_RULES) $(KIT_SET_RC) \
	  $(kit_settings) $(foreach pattern,$(KIT_BANNED),'banned=$(pattern)') 'layers=$(KIT_LAYERS)' \
	  'scale=$(KIT_CAPACITANCE_SCALE)'

$(KIT_OUT)/cells.tcl: $(KIT_OUT)/kit_update.stamp
	$(call kit_update_run,$(KIT_BANNED),$(KIT_RULES),$(KIT_SET_RC),$(KIT_OUT)) | tee $(KIT_OUT)/kit_update.log

$(KIT_OUT)/banned_cells.txt $(KIT_OUT)/setRC.tcl $(KIT_OUT)/rcx_patterns.rules: $(KIT_OUT)/cells.tcl ;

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
