include = "signoff/fec_slice_1250.limits.toml"
design = "build/eco2/design.json"
patience = 3

# The 1.25 GHz grade: release 1.5's function (make eco2-sources writes the sources patched by ECO 1
# and ECO 2 and their design description) in a layout of its own at clk_dec 800 ps, from its own
# synthesis of those sources, which is the reference of the equivalence check. Its final layout is
# the one with the spare cells.
[vars]
grade = "build/g1250"
spares = "build/g1250_spares"

[files]
synth = "$grade/synth/fec_slice.v"
def = "$spares/final/fec_slice.def"
gds = "$spares/final/fec_slice.gds"

# DECKS
# The enclosure of every via cut on each of its sides, over the whole layout, as the design rule
# manual gives it; the drc check's own deck reads only some windows of the die.
[decks]
own = ["signoff/via_enclosure.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250/shift.sdc"]

# POWER
[power]
workload = "+test=workload +period_ns=0.8"         # the bench runs clk_dec at the grade's period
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
# The grade is placed in the sites of the 1.0625 GHz part without a change at the top: its pins and
# outline are release 1.1's, whose layout make builds from the released RTL.
[frozen]
start = "build/flow/final/fec_slice.def"
keep = ["pins", "pin_order", "outline"]
reason = "a drop-in grade of the 1.0625 GHz part: the same outline and pins as release 1.1, in a layout of its own"

# TARGETS OF THE GRADE
# Each bound names the rule of the grade's requirements that gives it.
[[goal]]
figure = "setup_slack_func_SS_ns"  # at least +10 ps, room for a later metal change
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns" # shift setup met
min = 0

[[goal]]
figure = "hold_slack_func_FF_ns"   # at least +5 ps in both modes
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"  # at least +5 ps in both modes
min = 0.005

[[goal]]
figure = "clock_skew_ns"           # clk_dec skew not above 33.0 ps
max = 0.033

[[goal]]
figure = "bench_cycles_per_block"  # release 1.1's sustained rate in steady state at 12 entries (B5)
min = 1404
max = 1404

[[goal]]
figure = "ir_drop_pct"             # static drop within 2%
max = 2

[[goal]]
figure = "power_mw"                # release 1.5's 74.2 mW over the whole sustained run (L6) with all but the banks' 32 mW scaled by 941/800 (81.7 mW), and 10% for faster cells
max = 90


# FAULTS
# The grade's own checks on a bad input that tests/faults/plant.py plants in the copy.
[[fault]]
name = "grade_sdc_exception"
build = "python3 tests/faults/plant.py grade_sdc"
command = "make --no-print-directory check-grade-sdc"
says = "FAIL constraints/grade_1250/func.sdc differs from what the generator writes"
needs = ["constraints/grade_1250/func.sdc", "constraints/func.sdc"]

[[fault]]
name = "hold_cells_over_limit"
build = "python3 tests/faults/plant.py hold"
command = "make --no-print-directory grade-hold-cells"
says = "over the limit of 1000"                # the session's FAIL line; its PASS line says "within the limit"
needs = ["build/g1250_spares/final/fec_slice.def", "build/g1250_spares/results/asap7/fec_slice/base/6_final.spef"]
