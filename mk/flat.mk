# FLAT TIMING
STA ?= sta
FLAT_JOBS ?= 3
FLAT_TOP_DIR ?= build/$(TOP)
FLAT_PARTITION_DIR ?= build/$(PARTITION)
FLAT_SDC_DIR ?= $(CONSTRAINTS)/$(TOP)
FLAT_OUT ?= build/flat/run
FLAT_STAGE ?= 6_final
FLAT_BAD := build/flat/bad/flat
FLAT_MODES := func shift
flat_sessions := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
flat_columns := mode corner verdict seconds setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns into_setup_ns \
  into_hold_ns out_of_setup_ns out_of_hold_ns worst_setup_path worst_hold_path

# One session for each mode and corner, since several corners in one session mix their clock
# latencies. A session that stops without a verdict leaves a FAIL row with its first error.
# Arguments: mode, corner, top folder, partition folder, SDC, output folder. FLAT_STAGE names the
# netlists and SPEF of each folder (STAGE.v, STAGE_CORNER.spef).
flat_session = mkdir -p $(6); \
  start=$$(date +%s); \
  MODE=$(1) CORNER=$(2) STAGE=$(FLAT_STAGE) TOP=$(TOP) PARTITION=$(PARTITION) TOP_DIR=$(3) PARTITION_DIR=$(4) SDC_FILE=$(5) \
    OUT_DIR=$(6) $(STA) -no_init -exit scripts/flat_timing.tcl > $(6)/session.log 2>&1; \
  if ! grep -q '^FLAT TIMING ' $(6)/session.log; then \
    error="$$(grep -m 1 '^Error' $(6)/session.log || echo 'the session ended without a verdict')"; \
    echo "FLAT TIMING FAIL $(1) $(2): $$error" >> $(6)/session.log; \
    printf '%s\t%s\tFAIL\t%s\t-\t-\t-\t-\t-\t-\t-\t-\t%s\t-\n' $(1) $(2) $$(( $$(date +%s) - start )) "$$error" \
      > $(6)/result.tsv; \
  fi; \
  grep '^FLAT TIMING ' $(6)/session.log

.PHONY: flat-timing flat-timing-bad flat-timing-eco targets targets-bad targets-eco

flat-timing:
	rm -rf $(FLAT_OUT)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session)/result.tsv)
	@{ echo "$(flat_columns)" | tr ' ' '\t'; \
	  cat $(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session)/result.tsv); } > $(FLAT_OUT)/summary.tsv
	@cut -f 1-12 $(FLAT_OUT)/summary.tsv | column -t -s "$$(printf '\t')"
	@failed=$$(awk -F '\t' 'NR > 1 && $$3 != "PASS"' $(FLAT_OUT)/summary.tsv | wc -l); \
	if [ $$failed -eq 0 ]; then \
	  echo "FLAT TIMING PASS: $(words $(flat_sessions)) sessions, table in $(FLAT_OUT)/summary.tsv"; \
	else \
	  echo "FLAT TIMING FAIL: $$failed of $(words $(flat_sessions)) sessions, table in $(FLAT_OUT)/summary.tsv"; exit 1; \
	fi

$(FLAT_OUT)/%/result.tsv:
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_DIR),$(FLAT_PARTITION_DIR),$(FLAT_SDC_DIR)/$(word 1,$(subst _, ,$*)).sdc,$(@D))

