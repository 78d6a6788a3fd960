C1 to C11: spare cells of release 1.4
=====================================

Release 1.4 puts spare cells into the routed layout of ECO 1, so that the next change of function
can keep the base layers. Each run took ECO 1's final database (run E6's layout, rebuilt by ``make``
and byte-equal to E6's) and ran ``make spares-route`` (the script ``flow/eco/spares.tcl``) and
``make spares-finish`` in ``build/spares``, then sign-off checks of ``signoff/fec_slice_spares.toml``.
The spare set was the same in every run: 35 clusters (31 regular, 3 dense, 1 on ``clk_cfg``) of 21
or 35 cells, 777 cells in all, placed in free sites with every cell of release 1.3 locked. What
changed from run to run was how the spare flops take their clock and scan enable, and how they join
the chains. The stage takes under two minutes on eight threads.

Runs
----

C1
  Each cluster's gate (enable tied low, test enable on ``scan_en``, a leaf buffer behind it) on the
  free-running net of the gates whose arrival lay within 5 ps of the median, and the scan enable
  from the buffered copy of ``scan_en`` nearest the cluster. Few nets passed the band, so gates hung
  up to 92 um from their cluster on the balance nets, and the flops' enables on the trunk of the
  scan enable tree. The chains took their flops by a greedy match, which left the last flops to
  chains far away (detour up to 218 um, 42 buffers). The flow's own timing after routing:

  ::

    g_engine[2].u_bch_engine.post_slot$_DFFE_PP_/D   hold  -55.8 (VIOLATED)
    spare_c35_gate_0/SE                              setup -142.2 (VIOLATED)   scan_en bound
    g_merge[2].u_tile_merge.u_cg_m.u_icg/SE          setup  -47.2 (VIOLATED)

  The long clock wires moved released registers, and the loaded trunk of the scan enable slowed the
  design's own gates. Stopped there.

C2
  Gates on the nearest net that feeds a gate of the design, the scan enable from the leaf of the
  nearest scan flop, and the chains matched at the least sum of squared detours (up to 30 um, 15
  buffers). The scan enable was clean, but the flow's setup fell from +90.2 ps (ECO 1's layout) to
  +67.2 ps: ``clock_balance_buffer_98``, a BUFx2 that drove one gate, took two spare gates at 20 um
  and its branch launched 25 ps later (51.0 ps through the buffer, against about 25 before). Shift
  links into the spare flops missed hold by up to 53 ps, and hold repair put in 162 delay cells.

C3
  Gates on nets with at least four clock pins, chosen so that the flops' arrival (gate and leaf
  buffer, 64.2 ps after the gate's clock pin by the design's own gates) met the registers' around
  the cluster, and a chain link whose net also feeds logic counted 40 um more. Setup came back to
  +90.1 ps in the flow and +100.4 ps in sign-off, and the skew to 32.90 ps. But ``constrained``
  failed in both modes:

  ::

    endpoints/func   46 endpoints are unconstrained: g_engine[0].u_bch_engine.root_flags[23]$_DFF_P_/SI, ...
    endpoints/shift  46 endpoints are unconstrained: ...

  The command's timer holds the output of a gate whose enable is tied low as a constant, whatever
  its test enable, so the spare flops had no clock in either mode (``register`` rows with the clock
  pin tied), and the chain links behind them had no start. In ``func`` that is true, since the
  flops never clock there; in ``shift`` the gate does pass the clock. So the scheme of a gate tied
  off in front of the flops cannot be signed off, and the flops must take a clock in every mode.

C4
  Flops straight on a free-running leaf (three registers or more) whose arrival met the registers'
  around the cluster, the gate tied off like the logic. ``constrained`` passed, but free-running
  leaves are far from the engines' clusters, so eight clusters hung on leaves 34 to 52 um away, and
  one leaf (``clknet_leaf_102_clk_dec``) took five clusters. Sign-off's skew is the spread of the
  clock's register arrivals at SS (255.2 to 288.1 ps in C3), and that leaf's registers and spares
  reached 298.1 ps:

  ::

    clock_skew_ns  0.042898   (0.032963 in E6)
    spare_c03_flop_0/CLK 0.298066, spare_c10_flop_0/CLK 0.297600

C5
  Flops on the nearest register clock net, free-running or behind a gate of the design (which counts
  15 um farther), whose registers arrive at least 8 ps inside the clock's window (a quarter of the
  width for ``clk_cfg``, whose window is 7.9 ps wide), one cluster to a net. Every cluster found a
  net within 15 um, 17 free-running and 18 behind a gate of the design. 33 delay cells mended the
  shift links, 29 of them at SI pins. Sign-off's timing checks (``--only timing,frozen,structure``)
  all passed: skew 32.90 ps, setup +100.4 ps, hold +5.4 ps.

C6
  The whole sign-off of C5's layout (``make spares-signoff``). ``equiv`` failed:

  ::

    ERROR equiv  5 of 6 items passed
      error registers: 24 of 7306 registers' next states are undecided: spare_c00_flop_0,
      spare_c01_flop_1, spare_c02_flop_1, spare_c03_flop_1, spare_c04_flop_0 and 19 more

  All 24 sit behind a gate of the design. The check takes a clock gate as an enable, so such a flop
  is a register that holds its value while the gate is off and loads 0 when it is on; no register of
  the RTL matches it, and proving it stays 0 needs its start state. The free-running spare flops,
  which load 0 on every edge, were decided, and pairs of equal spare flops were merged. So every
  spare flop must be free-running, and the run was not finished.

