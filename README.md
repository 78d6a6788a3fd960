# fec_slice

`fec_slice` is one slice of the outer FEC of a coherent DSP: an iterative hard-decision decoder of
256 x 256-bit product-code blocks whose rows and columns are extended BCH(256,239) words with
t = 2. It runs four iterations of a row sweep and a column sweep on each block and takes in and
gives out one block every 2,048 cycles of `clk_dec` (1.0625 GHz). It is hardened in ASAP7 as one
flat macro with eight 256 x 64 SRAM banks, eight BCH engines and a flip buffer of pending
corrections between them.

![Routed layout, run R5](runs/fec_slice_routed.png)

`make signoff` from an empty build folder gives **SIGNOFF PASS** (run R6 on commit fd8926c, which
repeats run R5 of b1f4361), with the reserved M7 tracks untouched, and the project's own checks pass.
The paths through the SRAM banks rest on the kit's typical-only view of the SRAM, so their slack is
an estimate.

The RTL is frozen at commit 0fcbd87, with the outline of the 50% starting utilization and the 1.3:1
aspect: die 189.648 x 146.88 um, core 185.328 x 142.56 um at (2.16, 2.16). The sign-off holds the
outline as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
|---|---|---|---|
| clock `clk_dec` | 941 ps, setup met in every mode | func +58.7 ps, shift +2,707 ps at SS after routing | R5 |
| hold | met at the fast corner | +4.2 ps at FF in both modes | R5 |
| block rate, sustained run | at most 2,048 cycles per block | 1,361 | R5 |
| block rate, about 1,012 write-backs a block | at most 2,048 at 12 to 24 entries | 1,883 at 12, 1,758 at 16, 1,646 at 24 | R5 |
| block rate, sink at half rate | at most 2,048 | 2,048 sustained and under write-back stress | R5 |
| flip-buffer peak, sustained run | recorded | 12 of 12 | R5 |
| one-bank and bank-burst patterns | stated limits, held by the bench | 2,749 and 2,420 cycles per block | R5 |
| placed cells | about 50,000 | 48,671 synthesized, 55,709 after the tree, repair and ECO | R5 |
| bank macro area | 5,617 to 5,619 um2 | 5,617.92 | R5 |
| starting utilization | 50% | 50.2% of synthesized cells with scan flops and banks, 53.2% routed | R4, R5 |
| aspect ratio | 1.3 : 1 | core 185.328 x 142.56 um (1.300) | R5 |
| SLVT share | at most 35% of cells | 2.5% | R5 |
| clock gating | every group of 8 or more registers with one enable gated | no ungated group; 94.4% of registers behind 170 gates | R5 |
| reserved M7 tracks | free of any shape | none on any of 988 tracks in DEF, GDS and LEF | R5 |
| scan | 16 chains, 15 on `clk_dec` within one flop | 476 to 477 flops and 81 on `clk_cfg`, in order by clock leaf; shift simulation passes | R5 |
| posting of a band's flips | within 16 cycles of its last read | RTL assertion; longest seen 13 cycles without contention | B1 |
| coverage | 90% of lines and branches | 99.8% and 99.6% | R5 |
| bench against mutants | 26 of 30 caught (all modules), 14 of 20 (control) | 29 of 30, 18 of 20 | bench of 12e16e7 (record R5) |
| equivalence | proved | final netlist equal to the synthesized one with `scan_en` at 0; against the RTL 22,256 of 22,386 compare points proved, 130 engine syndrome bits by 20,000 random cycles only; placed netlist proved equal to the RTL in CI | R5, CI |
| static IR drop | at most 2% per rail | 1.26% | R5 |
| power, sustained run | recorded, 4 mW per SRAM | 73.5 mW | R5 |
| DRC, LVS, routing | clean | no violation; the DRC deck ran on 57 of the die's 285 windows, the command's sample, and 28,658 markers in 11 rules that stock blocks also break are not judged; LVS traces metal to the cells' pins, since the kit has no LVS deck | R5 |

Runs are recorded in *Runs* and its records under `runs/`. The design is specified in *fec_slice
specification*, its ports and registers in *fec_slice interface*, and the review of the
architecture in *fec_slice design review*, all under `doc/`.

## Known limits

- Write-backs packed into one bank slow the block down. A block with more than 372 write-backs in the
  tiles of one bank, or a sweep that corrects much more than 48 tiles of one bank, takes longer than
  2,048 cycles: the one-bank pattern 2,749 and the bank-burst pattern 2,420. Each write-back reads and
  writes its single-port bank, so no schedule within the required banks and buffer sizes serves such
  patterns at the block rate. The output is bit-exact in every case.
- Three mutants survive the bench. Two change no signal that is ever read while they differ, and the
  third can only move a drain start by one cycle, which the interface leaves free (record R5).

## Test

```
make ci
```

runs the model's tests, the unit benches and proof, the sign-off checks of the RTL and bench
(`signoff run signoff/fec_slice.toml --only lock,design,bench,mutants,coverage`), the flow through
placement with its floorplan check, the equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF and a four-state simulation. It ends with a line `N passed, M failed`
and took 419 s on a clean checkout of commit 591f3da.

## Sign-off and hand-off

```
make signoff
make views
```

`make signoff` synthesizes, places, builds the clock tree, routes, runs the hold ECO on the routed
database, writes the GDS and the hand-off views, runs `signoff run signoff/fec_slice.toml`, and then
the project's own checks of what the command does not measure: the scan shift simulation through
every chain, the cell check (SLVT share, clock gating, utilization), the clock insertion at the line
port registers, the four-state simulation and the block rate at 16 and 24 entries. It fails if any of
them fails. `make views` alone writes the GDS, the LEF with the reserved tracks open, the
scan-inserted netlist, SS and FF Liberty (each corner in its own session, from an SDC without driving
cells), SPEF and the SDC of both modes to `build/flow/views/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
*Tools* under `tools/` (synthesis, place and route, simulation and equivalence), OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Yosys, SymbiYosys and Python 3 with NumPy and pytest. `.ci/run` installs the Python
packages.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench and the simulation models of the SRAM and clock-gate cells |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, model tests, unit benches, formal proof, faults for the cell check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts (floorplan, pins, banks, taps, grid, scan, clock tree, routing, hold ECO, views) |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and the layout picture |
