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
	  if FOUR_STATE_SIM=$(CURDIR)/$(FOUR_STATE_SIM) DESIGN_JSON=$(CURDIR)/$(ECO2_BUILD)/design.json BUILD_DIR=$(CURDIR)/$(ECO2_BUILD)/unit/$$name bash $(ECO2_SRC)/$$test > $(ECO2_BUILD)/unit/$$name.log 2>&1; then \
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

# SYNTHESIS
# The sources patched by both ECOs, synthesized as the release was: the reference of the ECO's
# equivalence check. The layout takes nothing from it.
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

ifneq ($(BUILD),$(ECO2_BUILD))
$(ECO2_SYNTH)/$(TOP).v: SYNTH_DIR := $(ECO2_SYNTH)
$(ECO2_SYNTH)/$(TOP).v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH)/$(TOP).v: $(ECO2_BUILD)/design.json constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO2_SYNTH)
	$(SYNTH_RUN)
endif

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/$(TOP).v

# LAYOUT
# The change on release 1.4's final database, from the spares of the cluster beside reg_file, in a
# flow work folder of its own; the flow's finish gives the final views.
ECO2_RESULTS := $(ECO2_BUILD)/results/asap7/$(TOP)/base
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_CLUSTER ?= 31
ECO2_DESTROY_WIRES ?= 0
ECO2_TOP_LAYER ?= M3
ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO2_BUILD) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES=$(abspath $(ECO_SYNTH))/$(TOP).v DONT_USE_CELLS="$(BACKEND_DONT_USE)" $(FLOW_TOOL_VARS)

$(ECO2_RESULTS)/eco2_start.odb: $(SPARES_FINAL)/$(TOP).def
	@mkdir -p $(ECO2_RESULTS)
	cp $(SPARES_RESULTS)/6_final.odb $@
	cp $(SPARES_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(SPARES_RESULTS)/spares.txt $(ECO2_RESULTS)/spares_start.txt
	cp $(SPARES_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains_start.txt

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/eco2_start.odb $(addprefix flow/eco/,last_fail.tcl common.tcl) $(NET_LAYERS_HOOK)
	rm -f $(ECO2_RESULTS)/6_*
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/last_fail.tcl RUN_LOG_NAME_STEM=5_eco2 \
	  SPARE_LIST=$(abspath $(ECO2_RESULTS))/spares_start.txt ECO2_CLUSTER=$(ECO2_CLUSTER) ECO2_DESTROY_WIRES=$(ECO2_DESTROY_WIRES) ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK)
	test -f $@

.PHONY: eco2-route eco2-finish
eco2-route: $(ECO2_RESULTS)/5_route.odb

eco2-finish: $(ECO2_FINAL)/$(TOP).def

$(ECO2_FINAL)/$(TOP).def: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_FLOW) do-finish do-gds
	@mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(TOP).def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/$(TOP).gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(TOP).v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/$(TOP).sdc

# MASKS
# The ECO's GDS against release 1.4's, layer by layer: every layer below the first metal must be equal
# shape for shape, and the metal and via layers that differ are the masks that the change makes.
MASKS_REFERENCE ?= $(SPARES_FINAL)/$(TOP).gds
MASKS_THREADS ?= 4

.PHONY: check-masks
check-masks:
	$(PYTHON_EXE) scripts/compare_masks.py --before $(MASKS_REFERENCE) --after $(ECO2_FINAL)/$(TOP).gds \
	  --threads $(MASKS_THREADS) --report $(ECO2_BUILD)/masks.rpt

# THE SPARES LEFT
# The spares' own check on the ECO's layout, with the list that the ECO wrote: the spares that it
# took are listed as used, and the others must still be tied off with no load.
.PHONY: check-eco2-spares
check-eco2-spares:
	python3 scripts/check_spares.py --def $(ECO2_FINAL)/$(TOP).def --netlist $(ECO2_FINAL)/$(TOP).v \
	  --list $(ECO2_RESULTS)/spares.txt --platform $(PLATFORM_DIR) --reach $(SPARE_REACH_UM) --count $(SPARE_COUNT) \
	  --report $(ECO2_BUILD)/check_spares.rpt

# VIEWS AND CHECKS
# The release's targets on ECO 2's build folder, with the sources patched by both ECOs, against
# release 1.1's abstract and clock insertion. The views carry the spare list with the spares used.
ECO2_VARS = BUILD=$(ECO2_BUILD) HANDOFF=$(ECO2_BUILD)/handoff CI_DIR=$(ECO2_BUILD)/ci \
  FOUR_STATE_RTL_DIR=$(ECO2_SRC)/rtl BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(BENCH_FILES))" \
  RATE_DESIGN=$(ECO2_BUILD)/design.json RATE_BENCH_DIR=$(ECO2_SRC)/tb \
  LEF_REFERENCE=$(VIEWS)/$(TOP).lef PORT_CLOCKS_REFERENCE=$(PORT_CLOCKS) CELLS_SYNTH=$(ECO2_SYNTH)/$(TOP).v
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_VARS)

.PHONY: eco2-views eco2-signoff eco2-signoff-run eco2-paths

# The layout takes nothing from the patched sources or their synthesis, but the sign-off judges them.
eco2-views: eco2-finish $(ECO2_BUILD)/design.json $(ECO2_SYNTH)/$(TOP).v
	$(ECO2_MAKE) timing-models
	cp $(ECO2_FINAL)/$(TOP).gds $(ECO2_FINAL)/$(TOP).v $(ECO2_BUILD)/views/
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_BUILD)/views/$(TOP).spef
	cp $(ECO2_RESULTS)/spares.txt $(ECO2_BUILD)/views/$(TOP)_spares.txt
	$(ECO2_MAKE) handoff-sdc scan-description check-tracks

ECO2_SIGNOFF_OUT ?= build/signoff/eco2

eco2-signoff: eco2-views
	@$(MAKE) --no-print-directory eco2-signoff-run

eco2-signoff-run:
	@status=0; \
	signoff run signoff/fec_slice_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) check-eco2-spares check-masks; do \
	  if $(ECO2_MAKE) $$check; then \
	    echo "PASS $$check (ECO 2)"; \
	  else \
	    echo "FAIL $$check (ECO 2)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The worst paths of each class on the ECO's layout, and the worst through the spares that it took.
eco2-paths:
	$(ECO2_MAKE) paths PATHS=$(ECO2_BUILD)/paths PATHS_SIGNOFF=$(ECO2_SIGNOFF_OUT) \
	  PATHS_THROUGH="$$(awk -F'\t' '$$1 == "cell" && $$NF == "eco2" {printf "%s ", $$2}' $(ECO2_RESULTS)/spares.txt)"
