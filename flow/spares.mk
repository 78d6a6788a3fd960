# RELEASE 1.4: SPARE CELLS
# Spare cells in clusters over the routed layout of ECO 1, placed in free sites and tied off, so
# that a later change of function can be made in the metal layers. The layout change is a script on
# ECO 1's final database, in a flow work folder of its own; the function is ECO 1's.
SPARES_BUILD := build/spares
SPARES_RESULTS := $(SPARES_BUILD)/results/asap7/$(TOP)/base
SPARES_FINAL := $(SPARES_BUILD)/final
SPARE_PLAN_UM ?= 20
SPARE_MERGE_UM ?= 10
SPARE_CLOCK_SINKS ?= 3
SPARE_CLOCK_MARGIN_PS ?= 8
SPARE_CLOCK_DIRECT_UM ?= 12
SPARE_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L
SPARE_CLOCK_WIRE_PS_PER_UM ?= 0.3
SPARE_CLOCK_REACH_UM ?= 35
SPARE_CLOCK_STAGES ?= 3
SPARE_CLOCK_TRIM_PS ?= 4
SPARE_LINK_PENALTY_UM ?= 40
SPARE_CLOCK_TAP_CLOCKS ?= clk_cfg
SPARE_CLOCK_TAP_BUFFER ?= BUFx2_ASAP7_75t_L
# The stage's settings, which a speed grade's spares stage takes too.
SPARES_STAGE_VARS = SPARE_PLAN_UM=$(SPARE_PLAN_UM) SPARE_MERGE_UM=$(SPARE_MERGE_UM) \
  SPARE_CLOCK_SINKS=$(SPARE_CLOCK_SINKS) SPARE_CLOCK_MARGIN_PS=$(SPARE_CLOCK_MARGIN_PS) \
  SPARE_CLOCK_DIRECT_UM=$(SPARE_CLOCK_DIRECT_UM) SPARE_CLOCK_BUFFER=$(SPARE_CLOCK_BUFFER) SPARE_CLOCK_WIRE_PS_PER_UM=$(SPARE_CLOCK_WIRE_PS_PER_UM) \
  SPARE_CLOCK_REACH_UM=$(SPARE_CLOCK_REACH_UM) SPARE_CLOCK_STAGES=$(SPARE_CLOCK_STAGES) SPARE_CLOCK_TRIM_PS=$(SPARE_CLOCK_TRIM_PS) \
  SPARE_LINK_PENALTY_UM=$(SPARE_LINK_PENALTY_UM) SPARE_CLOCK_TAP_CLOCKS="$(SPARE_CLOCK_TAP_CLOCKS)" \
  SPARE_CLOCK_TAP_BUFFER=$(SPARE_CLOCK_TAP_BUFFER) \
  ECO_SCAN_BUFFER_UM=$(ECO_SCAN_BUFFER_UM) ECO_SCAN_BUFFER_CELL=$(ECO_SCAN_BUFFER_CELL) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)"
SPARES_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(SPARES_BUILD) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES=$(abspath $(ECO_SYNTH))/$(TOP).v DONT_USE_CELLS="$(BACKEND_DONT_USE)" $(FLOW_TOOL_VARS)

