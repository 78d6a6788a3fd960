include = "signoff/fec_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fec_slice.v"
def = "build/flow/final/fec_slice.def"
gds = "build/flow/final/fec_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
modes = ["func"]
reason = "each reset pin is synchronized by its own reset synchronizer"
