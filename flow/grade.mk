# RELEASE 1.6: THE 1.25 GHZ GRADE
# The same slice at clk_dec 800 ps, in the outline and with the pins of the 1.0625 GHz part: a full
# layout of release 1.5's function (the sources patched by ECO 1 and ECO 2) from the synthesis on,
# on release 1.1's floorplan, with spare cells by release 1.4's rules. The base part's targets run
# on the grade's build folders with the grade's constraints and flow configuration.
GRADE_PERIOD_PS := 800
GRADE_SDC_DIR := constraints/grade_1250
GRADE_BUILD ?= build/g1250
GRADE_RESULTS := $(GRADE_BUILD)/results/asap7/$(TOP)/base
GRADE_FINAL := $(GRADE_BUILD)/final
GRADE_SYNTH := $(GRADE_BUILD)/synth
GRADE_BACKEND_CONFIG := $(CURDIR)/flow/backend_config_1250.mk
# Synthesis takes the base part's 82 ps over the constraints' setup uncertainty (24 ps at 800 ps).
GRADE_SYNTH_SETUP_PS ?= 106
GRADE_SYNTH_EFFORT ?=

GRADE_CONFIG_VARS = SDC_DIR=$(GRADE_SDC_DIR) FLOW_CONFIG=flow/config_1250.mk BACKEND_CONFIG=$(GRADE_BACKEND_CONFIG) \
  FLOW_SETTINGS="flow/grade_1250.mk flow/grade/global_route.tcl"
# The hold ECO holds the insertion at the port registers to release 1.1's, whose reports at SS and
# FF make port-clocks writes on the base part's layout. A first trim ahead of the clock balance may
# widen the register spread by GRADE_INSERTION_SPREAD_FIRST_PS, which the balance evens out where it
# can, and a second one after it by GRADE_INSERTION_SPREAD_PS. With 10 ps for the first (run G8) the
# trim took six levels, and the balance could not take the late branches, SLVT already, back in.
GRADE_INSERTION_REFERENCE := $(PORT_CLOCKS)/ss.txt
GRADE_INSERTION_SPREAD_FIRST_PS ?= 2
GRADE_INSERTION_SPREAD_PS ?= 1
# clk_cfg holds no skew goal: its 83 registers may spread by 10 ps more in either pass.
GRADE_INSERTION_SPREAD_CFG_PS ?= 10
GRADE_LAYOUT_VARS = BUILD=$(GRADE_BUILD) $(GRADE_CONFIG_VARS) RTL_FILES="$(ECO2_RTL_FILES)" \
  ECO_INSERTION_REFERENCE=$(abspath $(GRADE_INSERTION_REFERENCE)) ECO_INSERTION_SPREAD_FIRST_PS=$(GRADE_INSERTION_SPREAD_FIRST_PS) ECO_INSERTION_SPREAD_PS=$(GRADE_INSERTION_SPREAD_PS) \
  ECO_INSERTION_SPREAD_CFG_PS=$(GRADE_INSERTION_SPREAD_CFG_PS) \
  ECO_HOOKS=flow/grade/insertion.tcl \
  SYNTH_DEC_SETUP_PS=$(GRADE_SYNTH_SETUP_PS) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) HANDOFF=$(GRADE_BUILD)/handoff CI_DIR=$(GRADE_BUILD)/ci
GRADE_LAYOUT_MAKE = $(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS)

# CONSTRAINTS
# The grade's constraints are written from the base part's by scripts/grade_sdc.py and committed;
# check-grade-sdc writes them again and compares.
.PHONY: grade-sdc check-grade-sdc
grade-sdc:
	python3 scripts/grade_sdc.py --period $(GRADE_PERIOD_PS) --out $(GRADE_SDC_DIR)

check-grade-sdc:
	python3 scripts/grade_sdc.py --period $(GRADE_PERIOD_PS) --out $(GRADE_SDC_DIR) --check

