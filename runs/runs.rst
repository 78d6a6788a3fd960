Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and the specification's uncertainty, before clock-tree synthesis unless the stage
says otherwise. Hold is at the fast corner with ideal clocks. Cells count placed standard cells
without taps. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - 141ae29
     - synthesis at 12, 16 and 24 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,631 / 53,833 / 70,427 cells
     - S1: trial synthesis and the flip-buffer size
   * - B1
     - 141ae29
     - RTL bench, block rate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B1: block rate of the RTL
   * - P1
     - before 141ae29
     - global placement, detailed placement
     - -20.2
     - -23.1
     - not read
     - n/a
     - not run
     - 57,779 cells
     - P1 and P2: placement at 941 ps
   * - P2
     - 141ae29
     - global placement, detailed placement
     - -11.5
     - -15.2
     - -11.6
     - n/a
     - not run
     - 56,663 cells, 51.7%
     - P1 and P2: placement at 941 ps
   * - B2
     - 601c6dd
     - RTL bench, block rate at 12, 16, 24 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B2: elastic engine pipeline
   * - P3
     - 601c6dd
     - global placement, detailed placement
     - 0
     - 0
     - 65 endpoints
     - n/a
     - not run
     - 51,230 cells, 51.5%
     - P3: placement at 12 entries
   * - R1
     - RTL of 141ae29, flow scripts of the back-end commit
     - routed GDS, full sign-off
     - +77.5 (func), +2,690 (shift)
     - 0
     - +2.5
     - 0
     - 0
     - 62,086 cells, 53.7%
     - R1: clock tree, routing and the first sign-off run
   * - R2
     - 601c6dd, flow scripts of the back-end commit
     - routed GDS, full sign-off
     - +83.4 (flow), setup met at every corner (sign-off)
     - 0
     - -1.8 (shift, FF, 2 scan inputs)
     - 1 track, cleared by detailed routing
     - 0
     - 57,004 cells, 53.3%
     - R2: routed layout at 12 entries and its sign-off run
   * - R3
     - RTL of 601c6dd, flow of 7fc6edb
     - routed GDS with the hold ECO, full sign-off
     - +76.3 (func, SS, sign-off)
     - 0
     - +5.8 (FF, both modes, sign-off)
     - 0
     - 0
     - 57,043 cells, 53.3%
     - R3: hold ECO and the overflow check
   * - B3
     - f89a8ff, 0fcbd87
     - RTL bench, half-rate sink and bank bursts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B3: drain at a half-rate sink
   * - R4
     - 36095ec (RTL of 0fcbd87, frozen)
     - make signoff from an empty build: routed GDS, hold ECO, views, full sign-off, own checks
     - +63.8 (func, SS, sign-off)
     - 0
     - +4.6 (FF, both modes, sign-off)
     - 0
     - 0
     - 57,087 cells, 53.4%
     - R4: frozen RTL, sign-off pass
   * - R5
     - b1f4361 (RTL of 0fcbd87, frozen)
     - make signoff from an empty build in a fresh clone, scan order by clock leaf
     - +58.7 (func, SS, sign-off)
     - 0
     - +4.2 (FF, both modes, sign-off)
     - 0
     - 0
     - 55,709 cells, 53.2%
     - R5: scan chains in order by clock leaf
   * - R6
     - fd8926c (RTL of 0fcbd87, frozen)
     - make signoff from an empty build in a fresh clone of the landed commit, with the lock compared
     - +58.7 (func, SS, sign-off)
     - 0
     - +4.2 (FF, both modes, sign-off)
     - 0
     - 0
     - 55,709 cells, 53.2%
     - R5: scan chains in order by clock leaf (R6 repeats it)
   * - B4
     - f35782d (RTL of 0fcbd87, frozen)
     - RTL bench with the flip monitor at 12, 16 and 24 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B4: posting latency and the full flip buffer
   * - H1
     - e74dea7 layout, scripts of 097fc21
     - hand-off checks: constraints, timing models, scan description, LEF
     - +52.1 (func, SS, flow extraction)
     - 0
     - +4.7 (FF, flow extraction)
     - 0
     - n/a
     - n/a
     - H1: hand-off views checked
   * - R7
     - 890a84a (RTL of 0fcbd87, frozen)
     - make signoff in a fresh clone, banks clocked from the second tree level; sign-off with --record
     - +74.0 (func, SS, sign-off)
     - 0
     - +6.8 (FF, both modes, sign-off)
     - 0
     - 0
     - 55,274 cells, 53.1%
     - R7: banks clocked ahead of the registers; R7: worst paths by class
   * - R8
     - 548786b, v1.0 (RTL of 0fcbd87, frozen)
     - make signoff with the release bars from a clean clone of the release commit
     - +74.0 (func, SS, sign-off)
     - 0
     - +6.8 (FF, both modes, sign-off)
     - 0
     - 0
     - 55,274 cells, 53.1%
     - R8: release 1.0
   * - T1
     - scripts between 9e581b7 and bf82520 (RTL of 0fcbd87, frozen), placement of R7
     - after the tree; a second try stopped at global routing
     - n/a
     - n/a
     - 345 delay cells after the tree
     - 9 edges
     - not run
     - not counted
     - T1 to T7: clock balance trials
   * - T2
     - as T1
     - after the tree, tree builder options
     - -17.7 to +36.6 (after repair, estimates)
     - n/a
     - 225 to 809 delay cells after the tree
     - n/a
     - not run
     - not counted
     - T1 to T7: clock balance trials
   * - T3, T3b
     - as T1
     - routed, hold ECO, final DEF
     - +52.4 (flow extraction)
     - 0
     - +7.9 (FF, flow extraction)
     - 0
     - not run
     - 667 and 731 hold delay cells
     - T1 to T7: clock balance trials
   * - T4
     - bf82520
     - routed, hold ECO with the clock balance, final DEF
     - +51.1 (flow extraction)
     - 0
     - +7.9 (FF, flow extraction)
     - 0
     - not run
     - 665 hold delay cells
     - T1 to T7: clock balance trials
   * - R9
     - bf82520 (RTL of 0fcbd87, frozen)
     - make signoff, balanced clock branches
     - +62.7 (func, SS, sign-off)
     - 0
     - +6.2 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,026 cells
     - R9: balanced clock branches
   * - T5, T6
     - scripts between bf82520 and 8247aff
     - routed, hold ECO with the clock balance and the setup swap, final DEF
     - +65.7 and +90.3 (flow extraction)
     - 0
     - +8.1 (FF, flow extraction)
     - 0
     - not run
     - 717 and 1,288 hold delay cells
     - T1 to T7: clock balance trials
   * - T7
     - scripts between 8311909 and 6685703
     - after the tree, early heads moved to later nets
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 120 buffers inserted, 49 heads moved
     - T1 to T7: clock balance trials
   * - R10, R11
     - 8311909, 8e11621 (RTL of 0fcbd87, frozen)
     - make signoff in a clean clone, stopped: R10's first attempt after the tree, R10 in the
       sign-off command and R11 after the views, once the fault of the balance was found
     - +72.4 (flow extraction, after the setup swap)
     - 0
     - +1.6 (FF, flow extraction, before the hold ECO)
     - 0
     - not run
     - 181 and 175 buffers inserted
     - T1 to T7: clock balance trials
   * - R12
     - 7da3ffc (RTL of 0fcbd87, frozen)
     - make signoff with --record in a clean clone: balanced branches, setup swap, hold ECO
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 53,560 cells, 52.6%
     - R12: release 1.1 layout
   * - R13
     - 9c3be6e, v1.1 (RTL of 0fcbd87, frozen)
     - make signoff with the release bars from a clean clone of the release commit
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 53,560 cells, 52.6%
     - R13: release 1.1
   * - R14
     - f9f6f28, v1.2 (RTL of 0fcbd87, frozen)
     - make signoff with the release bars from a clean clone: layout of release 1.1, models of both modes
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 53,560 cells, 52.6%
     - R14: release 1.2
   * - E1
     - working tree before f5494ac
     - ECO 1 routed; sign-off could not read its netlist (a cell and its net of one name)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - E1 to E6: ECO 1
   * - E2
     - working tree before f5494ac
     - ECO 1 with names mended, sign-off of logic, timing and layout
     - +98.1 (func, SS, sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0
     - 53,787 cells; 45 released cells resized, 63 SE pins over slew
     - E1 to E6: ECO 1
   * - E3
     - working tree before f5494ac
     - scan enable buffered, setup swap held to the ECO's cells
     - +51.9 (func, SS, sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - 30 pins over slew; a scan detour on a released QN
     - E1 to E6: ECO 1
   * - E4
     - working tree before f5494ac
     - new nets repaired, buffers on scan detours
     - +54.1 (func, SS, sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - detour buffers legalized far from their flops
     - E1 to E6: ECO 1
   * - E5
     - working tree before f5494ac
     - fill taken out before placement
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - frozen and electrical passed
     - E1 to E6: ECO 1
   * - E6
     - f5494ac
     - make eco-signoff with --record: ECO 1 signed off with every own check
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 53,817 cells, 52.8%; 257 added, none moved
     - E1 to E6: ECO 1
   * - R15
     - 91f4418, v1.3 (RTL of 0fcbd87 and eco/rtl.patch)
     - make signoff with the release bars from a clean clone: release 1.1's layout and ECO 1, both signed off
     - +100.4 (func, SS, sign-off, both layouts)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 53,817 cells, 52.8% (ECO 1)
     - R15: release 1.3
   * - C1
     - working tree on 3e734a3
     - spare stage, flow timing only
     - -47.2 (flow, a released gate's scan enable)
     - n/a
     - -55.8 (flow)
     - 0
     - 0
     - stopped after the stage
     - C1 to C11: spare cells
   * - C2
     - working tree on 3e734a3
     - spare stage, flow timing only
     - +67.2 (flow)
     - 0
     - -53.1 (flow, before repair)
     - 0
     - 0
     - 162 hold cells; stopped
     - C1 to C11: spare cells
   * - C3
     - working tree on 3e734a3
     - sign-off timing: constrained fails (46 unconstrained links behind gates tied low)
     - +100.4 (sign-off)
     - 0
     - +5.4
     - 0
     - 0
     - skew 32.90 ps
     - C1 to C11: spare cells
   * - C4
     - working tree on 3e734a3
     - sign-off timing: skew 42.9 ps (flops on far free-running leaves)
     - +100.4
     - 0
     - +5.4
     - 0
     - 0
     - 35 hold cells
     - C1 to C11: spare cells
   * - C5
     - 12fb9e8
     - sign-off timing passes (flops behind gates of the design)
     - +100.4
     - 0
     - +5.4
     - 0
     - 0
     - skew 32.90 ps
     - C1 to C11: spare cells
   * - C6
     - 12fb9e8
     - whole sign-off of C5: equiv fails (24 undecided spare flops), drop goal 1.2549
     - +100.4
     - 0
     - +5.4
     - 0
     - 0
     - 54,647 cells, 74.02 mW
     - C1 to C11: spare cells
   * - C7
     - a339ad0
     - sign-off timing and equiv: skew 38.0 ps (copies of far leaves)
     - +100.4
     - 0
     - +5.4
     - 0
     - 0
     - equiv passes
     - C1 to C11: spare cells
   * - C8
     - working tree on a339ad0
     - sign-off timing and equiv: skew 101.4 ps (own gates, wrong estimate)
     - +95.1
     - 0
     - +6.6
     - 0
     - 0
     - equiv passes
     - C1 to C11: spare cells
   * - C9
     - working tree on a339ad0
     - sign-off timing and equiv: skew 45.1 ps (own gates up to 65 um away)
     - +98.6
     - 0
     - +5.4
     - 0
     - 0
     - equiv passes
     - C1 to C11: spare cells
   * - C10
     - working tree on a339ad0
     - sign-off timing and equiv: skew 37.8 ps (a design gate's branch loaded)
     - +100.4
     - 0
     - +5.4
     - 0
     - 0
     - equiv passes
     - C1 to C11: spare cells
   * - C11
     - 6184816
     - make spares-signoff: SIGNOFF PASS (30 passed, fault caught), own checks pass (port-clocks after its fix)
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,775 cells, 52.8%; 958 added, none moved; skew 32.89 ps
     - C1 to C11: spare cells
   * - R16
     - 3f307fd
     - make signoff with the release bars from a clean clone: three configurations SIGNOFF PASS, own checks pass but port-clocks of ECO 1 and the spares (reference not yet written)
     - +100.4 (func, SS, sign-off, all three layouts)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,775 cells (spares); DEFs equal to R12, E6, C11
     - R16: release run of release 1.4
   * - R17
     - 9faa7eb
     - make signoff with the release bars from a clean clone: three configurations SIGNOFF PASS, every own check passes
     - +100.4 (func, SS, sign-off, all three layouts)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,775 cells (spares); DEFs equal to R12, E6, C11
     - R17: release run of release 1.4
   * - L1
     - 75d9873, routing varied
     - every touched net routed anew: 12 masks differ (V1 to V6, M2 to M7)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0 cells added; 21 nets
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L2
     - 75d9873, routing varied
     - wires kept, no layer range: 21 nets changed on M1 to M5
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0 cells added; 21 nets
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L3
     - 75d9873, routing varied
     - design's signal layers held to M2-M3: stopped with 2,334 router violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,334
     - stopped
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L4
     - 75d9873, routing varied
     - design's signal layers held to M2-M4: over 200 released nets routed anew, up to M7
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0 cells added
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L5
     - 75d9873, routing varied
     - touched nets held to M2-M3: sources lose their upper wires, 9 neighbours move, up to M7
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0 cells added
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L6
     - 75d9873 and aa93907 (same DEF)
     - touched nets held to M3 or their own highest layer; make eco2-signoff-run: 29 checks pass, goals fail on clock_skew_ns rounding (0.032891 against 0.032891), every own check passes; 8 masks (V1 to M5)
     - +100.4 (func, SS, sign-off)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,775 cells, none added, moved or resized; 25 nets routed; skew 32.891 ps
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - L7
     - 75d9873, routing varied
     - as L6 with new nets up to M4: 10 masks (V1 to V5, M2 to M6)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0 cells added
     - L1 to L7: ECO 2, STATUS [2] in metal
   * - R18
     - 0a8430b
     - make signoff with the release bars from a clean clone: four layouts built, DEFs equal to R12, E6, C11 and L6; ECO 2's sign-off failed every check on its missing patched sources; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - DEFs equal to R12, E6, C11, L6
     - R18: first release run of release 1.5
   * - R19
     - 6a638a8
     - make signoff with the release bars from a clean clone: four configurations SIGNOFF PASS, every own check passes
     - +100.4 (func, SS, sign-off, all four layouts)
     - 0
     - +5.4 (FF, both modes, sign-off)
     - 0
     - 0
     - 54,775 cells (ECO 2); DEFs equal to R12, E6, C11, L6
     - R19: release run of release 1.5
   * - G1
     - c134ccd
     - 1.25 GHz grade: synthesis at 800 ps, placement, tree, global route without threshold swaps in repair; stopped
     - -48.1 (global route)
     - -3,466
     - not read
     - 0
     - not run
     - 57,361 cells, SLVT 3.2%
     - G1 to G13: the 1.25 GHz grade
   * - G2
     - b711e7b's first setting
     - repair with threshold swaps, routed, hold ECO, partial sign-off: port buffer rule failed at rst_cfg_n
     - +69.9 (func, SS, sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - not run
     - 56,204 cells, SLVT 12.7%
     - G1 to G13: the 1.25 GHz grade
   * - G3
     - b711e7b
     - port buffers kept from placement on: tree 30 ps later, port insertion +26 to +32 ps over release 1.1's at SS
     - -0.6 (global route)
     - not read
     - not read
     - 0
     - not run
     - tree 285.5 to 304.2 ps
     - G1 to G13: the 1.25 GHz grade
   * - G4
     - b711e7b
     - trim of the clock trunks by threshold voltage, three levels: port insertion within 10 ps at SS, over at FF
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - G1 to G13: the 1.25 GHz grade
   * - G5 to G7
     - 7c4d1bf, guards 1 to 3 ps
     - one-step trim after the clock balance: two levels, port insertion +10.8 to +16.3 ps at SS
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - G1 to G13: the 1.25 GHz grade
   * - G8
     - 7c4d1bf
     - first trim ahead of the balance with 10 ps of spread: six levels, register spread 42 ps; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 259 trunk cells swapped
     - G1 to G13: the 1.25 GHz grade
   * - G9
     - 7c4d1bf
     - port buffers after global routing counted delay cells as bare: 81 ports buffered; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - G1 to G13: the 1.25 GHz grade
   * - G10
     - 7c4d1bf
     - routed, hold ECO with the trim ahead of and after the balance: port insertion within 10 ps at SS and FF
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - G1 to G13: the 1.25 GHz grade
   * - G11
     - 088b29a
     - clean build, spare stage, views, full sign-off: power and drop on the wrong bench period, faults, hold-cells (1,081 delay cells) and check-models (scan_in[15]) failed
     - +72.2 (func, SS, sign-off)
     - 0
     - +6.5 (FF, sign-off)
     - 0
     - 0
     - 57,140 cells, SLVT 12.7%
     - G1 to G13: the 1.25 GHz grade
   * - G12
     - 2baca61
     - setup repair without delay cells, every port on a buffer: 756 delay cells; sign-off stopped on missing parasitics at three bracketed port buffers
     - +6.6 (global route)
     - 0
     - not read
     - 0
     - not run
     - n/a
     - G1 to G13: the 1.25 GHz grade
   * - G13
     - f2564de
     - full sign-off: 29 checks pass, faults failed on the planter's count (fixed, faults alone then pass); every own check passes after the hand-off SDC check's fix
     - +71.6 (func, SS, sign-off)
     - 0
     - +6.6 (FF, both modes, sign-off)
     - 0
     - 0
     - 57,098 cells, 53.9%, SLVT 17.0%
     - G1 to G13: the 1.25 GHz grade
   * - R20
     - fef446b
     - make signoff with the release bars from a clean clone: release 1.1, ECO 1, spares and the grade SIGNOFF PASS with their own checks; ECO 2's sign-off stopped at the session's end after goals
     - +100.4 (1.0625 GHz layouts), +71.6 (grade; func, SS, sign-off)
     - 0
     - +5.4 and +6.6 (FF, both modes, sign-off)
     - 0
     - 0
     - DEFs equal to the working tree's, the grade's to G13
     - R20: release run of release 1.6, cut short
   * - R21
     - 36ae8c0
     - make signoff with the release bars from a clean clone, five sign-offs side by side: layouts built, netlists and databases equal to those of 879222e; ECO 2's sign-off killed out of memory; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - DEFs equal to those of 879222e
     - R21 to R23: release runs of release 1.6
   * - R22
     - 647257f
     - as R21, four sign-offs side by side: the grade's sign-off killed out of memory; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - DEFs equal to those of 879222e
     - R21 to R23: release runs of release 1.6
   * - R23
     - 00988c8, v1.6
     - make signoff with the release bars from a clean clone, two sign-offs side by side: five configurations SIGNOFF PASS, every own check passes
     - +100.4 (1.0625 GHz layouts), +71.6 (grade; func, SS, sign-off)
     - 0
     - +5.4 and +6.6 (FF, both modes, sign-off)
     - 0
     - 0
     - 57,098 cells (grade); DEFs equal to those of 879222e
     - R21 to R23: release runs of release 1.6
   * - B5
     - dd8b616, a786424 (RTL of 0fcbd87, frozen)
     - RTL bench in steady state at 12, 16 and 24 entries, one-bank and bank-burst streams
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B5 and R24: steady-state block rates and power
   * - B6
     - 5d277b3, 1f6faaf (RTL of 0fcbd87, frozen)
     - RTL bench at 24 entries, one-bank streams logged block by block, derived rate and its premises
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - B6: derived one-bank rate at 24 entries
   * - R24
     - 0c0efe2
     - sign-off bench, power and drop on the five layouts of release 1.6, figures recorded
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - power 76.93 mW (release 1.1) to 86.69 mW (grade) over the steady state
     - B5 and R24: steady-state block rates and power
   * - R25
     - 0c0efe2, v1.7
     - make signoff with the release bars from a clean clone, two sign-offs side by side: five configurations SIGNOFF PASS, every own check passes
     - +100.4 (1.0625 GHz layouts), +71.6 (grade; func, SS, sign-off)
     - 0
     - +5.4 and +6.6 (FF, both modes, sign-off)
     - 0
     - 0
     - 57,098 cells (grade); DEFs equal to release 1.6's
     - R25: release run of release 1.7
   * - V1
     - 29affe2, f6a30c1, 596d9f5
     - via enclosure deck over the whole GDS of release 1.7's layout, of straps to the die's edge and of strap ends carried over the M8 strap; drc check with --seed 5
     - 79.8 (f6a30c1), 91.0 (596d9f5; flow's final report)
     - 0
     - n/a
     - 0
     - 35 cuts under V7.M7.EN.1 on release 1.7's layout, none on either fix
     - n/a
     - V1: via enclosure over the whole layout
   * - R26
     - 596d9f5
     - make signoff with --record from a clean clone: release 1.1 and grade SIGNOFF PASS; ECO 1 and spares FAIL their hold goal, spares port-clocks FAIL; ECO 2 not signed off
     - +99.4 (release 1.1), +75.1 (grade)
     - 0
     - +2.8 (release 1.1), +6.6 (grade), +2.3 (ECO 1), +2.1 (spares)
     - 0
     - 0 (own via deck over the whole GDS)
     - n/a
     - R26: sign-off runs with the M7 strap ends
   * - R27
     - bbf0702
     - make signoff with --record, release 1.1, ECO 1 and spares layouts reused from the same sources: release 1.1, grade, ECO 1 and spares SIGNOFF PASS; ECO 2 FAIL goal ir_drop_pct (1.2621%, at most 1.2617%); spares port-clocks FAIL (+2.62 ps)
     - +99.4 (release 1.1), +75.05 (grade)
     - 0
     - +6.5 (release 1.1), +6.6 (grade), +6.5 (ECO 1), +5.6 (spares)
     - 0
     - 0 (own via deck over the whole GDS)
     - n/a
     - R27: sign-off runs with the port hold margin
