TOP := fec_slice
BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/results/asap7/$(TOP)/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NUM_CORES ?= 4
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CI_DIR := build/ci
# The constraints of the part (a speed grade has its own folder) and the flow's configuration.
SDC_DIR ?= constraints
FLOW_CONFIG ?= flow/config.mk
# Settings files that a part's configuration takes in, for the stages to follow.
FLOW_SETTINGS ?=

# The verification recipes time their steps with bash's SECONDS.
SHELL := /bin/bash

include tools/tools.mk

# The platform sets the cells that the flow may not use, so the flow's list is given here: the
# platform's, and DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) FLOW_HOME=$(FLOW_HOME) \
  PROJECT_DIR=$(CURDIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(NUM_CORES) VERILOG_FILES=$(abspath $(SYNTH_DIR))/$(TOP).v \
  DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan picture cts route finish views signoff clean \
  model-test unit bench equiv early four-state rate-sizes pattern-rates via-deck ci

all: place

# SYNTHESIS
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_DIR)/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# The flow takes these two as given (make -o), so a new copy clears its later results.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: flow/flow.sdc $(SDC_DIR)/func.sdc
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@

synth: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) synth

# LAYOUT
# The flow does not follow its hooks, so a changed layout script clears the layout results.
$(RESULTS)/layout_scripts.stamp: $(wildcard flow/*.tcl) flow/config.mk $(FLOW_CONFIG) $(FLOW_SETTINGS)
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	touch $@

floorplan: synth $(RESULTS)/layout_scripts.stamp
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place
	cp $(RESULTS)/3_place.def $(BUILD)/$(TOP)_placed.def
	$(MAKE) --no-print-directory picture check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk --netlist $(RESULTS)/1_2_yosys.v \
	  --platform $(PLATFORM_DIR) $(foreach name,DIE_AREA CORE_AREA,$(if $($(name)),--set "$(name)=$($(name))"))

picture: $(BUILD)/$(TOP)_placed.png

$(BUILD)/$(TOP)_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(abspath $(RESULTS))/3_place.def PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# VERIFICATION
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

UNIT_TESTS := tests/unit/run_bch_engine.sh tests/unit/run_reg_port.sh tests/unit/run_slice_reset.sh \
  tests/formal/run_reg_file.sh

unit:
	@mkdir -p $(CI_DIR)/unit
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  name=$$(basename $$test .sh); \
	  start=$$SECONDS; \
	  if BUILD_DIR=$(CURDIR)/$(CI_DIR)/unit/$$name bash $$test > $(CI_DIR)/unit/$$name.log 2>&1; then \
	    echo "PASS $$name ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name ($$((SECONDS - start)) s), last lines of $(CI_DIR)/unit/$$name.log:"; \
	    tail -n 20 $(CI_DIR)/unit/$$name.log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Mutants count from the first landing whose testbench passes, coverage from RTL freeze on.
bench:
	@start=$$SECONDS; \
	status=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci || status=$$?; \
	echo "bench: exit $$status after $$((SECONDS - start)) s"; \
	exit $$status

PLACED_DB := $(RESULTS)/3_place.odb

# The proof runs in the real folder behind build/, since the checker refuses symbolic links.
equiv:
	@start=$$SECONDS; \
	for file in $(RTL_FILES); do \
	  if [ $$file -nt $(PLACED_DB) ]; then echo "equiv: $$file is newer than the placed design"; fi; \
	done; \
	status=0; \
	$(EQUIV_RUN) $(PLACED_DB) $(SYNTH_DIR)/stages $$(mkdir -p build && cd build && pwd -P)/equiv \
	  $(TOP) $(RTL_FILES) || status=$$?; \
	echo "equiv: exit $$status after $$((SECONDS - start)) s"; \
	exit $$status

EARLY_DEF ?= $(BUILD)/$(TOP)_placed.def

early:
	@mkdir -p $(CI_DIR)
	@set -o pipefail; \
	start=$$SECONDS; \
	status=0; \
	if [ ! -f $(EARLY_DEF) ]; then echo "early: no placed design $(EARLY_DEF)"; exit 1; fi; \
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) -j 4 --out build/signoff/early \
	  | tee $(CI_DIR)/early.log || status=$$?; \
	echo "early: exit $$status after $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && tail -n 1 $(CI_DIR)/early.log | grep -q '^SIGNOFF PARTIAL' \
	  && ! grep -qE '^(FAIL|ERROR) ' $(CI_DIR)/early.log

# A copy of the RTL with a fault goes in through FOUR_STATE_RTL_DIR.
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_SOURCES = tb/models/*.sv $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(RTL_FILES)) $(BENCH_FILES) \
  tests/four_state/control_x_monitor.sv tb/flip_monitor.sv

four-state:
	@mkdir -p $(CI_DIR)/four_state
	@printf '%s\n' $(FOUR_STATE_SOURCES) > $(CI_DIR)/four_state/sources.f
	@status=0; \
	$(FOUR_STATE_SIM) $(CI_DIR)/four_state/sources.f $(BENCH_TOP) 1 +test=short > $(CI_DIR)/four_state/short.log 2>&1 \
	  || status=$$?; \
	grep -E '^BENCH|^CONTROL X|control x:' $(CI_DIR)/four_state/short.log | head -n 12; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CI_DIR)/four_state/short.log \
	   && grep -q '^CONTROL X PASS' $(CI_DIR)/four_state/short.log; then \
	  echo "four-state: PASS"; \
	else \
	  echo "four-state: FAIL (exit $$status, log $(CI_DIR)/four_state/short.log)"; \
	  exit 1; \
	fi

RATE_DESIGN ?= design.json
RATE_BENCH_DIR ?= tb

rate-sizes:
	BUILD_DIR=$(CURDIR)/$(CI_DIR)/rate_sizes DESIGN_JSON=$(RATE_DESIGN) BENCH_DIR=$(RATE_BENCH_DIR) bash scripts/rate_sizes.sh

pattern-rates:
	BUILD_DIR=$(CURDIR)/$(CI_DIR)/pattern_rates DESIGN_JSON=$(RATE_DESIGN) BENCH_DIR=$(RATE_BENCH_DIR) bash scripts/pattern_rates.sh

# The via enclosure deck that the sign-off's drc check runs over the whole layout, on a small layout
# of cuts that each meet or miss one of its rules by a nanometre or so.
via-deck:
	python3 tests/drc/via_enclosure_cases.py --out $(CI_DIR)/via_deck

# CONTINUOUS INTEGRATION
ci:
	@MAKE="$(MAKE)" bash scripts/ci.sh

# LATER STAGES
include flow/backend.mk
include flow/eco.mk
include flow/spares.mk
include flow/eco2.mk
include flow/grade.mk

clean:
	rm -rf $(BUILD)
