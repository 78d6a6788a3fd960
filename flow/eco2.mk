# RELEASE 1.5: ECO 2, STATUS [2]
# The change of function after release 1.4, made in the metal and via layers alone from the spare
# cells that release 1.4 placed. Its patches apply on top of ECO 1's to a copy under
# $(ECO2_BUILD)/src; the layout change is a script on release 1.4's final database.
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2_*.patch))

.PHONY: eco2-sources eco2-unit eco2-bench

$(ECO2_BUILD)/design.json: $(ECO2_PATCHES) design.json scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path 'tests/cases/*')
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_COPIED) $(ECO2_SRC)/
	@set -e; for patch in $(ECO2_PATCHES); do echo "patch $$patch"; patch -p1 -s -d $(ECO2_SRC) < $$patch; done
	python3 scripts/eco_design.py --design design.json --root $(ECO2_SRC) --out $@

eco2-sources: $(ECO2_BUILD)/design.json

# Tests of the patched sources: the unit tests and proofs from the copy, and the sign-off command's
# design and bench checks on ECO 2's configuration.
eco2-unit: $(ECO2_BUILD)/design.json
	@mkdir -p $(ECO2_BUILD)/unit
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  name=$$(basename $$test .sh); \
	  start=$$SECONDS; \
	  if FOUR_STATE_SIM=$(CURDIR)/$(FOUR_STATE_SIM) BUILD_DIR=$(CURDIR)/$(ECO2_BUILD)/unit/$$name bash $(ECO2_SRC)/$$test > $(ECO2_BUILD)/unit/$$name.log 2>&1; then \
	    echo "PASS $$name ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name ($$((SECONDS - start)) s), last lines of $(ECO2_BUILD)/unit/$$name.log:"; \
	    tail -n 20 $(ECO2_BUILD)/unit/$$name.log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

eco2-bench: $(ECO2_BUILD)/design.json
	@start=$$SECONDS; \
	status=0; \
	signoff run signoff/fec_slice_eco2.toml --only design,bench -j 8 --out build/signoff/eco2_bench || status=$$?; \
	echo "eco2-bench: exit $$status after $$((SECONDS - start)) s"; \
	exit $$status
