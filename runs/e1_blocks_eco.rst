E1 to E6: ECO 1, the BLOCKS register
=====================================

ECO 1 adds the BLOCKS register at address 5 to the routed layout of release 1.1, whose abstract the
top has placed. Each run took the release's final database (run R12's layout, rebuilt by ``make``
from the released RTL) and ran ``make eco-route`` (the script ``flow/eco/blocks.tcl``) and ``make
eco-finish`` in ``build/eco1``, then sign-off checks of ``signoff/fec_slice_eco1.toml``. The patched
RTL was the same in every run: ``eco/rtl.patch`` on ``reg_file``, resynthesized as the release was.
The cone of the 32 BLOCKS flops and their clock gate in that netlist is 153 cells (32 flops, the
gate, 120 cells of logic), and the read arm takes 69 cells more (a decode, four copies of the select
and two cells for each bit). The ECO script itself takes under two minutes on eight threads, its
routing of the touched nets a few seconds.

Tests of the patch
------------------

The tests of BLOCKS were written from *fec_slice interface* alone (``eco/tb.patch``,
``eco/tests.patch``). On the released RTL with the patched bench every one of the 12 bench runs
fails (``BLOCKS: register 5 reads 0, expected N``, and in the fail run ``FAILED_BLOCKS 1 above
BLOCKS 0 read after it``), the unit test fails in all four of its builds and the proof stops at
elaboration. Six wrong versions of the counter were also run against them:

.. list-table::
   :header-rows: 1

   * - wrong version
     - proof
     - unit test
     - bench
   * - wraps instead of saturating
     - fails
     - passes
     - passes
   * - the increment wins over the clear
     - fails
     - fails
     - passes
   * - counts failed blocks only
     - fails
     - fails
     - 11 of 12 runs fail
   * - a FAILED_BLOCKS write clears it too
     - fails
     - fails
     - regs fails
   * - no reset
     - not run
     - not run
     - rst_dec fails
   * - writes ignored
     - not run
     - not run
     - regs and fail fail

Saturation and a clear in the cycle of an increment are therefore held by the proof and the unit
test, as for the other counters; the bench cannot reach 2^32 blocks or see the ``clk_dec`` cycle of a
write. In the sign-off command's mutant draw (seed 1, and seeds 2 and 3 tried besides) no mutant fell
in the BLOCKS lines: the five in ``reg_file`` were all caught. Seed 2 left one survivor in the
released request handshake of ``reg_file``, which a BLOCKS write added as the last access before the
second block in the regs run now catches. Coverage reached every line and branch of the patched
``reg_file``.

E1: names
---------

