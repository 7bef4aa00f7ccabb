# GDS ANTENNAS
# check_antennas sees a partition or an SRAM only through its LEF, so metal and gates inside them
# are left out. The kit's antenna deck reads the GDS, but it protects a whole net once a diffusion
# is joined at any layer. The run-time copy counts a layer's metal unless a diffusion of more than
# 0.16 um2 is joined at that layer or below, as on the wafer.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := build/antenna
ANTENNA_THREADS ?= 4
KLAYOUT ?= klayout

.PHONY: antenna antenna-eco antenna-bad antenna-report-frozen antenna-report-eco

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(grep -c '"d" => diode' $@.tmp) -eq 1 -a $$(grep -c 'area(d) > 0.16 ? 0 :' $@.tmp) -eq 1
	mv $@.tmp $@

# Arguments: GDS, top cell, report
antenna_deck = $(KLAYOUT) -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(3)).tmp \
  -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 && mv $(3).tmp $(3)

$(ANTENNA_OUT)/%.lyrdb: build/$(TOP)/%.gds $(ANTENNA_OUT)/strict.drc
	rm -f $@
	$(call antenna_deck,$<,$(TOP),$@)

antenna: $(ANTENNA_OUT)/6_final.lyrdb
	$(PYTHON) scripts/antenna_report.py $<

antenna-eco: $(ANTENNA_OUT)/7_kit.lyrdb
	$(PYTHON) scripts/antenna_report.py $<

# A gate under a large plate of Metal1 with no diffusion joined must fail
antenna-bad: $(ANTENNA_OUT)/strict.drc
	rm -rf $(ANTENNA_OUT)/bad
	mkdir -p $(ANTENNA_OUT)/bad
	$(PYTHON) tests/cases/antenna_bad.py $(ANTENNA_OUT)/bad/antenna_bad.gds
	$(call antenna_deck,$(ANTENNA_OUT)/bad/antenna_bad.gds,antenna_bad,$(ANTENNA_OUT)/bad/antenna_bad.lyrdb)
	@if $(PYTHON) scripts/antenna_report.py $(ANTENNA_OUT)/bad/antenna_bad.lyrdb; then \
	  echo "antenna-bad: the report of the bad layout passed"; exit 1; \
	fi
	@echo "antenna-bad: the bad layout failed, as it must"

# Make signoff starts each report as soon as its GDS is final, beside the sign-off runs.
antenna-report-frozen: final-$(TOP)
	$(MAKE) --no-print-directory $(ANTENNA_OUT)/6_final.lyrdb

antenna-report-eco: kit-eco-level-$(TOP)
	$(MAKE) --no-print-directory $(ANTENNA_OUT)/7_kit.lyrdb
