# SIGN-OFF
# Both levels are rebuilt to GDS, each level's sign-off runs in both modes at every corner as soon as
# its layout is final (the partition's while the top is built), then come the hand-off views and the
# project's own checks. A failed own check that has a row own:CHECK in signoff/pending stays open; any
# other failure fails the target.
SIGNOFF_JOBS ?= 6
SIGNOFF_LOGS := build/signoff/logs
own_checks := fourstate fourstate-bad scan-shift scan-shift-bad flat-timing flat-timing-bad \
  targets targets-bad check-floorplan check-floorplan-bad

# The level targets are not declared phony, since make skips pattern rules for phony targets; no
# file of their name is ever made.
.PHONY: signoff own-checks

signoff:
	@levels=0; own=0; \
	$(MAKE) --no-print-directory -j 2 $(foreach level,$(LEVELS),signoff-level-$(level)) || levels=1; \
	$(MAKE) --no-print-directory handoff || levels=1; \
	$(MAKE) --no-print-directory own-checks || own=1; \
	for level in $(LEVELS); do \
	  echo "$$level: $$(cat $(SIGNOFF_LOGS)/$$level.verdict 2>/dev/null || echo 'no verdict')"; \
	done; \
	test $$levels -eq 0 -a $$own -eq 0

signoff-level-%: final-%
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/$*.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$* > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$*.log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(SIGNOFF_LOGS)/$*.log}" > $(SIGNOFF_LOGS)/$*.verdict; \
	echo "$*: $$(cat $(SIGNOFF_LOGS)/$*.verdict)"; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; \
	  *) exit 1 ;; \
	esac

# The top's levels check reads the partition's whole run, so the partition signs off first while
# the top is built.
signoff-level-$(TOP): signoff-level-$(PARTITION)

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
