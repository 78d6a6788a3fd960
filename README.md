# fec_slice

`fec_slice` is one slice of the outer FEC of a coherent DSP: an iterative hard-decision decoder of
256 x 256-bit product-code blocks whose rows and columns are extended BCH(256,239) words with
t = 2. It runs four iterations of a row sweep and a column sweep on each block and takes in and
gives out one block every 2,048 cycles of `clk_dec` (1.0625 GHz). It is hardened in ASAP7 as one
flat macro with eight 256 x 64 SRAM banks, eight BCH engines and a flip buffer of pending
corrections between them.

![Routed layout, run R2](runs/fec_slice_routed.png)

The design is **not signed off**. `make signoff` builds the routed GDS and runs the sign-off
command. Its last whole run (R2) failed on one item, hold in the shift mode at the fast corner by
1.8 ps on two scan inputs, and the open items are listed in `signoff/pending`.

## Targets

| target | required | measured | run |
|---|---|---|---|
| clock `clk_dec` | 941 ps, setup met in every mode | met in func and shift at SS, TT, FF after routing; flow's worst slack +83.4 ps | R2 |
| placed timing goal before the tree | WNS no worse than -47 ps | 0 ps | P3 |
| block rate, sustained run | at most 2,048 cycles per block | 1,361 | B2 |
| block rate, 1,012 write-backs a block | at most 2,048 at 12 to 24 entries | 1,883 at 12, 1,758 at 16, 1,646 at 24 | B2 |
| flip-buffer peak, sustained run | recorded | 12 of 12 | B2 |
| one-bank write-back pattern | stated limit | 2,749 cycles per block | B2 |
| placed cells | about 50,000 | 51,230 placed, 57,004 after the tree and repair (12 entries) | P3, R2 |
| bank macro area | 5,617 to 5,619 um2 | 5,617.92 | P3 |
| starting utilization | 50% | 51.5% placed | P3 |
| aspect ratio | 1.3 : 1 | core 185.328 x 142.56 um (1.300) | P3 |
| SLVT share | at most 35% of cells | 3.0% | P3 |
| reserved M7 tracks | free of any shape | no shape on any reserved track in the routed DEF and GDS | R2 |
| posting of a band's flips | within 16 cycles of its last read | RTL assertion; longest seen 13 cycles without contention | B1 |
| bench against mutants | 26 of 30 caught (all modules), 14 of 20 (control) | 28 of 30, 17 of 20 | B2 |
| equivalence, placed netlist and RTL | proved | proved (exit 0) | CI of 13d3173 |
| hold at the fast corner | met | func met; shift -1.8 ps on 2 scan-input endpoints (miss) | R2 |
| static IR drop | at most 2% per rail | passed in sign-off | R2 |
| DRC, LVS, antennas | clean | DRC, LVS and routing clean | R2 |

Runs are recorded in *Runs* and its records under `runs/`. The design is specified in *fec_slice
specification*, its ports and registers in *fec_slice interface*, and the review of the
architecture in *fec_slice design review*, all under `doc/`.

## Test

```
make ci
```

runs the model's tests, the unit benches and proof, the sign-off checks of the RTL and bench
(`signoff run signoff/fec_slice.toml --only lock,design,bench,mutants`), the flow through
placement with its floorplan check, the equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF and a four-state simulation. It ends with a line `N passed, M failed`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
*Tools* under `tools/` (synthesis, place and route, simulation and equivalence), OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys, SymbiYosys and Python 3 with NumPy and
pytest. `.ci/run` installs the Python packages.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench and the simulation models of the SRAM and clock-gate cells |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, model tests, unit benches, formal proof |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts (floorplan, pins, banks, taps, grid, scan) |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and the layout picture |
