# CLOCK TREE, ROUTING AND FINISH
# The stages after placement run the stock flow on a configuration of their own, which takes in
# flow/config.mk, so that a change to them leaves the placement as it is.
BACKEND_CONFIG ?= $(CURDIR)/flow/backend_config.mk
FINAL := $(BUILD)/final
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT ?= build/signoff/full

# Hold repair may use the delay cells HB1 to HB4, which the platform bars with every other cell
# whose name holds "xp". Over the scan chains a delay cell takes the place of three or four
# buffers; the other "xp" cells stay barred by name.
XP_CELLS := $(sort $(shell sed -n 's/^MACRO \(.*xp[0-9]*_ASAP7_75t_\).*/\1*/p' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef))
BACKEND_DONT_USE = $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(filter-out HB%,$(XP_CELLS))

BACKEND_FLOW = $(FLOW) DESIGN_CONFIG=$(BACKEND_CONFIG) DONT_USE_CELLS="$(BACKEND_DONT_USE)"

.PHONY: cts global-route route eco finish check-tracks views timing-models handoff-sdc check-handoff-sdc check-models scan-description \
  check-lef handoff-checks signoff scan-shift check-cells check-cells-faults port-clocks

# A changed script of a later stage clears the results from the clock tree on; the scripts of
# the pictures and the views leave them.
STAGE_SCRIPTS = $(filter-out flow/backend/views.tcl flow/backend/routed_picture.tcl flow/backend/eco_hold.tcl flow/backend/eco_setup.tcl \
  flow/backend/eco_hold_repair.tcl \
  flow/backend/path_classes.tcl flow/backend/hold_cells.tcl flow/backend/port_clocks.tcl flow/backend/write_def.tcl,$(wildcard flow/backend/*.tcl))

$(RESULTS)/backend_scripts.stamp: $(STAGE_SCRIPTS) flow/backend_config.mk flow/config.mk $(BACKEND_CONFIG) $(FLOW_SETTINGS)
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

cts: place $(RESULTS)/backend_scripts.stamp
	$(BACKEND_FLOW) cts

# Global routing alone, to judge a change before the detailed route.
global-route: cts
	$(BACKEND_FLOW) grt

route: cts
	$(BACKEND_FLOW) route

# HOLD ECO
# On the routed database, before fill: ends that miss the ECO margin at the fast corner on the
# extracted wires get delay cells, which are placed and routed without moving anything else. The
# result takes the place of the routed database, so the finish starts from it.
ECO_HOLD_MARGIN ?= 8
# Added to it on the paths from and to the ports, whose budgets sign-off counts from another
# register (see eco_hold_repair.tcl).
ECO_PORT_HOLD_MARGIN ?= 6

ECO_HOOKS ?=
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/backend/eco_hold.tcl flow/backend/eco_setup.tcl \
  flow/backend/eco_hold_repair.tcl $(ECO_HOOKS)
	$(BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)"
	cp $@ $(RESULTS)/5_route.odb

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

# The final DEF and GDS, the netlist and the constraints go to $(FINAL) under the block's name, with
# the flow's dates, so that a stage on the final layout redoes only when the layout changed.
finish: eco
	$(BACKEND_FLOW) finish
	@mkdir -p $(FINAL)
	cp -p $(RESULTS)/6_final.def $(FINAL)/$(TOP).def
	cp -p $(RESULTS)/6_final.gds $(FINAL)/$(TOP).gds
	cp -p $(RESULTS)/6_final.v $(FINAL)/$(TOP).v
	cp -p $(RESULTS)/6_final.sdc $(FINAL)/$(TOP).sdc
	PICTURE_DEF=$(abspath $(FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(FINAL))/$(TOP).png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/backend/routed_picture.tcl > $(FINAL)/picture.log 2>&1
	$(MAKE) --no-print-directory check-tracks

# The reserved M7 tracks in the final DEF and GDS, and in the abstract once it is written.
check-tracks:
	python3 scripts/check_reserved_tracks.py --def $(FINAL)/$(TOP).def --gds $(FINAL)/$(TOP).gds --config flow/config.mk \
	  $(if $(wildcard $(VIEWS)/$(TOP).lef),--lef $(VIEWS)/$(TOP).lef)

# HAND-OFF VIEWS
# Each mode's timing model at each corner comes from a session of its own, with only that
# corner's libraries and an SDC without the driving cells, which the top's own drivers replace.
# The func session at SS also writes the abstract.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEW_LIBS_ss = $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*) $(LIB_DIR)/fakeram_256x64.lib
VIEW_LIBS_ff = $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*) $(LIB_DIR)/fakeram_256x64.lib
RESERVED_M7 = $(foreach name,OFFSET PITCH,RESERVED_M7_$(name)_UM=$(shell sed -n 's/^export RESERVED_M7_$(name)_UM = //p' flow/config.mk)) \
  RESERVED_M7_WIDTH_UM=0.032 RESERVED_M7_SPACING_UM=0.032
VIEW_RUN = $(RESERVED_M7) VIEW_DB=$(abspath $(RESULTS))/6_final.odb VIEW_SPEF=$(abspath $(RESULTS))/6_final.spef \
  VIEW_THREADS=$(NUM_CORES) $(PNR_EXE) -exit flow/backend/views.tcl

views: finish
	$(MAKE) --no-print-directory timing-models
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(VIEWS)/
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	$(MAKE) --no-print-directory handoff-sdc scan-description
	python3 scripts/check_reserved_tracks.py --def $(FINAL)/$(TOP).def --lef $(VIEWS)/$(TOP).lef --config flow/config.mk

# The models and the abstract alone, from the finished layout.
timing-models:
	@mkdir -p $(VIEWS)
	@set -e; for mode in $(VIEW_MODES); do \
	  sdc=$(abspath $(VIEWS))/$(TOP)_$${mode}_views.sdc; \
	  grep -v '^set_driving_cell' $(SDC_DIR)/$$mode.sdc > $$sdc; \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs="$(VIEW_LIBS_ss)"; else libs="$(VIEW_LIBS_ff)"; fi; \
	    lef=; if [ $$mode-$$corner = func-ss ]; then lef=VIEW_LEF=$(abspath $(VIEWS))/$(TOP).lef; fi; \
	    name=$(TOP)_$${mode}_$$corner; \
	    log=$(VIEWS)/views_$${mode}_$$corner.log; \
	    start=$$SECONDS; \
	    env $$lef VIEW_LIBS="$$libs" VIEW_SDC=$$sdc VIEW_LIBRARY=$$name VIEW_LIB=$(abspath $(VIEWS))/$$name.lib \
	      $(VIEW_RUN) > $$log 2>&1 || { tail -5 $$log; echo "FAIL view session $$name, see $$log"; exit 1; }; \
	    echo "$$name.lib written in $$((SECONDS - start)) s"; \
	  done; \
	done

# HAND-OFF CONSTRAINTS
# The port budgets count from the mean clock arrival, which the sign-off's SDC procedures turn
# into a reference pin as the constraints are read, in a session of one corner. The slow and the
# fast corner's sessions choose different registers, and OpenSTA keeps one reference pin for each
# port and clock, so the hand-off copies name the fast corner's, where the port hold checks are
# the tightest. The copies source nothing. Sessions of the place-and-route tool, four threads.
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR ?= $(VIEWS)
HANDOFF_PINS = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(abspath $(RESULTS))/6_final.odb \
  HANDOFF_SPEF=$(abspath $(RESULTS))/6_final.spef HANDOFF_LIBS="$(VIEW_LIBS_ff)" $(PNR_EXE) -exit flow/handoff/reference_pins.tcl

handoff-sdc:
	@mkdir -p $(HANDOFF) $(HANDOFF_SDC_DIR)
	@set -e; for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF)/pins_$${mode}_ff.log; \
	  HANDOFF_SDC=$(CURDIR)/$(SDC_DIR)/$$mode.sdc HANDOFF_OUT=$(abspath $(HANDOFF))/pins_$${mode}_ff.txt $(HANDOFF_PINS) > $$log 2>&1 \
	    || { tail -5 $$log; echo "FAIL reference pins of $$mode, see $$log"; exit 1; }; \
	  python3 scripts/handoff_sdc.py --sdc $(SDC_DIR)/$$mode.sdc --references $(HANDOFF)/pins_$${mode}_ff.txt --corner fast \
	    --out $(HANDOFF_SDC_DIR)/$(TOP)_$$mode.sdc; \
	done

# Each mode timed with the constraints as signed off and with the hand-off copy, in sessions of
# the final netlist, one corner's libraries and the flow's SPEF. Setup and hold at FF, by port
# group, and the worst register-to-register setup at SS must agree; at SS the port groups and the
# worst setup over all paths are listed only, since there the signed-off budgets count from the
# slow corner's register. Up to release 1.5 the worst setup at SS was a register path and was
# judged over all paths; on the 1.25 GHz grade it is a line input (run G13), 3.7 ps apart for
# that reason alone. HANDOFF_SDC_DIR may point at another copy.
SDC_TOLERANCE_PS ?= 0.5
SLACK_PORT_GROUPS = line inputs,line outputs,register inputs,register outputs,scan inputs,scan outputs,resets
SLACK_RUN = SLACK_THREADS=$(HANDOFF_THREADS) SLACK_NETLIST=$(abspath $(FINAL))/$(TOP).v SLACK_TOP=$(TOP) \
  $(PNR_EXE) -exit flow/handoff/port_slack.tcl

check-handoff-sdc:
	@mkdir -p $(HANDOFF)/sdc
	@set -e; for mode in $(HANDOFF_MODES); do \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs="$(VIEW_LIBS_ss)"; else libs="$(VIEW_LIBS_ff)"; fi; \
	    for kind in signed handoff; do \
	      if [ $$kind = signed ]; then sdc=$(CURDIR)/$(SDC_DIR)/$$mode.sdc; else sdc=$(abspath $(HANDOFF_SDC_DIR))/$(TOP)_$$mode.sdc; fi; \
	      stem=$(HANDOFF)/sdc/$${kind}_$${mode}_$$corner; \
	      SLACK_LIBS="$$libs" SLACK_SPEF=$(abspath $(RESULTS))/6_final.spef SLACK_SDC=$$sdc \
	        SLACK_REPORT=$(abspath $$stem).txt $(SLACK_RUN) > $$stem.log 2>&1 \
	        || { tail -5 $$stem.log; echo "FAIL timing session $$stem"; exit 1; }; \
	    done; \
	  done; \
	done
	python3 scripts/compare_slacks.py --tolerance $(SDC_TOLERANCE_PS) --names "signed off,hand-off" \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold,\
	    --compare "$(mode) FF" $(check) "all,$(SLACK_PORT_GROUPS)" $(HANDOFF)/sdc/signed_$(mode)_ff.txt $(HANDOFF)/sdc/handoff_$(mode)_ff.txt) \
	    --compare "$(mode) SS" setup "register to register" $(HANDOFF)/sdc/signed_$(mode)_ss.txt $(HANDOFF)/sdc/handoff_$(mode)_ss.txt \
	    --show "$(mode) SS" setup "all,$(SLACK_PORT_GROUPS)" $(HANDOFF)/sdc/signed_$(mode)_ss.txt $(HANDOFF)/sdc/handoff_$(mode)_ss.txt \
	    --show "$(mode) SS" hold "all,$(SLACK_PORT_GROUPS)" $(HANDOFF)/sdc/signed_$(mode)_ss.txt $(HANDOFF)/sdc/handoff_$(mode)_ss.txt) \
	  --table $(HANDOFF)/sdc/table.txt

# TIMING MODELS
# Each mode's model at each corner in a top of its own, with the mode's hand-off budgets moved
# onto the clock ports, against the block's own timing: setup and hold by port group. The block
# is timed without the credit for the clock path that a reference pin shares with the launching
# register, since a top sees none. No model may carry an arc at a reset pin, and the block's
# reset paths must meet their bounds. MODEL_DIR may point at other models.
MODEL_DIR ?= $(VIEWS)
MODEL_TOLERANCE_PS ?= 2
MODEL_GROUPS_func = line inputs,line outputs,register inputs,register outputs
MODEL_GROUPS_shift = $(MODEL_GROUPS_func),scan_in[14:0],scan_in[15],scan_out[14:0],scan_out[15],scan_en to clk_dec,scan_en to clk_cfg
MODEL_RESETS := rst_dec_n rst_cfg_n
MODEL_STEM = $(HANDOFF)/models/$(1)_$(2)_$(3)
MODEL_CORNER = $(if $(filter ss,$(1)),SS,FF)

check-models:
	@mkdir -p $(HANDOFF)/models
	@set -e; for mode in $(VIEW_MODES); do \
	  sdc=$(abspath $(HANDOFF_SDC_DIR))/$(TOP)_$$mode.sdc; \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs="$(VIEW_LIBS_ss)"; else libs="$(VIEW_LIBS_ff)"; fi; \
	    stem=$(HANDOFF)/models/block_$${mode}_$$corner; \
	    SLACK_LIBS="$$libs" SLACK_SPEF=$(abspath $(RESULTS))/6_final.spef SLACK_SDC=$$sdc SLACK_CRPR=0 \
	      SLACK_REPORT=$(abspath $$stem).txt $(SLACK_RUN) > $$stem.log 2>&1 \
	      || { tail -5 $$stem.log; echo "FAIL timing session $$stem"; exit 1; }; \
	    written=$$(python3 scripts/model_wrapper.py --netlist $(FINAL)/$(TOP).v --sdc $$sdc --arrivals $$stem.txt --top $(TOP) \
	      --wrapper $(TOP)_wrapper --out-verilog $(HANDOFF)/models/wrapper.v --out-sdc $(HANDOFF)/models/wrapper_$${mode}_$$corner.sdc) \
	      || { echo "$$written"; exit 1; }; \
	    model=$(abspath $(MODEL_DIR))/$(TOP)_$${mode}_$$corner.lib; \
	    test -f $$model || { echo "FAIL $$model is missing"; exit 1; }; \
	    stem=$(HANDOFF)/models/model_$${mode}_$$corner; \
	    SLACK_LIBS="$$libs $$model" SLACK_SPEF= SLACK_THREADS=$(HANDOFF_THREADS) SLACK_NETLIST=$(abspath $(HANDOFF))/models/wrapper.v \
	      SLACK_TOP=$(TOP)_wrapper SLACK_SDC=$(abspath $(HANDOFF))/models/wrapper_$${mode}_$$corner.sdc \
	      SLACK_REPORT=$(abspath $$stem).txt $(PNR_EXE) -exit flow/handoff/port_slack.tcl > $$stem.log 2>&1 \
	      || { tail -5 $$stem.log; echo "FAIL timing session $$stem"; exit 1; }; \
	  done; \
	done
	@status=0; \
	python3 scripts/compare_slacks.py --tolerance $(MODEL_TOLERANCE_PS) --names "block,model" --figures-required \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(foreach check,setup hold,\
	    --compare "$(mode) $(call MODEL_CORNER,$(corner))" $(check) "$(MODEL_GROUPS_$(mode))" \
	      $(call MODEL_STEM,block,$(mode),$(corner)).txt $(call MODEL_STEM,model,$(mode),$(corner)).txt))) \
	  --table $(HANDOFF)/models/table.txt || status=1; \
	python3 scripts/model_pins.py $(addprefix --reset ,$(MODEL_RESETS)) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,\
	    --case "$(mode) $(call MODEL_CORNER,$(corner))" $(MODEL_DIR)/$(TOP)_$(mode)_$(corner).lib \
	      $(call MODEL_STEM,block,$(mode),$(corner)).txt $(HANDOFF_SDC_DIR)/$(TOP)_$(mode).sdc)) \
	  --table $(HANDOFF)/models/table.txt || status=1; \
	exit $$status

# SCAN DESCRIPTION
# The chains of the final DEF, checked against the netlist and the stitch table. SCAN_NETLIST,
# SCAN_CHAINS and SCAN_OUT may point at other files.
SCAN_NETLIST ?= $(FINAL)/$(TOP).v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_OUT ?= $(VIEWS)/$(TOP)_scan.txt

scan-description:
	python3 scripts/scan_description.py --def $(FINAL)/$(TOP).def --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --config flow/config.mk --platform $(PLATFORM_DIR) --top $(TOP) --out $(SCAN_OUT)

# ABSTRACT
# The LEF read back against the DEF, the GDS, the pin edges of the interface and the layers of
# the configuration. LEF_CHECKED may point at another abstract.
LEF_CHECKED ?= $(VIEWS)/$(TOP).lef
LEF_REFERENCE ?=

check-lef:
	python3 scripts/check_lef.py --lef $(LEF_CHECKED) --def $(FINAL)/$(TOP).def --gds $(FINAL)/$(TOP).gds --config flow/config.mk \
	  --interface doc/interface.rst --platform $(PLATFORM_DIR) --top $(TOP) $(if $(LEF_REFERENCE),--reference $(LEF_REFERENCE))

# Every hand-off check runs, and the target fails if any of them failed.
HANDOFF_CHECKS = check-handoff-sdc check-models scan-description check-lef

handoff-checks:
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "PASS $$check"; \
	  else \
	    echo "FAIL $$check"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# SIGN-OFF
# The sign-off command on the final layout, then the project's own checks of what it does not
# measure, and the same for the layout of each ECO on it. Every step runs, and the target fails if
# any of them failed. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS = scan-shift check-cells port-clocks handoff-checks four-state rate-sizes pattern-rates

SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL_JOBS ?= 7

.PHONY: signoff-release signoff-release-run
signoff-release: views
	@$(MAKE) --no-print-directory signoff-release-run

signoff-release-run:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "PASS $$check"; \
	  else \
	    echo "FAIL $$check"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.1's layout is built first, with its views and its clock insertion at the port registers,
# which the ECOs' and the grade's own checks compare with, and the sources patched by both ECOs.
# Then the three later layouts of the 1.0625 GHz part, each on the one before, and the 1.25 GHz
# grade's, which needs none of them, are built side by side, and all five are signed off, two side
# by side, each sign-off run on SIGNOFF_PARALLEL_JOBS threads; make keeps going past a failed one
# (-k), so that every configuration gets its verdict. A sign-off run takes up to about 12 GB
# with its timing and routing sessions, so four side by side can run out of the machine's 47 GB.
.PHONY: release-eco-views
release-eco-views:
	@$(MAKE) --no-print-directory -j1 eco-views && $(MAKE) --no-print-directory -j1 spares-views && \
	  $(MAKE) --no-print-directory -j1 eco2-views

signoff:
	@status=0; \
	for views in views port-clocks eco2-sources; do \
	  [ $$status -eq 0 ] && { $(MAKE) --no-print-directory $$views || status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	  { $(MAKE) --no-print-directory -j1 release-eco-views & eco=$$!; }; \
	  $(MAKE) --no-print-directory -j1 grade-views || status=1; \
	  wait $$eco || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory -k -j 2 SIGNOFF_JOBS=$(SIGNOFF_PARALLEL_JOBS) \
	    grade-signoff-run signoff-release-run eco-signoff-run spares-signoff-run eco2-signoff-run || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "make signoff: every configuration and own check passed"; \
	else echo "make signoff: FAIL, see the lines above"; fi; \
	exit $$status

# WORST PATHS BY CLASS
# Each mode at SS for setup and at FF for hold, on the parasitics and libraries of the sign-off
# run in PATHS_SIGNOFF. Each session checks its worst slack against that run's report.json.
PATHS ?= build/paths
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_THREADS ?= 4
PATHS_THROUGH ?=
PATHS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) PATHS_SDC_DIR=$(SDC_DIR) PATHS_THREADS=$(PATHS_THREADS) PATHS_THROUGH="$(PATHS_THROUGH)" \
  PATHS_DEF=$(abspath $(FINAL))/$(TOP).def PATHS_SIGNOFF=$(abspath $(PATHS_SIGNOFF)) PATHS_OUT=$(abspath $(PATHS)) \
  $(VIEWER_EXE) -no_init -exit flow/backend/path_classes.tcl

.PHONY: paths
paths:
	@mkdir -p $(PATHS)
	PATHS_MODE=func PATHS_CORNER=SS PATHS_LIBS="$(VIEW_LIBS_ss)" $(PATHS_RUN) > $(PATHS)/func_SS.log 2>&1
	PATHS_MODE=shift PATHS_CORNER=SS PATHS_LIBS="$(VIEW_LIBS_ss)" $(PATHS_RUN) > $(PATHS)/shift_SS.log 2>&1
	PATHS_MODE=func PATHS_CORNER=FF PATHS_LIBS="$(VIEW_LIBS_ff)" $(PATHS_RUN) > $(PATHS)/func_FF.log 2>&1
	PATHS_MODE=shift PATHS_CORNER=FF PATHS_LIBS="$(VIEW_LIBS_ff)" $(PATHS_RUN) > $(PATHS)/shift_FF.log 2>&1
	@for run in func_SS shift_SS func_FF shift_FF; do sed -n '1,/^other/p' $(PATHS)/$$run.rpt; echo; done

# SCAN SHIFT
# A stream shifted through every chain of the routed netlist, once after both resets were released
# and once with both held asserted. SCAN_SHIFT_ARGS may name a chain to break in a copy of the
# netlist, such as --break-chain 5, to see the check fail.
SCAN_SHIFT_ARGS ?=
SCAN_SHIFT_RUN = python3 scripts/scan_shift.py --netlist $(FINAL)/$(TOP).v --chains $(RESULTS)/scan_chains.txt \
  --platform $(PLATFORM_DIR) --simulator $(SCAN_SHIFT_SIM) --out $(BUILD)/scan_shift --threads $(NUM_CORES) $(SCAN_SHIFT_ARGS)

scan-shift:
	$(SCAN_SHIFT_RUN)
	$(SCAN_SHIFT_RUN) --resets-held

# OWN CHECKS OF THE FINAL LAYOUT
# Vt share, clock gating and utilization of the final layout; the gating rule also runs on the
# synthesized netlist, before scan.
CELL_FAULTS ?= $(BUILD)/cell_faults

CELLS_SYNTH ?= $(SYNTH_DIR)/$(TOP).v

check-cells:
	python3 scripts/check_cells.py --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v \
	  --synth $(CELLS_SYNTH) --platform $(PLATFORM_DIR)

# Each planted fault must fail the check.
check-cells-faults:
	bash tests/cells/run_faults.sh $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(SYNTH_DIR)/$(TOP).v $(CELL_FAULTS)

# Clock insertion and skew at the line port registers, one corner a session.
PORT_CLOCKS := $(BUILD)/port_clocks
PORT_CLOCKS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PORT_CLOCKS_THREADS=$(NUM_CORES) PROJECT_DIR=$(CURDIR) \
  PORT_CLOCKS_DEF=$(abspath $(FINAL))/$(TOP).def PORT_CLOCKS_SPEF=$(abspath $(RESULTS))/6_final.spef \
  PORT_CLOCKS_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc $(VIEWER_EXE) -no_init -exit flow/backend/port_clocks.tcl

# PORT_CLOCKS_REFERENCE may name another layout's report folder, whose mean insertion at each port
# group this layout must keep within PORT_CLOCKS_TOLERANCE_PS.
PORT_CLOCKS_REFERENCE ?=
PORT_CLOCKS_TOLERANCE_PS ?= 2

port-clocks:
	@mkdir -p $(PORT_CLOCKS)
	@set -e; for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(VIEW_LIBS_ss)"; else libs="$(VIEW_LIBS_ff)"; fi; \
	  reference=$(if $(PORT_CLOCKS_REFERENCE),$(abspath $(PORT_CLOCKS_REFERENCE))/$$corner.txt); \
	  PORT_CLOCKS_CORNER=$$(echo $$corner | tr a-z A-Z) PORT_CLOCKS_LIBS="$$libs" PORT_CLOCKS_REPORT=$(abspath $(PORT_CLOCKS))/$$corner.txt \
	    PORT_CLOCKS_REFERENCE=$$reference PORT_CLOCKS_TOLERANCE_PS=$(PORT_CLOCKS_TOLERANCE_PS) \
	    $(PORT_CLOCKS_RUN) > $(PORT_CLOCKS)/$$corner.log 2>&1 || { grep -E "FAIL|Error" $(PORT_CLOCKS)/$$corner.log; exit 1; }; \
	done
	cat $(PORT_CLOCKS)/ss.txt $(PORT_CLOCKS)/ff.txt

# HOLD DELAY CELLS AND CLOCK ARRIVAL
# Where the hold delay cells sit, by the pin they delay and by launch and capture branch, and the
# clock arrival by branch, one corner a session. HOLD_CELLS_LIMIT, where given, bounds their count.
# hold-cells-cts gives the same report after the tree, on the flow's wire estimates.
HOLD_CELLS := $(BUILD)/hold_cells
HOLD_CELLS_DEF ?= $(FINAL)/$(TOP).def
HOLD_CELLS_SPEF ?= $(RESULTS)/6_final.spef
HOLD_CELLS_LIMIT ?=
HOLD_CELLS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CELLS_THREADS=$(NUM_CORES) HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) \
  HOLD_CELLS_DEF=$(abspath $(HOLD_CELLS_DEF)) HOLD_CELLS_SPEF=$(if $(HOLD_CELLS_SPEF),$(abspath $(HOLD_CELLS_SPEF))) \
  HOLD_CELLS_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc $(VIEWER_EXE) -no_init -exit flow/backend/hold_cells.tcl

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(HOLD_CELLS)
	HOLD_CELLS_CORNER=FF HOLD_CELLS_LIBS="$(VIEW_LIBS_ff)" HOLD_CELLS_REPORT=$(abspath $(HOLD_CELLS))/ff.txt \
	  $(HOLD_CELLS_RUN) > $(HOLD_CELLS)/ff.log 2>&1 || { cat $(HOLD_CELLS)/ff.txt; exit 1; }
	HOLD_CELLS_CORNER=SS HOLD_CELLS_LIBS="$(VIEW_LIBS_ss)" HOLD_CELLS_REPORT=$(abspath $(HOLD_CELLS))/ss.txt \
	  $(HOLD_CELLS_RUN) > $(HOLD_CELLS)/ss.log 2>&1 || { cat $(HOLD_CELLS)/ss.txt; exit 1; }
	cat $(HOLD_CELLS)/ff.txt $(HOLD_CELLS)/ss.txt

.PHONY: hold-cells-cts
hold-cells-cts:
	@mkdir -p $(BUILD)/hold_cells_cts
	STAGE_DB=$(abspath $(RESULTS))/4_cts.odb STAGE_DEF=$(abspath $(RESULTS))/4_cts.def $(PNR_EXE) -exit flow/backend/write_def.tcl \
	  > $(BUILD)/hold_cells_cts/def.log 2>&1
	$(MAKE) --no-print-directory hold-cells HOLD_CELLS=$(BUILD)/hold_cells_cts HOLD_CELLS_DEF=$(RESULTS)/4_cts.def HOLD_CELLS_SPEF=
