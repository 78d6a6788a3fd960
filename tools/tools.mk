# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_RUN = SYNTH_TOP=$(TOP) SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(SDC_DIR)/func.sdc) SYNTH_DEC_SETUP_PS=$(SYNTH_DEC_SETUP_PS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# PLACE AND ROUTE
# The stock flow runs its OpenROAD steps on the place-and-route tool, which takes the same
# commands, and takes the netlist as it stands.
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/$(TOP).v

# PICTURES
# The place-and-route tool draws none; OpenROAD's viewer does, from the DEF.
VIEWER_EXE := $(shell command -v openroad)

# FOUR-STATE SIMULATION
# Called with a file list, the top, a seed and plusargs.
FOUR_STATE_SIM := tools/four_state_sim.sh

# EQUIVALENCE
# Called with the placed database, the synthesis stages, a real working folder, the top and the RTL.
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 900
EQUIV_RUN = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

# SCAN SHIFT SIMULATION
# Called with a file list, a list of cell libraries, the top and a seed.
SCAN_SHIFT_SIM := tools/scan_sim.sh

# HOLD ECO
# The place-and-route tool's own repair options: placed cells stay where they are, and only ends
# that miss the margin get delay cells (without the second, ends that meet it were padded too).
ECO_REPAIR_OPTIONS := -skip_cell_moves -hold_missed_only

# LAYER RANGE OF A NET
# The place-and-route tool's own command that holds a net to a range of layers, for the metal-only
# ECO's touched nets.
NET_LAYERS_HOOK := $(CURDIR)/tools/net_layers.tcl
