# FOUR-STATE RESET SIMULATION
FOURSTATE_BAD := build/fourstate/bad

.PHONY: fourstate fourstate-bad

fourstate:
	scripts/fourstate.sh --rtl rtl --out build/fourstate

# The same run on a copy of the RTL whose channel ENABLE register has lost its reset must end in
# FOURSTATE FAIL with an unknown output, and not stop before the simulation.
fourstate-bad:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)
	cp -r rtl $(FOURSTATE_BAD)/rtl
	patch -s -p1 -d $(FOURSTATE_BAD) < tests/fourstate/bad_reset.patch
	@if scripts/fourstate.sh --rtl $(FOURSTATE_BAD)/rtl --out $(FOURSTATE_BAD); then \
	  echo "fourstate: passed an RTL copy with a reset removed"; exit 1; \
	elif grep -q '^error at .*unknown' $(FOURSTATE_BAD)/simulation.log && \
	     [ "$$(tail -n 1 $(FOURSTATE_BAD)/simulation.log)" = "FOURSTATE FAIL" ]; then \
	  echo "fourstate: the RTL copy with a reset removed failed as expected"; \
	else \
	  echo "fourstate: the run on the RTL copy with a reset removed did not finish"; exit 1; \
	fi