$(SPARES_RESULTS)/spares_start.odb: $(ECO_FINAL)/$(TOP).def
	@mkdir -p $(SPARES_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $@
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/spares_start.sdc

$(SPARES_RESULTS)/5_route.odb: $(SPARES_RESULTS)/spares_start.odb $(addprefix flow/eco/,spares.tcl common.tcl) \
  flow/backend/eco_setup.tcl flow/backend/eco_hold_repair.tcl
	rm -f $(SPARES_RESULTS)/6_*
	$(SPARES_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/spares.tcl RUN_LOG_NAME_STEM=5_spares $(SPARES_STAGE_VARS)
	test -f $@

.PHONY: spares-route spares-finish spares-views spares-signoff spares-signoff-run check-spares spares-paths spares-power spares-picture
spares-route: $(SPARES_RESULTS)/5_route.odb

spares-finish: $(SPARES_FINAL)/$(TOP).def

$(SPARES_FINAL)/$(TOP).def: $(SPARES_RESULTS)/5_route.odb
	$(SPARES_FLOW) do-finish do-gds
	@mkdir -p $(SPARES_FINAL)
	cp $(SPARES_RESULTS)/6_final.def $(SPARES_FINAL)/$(TOP).def
	cp $(SPARES_RESULTS)/6_final.gds $(SPARES_FINAL)/$(TOP).gds
	cp $(SPARES_RESULTS)/6_final.v $(SPARES_FINAL)/$(TOP).v
	cp $(SPARES_RESULTS)/6_final.sdc $(SPARES_FINAL)/$(TOP).sdc
	PICTURE_DEF=$(abspath $(SPARES_FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(SPARES_FINAL))/$(TOP).png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/backend/routed_picture.tcl > $(SPARES_FINAL)/picture.log 2>&1

# THE SPARES' OWN CHECK
# Every spare input on a tie cell, no load on a spare output, every placed cell within reach of a
# cluster, and the layout's spares equal to the list that the stage wrote.
SPARE_REACH_UM ?= 25
SPARE_COUNT ?= 500 1000

check-spares:
	python3 scripts/check_spares.py --def $(SPARES_FINAL)/$(TOP).def --netlist $(SPARES_FINAL)/$(TOP).v \
	  --list $(SPARES_RESULTS)/spares.txt --platform $(PLATFORM_DIR) --reach $(SPARE_REACH_UM) --count $(SPARE_COUNT) \
	  --report $(SPARES_BUILD)/check_spares.rpt

# VIEWS AND CHECKS
# The release's targets on the spares' build folder, with ECO 1's patched sources, against release
# 1.1's abstract and clock insertion. The views carry the spare list.
SPARES_VARS = BUILD=$(SPARES_BUILD) HANDOFF=$(SPARES_BUILD)/handoff CI_DIR=$(SPARES_BUILD)/ci \
  FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
  RATE_DESIGN=$(ECO_BUILD)/design.json RATE_BENCH_DIR=$(ECO_SRC)/tb \
  LEF_REFERENCE=$(VIEWS)/$(TOP).lef PORT_CLOCKS_REFERENCE=$(PORT_CLOCKS) CELLS_SYNTH=$(ECO_SYNTH)/$(TOP).v
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_VARS)

spares-views: spares-finish
	$(SPARES_MAKE) timing-models
	cp $(SPARES_FINAL)/$(TOP).gds $(SPARES_FINAL)/$(TOP).v $(SPARES_BUILD)/views/
	cp $(SPARES_RESULTS)/6_final.spef $(SPARES_BUILD)/views/$(TOP).spef
	cp $(SPARES_RESULTS)/spares.txt $(SPARES_BUILD)/views/$(TOP)_spares.txt
	$(SPARES_MAKE) handoff-sdc scan-description check-tracks

SPARES_SIGNOFF_OUT ?= build/signoff/spares

spares-signoff: spares-views
	@$(MAKE) --no-print-directory spares-signoff-run

spares-signoff-run:
	@status=0; \
	signoff run signoff/fec_slice_spares.toml --out $(SPARES_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) check-spares; do \
	  if $(SPARES_MAKE) $$check; then \
	    echo "PASS $$check (spares)"; \
	  else \
	    echo "FAIL $$check (spares)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The worst paths of each class on the spares' layout, and the worst through the stage's cells.
SPARES_NEW_CELLS = spare_* scan_spares_*

spares-paths:
	$(SPARES_MAKE) paths PATHS=$(SPARES_BUILD)/paths PATHS_SIGNOFF=$(SPARES_SIGNOFF_OUT) PATHS_THROUGH="$(SPARES_NEW_CELLS)"

# Power of the spares and of the stage's other cells in the sustained run, from the sign-off's
# table by instance.
spares-power:
	python3 scripts/spare_power.py --instances $(SPARES_SIGNOFF_OUT)/power/instances.tsv --list $(SPARES_RESULTS)/spares.txt \
	  --start $(ECO_FINAL)/$(TOP).def --final $(SPARES_FINAL)/$(TOP).def

# A picture of the clusters: the outline, the banks and the stage's cells alone.
spares-picture: $(SPARES_FINAL)/$(TOP).def
	python3 scripts/spares_def.py --def $< --out $(SPARES_BUILD)/spares_only.def
	PICTURE_DEF=$(abspath $(SPARES_BUILD))/spares_only.def PICTURE_PNG=$(abspath $(SPARES_BUILD))/spares.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/eco/spares_picture.tcl \
	  > $(SPARES_BUILD)/spares_picture.log 2>&1
