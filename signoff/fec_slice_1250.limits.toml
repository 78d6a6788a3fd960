# fec_slice, 1.25 GHz grade: the same slice, outline and pins as the 1.0625 GHz part, with clk_dec at
# 800 ps and the line ports' budgets in the same share of the period (40% ahead of an input, 45%
# behind an output)
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the top's power
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0      # per SRAM, for analysis

# CLOCKS
[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.024]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.320]            # 40% of the 800 ps period
output_ns = [0.0, 0.360]           # 45% of the 800 ps period
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 1.8]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_cycles_per_block"  # FIGURE cycles_per_block from the sustained run
max = 2048

[[goal]]
figure = "macro_area_um2"          # eight fakeram_256x64 banks
min = 5617
max = 5619

[[goal]]
figure = "bench_flip_peak"         # FIGURE flip_peak from the sustained run, recorded

[[goal]]
figure = "die_area_um2"            # the outline of the 1.0625 GHz part: die 189.648 x 146.88 um
min = 27855.4
max = 27855.6
