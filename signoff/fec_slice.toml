include = "signoff/fec_slice.limits.toml"
design = "design.json"
patience = 3

# The build folder of the layout; a trial layout is judged with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fec_slice.v"
def = "$flow/final/fec_slice.def"
gds = "$flow/final/fec_slice.gds"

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
# The sustained run at the full sink rate gives the activity, over its steady state.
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

# FAULTS
# Each own check of the layout on a bad input that tests/faults/plant.py plants in the copy.
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/plant.py slvt"
command = "make --no-print-directory check-cells"
says = "FAIL slvt_share"
needs = ["build/flow/final/fec_slice.def", "build/flow/final/fec_slice.v", "build/flow/synth/fec_slice.v"]

[[fault]]
name = "ungated_registers"
build = "python3 tests/faults/plant.py gate"
command = "make --no-print-directory check-cells"
says = "32 flops behind no clock gate"
needs = ["build/flow/final/fec_slice.def", "build/flow/final/fec_slice.v", "build/flow/synth/fec_slice.v"]

[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/plant.py scan --chain 5"
command = "make --no-print-directory scan-shift"
says = "scan shift: FAIL, chains 5 fail"
needs = ["build/flow/final/fec_slice.v", "build/flow/results/asap7/fec_slice/base/scan_chains.txt"]

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/plant.py track"
command = "make --no-print-directory check-tracks"
says = "FAIL def:"
needs = ["build/flow/final/fec_slice.def", "build/flow/final/fec_slice.gds", "build/flow/views/fec_slice.lef"]

[[fault]]
name = "pin_off_its_edge"
build = "python3 tests/faults/plant.py floorplan"
command = "make --no-print-directory check-floorplan"
says = "line_in_valid not on the west edge"
needs = ["build/flow/results/asap7/fec_slice/base/3_place.def", "build/flow/results/asap7/fec_slice/base/1_2_yosys.v"]

[[fault]]
name = "pin_off_its_layer"
build = "python3 tests/faults/plant.py lef"
command = "make --no-print-directory check-lef"
says = "line_out_data[5] on ['M5'], not M4"
needs = ["build/flow/views/fec_slice.lef", "build/flow/final/fec_slice.def", "build/flow/final/fec_slice.gds"]

[[fault]]
name = "scan_description_broken_chain"
build = "python3 tests/faults/plant.py scan --chain 5"
command = "make --no-print-directory scan-description"
says = "no description written"
needs = ["build/flow/final/fec_slice.v", "build/flow/final/fec_slice.def", "build/flow/results/asap7/fec_slice/base/scan_chains.txt"]

[[fault]]
name = "shift_model_arc_moved"
build = "python3 tests/faults/plant.py model"
command = "make --no-print-directory check-models"
says = "tolerance 2.0 ps: 1 failed (shift SS setup scan_in[15])"
needs = ["build/flow/views/fec_slice_func_ss.lib", "build/flow/views/fec_slice_func_ff.lib", "build/flow/views/fec_slice_shift_ss.lib", "build/flow/views/fec_slice_shift_ff.lib", "build/flow/views/fec_slice_func.sdc", "build/flow/views/fec_slice_shift.sdc", "build/flow/final/fec_slice.v", "build/flow/results/asap7/fec_slice/base/6_final.spef"]
