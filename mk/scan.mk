# SCAN SHIFT SIMULATION
# SCAN_FROM can name another folder laid out as build/ (LEVEL/STAGE.v, LEVEL/reports/scan_chains.txt)
SCAN_FROM ?= build
SCAN_STAGE ?= 6_final
SCAN_OUT ?= build/scan
SCAN_BAD := $(SCAN_OUT)/bad

scan_netlist = $(SCAN_FROM)/$(1)/$(SCAN_STAGE).v
scan_chains = $(SCAN_FROM)/$(1)/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-$(PARTITION) scan-shift-$(TOP) scan-shift-bad scan-shift-eco

scan-shift: scan-shift-$(PARTITION) scan-shift-$(TOP)

# Every chain of the ECO's netlists. The ECO keeps the frozen chains, so their order comes from the
# frozen stitch.
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=7_kit SCAN_OUT=build/scan/eco

scan-shift-$(PARTITION):
	$(PYTHON) scripts/scan_shift.py --jobs $(THREADS) --out $(SCAN_OUT)/$(PARTITION) \
	  --netlist $(call scan_netlist,$(PARTITION)) --chains $(call scan_chains,$(PARTITION))

scan-shift-$(TOP):
	$(PYTHON) scripts/scan_shift.py --jobs $(THREADS) --out $(SCAN_OUT)/$(TOP) \
	  --netlist $(call scan_netlist,$(TOP)) --chains $(call scan_chains,$(TOP)) \
	  --block $(call scan_netlist,$(PARTITION)) --block-chains $(call scan_chains,$(PARTITION))

# The flops at positions 100 and 900 of the partition's first chain trade scan inputs in a copy of
# its netlist. That chain then shortens by 800 flops and the 800 between them shift in a loop of
# their own. The run must end in SCAN SHIFT FAIL with a chain measured at a wrong length.
scan-shift-bad:
	@mkdir -p $(SCAN_OUT)
	@if $(PYTHON) scripts/scan_shift.py --jobs $(THREADS) --out $(SCAN_BAD) --swap 100 900 \
	    --netlist $(call scan_netlist,$(PARTITION)) --chains $(call scan_chains,$(PARTITION)) \
	    | tee $(SCAN_OUT)/bad.log; then \
	  echo "scan_shift: passed a netlist with two flops swapped"; exit 1; \
	elif [[ "$$(tail -n 1 $(SCAN_OUT)/bad.log)" == "SCAN SHIFT FAIL $(PARTITION), "* ]] && \
	     awk '$$1 == "chain" && $$NF == "FAIL" && $$9 ~ /^[0-9]+$$/ && $$9 != $$7 { found = 1 } END { exit !found }' \
	       $(SCAN_OUT)/bad.log; then \
	  echo "scan_shift: the netlist with two flops swapped failed as expected"; \
	else \
	  echo "scan_shift: the run on the netlist with two flops swapped did not fail as expected"; exit 1; \
	fi
