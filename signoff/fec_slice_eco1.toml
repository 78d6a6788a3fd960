include = "signoff/fec_slice.limits.toml"
design = "build/eco1/design.json"
patience = 3

# The ECO's build folder; make eco-sources writes the patched sources and their design description.
[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/fec_slice.v"
def = "$eco/final/fec_slice.def"
gds = "$eco/final/fec_slice.gds"

# DECKS
# The enclosure of every via cut on each of its sides, over the whole layout, as the design rule
# manual gives it; the drc check's own deck reads only some windows of the die.
[decks]
own = ["signoff/via_enclosure.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
[power]
workload = "+test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_dec_n", "rst_cfg_n"]
reason = "each reset pin is synchronized by its own reset synchronizer, which asserts at once and releases after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req", "u_reg_file.ans", "u_reg_file.busy_level", "u_reg_file.fail_level", "u_reg_file.ready_reg"]
gated_by = ["u_reset_dec.rst"]
reason = "handshake levels of the register port and the status levels, each through a two-flop synchronizer; the ready level is cleared at once by the decoder reset so that no request is forwarded while that domain is in reset"

[[crossing]]
scheme = "reset"
from = ["u_reset_dec.rst"]
reason = "the decoder domain's synchronized reset clears the ready level ahead of its synchronizer into the register clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.req_write", "u_reg_bridge.req_addr", "u_reg_bridge.req_wdata"]
to = ["u_reg_file.command_write", "u_reg_file.command_addr", "u_reg_file.command_wdata"]
reason = "request fields are held stable while the request level is high and are taken under a clock gate enabled by the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ans_rdata"]
to = ["u_reg_bridge.cfg_rdata"]
reason = "read data is held stable while the answer level is high and is taken under a clock gate enabled by the synchronized answer level"

# OUTLINE
# Fixed at RTL freeze: die 0 0 189.648 146.88 um, core 2.16 2.16 187.488 144.72 um.
[[goal]]
figure = "die_width_um"
min = 189.647
max = 189.649

[[goal]]
figure = "die_height_um"
min = 146.879
max = 146.881

[[goal]]
figure = "core_width_um"
min = 185.327
max = 185.329

[[goal]]
figure = "core_height_um"
min = 142.559
max = 142.561

# FROZEN
# The ECO starts from the routed layout of release 1.1, which make builds from the released RTL.
# No exception is needed: no cell of the release moves, goes or changes its cell.
[frozen]
start = "build/flow/final/fec_slice.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the placed and routed release: the top has placed its abstract"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_func_SS_ns"  # release 1.0's figure; release 1.1 gave 0.1004 (R12)
min = 0.074

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "clock_skew_ns"           # release 1.1's clk_dec skew (R12)
max = 0.033023

[[goal]]
figure = "bench_cycles_per_block"  # release 1.1's sustained rate in steady state at 12 entries (B5)
min = 1404
max = 1404

[[goal]]
figure = "ir_drop_pct"             # release 1.1's 1.26% as given (R24: 1.2609)
max = 1.265

[[goal]]
figure = "power_mw"                # recorded against release 1.1's 76.93 mW (R24)
