TOP := fec_slice
BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/results/asap7/$(TOP)/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NUM_CORES ?= 4

include tools/tools.mk

# The platform sets the cells that the flow may not use, so the flow's list is given here: the
# platform's, and DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_HOME=$(FLOW_HOME) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) VERILOG_FILES=$(abspath $(SYNTH_DIR))/$(TOP).v \
  DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan picture cts route finish handoff signoff clean

all: place

# SYNTHESIS
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# The flow takes these two as given (make -o), so a new copy clears its later results.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: flow/flow.sdc constraints/func.sdc
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@

synth: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) synth

# LAYOUT
# The flow does not follow its hooks, so a changed layout script clears the layout results.
$(RESULTS)/layout_scripts.stamp: $(wildcard flow/*.tcl) flow/config.mk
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

# LATER STAGES
cts route finish handoff signoff:
	@echo "make $@: this stage is not written yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
