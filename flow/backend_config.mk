include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# The tree is built without timing repair; the hook hangs the banks on it, reads the constraints
# again for the port budgets and then repairs.
export BANK_MASTER = fakeram_256x64
export BANK_CLOCK_PIN = clk
export BANK_CLOCK_TAP_LEVEL = 2
export CONSTRAINTS_SDC = $(FLOW_DIR)/flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaves are held to 16 sinks within 25 um: with 64 sinks or long leaf wires, clock gates and
# leaf buffers gave slews far over 60 ps at the registers.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(FLOW_DIR)/backend/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/backend/cts_repair.tcl

# CLOCK BRANCH BALANCE
# After the tree every branch head (clock gate, or leaf buffer of the free tree) is brought within
# 2 ps of the branch mean below which 95% of the registers lie, on the placement estimates: any
# branch by the threshold voltage of its own buffers, an early one also by a buffer in front of its
# head. A branch can be made earlier only by SLVT buffers, by about 20 ps for a branch three levels
# deep and 4 ps for one level, so the target lies near the latest branch. Each inserted buffer takes
# about 2.6 uW of clock power.
export CLOCK_BALANCE_PORT = clk_dec
export CLOCK_BALANCE_TARGET_PERCENT = 95
export CLOCK_BALANCE_TOLERANCE_PS = 2
export CLOCK_BALANCE_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
export CLOCK_BALANCE_FLAVOURS = L R SL
export CLOCK_BALANCE_ROUNDS = 4
export CLOCK_BALANCE_LEVEL = branch
export CLOCK_BALANCE_PARASITICS = placement
export CLOCK_BALANCE_REPORT_NAME = 4_clock_balance.rpt
export CLOCK_BALANCE_SETUP_FLOOR_PS = none

# The hold ECO balances the branches again on the extracted wires, by threshold voltage alone,
# which can make a branch earlier as well as later, so the target is the median register. No
# choice may take the worst setup slack at a branch's registers under 60 ps, or under its own, and
# the logic of register paths under 90 ps then takes SLVT cells of the same footprint.
export ECO_CLOCK_BALANCE_TARGET_PERCENT = 50
export ECO_CLOCK_BALANCE_SETUP_FLOOR_PS = 60
export ECO_SETUP_TARGET_PS = 90
export ECO_SETUP_PASSES = 5
export ECO_SETUP_PATHS = 200

# TIMING REPAIR
# In ps. Setup aims a little past zero for the wires to come. Hold repair after the tree and after
# global routing takes a margin just under zero and so mends only the ends that fail. After global
# routing a margin at or above zero also pads ends that already meet hold, up to a share of the
# area (1,436 delay cells in run R7), and after the tree the 2 ps margin of R7 to R9 put in 453
# delay cells on the placement estimates (R9). The hold ECO on the routed database gives the margin
# that sign-off needs, on the extracted wires. Repair swaps no thresholds, so that SLVT stays within
# 35% of the cells.
export SETUP_SLACK_MARGIN = 5
export CTS_HOLD_SLACK_MARGIN = -0.1
export HOLD_SLACK_MARGIN = -0.1
export SKIP_VT_SWAP = 1

# GLOBAL ROUTING
# The 512-bit buses between the centre column and the engines run on the horizontal layers, and
# with the platform's 25% on every layer M4 and M6 overflowed over the flip buffer while the
# vertical layers had room. At 12 entries one horizontal edge over the flip buffer still ended a
# track over with M2 held at 15% (run R2), while M2 carried the least of the three, and one M3 edge
# over the merge units with M3 at 20% (run R4), while M5 and M7 had room. Every horizontal layer
# now keeps 10%, and M3 15%. Adjustments as a share of each layer's tracks.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/backend/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/backend/global_route_check.tcl
export ROUTING_LAYER_ADJUSTMENTS = M2 0.1 M3 0.15 M4 0.1 M5 0.2 M6 0.1 M7 0.2

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/backend/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/backend/final_timing.tcl
