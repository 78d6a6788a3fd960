# DESIGN
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
export FLOW_DIR
export DESIGN_NAME = fec_slice
export DESIGN_NICKNAME = fec_slice
export PLATFORM = asap7
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# LIBRARIES
# LVT first, so flops, clock buffers, taps and fill are LVT. Slow and fast corners for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# FLOORPLAN
# Core = (synthesized cell area with scan flops + 8 x 702.24 um2) / 0.50, width = 1.3 x height.
# Synthesis at 12 flip-buffer entries gives 7,084 um2 of cells, and the swap of its 7,092 flops
# to scan flops adds 517 um2, so the core is 26,438 um2: 185.328 x 142.56 um on the site grid,
# held until the outline is fixed at RTL freeze. Margins are 2.16 um (8 rows) on every side.
export DIE_AREA ?= 0 0 189.648 146.88
export CORE_AREA ?= 2.16 2.16 187.488 144.72

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Bank pairs: the shared pin channel of a pair (14 um of rows inside the keep-outs), the gap
# between the backs of two pairs, and the keep-out around every bank, where rows are cut away.
export BANK_CHANNEL_UM = 16.20
export BANK_PAIR_GAP_UM = 2.16
export BANK_HALO_UM = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/columns.tcl

# TAPS AND SUPPLY GRID
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Every third M7 track belongs to the top: x = 0.016 + 0.192 n um from the block origin.
export RESERVED_M7_OFFSET_UM = 0.016
export RESERVED_M7_PITCH_UM = 0.192

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_checks.tcl

# SCAN
# 15 chains on clk_dec, balanced within one flop, and chain 15 on clk_cfg.
export SCAN_CHAINS_DEC = 15
export SCAN_CHAIN_CFG = 15
