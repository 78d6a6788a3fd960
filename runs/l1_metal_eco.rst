L1 to L7: ECO 2, STATUS [2] in metal
=====================================

ECO 2 adds ``last_fail`` at STATUS [2] to release 1.4's layout, whose base layers are taken as made,
so the change keeps every cell and its place and changes only connections and wires. Each run took
release 1.4's final database (run C11's layout, rebuilt by ``make`` and byte-equal to C11's) and ran
``make eco2-route`` (the script ``flow/eco/last_fail.tcl``) and ``make eco2-finish`` in
``build/eco2``. The patched RTL (``eco/eco2_rtl.patch`` on top of ECO 1's patches) and the logic were
the same in every run. What changed was how the touched nets were routed. The script takes about 20
seconds on four threads.

Tests of the patch
------------------

The tests of STATUS [2] were written from *fec_slice interface* alone (``eco/eco2_tb.patch``,
``eco/eco2_tests.patch``), before the RTL patch was read. Every run of the bench that reads STATUS
now expects bit 2: at rest the level of the last block out since the last ``clk_dec`` reset, and in
the fail run (ITERATIONS 4 and 1) and the iters run a STATUS read after every block, between two
BLOCKS reads, after failed blocks followed by good ones and the other way round. The regs run reads
STATUS around the end of a lone failed block and after writes to STATUS, FAILED_BLOCKS and BLOCKS,
the rst_dec run after a reset in mid-traffic, and the rst_cfg run after a ``clk_cfg`` reset that
cuts a STATUS read while a block decodes. The unit test's model and the proof gain ``last_fail``,
and the unit test places block ends in the cycle of a STATUS read and of counter writes.

On release 1.4's RTL with the patched bench, the regs, fail, iters, rst_dec and rst_cfg runs fail
(``fail K=1: STATUS reads 2 with BLOCKS 1 before and after, expected last_fail 1 fail 1``), the unit
test fails in all its builds and the proof stops at elaboration. Eight wrong versions of the change
were run against them:

========================================== ============ ============ ===============================
wrong version                              proof        unit test    bench
========================================== ============ ============ ===============================
not reset                                  fails        fails        rst_dec fails
set by a failed block, never cleared       fails        fails        fail, iters, regs, rst_cfg, parity
updated one cycle late                     fails        fails        passes
cleared by a FAILED_BLOCKS write           fails        fails        regs fails
cleared by a BLOCKS write                  fails        fails        regs fails
cleared by a STATUS write                  fails        fails        regs fails
read at bit 3                              fails        fails        five runs fail
the new level read in the block-end cycle  fails        fails        passes
========================================== ============ ============ ===============================

Weaknesses: the bench cannot place a read in a given ``clk_dec`` cycle, so the rule for a read in
the cycle of a block's end rests on the unit test and the proof. A saturated FAILED_BLOCKS needs 2^32
blocks; only the proof, whose assertions do not depend on the counter, covers ``last_fail`` there,
and no cover reaches it. The sustained run's blocks all decode, so in that run bit 2 is checked at
rest only, as 0; the mixed streams are the fail and iters runs. In the sign-off's mutant draw of run
L6 the five mutants in the logic of ``reg_file`` were all caught, but none fell in the new lines, so
the eight wrong versions above stand for mutants of the change; the three survivors are in
``write_back``, as in release 1.3 (R15).

The change
----------

The register and its read arm take ten spares of cluster 31, the dense cluster inside the register
file, all within 6 um of one another and of the command and answer flops:

==================== ===================== ====================================================
spare                cell                  use
==================== ===================== ====================================================
spare_c31_flop_0     SDFHx1 (LVT)          ``last_fail``; clock, SE, SI and QN's chain link kept
spare_c31_inverter_0 INVx1 (RVT)           ``block_done`` from its register's QN
spare_c31_aoi22_0    AOI22x1 (RVT)         hold multiplexer, inverted
spare_c31_and2_0     AND2x2 (RVT)          clear on ``rst``, into the flop's D
spare_c31_nor2_0     NOR2x1 (RVT)          ``~addr[0] & last_fail``
spare_c31_nand2_0    NAND2x1 (RVT)         ``~(~addr[1] & ~addr[2])``
spare_c31_nand2_1    NAND2x1 (RVT)         ``~(~addr[3] & ~command_write)``
spare_c31_nor2_1     NOR2x1 (RVT)          the two joined: a read of address 1
spare_c31_aoi21_0    AOI21x1 (RVT)         ORed with the released read data of bit 2, inverted
spare_c31_inverter_1 INVx1 (RVT)           into ANS_RDATA [2]'s D
==================== ===================== ====================================================

The report ``build/eco2/reports/asap7/fec_slice/base/eco2.rpt`` lists each of the 30 pins that
changed its net. The ties that were cut: 13 inputs on ``spare_c31_tie_high`` (the AOI22's four, the
AND2's two, the two NAND2s' four and the AOI21's three) and 7 on ``spare_c31_tie_low`` (the two
inverters', the two NOR2s' four and the flop's D). The nine logic outputs, open before, got their
nets, and ANS_RDATA [2]'s D left ``u_reg_file.eco1_read_data_net_2`` for the new inverter. The sources are the QN nets of
``block_done``, ``block_failed``, ``rst`` (the decoder's reset register), ``command_write`` and the
four ``command_addr`` flops, each without a buffer between it and the cluster. The spare flop's QN
feeds the AOI22 and the first NOR2 and still drives its chain link, so the chains are unchanged
(traced again by the script against release 1.4's table).

Routing trials
--------------

The masks that a change makes are those of every layer where a touched net lost or gained a shape,
so each trial was judged by the layers of the DEF's wires that differ from C11's (L1 and L6 also by
the GDS). All ended with no violation unless said.

L1
  Every touched net's wires taken off and the net routed anew, as ECO 1 and the spare stage did.
  The 21 nets came back on other tracks and layers: 12 masks differ, V1 to V6 and M2 to M7
  (``make check-masks``); M1 and every base layer equal.
L2
  Wires kept: the router goes on from what the incremental global route leaves of a net's wires.
  Only the 21 touched nets changed, on M1 to M5, with their vias.
L3
  L2 with the design's signal layers held to M2 and M3 for the session. The detailed route ended
  with 2,334 violations in the register file, where M2 and M3 are full, and moved released nets.
  Stopped.
L4
  The same held to M2 to M4. No violation, but every net with wires above M4 in the area was routed
  anew, over 200 released nets, up to M7.
L5
  The design's range left alone, and the 21 touched nets alone held to M2 and M3. The new nets kept
  to them, but the released nets that gained a pin lost their wires above M3 (``command_addr [3]``
  had wires up to M7), and nine neighbours moved: up to M7 again.
L6
  Each touched net held to M2 and M3, or up to the highest layer that its own wires reached already
  (M4 for three address nets and the tie-low and scan nets, M5 for ``block_done`` and the released
  read data, M7 for ``command_addr [3]``). Six violations in the first pass, none after the second.
  Changed: the 21 nets and 4 neighbours that made way (the sign-off's count of nets routed again is
  the same 25), on M1 to M5. The GDS differs in **V1, M2, V2, M3, V3, M4, V4 and M5**; M1's drawn
  shapes (the new pin access lies inside the pins), V5 to V8, M6 to M9 and all 17 layers below M1
  are equal shape for shape.
L7
  L6 with the new nets allowed up to M4. Four neighbours moved, one with wire on M6: V1 to V5 and M2
  to M6 differ, ten masks.

L6 is the layout of ECO 2. The eight masks and why each changes:

====== =============================================================================================
mask   why it changes
====== =============================================================================================
V1     every spare pin that changed its net is reached from M2 through a new V1 cut, and the cut tie
       branches lose theirs
M2     the new nets' horizontal runs, and the tie nets' branches to the taken pins taken off
V2     the steps from M2 to M3 of the new and rerouted nets
M3     the new nets' vertical runs, the cluster's tie nets and the address and status sources
V3, M4 three ``command_addr`` nets, the tie-low net and the spare flop's scan link reached M4 before
       and were rerouted within their range, and three neighbours moved on M4
V4, M5 ``block_done`` (from the sweep control, 20 um away), the released read data of bit 2 and one
       neighbour had M5 wires, of which the rerouted parts change
====== =============================================================================================

Fewer masks would need the sources' upper wires kept whole: the router routes a net that gains a
pin anew along its new global route, which rarely follows the old wire above M3. The change itself
needs V1 to M3 only.

Sign-off of L6
--------------

``signoff run signoff/fec_slice_eco2.toml --record`` on L6, and the own checks after it
(``make eco2-signoff-run``):

::

  PASS  frozen       4 of 4 items passed (base layers, pins, pin order, outline)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 133 of 22531 compare points rest on 20000 random cycles
  PASS  faults       1 of 1 items passed
  FAIL  goals        24 of 25 items passed
        fail clock_skew_ns: 0.032891 (at most 0.032891)
  SIGNOFF FAIL fec_slice_eco2 (not signed off): 29 passed; failed: goals

The skew is release 1.4's to the last digit (32.891 ps, C11), since no clock pin moved; the goal,
written as that figure, failed on the binary rounding of the two decimals. It now reads at most
0.0328915 ns, release 1.4's figure to the report's resolution of 1 fs, and the release run of
release 1.5 judges it again. Every other check and goal passed:

=================================== ==================== ====================
figure                              release 1.4 (C11)    ECO 2 (L6)
=================================== ==================== ====================
cells added, removed, moved, resized 958 added (to E6)   0, 0, 0, 0
nets routed again                   599                  25
setup, func at SS                   +100.41 ps           +100.41 ps
hold at FF, func and shift          +5.41 ps             +5.41 ps
setup, shift at SS                  +2,669.5 ps          +2,653.7 ps
``clk_dec`` skew                    32.891 ps            32.891 ps
cycles per block, sustained run     1,361                1,361
power, sustained run                74.2175 mW           74.2176 mW
static drop                         1.2550%              1.2550%
wire length                         503,292 um           503,352 um
compare points by random cycles     132 of 22,528        133 of 22,531
bench mutants, all and control      29 of 30, 18 of 20   29 of 30, 18 of 20
lines and branches                  99.8%, 99.6%         99.8%, 99.6%
=================================== ==================== ====================

The worst paths through the changed nets are in `Worst paths`_. The equivalence check proved the
final netlist equal to the resynthesized patched RTL register by register, ``last_fail`` matched to
``spare_c31_flop_0`` by the checker; against the patched RTL three compare points more than C11,
the new register's. The shift setup fell by 15.8 ps because the spare flop's QN now also drives two
gates, on a link that was short; it is met by 2.65 ns. No setup or hold repair was needed, so no
spare was spent on timing.

Worst paths
-----------

``make eco2-paths`` times the final layout with the sign-off's parasitics, by class and through the
ten spares that the change took:

::

  func SS   Through 10 cells of PATHS_THROUGH: worst setup slack 405.5 ps,
            u_reg_file.command_addr[2]$_DFF_P_/QN -> u_reg_file.ans_rdata[2]$_DFF_P_/D
  func FF   Through 10 cells of PATHS_THROUGH: worst hold slack 27.8 ps,
            spare_c31_flop_0/QN -> u_reg_file.command_wdata[27]$_DFF_P_/SI
  shift SS  worst setup slack 9192.8 ps, the same path as func SS
  shift FF  worst hold slack 27.8 ps, the same chain link

The worst hold through the spares is the spare flop's own chain link, as in release 1.4. The new data
paths hold by more: 46.0 ps into the flop's D (from ``block_failed``) and 44.8 ps into ANS_RDATA
[2]'s D (from ``command_write``) at FF in the script's own timing. The worst paths of every class are
release 1.4's (setup +100.4 ps in the engine stages, hold +5.4 ps on a scan link).

What was not checked: the masks' count was not weighed against a layer's cost, no other cluster
was tried for the change, and the mask comparison covers the GDS that the flow writes, not a
foundry's mask data.
