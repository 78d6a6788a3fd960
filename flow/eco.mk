# ECO 1: THE BLOCKS REGISTER
# The released RTL, bench and tests stay as they are. The change is a set of patches in eco/ that
# apply to a copy under $(ECO_BUILD)/src, and the layout change is a script on the routed database.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
# ECO 1's own patches, in the order they apply; a later ECO's patches apply on top of them in a
# build folder of its own.
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/tests.patch
ECO_COPIED := rtl tb tests model

.PHONY: eco-sources

$(ECO_BUILD)/design.json: $(ECO_PATCHES) design.json scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path 'tests/cases/*')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@set -e; for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py --design design.json --root $(ECO_SRC) --out $@

eco-sources: $(ECO_BUILD)/design.json

# Tests of the patched sources: the unit tests and proofs run from the copy, and the sign-off
# command's design and bench checks on the ECO's configuration. Its mutants and coverage run with
# the whole sign-off of the ECO.
.PHONY: eco-unit eco-bench

eco-unit: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/unit
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  name=$$(basename $$test .sh); \
	  start=$$SECONDS; \
	  if FOUR_STATE_SIM=$(CURDIR)/$(FOUR_STATE_SIM) DESIGN_JSON=$(CURDIR)/$(ECO_BUILD)/design.json BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/unit/$$name bash $(ECO_SRC)/$$test > $(ECO_BUILD)/unit/$$name.log 2>&1; then \
	    echo "PASS $$name ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name ($$((SECONDS - start)) s), last lines of $(ECO_BUILD)/unit/$$name.log:"; \
	    tail -n 20 $(ECO_BUILD)/unit/$$name.log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

eco-bench: $(ECO_BUILD)/design.json
	@start=$$SECONDS; \
	status=0; \
	signoff run signoff/fec_slice_eco1.toml --only design,bench -j 8 --out build/signoff/eco1_bench || status=$$?; \
	echo "eco-bench: exit $$status after $$((SECONDS - start)) s"; \
	exit $$status

# SYNTHESIS
# The patched RTL, synthesized as the release was: the netlist that the ECO's logic is taken from,
# and the reference of its equivalence check.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The checks of the ECO run with BUILD at its folder, where the release's own synthesis rule names
# the same netlist; there the rule below stays out.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_SYNTH)/$(TOP).v: SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/$(TOP).v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH)/$(TOP).v: $(ECO_BUILD)/design.json constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)
	$(SYNTH_RUN)
endif

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP).v

# LAYOUT
# The cone of the new register and its clock gate in the resynthesized netlist, and the ECO on the
# released database, in a flow work folder of its own: the script writes its routed database, and
# the flow's finish gives the final views of the ECO as it does for the release.
ECO_RESULTS := $(ECO_BUILD)/results/asap7/$(TOP)/base
ECO_FINAL := $(ECO_BUILD)/final
ECO_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_SCAN_BUFFER_UM ?= 20
ECO_SCAN_BUFFER_CELL ?= BUFx4_ASAP7_75t_R
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES=$(abspath $(ECO_SYNTH))/$(TOP).v DONT_USE_CELLS="$(BACKEND_DONT_USE)" $(FLOW_TOOL_VARS)

$(ECO_BUILD)/cone.txt: $(ECO_SYNTH)/$(TOP).v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --top $(TOP) --lef $(ECO_LEFS) \
	  --cells 'u_reg_file.blocks[[]*' 'u_reg_file.u_cg_blocks.*' --out $@

$(ECO_RESULTS)/eco_start.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_start.odb $(ECO_BUILD)/cone.txt $(addprefix flow/eco/,blocks.tcl scan_insert.tcl common.tcl) \
  flow/backend/eco_setup.tcl flow/backend/eco_hold_repair.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/blocks.tcl RUN_LOG_NAME_STEM=5_eco1 \
	  ECO_CONE=$(abspath $(ECO_BUILD))/cone.txt \
	  ECO_SCAN_BUFFER_UM=$(ECO_SCAN_BUFFER_UM) ECO_SCAN_BUFFER_CELL=$(ECO_SCAN_BUFFER_CELL) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)"
	test -f $@

.PHONY: eco-route eco-finish
eco-route: $(ECO_RESULTS)/5_route.odb

eco-finish: $(ECO_FINAL)/$(TOP).def

$(ECO_FINAL)/$(TOP).def: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish do-gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(TOP).sdc

# VIEWS AND CHECKS OF THE ECO
# The release's targets, run on the ECO's build folder: the views from its final database, and the
# project's own checks of its layout and of the patched sources.
ECO_VARS = BUILD=$(ECO_BUILD) HANDOFF=$(ECO_BUILD)/handoff CI_DIR=$(ECO_BUILD)/ci \
  FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
  RATE_DESIGN=$(ECO_BUILD)/design.json RATE_BENCH_DIR=$(ECO_SRC)/tb \
  LEF_REFERENCE=$(VIEWS)/$(TOP).lef PORT_CLOCKS_REFERENCE=$(PORT_CLOCKS)
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_VARS)

.PHONY: eco-views eco-signoff eco-signoff-run

eco-views: eco-finish
	$(ECO_MAKE) timing-models
	cp $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).v $(ECO_BUILD)/views/
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/views/$(TOP).spef
	$(ECO_MAKE) handoff-sdc scan-description check-tracks

ECO_SIGNOFF_OUT ?= build/signoff/eco1

eco-signoff: eco-views
	@$(MAKE) --no-print-directory eco-signoff-run

eco-signoff-run:
	@status=0; \
	signoff run signoff/fec_slice_eco1.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(ECO_MAKE) $$check; then \
	    echo "PASS $$check (ECO 1)"; \
	  else \
	    echo "FAIL $$check (ECO 1)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The worst paths of each class on the ECO's layout, and the worst through its new cells.
ECO_NEW_CELLS = u_reg_file.eco1_* u_reg_file.blocks* u_reg_file.u_cg_blocks* clkbuf_leaf_*_u_reg_file_blocks_clk scan_eco1_*

.PHONY: eco-paths
eco-paths:
	$(ECO_MAKE) paths PATHS=$(ECO_BUILD)/paths PATHS_SIGNOFF=$(ECO_SIGNOFF_OUT) PATHS_THROUGH="$(ECO_NEW_CELLS)"
