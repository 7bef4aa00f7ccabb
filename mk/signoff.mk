# SIGN-OFF
# Both levels are rebuilt to GDS with their hand-off views, each level's sign-off runs in both
# modes at every corner, and then the project's own checks. A failed own check that has a row
# own:CHECK in signoff/pending stays open; any other failure fails the target.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := build/signoff/logs
own_checks := fourstate fourstate-bad scan-shift scan-shift-bad flat-timing flat-timing-bad \
  targets targets-bad check-floorplan check-floorplan-bad

.PHONY: signoff signoff-levels own-checks

signoff:
	$(MAKE) --no-print-directory final handoff
	@levels=0; own=0; \
	$(MAKE) --no-print-directory signoff-levels || levels=1; \
	$(MAKE) --no-print-directory own-checks || own=1; \
	test $$levels -eq 0 -a $$own -eq 0

signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$$level \
	    > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_LOGS)/$$level.log}"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	test $$failed -eq 0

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
