# SIGN-OFF
# Both frozen levels are rebuilt to GDS and closed on the updated kit by the kit ECO, and the
# command runs on four configurations: each frozen level and each level's ECO. Each run starts as
# soon as its layout is final, side by side with the builds that are still going: the partition's
# runs while the top is built, and the frozen top's run beside the top's ECO. The partition's ECO
# waits for the partition's frozen run, so that no more than one build and two sign-off runs share
# the machine. The GDS antenna report of each top runs beside them once its GDS is final. Then
# come the hand-off views, from the ECO, and the project's own checks. A failed
# own check that has a row own:CHECK in signoff/pending stays open; any other failure fails the
# target.
SIGNOFF_JOBS ?= 6
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_CONFIGS := $(PARTITION) $(TOP) $(PARTITION)_eco $(TOP)_eco
own_checks := fourstate fourstate-bad scan-shift scan-shift-bad flat-timing flat-timing-bad \
  targets targets-bad check-floorplan check-floorplan-bad kit-update-bad kit-groups-bad \
  eco-targets eco-targets-bad flat-timing-eco targets-eco scan-shift-eco antenna antenna-eco antenna-bad

# The level targets are not declared phony, since make skips pattern rules for phony targets; no
# file of their name is ever made.
.PHONY: signoff own-checks

signoff:
	@levels=0; own=0; \
	rm -f $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_LOGS)/$(config).verdict); \
	$(MAKE) --no-print-directory -j 6 SIGNOFF_KEEP_GOING=1 $(foreach config,$(SIGNOFF_CONFIGS),signoff-level-$(config)) \
	  antenna-report-frozen antenna-report-eco || levels=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep -q -E '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_LOGS)/$$config.verdict 2>/dev/null || levels=1; \
	done; \
	$(MAKE) --no-print-directory handoff || levels=1; \
	$(MAKE) --no-print-directory own-checks || own=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config: $$(cat $(SIGNOFF_LOGS)/$$config.verdict 2>/dev/null || echo 'no verdict')"; \
	done; \
	test $$levels -eq 0 -a $$own -eq 0

# Arguments: configuration, run name (the configuration, or CONFIG_release), flags. Under
# make signoff (SIGNOFF_KEEP_GOING=1) a run that fails still ends its target, so that the runs after
# it go on; make signoff then reads every verdict.
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(3) --out build/signoff/$(1) > $(SIGNOFF_LOGS)/$(2).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$(2).log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(SIGNOFF_LOGS)/$(2).log}" > $(SIGNOFF_LOGS)/$(2).verdict; \
	echo "$(2): $$(cat $(SIGNOFF_LOGS)/$(2).verdict)"; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; \
	  *) test "$(SIGNOFF_KEEP_GOING)" = 1 ;; \
	esac
endef

signoff-level-%: final-%
	$(call signoff_run,$*,$*,--record)

# The top's levels check reads the partition's whole run, so the partition signs off first while
# the top is built.
signoff-level-$(TOP): signoff-level-$(PARTITION)

# Each level's ECO is built in its target's recipe, after the prerequisites, so that the
# partition's ECO never shares the machine with the partition's frozen run.
signoff-level-$(PARTITION)_eco: final-$(PARTITION) kit-update signoff-level-$(PARTITION)
	$(MAKE) --no-print-directory kit-eco-$(PARTITION) kit-abstract
	$(call signoff_run,$(PARTITION)_eco,$(PARTITION)_eco,--record)

kit-eco-level-$(TOP): final-$(TOP) signoff-level-$(PARTITION)_eco
	$(MAKE) --no-print-directory kit-eco-$(TOP)

signoff-level-$(TOP)_eco: kit-eco-level-$(TOP)
	$(call signoff_run,$(TOP)_eco,$(TOP)_eco,--record)

own-checks:
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=0; \
	for check in $(own_checks); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  elif grep -q -E "^own:$$check( |$$)" signoff/pending 2>/dev/null; then \
	    echo "$$check: open, listed in signoff/pending, see $(SIGNOFF_LOGS)/$$check.log"; \
	  else \
	    echo "$$check: FAIL, see $(SIGNOFF_LOGS)/$$check.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# RELEASE
# The release bars, on the build of make signoff. Each run writes the folder that the sign-off of
# the level above reads, so each top's levels check judges its partition's release run: the two
# partition configurations first, then the two tops. Nothing is rebuilt here. A release compares
# its figures with runs/signoff.csv, which make signoff writes, so it records none itself.
.PHONY: release

release:
	@rm -f $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_LOGS)/$(config)_release.verdict); \
	$(MAKE) --no-print-directory -j 2 SIGNOFF_KEEP_GOING=1 $(foreach config,$(SIGNOFF_CONFIGS),release-level-$(config)); \
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config release: $$(cat $(SIGNOFF_LOGS)/$${config}_release.verdict 2>/dev/null || echo 'no verdict')"; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$${config}_release.verdict 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

release-level-%: FORCE
	$(call signoff_run,$*,$*_release,--release)

release-level-$(TOP): release-level-$(PARTITION)
release-level-$(TOP)_eco: release-level-$(PARTITION)_eco
