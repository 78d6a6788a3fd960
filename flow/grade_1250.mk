# THE 1.25 GHZ GRADE
# Settings of the grade with clk_dec at 800 ps, over the base part's (flow/config.mk and
# flow/backend_config.mk). Outline, pins, banks, grid, reserved tracks and scan are the base part's.

# TIMING REPAIR
# Repair may swap a cell for a faster threshold voltage of the same footprint, on top of sizing and
# buffering. Without it (run G1) the repair after the tree left the placement estimates at -71.3 ps
# and the one after global routing at -48.1 ps (TNS -3,466 ps), with 3.2% SLVT; with it (run G2),
# -6.9 ps and then +5.4 ps (TNS 0), with 7.4% SLVT after the tree. The setup swap of the hold ECO
# and the SLVT bound of 35% stay as in the base part.
export SKIP_VT_SWAP = 0

# The setup repair after the tree may not take the delay cells as buffers; the hold repair keeps
# them. In run G11 it had put 289 of them in as buffers of its own (15 in the base part's run R12),
# 251 of which were left at the end and counted among the 1,081 delay cells over the limit of 1,000.
export SETUP_REPAIR_DONT_USE = HB*

# PORT BUFFERS
# The hook after global routing checks the overflow as in the base part and buffers each input port
# whose net reaches a cell that is not a buffer or a delay cell (rst_cfg_n in run G2; scan_in[15]
# and four line inputs on inverters in run G11), after the
# last repair. Keeping the port buffers from placement on instead (run G3) moved the clock tree's
# insertion up by 30 ps.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grade/global_route.tcl
export GRADE_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# CLOCK INSERTION
# The hold ECO trims the trunk of each clock's tree by threshold voltage, so that the mean insertion
# at the port registers stays near release 1.1's (ECO_INSERTION_REFERENCE, from make).
export ECO_INSERTION_TCL = $(FLOW_DIR)/grade/insertion.tcl