The first layout routed without a violation, but the sign-off command could not read its netlist:
``Cannot add cell `\u_reg_file.eco1_read_blocks_0' because a signal with the same name was already
created``. The read arm had given each new cell and its output net the same name. Nets now end in
``_net``.

E2: the setup swap reached released cells
-----------------------------------------

With the names mended (``--only logic,timing,layout,goals``): ``frozen`` 4 of 4 with no cell
moved, equivalence with the resynthesized RTL and the RTL check passed, setup +98.1 ps and hold
+5.5 ps. Two faults:

- ``cells_resized`` 45: the setup stage of the release's hold ECO, run as it stands, gave SLVT cells
  to 45 cells of ``g_engine[0]`` and ``g_engine[6]``, whose paths lie under its 90 ps target in the
  flow's own timing after the release's hold repair. None of them serves the change. The stage now
  takes a scope, ``::eco_setup_scope``, and the ECO names its own cells there; the release never
  sets it.
- ``slew/func/SS: 63 pins over; worst u_reg_file.blocks[16]$_DFF_P_/SE 0.3624 ns (at most 0.32)``:
  the 32 new scan enables hung on the nearest leaf of the ``scan_en`` tree, which already drove 30
  pins. Two buffers of that leaf's own cell now drive 16 new flops each.

E3: a long scan detour on a released flop
-----------------------------------------

``--only frozen,slack,electrical``: setup fell to +51.9 ps, on a released path of ``g_engine[0]``:

::

     8   16.7693    0.2144    0.1517    0.4405 ^ g_engine[0].u_bch_engine.term_linear[20]$_DFF_P_/QN
     ...
                                        0.0519   slack (MET)

To stay within one flop of each other, all 15 ``clk_dec`` chains must take new flops (the three of
477 one each, the twelve of 476 two or three each), and chains 0 to 2 pass the register file no
nearer than ``g_engine[0]``, 80 um to the west. Their link there left a flop's QN, which also drives
its logic, with a wire to the register file and back. Also ``slew/func/SS: 30 pins over; worst
u_reg_file.eco1__1101_/C1 0.3294 ns``: one net of the resynthesized counter drives 30 pins, which
synthesis had left unbuffered on its wire estimates. Both mended in E4: a detour longer than 20 um
starts with a buffer beside the flop it leaves and ends with one beside the last new flop, and the
new nets get ``repair_design`` with every released cell and net set ``dont_touch`` (one buffer).

E4: buffers that the legalizer moved
------------------------------------

Setup +54.1 ps, the same path. The 25 detour buffers had been put beside their flops, but the fill
cells there were locked with the released cells, so the legalizer found free sites only near the
register file, where the new logic had taken the fill out: ``scan_eco1_buffer_21`` stood at
(113.8, 134.5) um for a flop at (32.1, 134.5) um.

E5: fill out first
------------------

The ECO now takes every fill cell out before it places anything, as the release's hold ECO does,
and places fill again at the end. The buffer of E4 stands at (32.7, 134.7) um. ``--only
frozen,slack,electrical``: frozen 4 of 4, electrical 13 of 13, setup +100.4 ps (the release's worst
path, unchanged), hold +5.4 ps.

E6: the ECO signed off
----------------------

``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on commit f5494ac, whose RTL, bench, ECO
script and configuration are those of the release commit (later commits add documents, a guard on
the ECO's synthesis rule and the report of paths through named cells): the ECO script on the release's database,
the finish and views in ``build/eco1``, the sign-off command on ``signoff/fec_slice_eco1.toml``, and
every own check on the ECO's layout. It took 41 minutes.

::

  PASS  frozen       4 of 4 items passed, 366 s
  PASS  equiv        6 of 6 items passed, 510 s
  PASS  rtl          7 of 7 items passed, 1010 s
  PASS  gatesim      24 of 24 items passed, 1270 s
  SIGNOFF PASS fec_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks (scan shift with the resets released and held, cells, port clocks against release
1.1's, hand-off checks with the LEF compared with release 1.1's pin by pin, four-state run, block
rate at 12, 16 and 24 entries) all passed. The run wrote the ECO's rows of ``runs/signoff.csv``.

Cells added by kind, from the ECO's report (``build/eco1/reports/.../eco1.rpt``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - what
   * - logic
     - 189
     - 120 of the counter's cone, 69 of the read arm
   * - flops
     - 32
     - the BLOCKS register, SDFHx1 (L)
   * - clock gate
     - 1
     - ``u_reg_file.u_cg_blocks.u_icg``, ICGx2 (L), on ``clknet_leaf_40_clk_dec``
   * - buffers
     - 30
     - 2 clock leaf buffers, 2 scan enable buffers, 25 on scan detours, 1 from the repair of new nets
   * - hold
     - 5
     - delay cells, 4 on scan inputs and 1 on a data input
   * - all
     - 257
     - against at most 600

The ``[frozen]`` figures: ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_added`` 257, ``nets_rerouted`` 342. The setup stage swapped 35 of the ECO's own cells to
SLVT. The 15 ``clk_dec`` chains hold 478 or 479 flops (476 or 477 before), chain 15 keeps 81.

Against release 1.1 (sign-off figures of R12 and E6):

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - E6
   * - setup ``func`` SS
     - +100.4 ps
     - +100.4 ps
   * - setup ``shift`` SS
     - +2,700.9 ps
     - +2,669.9 ps
   * - hold FF, both modes
     - +5.4 ps
     - +5.4 ps
   * - ``clk_dec`` skew, SS
     - 33.02 ps
     - 32.96 ps
   * - placed cells
     - 53,560
     - 53,817
   * - registers
     - 7,228
     - 7,260
   * - SLVT share
     - 4.8%
     - 4.8%
   * - power, sustained run
     - 73.93 mW
     - 73.91 mW
   * - clock tree power
     - 4.093 mW
     - 4.091 mW
   * - static drop
     - 1.25%
     - 1.25%
   * - wire length
     - 498,037 um
     - 501,017 um
   * - block rate, sustained run
     - 1,361 cycles
     - 1,361 cycles

Mean clock insertion at the port registers against R12 (``make port-clocks`` with the reference):
line ports within 0.05 ps at SS and 0.02 ps at FF, ``clk_cfg`` register inputs +1.04 ps at SS and
+0.50 ps at FF, register outputs +0.44 and +0.24 ps. The shift setup fell by 31 ps, as the chains
that had to take a flop far from their own region carry the detour, and stays 2.7 ns clear.

The worst paths through the new cells (``make eco-paths``: the output pins of the 251 cells that the
ECO named, on the sign-off parasitics of E6):

::

  func SS   setup  +115.4 ps   u_reg_file.blocks[0]$_DFF_P_/QN -> u_reg_file.blocks[8]$_DFF_P_/D
  func FF   hold    +18.7 ps   u_reg_file.blocks[31]$_DFF_P_/QN -> u_reg_file.blocks[1]$_DFF_P_/SI
  shift SS  setup +6437.4 ps   scan_en -> u_reg_file.blocks[16]$_DFF_P_/SE

The setup path is the counter's increment, 17 cells of the resynthesized cone from bit 0 to bit 8,
with a select of 44 loads near its end. The worst ``func`` setup path of the whole block stays the
release's, in ``g_engine[0]``.

Not checked: the ECO's layout was judged by the sign-off command's sample of DRC windows, as the
release was; the timing models of the ECO were read by the place-and-route tool's timer in the
check's wrapper only; the firmware's use of BLOCKS was not simulated beyond the bench.
