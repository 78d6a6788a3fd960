R4: frozen RTL, sign-off pass
=============================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on commit 36095ec, whose RTL is that
of 0fcbd87, the frozen RTL: the drain fix and the new clock gates of run B3. The target synthesized,
placed, built the tree, routed, ran the hold ECO, finished the GDS and the hand-off views, ran the
sign-off command and then the project's own checks. Everything ran on four threads, as the Makefile
sets them.

Flow
----

The first placement of this RTL (a trial build with the layer reserves of run R3) ended global
routing with one M3 edge over the merge units a track over its adjusted capacity, and the new
overflow hook stopped the flow there. M3 was the only vertical layer over, with 32.7% of its tracks
in use, while M5 had 26% and M7 9%. With 15% of M3 in reserve in place of 20%, the route ends
without overflow, and R4 ran with that setting.

::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  M3              782331        255793           32.70%             0 /  1 /  1
  [ERROR FLW-0951] Global route ends with 1 gcell edges over capacity

The hold ECO put 92 delay cells on 71 scan inputs and 21 data inputs and took the flow's worst hold
at the fast corner from under 8 ps to 8.0 ps. The flow's final report reads setup +54.3 ps and hold
+8.0 ps.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 407 s
  PASS  drc          3 of 3 items passed, 1517 s
  PASS  mutants      2 of 2 items passed, 1651 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable: nothing is frozen against an earlier database, the kit has no antenna rules, no view
is listed as rebuilt, the slice has no hardened block inside it, no fault is listed, and the record
was written by this run, not compared.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup, func, SS
     - +76.3 ps
     - +63.8 ps
   * - setup, shift, SS
     - +2,664 ps
     - +2,707 ps
   * - hold, func and shift, FF
     - +5.8 ps
     - +4.6 ps
   * - clock skew, clk_dec
     - 39 ps
     - 46 ps
   * - skew at the port registers
     - 26 ps
     - 26 ps
   * - synthesized cells
     - 48,429
     - 48,671
   * - placed cells
     - 57,043
     - 57,087
   * - utilization
     - 53.3%
     - 53.4%
   * - power, sustained run
     - 73.7 mW
     - 73.5 mW
   * - static drop, worst rail
     - 1.26%
     - 1.26%
   * - DRC, LVS, routing
     - clean
     - clean
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20

Own checks
----------

- Scan shift: 16 chains (15 of 476 or 477 flops on ``clk_dec``, 81 on ``clk_cfg``, 7,224 flops) pass.
- Cells: SLVT 1,378 of 57,087 (2.4%), 6,825 of 7,228 registers (94.4%) behind 170 clock gates, no
  group of eight or more registers on one enable without its own gate, utilization 53.0% of the core
  (53.4% with taps).
- Clock insertion at the line port registers, mean and skew: 262.5 and 14.1 ps for the input
  registers at SS, 146.5 and 12.6 ps at FF; 262.5 and 9.4 ps for the output registers at SS.
- Four-state run: no control output unknown after reset.
- Block rate at 16 and 24 entries: 1,358 and 1,356 cycles a block sustained, 1,758 and 1,646 under
  write-back stress.
- Reserved M7 tracks: no shape on any of the 988 tracks in the DEF, the GDS and the LEF.

Open
----

The bank-burst pattern (2,420 cycles a block) and the one-bank pattern (2,749) stay over 2,048 as
stated limits (design review R3-1 and DR-6). Six mutants survive, none of them visible in data at the
ports (record B3). The SRAM's timing view is typical only, so paths through the banks are estimates.
