# fec_slice

`fec_slice` is one slice of the outer FEC of a coherent DSP: an iterative hard-decision decoder of
256 x 256-bit product-code blocks whose rows and columns are extended BCH(256,239) words with
t = 2. It runs four iterations of a row sweep and a column sweep on each block and takes in and
gives out one block every 2,048 cycles of `clk_dec` (1.0625 GHz). It is hardened in ASAP7 as one
flat macro with eight 256 x 64 SRAM banks, eight BCH engines and a flip buffer of pending
corrections between them.

![Routed layout, run R12](runs/fec_slice_routed.png)

`make signoff` from an empty build folder gives **SIGNOFF PASS** (run R12 on commit 7da3ffc, run R13
with the release bars on the release 1.1 commit 9c3be6e, and run R14 on the release 1.2 commit), with
the reserved M7 tracks untouched, and the project's own checks pass. From release 1.3 it also applies
ECO 1, which adds the BLOCKS register to the routed layout, and signs that layout off with its own
configuration (run E6, and run R15 with the release bars). From release 1.4 it also places 777
spare cells on ECO 1's layout, so that the next change of function can be made in metal, and signs
that layout off with a third configuration (run C11, and run R17 with the release bars). From
release 1.5 it also makes ECO 2, the STATUS [2] bit, in the metal and via layers of that layout from
its spare cells, and signs it off with a fourth configuration (run L6, and run R19 with the release
bars). From release 1.6 it also builds and signs off a 1.25 GHz grade of the slice, `clk_dec` at
800 ps in the same outline with the same pins, a full layout of release 1.5's function (run G13,
and run R23 with the release bars, which signed off all five layouts on the release 1.6 commit
00988c8; see Release 1.6). Release 1.7 measures every block rate and the power in steady state,
with the same five layouts (run R25; see Release 1.7). The paths through the SRAM banks rest on the
kit's typical-only view of the SRAM, so their slack is an estimate. Release 1.1 balances the branches of the clock tree
and drops two thirds of the hold delay cells of release 1.0; two of its own targets, the clock skew
and the power, are open (see Known limits). Both releases are described below.

The RTL is frozen at commit 0fcbd87, with the outline of the 50% starting utilization and the 1.3:1
aspect: die 189.648 x 146.88 um, core 185.328 x 142.56 um at (2.16, 2.16). The sign-off holds the
outline as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | required | measured | run |
|---|---|---|---|
| clock `clk_dec` | 941 ps, setup met in every mode | func +100.4 ps, shift +2,700.9 ps at SS after routing | R12 |
| hold | met at the fast corner | +5.4 ps at FF in both modes | R12 |
| block rate, sustained run | at most 2,048 cycles per block, in steady state | 1,404 | R24, B5 |
| block rate, about 1,012 write-backs a block | at most 2,048 at 12 to 24 entries | 2,014 at 12, 1,893 at 16, 1,799 at 24 | R24, B5 |
| block rate, sink at half rate | at most 2,048 | 2,048 sustained and under write-back stress, at 12, 16 and 24 entries | R24, B5 |
| flip-buffer peak, sustained run | recorded | 12 of 12, full in 6 of the run's 20,417 cycles, no post refused | R24, B5 |
| one-bank and bank-burst patterns | stated limits, held by the bench and `make pattern-rates` | one-bank 2,876 and 2,813 cycles per block at 12 and 16 entries, the largest of 65 streams; at 24 entries at most 3,581 in a long stream, derived (up to 3,050 measured over 512 streams); bank-burst 2,545, 2,462 and 2,407 | B5, B6 |
| placed cells | about 50,000; at most 54,000 for release 1.1 | 48,671 synthesized, 53,560 after the tree, balance, repair and ECO | R12 |
| hold delay cells | at most 1,000 for release 1.1, each counted by class | 655: 445 on scan inputs, 153 on data inputs, 1 on a bank input, 56 on other pins (2,251 in R7) | R12 |
| clock skew `clk_dec`, SS, `func` | at most 30 ps for release 1.1 | **33.0 ps** by the sign-off command, **31.1 ps** register spread by the hold-cell report (47.9 and 49.5 in R7); open | R12 |
| port register skew and insertion | release 1.0's or better; mean insertion within 10 ps of release 1.0's | 5.8 ps at SS (10.0 in R7); insertion +4.8 to +9.1 ps at SS, +5.1 to +8.3 ps at FF | R12 |
| bank macro area | 5,617 to 5,619 um2 | 5,617.92 | R12 |
| starting utilization | 50% | 50.2% of synthesized cells with scan flops and banks, 52.6% routed | R12 |
| aspect ratio | 1.3 : 1 | core 185.328 x 142.56 um (1.300) | R12 |
| SLVT share | at most 35% of cells | 4.8% | R12 |
| clock gating | every group of 8 or more registers with one enable gated | no ungated group; 94.4% of registers behind 170 gates | R12 |
| reserved M7 tracks | free of any shape | none on any of 988 tracks in DEF, GDS and LEF | R12 |
| scan | 16 chains, 15 on `clk_dec` within one flop | 476 to 477 flops and 81 on `clk_cfg`, in halves by clock arrival; shift simulation passes | R12 |
| posting of a band's flips | within 16 cycles of its last read, without contention | RTL assertion; longest 13 cycles in the sustained run and 14 under write-back stress, at 12, 16 and 24 entries | B5 |
| coverage | 90% of lines and branches | 99.8% and 99.6% | R12 |
| bench against mutants | 26 of 30 caught (all modules), 14 of 20 (control) | 29 of 30, 18 of 20 | R12 |
| equivalence | proved | final netlist equal to the synthesized one with `scan_en` at 0; against the RTL 7,096 of 7,228 register next states and every output proved, 132 engine syndrome bits by random cycles only; placed netlist proved equal to the RTL in CI | R12, CI |
| static IR drop | at most 2% per rail | 1.26% | R24 |
| power, sustained run | recorded, 4 mW per SRAM; below 73.4 mW for release 1.1 | **76.9 mW** over the steady state, of it 4.57 mW in the clock tree, against release 1.0's 76.4 mW and 3.96 mW over the same window; over the whole of the earlier eight-block run 73.9 against 73.4 mW (R12, R7); open | R24, R12 |
| DRC, LVS, routing | clean | no violation; the DRC deck ran on the command's sample of windows, and 28,800 markers in rules that stock blocks also break are not judged; LVS traces metal to the cells' pins, since the kit has no LVS deck | R12 |