# Two runs at the slow corner in func must fail: one on a copy of the SDC with a 6 ns clk period,
# and one with the partition's SPEF missing.
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/short $(FLAT_BAD)/partition
	sed 's/-name clk -period 8.51/-name clk -period 6.0/' $(FLAT_SDC_DIR)/func.sdc > $(FLAT_BAD)/short/func.sdc
	grep -q -- '-name clk -period 6.0' $(FLAT_BAD)/short/func.sdc
	ln -s $(abspath $(FLAT_PARTITION_DIR)/6_final.v) $(FLAT_BAD)/partition/6_final.v
	@$(call flat_session,func,slow,$(FLAT_TOP_DIR),$(FLAT_PARTITION_DIR),$(FLAT_BAD)/short/func.sdc,$(FLAT_BAD)/short) || true
	@$(call flat_session,func,slow,$(FLAT_TOP_DIR),$(FLAT_BAD)/partition,$(FLAT_SDC_DIR)/func.sdc,$(FLAT_BAD)/partition) || true
	@if ! grep -q '^FLAT TIMING FAIL func slow: setup -' $(FLAT_BAD)/short/session.log; then \
	  echo "flat timing did not fail on the 6 ns clk period"; exit 1; \
	elif ! grep -q '^FLAT TIMING FAIL func slow: .*cannot read .*6_final_slow.spef' $(FLAT_BAD)/partition/session.log; then \
	  echo "flat timing did not fail on the missing partition SPEF"; exit 1; \
	else \
	  echo "flat timing failed on both bad inputs as expected"; \
	fi

# The ECO's netlists of both levels, with the extraction of the updated kit that the ECO wrote
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=7_kit FLAT_OUT=build/flat/eco

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
TARGETS_ODB ?= build/$(PARTITION)/6_final.odb
TARGETS_SESSION ?= $(FLAT_OUT)/func_slow
TARGETS_TOP_REPORT ?= build/signoff/$(TOP)/report.json
TARGETS_PARTITION_REPORT ?= build/signoff/$(PARTITION)/report.json
TARGETS_OUT ?= build/flat/targets.txt
TARGETS_FLAGS ?=
TARGETS_BAD := build/flat/bad/targets

targets_run = $(OPENROAD) -python -exit scripts/targets.py --odb $(1) --session $(2) --top-report $(3) \
  --partition-report $(4) --out $(5) $(TARGETS_FLAGS)

targets: $(TARGETS_SESSION)/result.tsv
	$(call targets_run,$(TARGETS_ODB),$(TARGETS_SESSION),$(TARGETS_TOP_REPORT),$(TARGETS_PARTITION_REPORT),$(TARGETS_OUT))

# The top's report missing, and the partition's report without its IR figure, must each fail the
# IR split.
targets-bad: $(TARGETS_SESSION)/result.tsv
	rm -rf $(TARGETS_BAD)
	mkdir -p $(TARGETS_BAD)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_pct"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TARGETS_PARTITION_REPORT) $(TARGETS_BAD)/partition_report.json
	-$(call targets_run,$(TARGETS_ODB),$(TARGETS_SESSION),$(TARGETS_BAD)/missing.json,$(TARGETS_BAD)/partition_report.json,$(TARGETS_BAD)/targets.txt)
	@if grep -q '^FAIL ir_top: .*missing.json' $(TARGETS_BAD)/targets.txt && \
	    grep -q '^FAIL ir_partition: .*no figure ir_drop_pct' $(TARGETS_BAD)/targets.txt && \
	    grep -q '^TARGETS FAIL' $(TARGETS_BAD)/targets.txt; then \
	  echo "targets.py failed on both bad reports as expected"; \
	else \
	  echo "targets.py did not fail on the bad reports"; exit 1; \
	fi

# The ECO's partition database and flat session, and the sign-off reports of both ECOs
targets-eco:
	$(MAKE) --no-print-directory targets FLAT_STAGE=7_kit FLAT_OUT=build/flat/eco TARGETS_ODB=build/$(PARTITION)/7_kit.odb \
	  TARGETS_SESSION=build/flat/eco/func_slow TARGETS_TOP_REPORT=build/signoff/$(TOP)_eco/report.json \
	  TARGETS_PARTITION_REPORT=build/signoff/$(PARTITION)_eco/report.json TARGETS_OUT=build/flat/targets_eco.txt TARGETS_FLAGS=--eco