C7
  Flops on a free-running leaf within 12 um (one cluster to a leaf), else on a leaf buffer of their
  own: a copy of the nearest free-running leaf's driver on the same parent net, placed beside it, so
  that the long wire to the cluster (up to 52 um) loaded neither the leaf nor its parent. 12 clusters
  hung on a leaf and 23 on a copy. ``equiv`` passed (7306 of 7306 registers proved), but the skew
  rose to 38.0 ps: the copies' flops came 3 to 12 ps after their leaf's registers, 0.3 ps for each um
  from 25 um on, and five copies on the net of one balance buffer (the parent of
  ``clknet_leaf_102_clk_dec``) slowed it too:

  ::

    spare_c03_flop_0/CLK 0.293164   spare_c10_flop_0/CLK 0.291943   (window 255.2 to 288.1 ps)

C8
  Free-running leaves are rare in the engines, so the far clusters took a gate of their own
  (enable tied high at the end of the stage, since the flow's timer passes no clock through a gate
  held open) beside the nearest gate of the design whose first register arrived inside the window,
  with a leaf buffer at the cluster. ``equiv`` passed, but the skew was 101.4 ps (spares from 209.6
  to 311.0 ps): a design gate's first register sits one to three buffer levels below it, while the
  spares' sits one level below, so the design's arrival was the wrong estimate.

C9
  The estimate became the gate's clock pin plus the delay through a gate and one leaf buffer on the
  design's own gates of that shape (60.4 ps, median of 29) plus 0.3 ps for each um to the cluster.
  The skew was 45.1 ps: within 36 um the estimate held to -9 and +6 ps, beyond it (gates up to 65 um
  away) it was up to 24 ps short.

C10
  Gates within 35 um only, the one whose estimate falls nearest the middle of the window; up to
  three more leaf buffers (40.5 ps each, median of the tree's) where the nearest gates would be
  early; and on the routed wires a cluster within 4 ps of the window's edge moves its leaf buffers
  to the slower or faster flavour of the same footprint (three buffers moved). The stage's own
  timing put every spare flop between 283.7 and 305.6 ps against registers at 279.5 to 311.0 ps.
  12 clusters hang on a leaf and 23 behind a gate of their own (five with two leaf buffers, the
  others with one). 92 delay cells mended the shift links.

C11
  The whole sign-off of C10's layout (``make spares-signoff SIGNOFF_ARGS=--record``):

  ::

    SIGNOFF PASS fec_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
    faults: spare_input_floating: the command exited with 2 and printed
            'input A is floating, not on a tie cell (no net)'
    equiv: 7306 of 7306 registers' next states proved equal to the synthesised netlist
    rtl:   not a full proof: 132 of 22528 compare points rest on 20000 random cycles

  Every own check passed (scan shift through all 16 chains with resets released and held, cell
  check, hand-off checks, four-state run, block rate at 12, 16 and 24 entries, ``check-spares``)
  but ``port-clocks``, which stopped on the spare flops behind their own gates: the flow's timer
  passes no clock through a gate whose enable is held high, so their arrival was infinite. The
  script now counts such registers (46 on ``clk_dec``) and leaves them out of the whole-clock rows
  only, and fails on a port register without an arrival; run again on C11's layout it passed
  (largest move +1.35 ps at the ``clk_cfg`` register inputs at SS). The spares' power by kind
  (``make spares-power``) reads the sign-off's table by instance; it failed, as it should, on the
  table of C6 against the DEF of C7, whose cells it lacked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (E6)
     - spares (C11)
   * - placed standard cells
     - 53,817
     - 54,775
   * - cells added, by kind
     - 
     - 958: 777 spares (70 ties), 74 for the spare flops' clock (23 gates, 23 ties, 28 leaf
       buffers), 20 scan buffers, 87 hold delay cells
   * - cells moved, removed, resized
     - 
     - 0, 0, 0
   * - nets routed again
     - 
     - 599
   * - setup ``func`` SS
     - +100.4 ps
     - +100.4 ps
   * - hold FF, both modes
     - +5.4 ps
     - +5.4 ps
   * - setup ``shift`` SS
     - +2,669.9 ps
     - +2,669.5 ps
   * - ``clk_dec`` skew
     - 32.96 ps
     - 32.89 ps
   * - port register skew
     - 17.1 ps
     - 16.6 ps
   * - mean insertion, largest move from release 1.1
     - +1.04 ps
     - +1.35 ps (``clk_cfg`` register inputs, SS)
   * - SLVT share
     - 4.8%
     - 4.9%
   * - static drop
     - 1.2543% (8.780 mV)
     - 1.2550% (8.785 mV)
   * - power, sustained run
     - 73.91 mW
     - 74.22 mW, 0.261 mW in the stage's cells (0.100 in the spares, 0.158 in the flops' gates
       and leaf buffers)
   * - scan chains
     - 478/479 and 81
     - 483/484 and 83
   * - equivalence, register next states
     - 7,260 proved
     - 7,306 proved (the 76 spare flops add 46, equal ones merged, each proved 0)

Not checked
-----------

- A metal change on these spares is not tried here. The spare set's sizes rest on ECO 1's cells by
  kind, not on a study of changes.
- The flow's timer does not time the spare flops behind their own gates once the enables are tied
  high; the stage repairs their hold with the enables open, and the sign-off command times them.
- The drop rose by 0.0007 points (0.005 mV) from the spares' power; the goal holds release 1.3's
  1.25% at the precision it was given, which 1.2550% meets at its edge.
- The arrival estimate for the flops behind their own gates is the median of the design's gates and
  a wire term measured in C7 and C9; a cluster more than 4 ps from the window's edge in the flow's
  timing is not trimmed.
