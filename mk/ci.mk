# CONTINUOUS INTEGRATION
CI_JOBS ?= 8
CI_LOGS := build/ci
ci_groups := lock,design,bench,coverage,mutants,faults

ci_steps := lock function-hist_channel function-wadi_hist place-hist_channel abstract-hist_channel \
  synth-wadi_hist early-hist_channel early-wadi_hist floorplan-hist_channel

# A verdict line of FAIL or ERROR stops the step, whatever the exit status of the command.
verdict = set -o pipefail; $(1) 2>&1 | tee $(CI_LOGS)/$(2).log && \
  ! grep -q -E '^SIGNOFF (FAIL|ERROR)' $(CI_LOGS)/$(2).log

.PHONY: ci ci-lock ci-place-hist_channel ci-abstract-hist_channel ci-synth-wadi_hist ci-early-hist_channel \
  ci-early-wadi_hist ci-floorplan-hist_channel

ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; skipped=0; \
	for step in $(ci_steps); do \
	  if [ $$failed -gt 0 ]; then \
	    skipped=$$((skipped + 1)); \
	  elif $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "CI: step $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0

ci-lock:
	@mkdir -p $(CI_LOGS)
	@$(call verdict,signoff lock,lock)

ci-function-%:
	@mkdir -p $(CI_LOGS)
	@$(call verdict,signoff run signoff/$*.toml --only $(ci_groups) --out build/signoff/ci_$* -j $(CI_JOBS),function-$*)

ci-place-hist_channel:
	$(MAKE) --no-print-directory place-hist_channel

# The top's early run needs the placed partition's timing views for the paths through it
# CI stops the partition at placement, so the top's early run reads views of the placed partition.
ci-abstract-hist_channel:
	$(MAKE) --no-print-directory abstract ABSTRACT_SOURCE=4_place

ci-synth-wadi_hist:
	$(MAKE) --no-print-directory synth-wadi_hist

ci-early-hist_channel:
	@mkdir -p $(CI_LOGS)
	@$(call verdict,signoff run signoff/hist_channel.toml --early build/hist_channel/4_place.odb \
	  --out build/signoff/ci_hist_channel.early -j $(CI_JOBS),early-hist_channel)

ci-early-wadi_hist:
	@mkdir -p $(CI_LOGS)
	@$(call verdict,signoff run signoff/wadi_hist.toml --early build/wadi_hist/1_synth.v \
	  --out build/signoff/ci_wadi_hist.early -j $(CI_JOBS),early-wadi_hist)

ci-floorplan-hist_channel:
	$(MAKE) --no-print-directory check-floorplan-hist_channel