# LAYOUT
# Synthesis at 800 ps, placement, tree, routing, hold ECO and finish: the base part's targets in the
# grade's folder. Each stage is saved as the flow saves it, and a target redoes only what changed.
# grade-layout-TARGET runs any other base target there, such as hold-cells-cts or paths.
GRADE_STAGES := synth place cts global-route route eco finish
.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): $(ECO2_BUILD)/design.json
	@if [ $@ = grade-eco ] || [ $@ = grade-finish ]; then \
	  test -f $(GRADE_INSERTION_REFERENCE) || $(MAKE) --no-print-directory port-clocks; fi
	$(GRADE_LAYOUT_MAKE) $(patsubst grade-%,%,$@)

grade-layout-%: $(ECO2_BUILD)/design.json
	$(GRADE_LAYOUT_MAKE) $*

# SPARE CELLS
# Release 1.4's stage on the grade's finished layout, in a flow work folder of its own.
GRADE_SPARES_BUILD := build/g1250_spares
GRADE_SPARES_RESULTS := $(GRADE_SPARES_BUILD)/results/asap7/$(TOP)/base
GRADE_SPARES_FINAL := $(GRADE_SPARES_BUILD)/final
GRADE_SPARES_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GRADE_BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(GRADE_SPARES_BUILD) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) SDC_DIR=$(GRADE_SDC_DIR) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES=$(abspath $(GRADE_SYNTH))/$(TOP).v DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
  $(FLOW_TOOL_VARS) SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH))/$(TOP).v

$(GRADE_SPARES_RESULTS)/spares_start.odb: $(GRADE_FINAL)/$(TOP).def
	@mkdir -p $(GRADE_SPARES_RESULTS)
	cp $(GRADE_RESULTS)/6_final.odb $@
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_SPARES_RESULTS)/spares_start.sdc