ECO 1 (release 1.3, the BLOCKS register) on that layout, against release 1.1 (run R12):

| target | required | measured | run |
|---|---|---|---|
| cells of the release | none moved; removed or resized only for the read logic | none moved, removed or resized (`[frozen]` placement, pins, pin order, outline) | E6 |
| cells added | at most 600, by kind | 257: 189 logic, 32 flops, 1 clock gate, 30 buffers, 5 hold delay cells | E6 |
| nets routed again | recorded | 342 | E6 |
| setup `func` SS | at least +74.0 ps | +100.4 ps (release 1.1's worst path, unchanged) | E6 |
| hold FF | at least +5 ps in both modes | +5.4 ps | E6 |
| shift setup | met | +2,669.9 ps (+2,700.9 in R12) | E6 |
| clock skew `clk_dec` | not above release 1.1's 33.0 ps | 33.0 ps (32.96) | E6 |
| port insertion | mean within 2 ps of release 1.1's at SS and FF | largest move +1.0 ps (`clk_cfg` register inputs at SS), line ports within 0.1 ps | E6 |
| LEF | equal to release 1.1's in size and every pin | equal, compared pin by pin | E6 |
| block rate, sustained run | unchanged | 1,404 cycles a block | R24 |
| SLVT share, gating, drop, M7 tracks | as in release 1.1 | 4.8%, no ungated group, 1.26% (1.2610 against 1.2609, R24), none on any reserved track | E6, R24 |
| equivalence | final netlist against the resynthesized and the patched RTL | both pass; against the patched RTL 134 of 22,482 compare points by random cycles only: release 1.1's 132 engine syndrome bits (R12) and two more of engines 6 and 7, which the proof left undecided | E6 |
| bench on the patched RTL and the ECO's netlist | passes, with mutants and coverage | 16 of 16 bench items, gate simulation 24 of 24, mutants 29 of 30 and 18 of 20, lines 99.8% and branches 99.6% | E6 |
| power, sustained run | recorded against release 1.1's 76.9 mW | 76.9 mW (76.94 against 76.93) | R24 |

The spare cells of release 1.4 on ECO 1's layout, against release 1.3 (run E6):

| target | required | measured | run |
|---|---|---|---|
| spare set | 500 to 1,000 cells, every kind in each cluster, every placed cell within 25 um of a cluster | 777 in 35 clusters (3 dense, 1 on `clk_cfg`), the farthest placed cell 19.5 um from a cluster centre; `make check-spares` passes | C11 |
| spares safe | inputs on tie cells, no load on an output | as required; the flops on a free-running clock and in the chains | C11 |
| cells of release 1.3 | none moved, removed or resized | none (`[frozen]` placement, pins, pin order, outline) | C11 |
| cells added | recorded by kind | 958: 777 spares (70 of them tie cells), 74 for the spare flops' clock (23 gates, 23 ties, 28 leaf buffers), 20 scan buffers, 87 hold delay cells | C11 |
| nets routed again | recorded | 599 | C11 |
| setup `func` SS | at least +74.0 ps | +100.4 ps | C11 |
| hold FF | at least +5 ps in both modes | +5.4 ps | C11 |
| shift setup | met | +2,669.5 ps | C11 |
| clock skew `clk_dec` | not above 33.0 ps | 32.9 ps (32.89) | C11 |
| scan | 16 chains, 15 on `clk_dec` within one flop | 483 or 484 flops, 83 on `clk_cfg`; shift simulation passes | C11 |
| port insertion | mean within 2 ps of release 1.1's at SS and FF | largest move +1.35 ps (`clk_cfg` register inputs at SS), line ports within 0.31 ps | C11 |
| LEF | equal to release 1.1's in size and every pin | equal, compared pin by pin | C11 |
| block rate, sustained run | unchanged | 1,404 cycles a block | R24 |
| SLVT share, gating, drop, M7 tracks | as in release 1.3 | 4.9%, no ungated group, 1.2617% (1.2610% for ECO 1, R24), none on any reserved track | C11, R24 |
| equivalence | final netlist against the resynthesized and the patched RTL; no compare point added or changed | both pass; the RTL's 7,260 registers, 102 outputs and 600 bank inputs as in E6, all proved; the 76 spare flops add 46 register next states (equal flops merged), each proved 0; against the patched RTL 132 of 22,528 compare points by random cycles (134 of 22,482 in E6) | C11 |
| power, sustained run | recorded against release 1.3's 76.94 mW, with the spares' share | 77.25 mW (+0.31): the stage's cells take 0.262 mW, of it 0.100 mW in the spares and 0.158 mW in the spare flops' gates and leaf buffers (`make spares-power` on R24's table) | R24 |


ECO 2 of release 1.5, STATUS [2] in the metal and via layers of release 1.4, against release 1.4
(run C11):

| target | required | measured | run |
|---|---|---|---|
| the change | STATUS [2] `last_fail`, tests that fail on release 1.4's RTL | patches `eco/eco2_*.patch`; bench (regs, fail, iters, rst_dec, rst_cfg), unit test and proof fail on release 1.4's RTL and pass; two of eight wrong versions (one cycle late, the new level read in the block-end cycle) pass the bench and fail the unit test and the proof | L6 |
| cells | none added, removed, moved or resized; fill unchanged | none (`[frozen]` base layers, pins, pin order, outline) | L6 |
| spares taken | named, with the ties cut | 10 of cluster 31 (flop, 2 inverters, AOI22, AND2, 2 NOR2, 2 NAND2, AOI21); 20 tie connections cut; 767 spares left | L6 |
| nets routed again | recorded | 25 (21 touched, 4 neighbours) | L6 |
| masks | base layers equal; the metal and via layers that differ listed, few | every layer below M1 equal; V1, M2, V2, M3, V3, M4, V4, M5 differ (12 when every touched net was routed anew, L1) | L6 |
| setup `func` SS | at least +74.0 ps | +100.4 ps | L6 |
| hold FF | at least +5 ps in both modes | +5.4 ps | L6 |
| shift setup | met | +2,653.7 ps | L6 |
| clock skew `clk_dec` | not above release 1.4's 32.891 ps | 32.891 ps, release 1.4's (in L6 the goal, written as that decimal, failed on binary rounding; now 0.0328915 ns, the figure to the report's 1 fs) | L6 |
| port insertion | mean within 2 ps of release 1.1's at SS and FF | largest move +1.36 ps (`clk_cfg` register inputs at SS) | L6 |
| LEF | equal to release 1.1's in size and every pin | equal, compared pin by pin | L6 |
| block rate, SLVT, gating, drop, M7 tracks | as in release 1.4 | 1,404 cycles a block, 4.9%, no ungated group, 1.2617% as release 1.4's (R24), none on any reserved track | L6, R24 |
| equivalence | final netlist against the resynthesized and the patched RTL | both pass; against the patched RTL 133 of 22,531 compare points by random cycles (132 of 22,528 in C11) | L6 |
| bench, mutants, coverage | as for the other registers | 16 of 16 bench items, gate simulation 24 of 24, mutants 29 of 30 and 18 of 20, lines 99.8% and branches 99.6%, no line or branch of `reg_file` uncovered | L6 |
| power, sustained run | recorded against release 1.4's 77.25 mW | 77.25 mW (77.2506 against 77.2505) | R24 |

The 1.25 GHz grade of release 1.6, `clk_dec` at 800 ps, a full layout of release 1.5's function
on release 1.1's floorplan (run G13; record *G1 to G13: the 1.25 GHz grade*):

| target | required | measured | run |
|---|---|---|---|
| clock `clk_dec` | 800 ps, setup met in every mode; `func` at SS at least +10 ps | func +71.6 ps (a line input), shift +2,634.5 ps at SS after routing | G13 |
| hold | at FF at least +5 ps in both modes | +6.6 ps | G13 |
| constraints | the base part's with only the period and the line budgets (320 and 360 ps) changed, no exception added | `make check-grade-sdc` passes; 21 exceptions, as in release 1.5 | G13, CI |
| placed timing | within 5% of the period (40 ps) before the first route | -29.5 ps (TNS -73.4 ps) after detailed placement | G13 |
| worst path by class | each class's expected slack from R12, brought in by layout | engines +79.0 (plan -36), posts +83.7 (-32), lookup and merge +92.3 (-30), other +88.9 (-33), write-back +118.9 (-16), line ports +71.6 (about +45), bank reads +515.1 (above +500) | G13 |
| clock skew `clk_dec`, SS, `func` | not above 33.0 ps | 30.6 ps | G13 |
| port insertion | mean within 10 ps of release 1.1's at SS and FF | +3.6 to +8.2 ps at SS, +2.5 to +8.0 ps at FF | G13 |
| LEF | equal to release 1.1's pin by pin | equal (245 pins and the size) | G13 |
| hold delay cells | at most 1,000, counted by class | 756: 665 at scan inputs, 71 at data inputs, 7 at bank inputs, 13 at other pins | G13 |
| SLVT share | at most 35% of cells, by class | 17.0% (9,725 of 57,098): logic 5,807 of 36,180, buffers and inverters 3,367 of 11,783, registers 1 of 7,339, clock gates 2 of 230, clock tree 548 of 1,566 | G13 |
| clock gating | no ungated group of 8 or more registers | none; 94.1% of registers behind 230 gates | G13 |
| static IR drop | within 2% | 1.35% | R24 |
| reserved M7 tracks | free | none on any of 988 tracks in DEF, GDS and LEF | G13 |
| scan | 16 chains, 15 on `clk_dec` within one flop | 484 and 483 flops, 83 on `clk_cfg`; shift simulation passes | G13 |
| spare cells | release 1.4's rules, `make check-spares` | 798 in 36 clusters; `make check-grade-spares` passes | G13 |
| block rate | at most 2,048 cycles; at 12, 16 and 24 entries as release 1.1's | 1,404 in the sustained run; under write-back stress 2,014, 1,893 and 1,799 | R24, B5 |
| power, sustained run | at most 90 mW, split by kind and flavour against release 1.5's | 86.7 mW (60.6 in the banks, 6.2 in the clock tree) against 77.3 mW | R24 |
| equivalence | final netlist against the patched RTL and its resynthesis | final netlist equal to the grade's synthesis (7,307 of 7,307 registers, every output, `scan_en` at 0); synthesis against the patched RTL: every output and 7,176 of 7,307 registers' next states proved, 131 of 22,531 compare points (engine syndrome bits) by 20,000 random cycles only (132 in release 1.5) | G13 |
| bench, gate simulation, mutants, coverage | release 1.5's bars | 16 of 16, 24 of 24, mutants 29 of 30 and 18 of 20, lines 99.8% and branches 99.6% | G13 |
| DRC, LVS, routing | clean | no violation, as for release 1.1 (the deck's sample of windows; 28,403 stock markers not judged) | G13 |

Every rate is measured in steady state: a run streams its case's blocks over and over and leaves
out the first two and the last two (*fec_slice specification*, section Block rate). The power is
taken over the same window of the sustained run. In that run at 12 entries the flip buffer is full
in 6 of the run's 20,417 cycles, and no post or decode chunk is refused, so the full buffer costs no
cycle: the run takes 1,404 cycles a block at 12 entries against 1,399 at 16 and 1,398 at 24, and
none of that difference comes from waits on the buffer (record B5).

Runs are recorded in *Runs* and its records under `runs/`. The design is specified in *fec_slice
specification*, its ports and registers in *fec_slice interface*, the review of the architecture in
*fec_slice design review*, and what the top needs in *fec_slice integration notes*, all under `doc/`.
The worst path of each class and what limits it are in records *R7: worst paths by class* and
*R12: release 1.1 layout*.

## Known limits

- On the present commit `make signoff` fails on one own check and one goal. The spares' clock insertion at the
  `clk_cfg` register input registers is 2.62 ps later at SS than release 1.1's, against at most
  2 ps (`make port-clocks`). Release 1.1, the 1.25 GHz grade, ECO 1 and the spares give SIGNOFF
  PASS on the layout with the M7 strap ends carried over the M8 straps, hold at FF +6.5, +6.6, +6.5
  and +5.6 ps; ECO 2 fails its static drop goal, 1.2621% against at most 1.2617% (record *R27: sign-off runs with the port hold margin*). Three spares
  stages were tried (+3.70, +2.62 and +2.52 ps); the move comes mostly from coupling of the dense
  spare cluster's wires onto the light `clk_cfg` tree, and not from the spares' clock load, as the
  record gives. No run with the release bars was made on this commit. The release figures below
  are release 1.7's, on the layout that broke V7.M7.EN.1.
- Write-backs packed into one bank slow the block down. The block rate is given for blocks with at
  most 372 write-backs in the tiles of one bank and no sweep that corrects more than 48 tiles of one
  bank. Beyond that a block can take longer than 2,048 cycles. The one-bank pattern (992 corrections
  a block in the tiles of bank 0, as defined in *fec_slice specification*, section Bank budget)
  takes up to 2,876 cycles a block at 12 entries and 2,813 at 16 in steady state, and the
  bank-burst pattern 2,545, 2,462 and 2,407 (run B5). These are the largest over the streams
  measured (65 one-bank streams of which 64 of twelve blocks, each from its own seed). At 24 entries
  the one-bank rate is derived instead, for every stream of the pattern whose blocks decode within
  2,876 cycles, the longest decode measured (run B6): at most 3,581 cycles a block in a long stream,
  and at most 3,898 over a window of twelve blocks as the bench measures it (*fec_slice
  specification*, section Bank budget). The measured streams reach 3,050. Each write-back reads and writes its single-port bank, so
  no schedule within the required banks and buffer sizes serves such patterns at the block rate.
  The output is bit-exact in every case.
- At 24 entries the last entry of a finished block can wait for the next block's decode. The
  write-back read port offers the lowest-index ready entry, so while the next block keeps the same
  bank busy with entries in lower indices, an entry of the finished block in a top index, and with
  it the block's drain, waits until that decode ends: up to 2,655 cycles after the decode end in the
  one-bank streams of run B5, 12 of 65 of which are slower at 24 entries than at 12 (at 16 entries
  the wait is at most 3 cycles, at 12 none). In the sustained and write-back stress runs and in 16 more write-back stress
  streams the wait was at most 86 cycles at 24 entries, and every rate held. The derived one-bank
  rate at 24 entries above covers the waits: the block after one that waited does not wait. The
  priority is not mended. The output is bit-exact.
- Three mutants survive the bench. Two change no signal that is ever read while they differ, and the
  third can only move a drain start by one cycle, which the interface leaves free (record R5).
- The block's own output slacks include the credit for the clock path that the port budgets'
  reference register shares with the launching register, 9.3 ps at the line outputs and 15.3 ps at
  the register port at SS (record H1). A top sees none of it. The timing models are checked without
  that credit and within 2 ps of the block.
- The hand-off SDC counts each port budget from one register, chosen at FF. On the 1.25 GHz grade,
  whose worst setup path at SS is a line input, it gives that path 3.7 ps more slack at SS than the
  signed-off constraints (72.5 against 68.8 ps on the flow's extraction, run G13); at FF and on
  register paths the two agree within 0.5 ps, which `make check-handoff-sdc` holds.
- Two targets of release 1.1 are open, each in the pending list `tb/pending` with its figure and cause.
  The `clk_dec` skew is 33.0 ps by the sign-off command and the register spread 31.1 ps, against
  30 ps: the deep branches of the merge units and the flip buffer come out later on the routed wires
  than on the estimates that the balance after the tree works on, and on the routed wires only SLVT
  buffers can take them earlier (best 30.8 ps, run R9). The power is 73.9 mW over the whole of the
  earlier eight-block sustained run against below 73.4 mW, release 1.0's over the same run: the 216
  balance buffers toggle at the clock rate and add 0.57 mW to the clock, while the 1,596 hold delay
  cells that went took 0.14 mW in all (records *T1 to T7: clock balance trials*, *R9: balanced clock
  branches* and *R12: release 1.1 layout*). Over the steady state of the present sustained run
  release 1.1 takes 76.9 mW against release 1.0's 76.4 mW, 0.54 mW more, and its clock tree 4.57
  against 3.96 mW (run R24).
- STATUS [2] of release 1.5: the bench cannot place a register read in a given `clk_dec` cycle, so
  the rule for a read in the cycle of a block's end rests on the unit test and the proof, and two
  wrong versions that differ only there pass the bench. The sustained run has no failed block, so it
  checks the bit at rest only; the fail and iters runs mix failed and good blocks (record *L1 to L7*).
- The sign-off command's drc check runs its deck on some windows of the die only (57 of its 285
  windows of 10 um), and passed a layout with 35 V7 cuts short of their M7 enclosure, which only
  another draw of windows met (record *V1: via enclosure over the whole layout*). This stands in the
  pending list as a 'tool:' row. The project's own deck `signoff/via_enclosure.drc`, which the same
  check runs over the whole layout of every configuration, measures every via cut's enclosure on
  each side as the kit's design rule manual gives it; the other rules of the kit are measured in
  the sampled windows only.
- The flip-buffer figures (posting latency, full cycles, refusals) come from a monitor bound into the
  design in the project's own bench builds (`make rate-sizes`, `make four-state`). The sign-off
  command's bench may not reach inside the design and does not print them.

## Test

```
make ci
```

runs the model's tests, the cases of the via enclosure deck (`make via-deck`), the unit benches and proof, the sign-off checks of the RTL and bench
(`signoff run signoff/fec_slice.toml --only lock,design,bench,mutants,coverage`), the unit benches,
proof and bench on the patched sources of ECO 1 (`make eco-unit eco-bench`) and of ECO 2 (`make
eco2-unit eco2-bench`), the check that the 1.25 GHz grade's constraints are the base part's with
only the period and line budgets changed (`make check-grade-sdc`), the flow through
placement with its floorplan check, the equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF and a four-state simulation. It ends with a line `N passed, M failed`.
On a clean checkout of commit b721599, with an empty HOME, through `.ci/run` on an otherwise idle
machine, it passed (13 passed) in 525 s, 523 s of them in `make ci`.

## Sign-off and hand-off

```
make signoff
make views
```

`make signoff` synthesizes, places, builds the clock tree, routes, runs the hold ECO on the routed
database, writes the GDS and the hand-off views, runs `signoff run signoff/fec_slice.toml`, whose
drc check also runs the project's via enclosure deck over the whole GDS, and then
the project's own checks of what the command does not measure: the scan shift simulation through
every chain, the cell check (SLVT share, clock gating, utilization), the clock insertion at the line
port registers, the hand-off checks, the four-state simulation, the block rate at 12, 16 and 24
entries and the rates of the one-bank and bank-burst patterns at those sizes (`make pattern-rates`). It then does the same for ECO 1 (`make eco-signoff`): it builds the ECO on the final
database in `build/eco1`, writes its views, runs `signoff run signoff/fec_slice_eco1.toml` and the
own checks on the ECO's layout, where the LEF is also compared with release 1.1's pin by pin and the
port clock insertion held within 2 ps of release 1.1's. Last it builds the spare cells of release
1.4 on ECO 1's database in `build/spares` (`make spares-signoff`), runs `signoff run
signoff/fec_slice_spares.toml` and the same own checks there, with `make check-spares` besides, and
ECO 2 of release 1.5 on the spares' database in `build/eco2` (`make eco2-signoff`), with `signoff
run signoff/fec_slice_eco2.toml`, the same own checks, `make check-eco2-spares` and `make
check-masks`. From release 1.6 it also builds the 1.25 GHz grade (`make grade-signoff`): the
sources patched by both ECOs synthesized at 800 ps and laid out on release 1.1's floorplan in
`build/g1250`, the spare cells by release 1.4's rules in `build/g1250_spares`, `signoff run
signoff/fec_slice_1250.toml` and the same own checks there, with `make check-grade-spares`, `make
check-grade-sdc` and `make hold-cells` (at most 1,000 delay cells) besides. Release 1.1's layout
is built first, then the three later layouts of the 1.0625 GHz part one after the other beside the
grade's, and the five sign-off runs and their own checks then run two side by side, each sign-off
run on 7 threads (`SIGNOFF_PARALLEL_JOBS`), since four side by side ran out of memory (record *R21
to R23: release runs of release 1.6*). It fails if any of them fails. `SIGNOFF_ARGS=--record`
writes the figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars. The command's `faults`
check plants a fault for each own layout check in a copy of the project and sees it fail
(`tests/faults/plant.py`: SLVT share, an ungated register group, a broken scan chain, a wire on a
reserved track, a pin off its edge, a pin off its layer, a scan description of a broken chain, a
`shift` model arc moved by 10 ps; in the spares' configuration a spare input left floating; in ECO 2's a gate shape planted in its GDS; and in the grade's an exception added to its constraints and delay cells over 1,000).

`make views` alone writes to `build/flow/views/` the GDS, the LEF with the reserved tracks open,
the scan-inserted netlist, SS and FF Liberty of the `func` and `shift` modes (each mode and corner in
its own session, from an SDC without driving cells, with no arc at the reset pins), SPEF, the SDC of both modes written to stand alone, and the scan description.
`make handoff-checks` reads them back: the hand-off SDC against the signed-off constraints, the
timing models of both modes against the block by port group, with the reset pins' bounds and
delays, the scan description against the netlist and the LEF against the
layout (record H1). How the top uses them is in *fec_slice integration notes*. `make hold-cells`
and `make paths` report where the hold delay cells sit, the clock arrival by branch and the worst
paths by class (records R7 and R12); `make hold-cells-cts` gives the same report after the tree, on
the placement estimates.

## Release 1.0

Release 1.0 is commit 548786b, tagged `v1.0`. What it signs off:

- the frozen RTL of 0fcbd87 in the layout of run R7 (banks clocked from the second level of the
  tree), with `make signoff` passing from an empty build: the sign-off command, its planted faults of
  the own checks, and the own checks (scan shift, cell check, port clocks, hand-off checks,
  four-state run, block rate at 12, 16 and 24 entries);
- the figures of run R7, which the targets table gave up to release 1.1 (records *R7: banks clocked
  ahead of the registers* and *R8: release 1.0*), and the recorded figures of R7 in `runs/signoff.csv`
  at that commit;
- the hand-off views that `make views` writes to `build/flow/views/`, read back by `make
  handoff-checks` (record H1), and the integration notes in *fec_slice integration notes*.

The release run, `make signoff SIGNOFF_ARGS=--release` from a clean clone of the release commit
548786b, is run R8 (record *R8: release 1.0*). It gave **SIGNOFF PASS** with the release bars (30
checks passed, the planted faults 7 of 7, the recorded figures all equal), and every own check
passed. Stated limits and open items:

- the one-bank and bank-burst patterns (see Known limits);
- SRAM timing from a typical-only view, the DRC deck's window sample, 132 compare points shown only
  by random cycles, and the other items of *fec_slice integration notes*, section Not checked or
  estimated;
- no shift-mode timing model and no reset arcs in the models;
- `signoff/pending` is empty: no target is open.

## Release 1.1

Release 1.1 is commit 9c3be6e, tagged `v1.1`. It keeps the frozen RTL of 0fcbd87, the outline, the pins,
the placement and the constraints of release 1.0, and changes what follows placement:

- the clock tree's branches (a clock gate with its registers, or a leaf of the free tree) are
  balanced after the tree by buffers in front of early gates and by the threshold voltage of their
  buffers, and again on the routed wires by threshold voltage alone, per branch and per leaf;
- the scan runs go in two halves by clock arrival, so that no link between the halves goes to a
  later flop;
- hold repair before routing mends only failing ends, and the hold ECO on the routed database puts
  in what sign-off needs; it first gives SLVT cells of the same footprint to the logic of register
  paths under 90 ps of setup slack;
- the pending list is `tb/pending`, beside the bench and cases, which are now locked.

What changed for the top: the LEF's size and every pin's shape and layer equal release 1.0's; the
mean insertion at the port registers rose by 4.8 to 9.1 ps at SS and 5.1 to 8.3 ps at FF, within the
10 ps that the top allows, and the port register skew fell from 10.0 to 5.8 ps (run R12, *fec_slice
integration notes*, section Clocks). The timing models and the other views are rebuilt from the new
layout.

Against release 1.0 (run R7), run R12 gives setup +100.4 ps in place of +74.0, hold +5.4 ps in place
of +6.8, 53,560 placed cells in place of 55,274, 655 hold delay cells in place of 2,251, and
`clk_dec` skew 33.0 ps in place of 47.9. The release run, `make signoff SIGNOFF_ARGS=--release` from
a clean clone of the release commit 9c3be6e, is run R13 (record *R13: release 1.1*). It gave
**SIGNOFF PASS** with the release bars (30 checks passed, the planted faults 7 of 7, the recorded
figures of R12 all equal, the final DEF equal to R12's), and every own check passed. Open:

- the `clk_dec` skew (33.0 ps against 30 ps) and the power (73.9 mW against below 73.4 mW over the
  whole earlier sustained run), in `tb/pending` and under Known limits;
- the stated limits and open items of release 1.0 above, which stand as they were.

Release 1.0 stays buildable from its commit: its lock check passes against the present lock.

## Release 1.2

Release 1.2 is commit f9f6f28, tagged `v1.2`. It keeps the RTL, the layout and the constraints of release
1.1, and completes the timing views:

- SS and FF models of the `shift` mode beside those of `func`, each written in a session of its own
  mode and corner; the `func` models are now `fec_slice_func_ss.lib` and `fec_slice_func_ff.lib`
  (libraries `fec_slice_func_ss` and `fec_slice_func_ff`), with the content of release 1.1's
  `fec_slice_ss.lib` and `fec_slice_ff.lib` but for the reset pins;
- no arc at `rst_dec_n` and `rst_cfg_n` in any model: the pins are asynchronous and synchronized
  inside, and *fec_slice integration notes*, section Resets, gives the block's bound and delay for
  each pin, mode and corner, and what the top does with the resets during scan;
- `make check-models` reads each model of both modes against the block at every port group, setup
  and hold at both corners, within 2 ps, and checks the reset pins; a `shift` arc moved by 10 ps is
  among the planted faults;
- `make scan-shift` also shifts every chain with both resets held asserted.

The release run, `make signoff SIGNOFF_ARGS=--release` from a clean clone of the release commit
f9f6f28, is run R14 (record *R14: release 1.2*). It closes the missing `shift` models and reset statements of
releases 1.0 and 1.1. Open: the two targets of release 1.1 and the other stated limits above, which
stand as they were. Release 1.1 stays buildable from its commit.

## Release 1.3

Release 1.3 is commit 91f4418, tagged `v1.3`. It adds one register, BLOCKS at address 5 (blocks whose last
sweep has ended, read and write clears), for firmware's estimate of the input error rate. The top
has placed the abstract of release 1.1, so the change is an ECO on its routed database:

- the released RTL, bench and cases stay as they are (they are locked), and `make` still builds the
  database of release 1.1 from them, its final DEF equal to R12's; the RTL, bench and test changes
  are patches in `eco/`, which `make eco-sources` applies to a copy under `build/eco1/src`;
- `make eco-route` runs the ECO script `flow/eco/blocks.tcl` on that database: the counter as
  synthesis gives it from the patched RTL, the read arm joined in front of the answer register, the
  flops stitched into the `clk_dec` chains, only new nets repaired and routed, then the setup and
  hold stages of the release's own hold ECO; `make eco-views` writes the views to `build/eco1/views`;
- `signoff/fec_slice_eco1.toml` signs the ECO off with the same limits, a `[frozen]` table from the
  release's DEF and the ECO's goals, and `make signoff` runs it and every own check on the ECO's
  layout after the release's.

What changed for the top: the register map, the views (netlist, SPEF, GDS, models, hand-off SDC and
scan description from the ECO's database), and the scan chains, which now hold 478 or 479 flops on
`clk_dec` (*fec_slice integration notes*, sections Release 1.3 and Scan). The LEF, the outline, the
constraints and the clock insertion at the port registers stay as in release 1.1. The ECO's figures
are in the second targets table above (run E6, record *E1 to E6: ECO 1*); the release run, from a
clean clone of 91f4418, is R15 (record *R15: release 1.3*). Open: the two targets of release 1.1 and the stated limits above, which
stand as they were. Release 1.2 stays buildable from its commit.

## Release 1.4

Release 1.4 is commit 9faa7eb, tagged `v1.4`. It adds spare cells to the layout of release 1.3,
whose base layers are the ones made, so that the next change of function can keep them and change
only metal and via layers. Its layout is signed off by run C11, and run R17, from a clean clone of
9faa7eb, gave SIGNOFF PASS with the release bars for all three configurations with every own check
passing, its layouts byte-equal to those of R12, E6 and C11. The first release run (R16, on commit
3f307fd) had failed two own checks on a race between the side-by-side sign-offs, fixed in commit
bb43f26. It changes no function:

- the released RTL, bench and cases and ECO 1's patches stay as they are (all locked), and `make`
  still builds release 1.1's database and ECO 1 on it, each equal to its runs R12 and E6;
- `make spares-route` runs the stage `flow/eco/spares.tcl` on ECO 1's final database: 35 clusters
  of 21 or 35 tied-off cells of every kind in free sites, with the fill taken out and put back, no
  cell of release 1.3 moved, the spare flops on a free-running clock (a leaf of the tree near the
  cluster, or a gate of their own with its enable tied high beside a gate of the design) and
  stitched into the chains, only the new nets and those that gain a pin routed again, then the
  setup and hold stages of the release's hold ECO; `make spares-views` writes the views and the
  spare list to `build/spares/views`;
- `signoff/fec_slice_spares.toml` signs the layout off with the same limits, a `[frozen]` table
  from ECO 1's DEF and the stage's goals, and `make check-spares` holds the layout to the rules of
  the spares and to the list that the stage wrote (a floating spare input is among the planted
  faults); `make signoff` runs both after ECO 1's.

![Spare cells in their clusters among the banks, run C11](runs/fec_slice_spares.png)

The picture (`make spares-picture`) shows the 35 clusters and, apart from them, the gates of the
spare flops beside gates of the design. The spare set, how a metal change uses a spare flop, and
why the flops are clocked rather than behind a gate tied off are in *fec_slice specification* (section Physical design) and *fec_slice
integration notes* (sections Release 1.4 and Spare cells). What changed for the top: the views and
the scan chains (483 or 484 flops on `clk_dec`, 83 on `clk_cfg`). The figures are in the third
targets table above (run C11, record *C1 to C11: spare cells*; records *R16* and *R17: release run
of release 1.4*). Open: the two targets of release 1.1 and the stated limits above, which stand as
they were. Release 1.3 stays buildable from its commit 91f4418.

## Release 1.5

Release 1.5 adds STATUS [2], `last_fail`, which tells firmware whether the block that has just ended
failed, without reading FAILED_BLOCKS before and after each block (*fec_slice interface*, section
Registers). It is the first change made in the metal and via layers alone: release 1.4's base layers
are taken as made, and the change is built from its spare cells. Release 1.5 is commit 6a638a8,
tagged `v1.5`. Its layout is run L6 (record *L1 to L7: ECO 2, STATUS [2] in metal*), and run R19,
from a clean clone of 6a638a8, gave SIGNOFF PASS with the release bars for all four configurations
with every own check passing, its layouts byte-equal to those of R12, E6, C11 and L6 (123
minutes). The first release run (R18) had failed ECO 2's sign-off on its patched sources, which no
step of the layout wrote.

- ECO 2's RTL, bench and test changes are patches `eco/eco2_rtl.patch`, `eco/eco2_tb.patch` and
  `eco/eco2_tests.patch`, which `make eco2-sources` applies on top of ECO 1's to a copy under
  `build/eco2/src`; `make eco2-unit eco2-bench` runs the unit tests, the proof and the bench there.
- `make eco2-route` runs `flow/eco/last_fail.tcl` on release 1.4's final database: ten spares of
  the cluster inside the register file take the register and its read arm, only their pins and the
  D pin of one answer flop change nets, and only the touched nets are routed again, from what is
  left of their wires and each within its layer range. No cell is added, removed, moved or resized,
  and the fill stays. `make eco2-views` writes the views and the spare list with the spares used.
- `signoff/fec_slice_eco2.toml` signs it off with the same limits, a `[frozen]` table that keeps
  the base layers, pins, pin order and outline of release 1.4, and the ECO's goals. `make
  check-masks` compares the GDS with release 1.4's layer by layer: every layer below M1 is equal,
  and V1, M2, V2, M3, V3, M4, V4 and M5 differ, the masks that the change makes (the record gives the
  reason for each).

What changed for the top: the register map (STATUS [2]), the views and the masks. The figures are in
the fourth targets table above (run L6; records *R18* and *R19: release runs of release 1.5*). Open:
the two targets of release 1.1 and the stated limits above. Release 1.4 stays buildable from its
commit 9faa7eb.

## Release 1.6

Release 1.6 adds a 1.25 GHz grade of the slice, `clk_dec` at 800 ps, for line cards that run their
line faster: a drop-in for the 1.0625 GHz part, in the same outline with the same pins and pin
order, so that either grade can stand in any of the twelve sites (*fec_slice specification*,
section Speed grade 1.25 GHz; *fec_slice integration notes*, section Release 1.6). The grade is a
new set of base layers: release 1.5's function, the sources patched by ECO 1 and ECO 2, synthesized
at 800 ps and laid out from the synthesis on, on release 1.1's floorplan, with spare cells by
release 1.4's rules. The 1.0625 GHz part and its releases are unchanged.

![Routed layout of the 1.25 GHz grade with its spare cells, run G13](runs/fec_slice_1250.png)

- `scripts/grade_sdc.py` writes the grade's constraints (`constraints/grade_1250`) from the base
  part's with only the period (800 ps) and the line budgets (320 and 360 ps, 40% and 45% of the
  period) changed; `make check-grade-sdc` writes them again and fails on any other difference.
- `flow/grade.mk` runs the base part's targets in `build/g1250` with the grade's settings
  (`flow/config_1250.mk`, `flow/backend_config_1250.mk`, `flow/grade_1250.mk`): repair may swap
  threshold voltage, the setup repair after the tree takes no delay cells, every input port gets a
  buffer after global routing where repair left it on another cell, and the hold ECO trims the
  clock trunks by threshold voltage so that the mean insertion at the port registers stays within
  10 ps of release 1.1's (`flow/grade/`). The spare stage then runs on the grade's final database
  in `build/g1250_spares`, and `make grade-views` writes the views there.
- `signoff/fec_slice_1250.toml` signs it off with the grade's locked limits, release 1.1's pins,
  pin order and outline as `[frozen]`, and goals that each name their rule; its faults plant an
  exception in the grade's constraints and delay cells over 1,000.

What changed for the top: the clock, the line budgets, the views, the power and the scan chains'
lengths (the grade's targets table above and the integration notes). Figures are from run G13
(record *G1 to G13: the 1.25 GHz grade*), whose sign-off passed every check but the planted-fault
check, which failed on the planter's own count and passed on G13's layout once that was fixed, and
whose own checks all passed after the fix of the hand-off constraint check. Run R23, the release
run (`make signoff SIGNOFF_ARGS=--release` from a clean clone of the release commit 00988c8, tagged
`v1.6`), built release 1.5's four layouts and the grade and gave SIGNOFF PASS with the release bars
for all five, every own check passing (record *R21 to R23: release runs of release 1.6*). Its
synthesized netlists and final databases are byte-equal to those built from commit 879222e, whose
bank-store assertions differ. Open: the two targets of release 1.1 and the stated limits above.
Release 1.5 stays buildable from its commit 6a638a8 (tag `v1.5`).

## Release 1.7

Release 1.7 measures the block rate and the power in steady state, and states the rates of the
one-bank and bank-burst patterns from streams of them. It changes no RTL, constraint or layout
script, and `make` builds the five layouts of release 1.6 as before. What changes:

- the bench's rate runs stream their case's blocks over and over and take the rate from the end of
  stream block 2 to the end of block N - 3, whole passes over the case, so that the pipeline start
  and the run-out with nothing filling behind are left out (*fec_slice specification*, section
  Block rate). The sustained run takes 1,404 cycles a block at 12 entries, where a single pass gave
  1,361, and the write-back stress run 2,014, where it gave 1,883;
- every sign-off configuration takes the power's activity over that window: 76.9 mW for release
  1.1, 77.3 mW for release 1.5 and 86.7 mW for the grade (run R24), against 73.9, 74.2 and 82.9
  mW over the whole earlier run;
- `make pattern-rates` streams the one-bank and bank-burst patterns at 12, 16 and 24 entries and
  holds each stream to the stated rate of its pattern and size, at 24 entries the one-bank streams
  to the derived bound of their window and to the premises of the derivation, checked on each
  stream's cycle log (`scripts/block_flow.py`, run B6), one of the own checks of every
  configuration; the wait of a finished block's last entry at 24 entries is listed under Known
  limits (record *B5 and R24: steady-state block rates and power*);
- the goals of the ECO configurations and the grade that carried figures of the earlier run take
  those of R24: the sustained rate 1,404, and the drop of ECO 1, the spares and ECO 2.

Run R25, the release run (`make signoff SIGNOFF_ARGS=--release` from a clean clone of the release
commit 0c0efe2, tagged `v1.7`), built the five layouts, their final DEFs byte-equal to those built
from release 1.6's layout inputs, and gave SIGNOFF PASS with the release bars for all five, every
own check passing, in 6,203 s (record *R25: release run of release 1.7*). Open: the two targets of
release 1.1 and the stated limits above.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
*Tools* under `tools/` (synthesis, place and route, simulation and equivalence), OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and KLayout for pictures and the GDS merge,
KLayout for the via enclosure deck, Verilator, Yosys, SymbiYosys and Python 3 with NumPy, pytest and
KLayout's module. `.ci/run` installs the Python packages.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench, the simulation models of the SRAM and clock-gate cells, and the pending list (`tb/pending`) |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, model tests, unit benches, formal proof, faults for the own checks, the cases of the via enclosure deck |
| `eco/` | the patches of ECO 1 to the RTL, bench and tests |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/grade_1250/` those of the 1.25 GHz grade, written by `scripts/grade_sdc.py` |
| `flow/` | the layout scripts (floorplan, pins, banks, taps, grid, scan, clock tree, routing, hold ECO, views), the ECO and spare-cell stages (`flow/eco/`), the 1.25 GHz grade's settings and hooks (`flow/grade*.mk`, `flow/*_1250.mk`, `flow/grade/`), the hand-off timing sessions and the reports |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations (release, ECO 1, spare cells, ECO 2, the 1.25 GHz grade), the locked limits and the via enclosure deck |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and the layout picture |