$(GRADE_SPARES_RESULTS)/5_route.odb: $(GRADE_SPARES_RESULTS)/spares_start.odb $(addprefix flow/eco/,spares.tcl common.tcl) \
  flow/backend/eco_setup.tcl flow/backend/eco_hold_repair.tcl
	rm -f $(GRADE_SPARES_RESULTS)/6_*
	$(GRADE_SPARES_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/spares.tcl RUN_LOG_NAME_STEM=5_spares $(SPARES_STAGE_VARS) \
	  SPARE_BASE_NAME="the 1.25 GHz grade"
	test -f $@

$(GRADE_SPARES_FINAL)/$(TOP).def: $(GRADE_SPARES_RESULTS)/5_route.odb
	$(GRADE_SPARES_FLOW) do-finish do-gds
	@mkdir -p $(GRADE_SPARES_FINAL)
	cp $(GRADE_SPARES_RESULTS)/6_final.def $(GRADE_SPARES_FINAL)/$(TOP).def
	cp $(GRADE_SPARES_RESULTS)/6_final.gds $(GRADE_SPARES_FINAL)/$(TOP).gds
	cp $(GRADE_SPARES_RESULTS)/6_final.v $(GRADE_SPARES_FINAL)/$(TOP).v
	cp $(GRADE_SPARES_RESULTS)/6_final.sdc $(GRADE_SPARES_FINAL)/$(TOP).sdc
	PICTURE_DEF=$(abspath $(GRADE_SPARES_FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(GRADE_SPARES_FINAL))/$(TOP).png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/backend/routed_picture.tcl > $(GRADE_SPARES_FINAL)/picture.log 2>&1

# The grade's finish is a target of the sub-make; its final DEF is then up to date for the rules here.
.PHONY: grade-spares-route grade-spares-finish check-grade-spares
grade-spares-route: grade-finish
	$(MAKE) --no-print-directory $(GRADE_SPARES_RESULTS)/5_route.odb

grade-spares-finish: grade-spares-route
	$(MAKE) --no-print-directory $(GRADE_SPARES_FINAL)/$(TOP).def

check-grade-spares:
	python3 scripts/check_spares.py --def $(GRADE_SPARES_FINAL)/$(TOP).def --netlist $(GRADE_SPARES_FINAL)/$(TOP).v \
	  --list $(GRADE_SPARES_RESULTS)/spares.txt --platform $(PLATFORM_DIR) --reach $(SPARE_REACH_UM) --count $(SPARE_COUNT) \
	  --report $(GRADE_SPARES_BUILD)/check_spares.rpt

# VIEWS AND CHECKS
# The release's targets on the grade's spares folder, with the sources patched by both ECOs, against
# release 1.1's abstract and clock insertion: the top balances the twelve sites on release 1.1's
# insertion, so the grade keeps within 10 ps of it.
GRADE_PORT_CLOCKS_TOLERANCE_PS ?= 10
GRADE_HOLD_CELLS_LIMIT ?= 1000
GRADE_VARS = BUILD=$(GRADE_SPARES_BUILD) $(GRADE_CONFIG_VARS) HANDOFF=$(GRADE_SPARES_BUILD)/handoff CI_DIR=$(GRADE_SPARES_BUILD)/ci \
  FOUR_STATE_RTL_DIR=$(ECO2_SRC)/rtl BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(BENCH_FILES))" \
  RATE_DESIGN=$(ECO2_BUILD)/design.json RATE_BENCH_DIR=$(ECO2_SRC)/tb \
  LEF_REFERENCE=$(VIEWS)/$(TOP).lef PORT_CLOCKS_REFERENCE=$(PORT_CLOCKS) PORT_CLOCKS_TOLERANCE_PS=$(GRADE_PORT_CLOCKS_TOLERANCE_PS) \
  CELLS_SYNTH=$(GRADE_SYNTH)/$(TOP).v HOLD_CELLS_LIMIT=$(GRADE_HOLD_CELLS_LIMIT)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-views grade-signoff grade-signoff-run grade-paths grade-hold-cells

# The sign-off also judges the patched sources and the grade's synthesis.
grade-views: grade-spares-finish
	$(GRADE_MAKE) timing-models
	cp $(GRADE_SPARES_FINAL)/$(TOP).gds $(GRADE_SPARES_FINAL)/$(TOP).v $(GRADE_SPARES_BUILD)/views/
	cp $(GRADE_SPARES_RESULTS)/6_final.spef $(GRADE_SPARES_BUILD)/views/$(TOP).spef
	cp $(GRADE_SPARES_RESULTS)/spares.txt $(GRADE_SPARES_BUILD)/views/$(TOP)_spares.txt
	$(GRADE_MAKE) handoff-sdc scan-description check-tracks

GRADE_SIGNOFF_OUT ?= build/signoff/g1250
GRADE_CHECKS = $(OWN_CHECKS) check-grade-spares check-grade-sdc hold-cells

grade-signoff: grade-views
	@$(MAKE) --no-print-directory grade-signoff-run

grade-signoff-run:
	@status=0; \
	signoff run signoff/fec_slice_1250.toml --out $(GRADE_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(GRADE_CHECKS); do \
	  if $(GRADE_MAKE) $$check; then \
	    echo "PASS $$check (1.25 GHz grade)"; \
	  else \
	    echo "FAIL $$check (1.25 GHz grade)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The worst paths of each class and the hold delay cells of the grade's final layout.
grade-paths:
	$(GRADE_MAKE) paths PATHS=$(GRADE_SPARES_BUILD)/paths PATHS_SIGNOFF=$(GRADE_SIGNOFF_OUT)

grade-hold-cells:
	$(GRADE_MAKE) hold-cells

# The sustained run's power by kind of cell and flavour, against release 1.5's, from the tables of
# instance power of the two sign-off runs (make signoff writes both).
.PHONY: grade-power-split
grade-power-split:
	python3 scripts/power_split.py --reference $(ECO2_SIGNOFF_OUT)/power/instances.tsv --reference-name "release 1.5" \
	  --layout $(GRADE_SIGNOFF_OUT)/power/instances.tsv --layout-name "1.25 GHz grade" --out $(GRADE_SPARES_BUILD)/power_split.txt
