fec_slice integration notes
===========================

``fec_slice`` is one flat hard macro of the outer FEC, placed twelve times on the DSP. Each copy takes
64-bit tiles from the deinterleaver on its west edge and gives them to the deframer on its east edge,
on ``clk_dec`` at 1.0625 GHz, with a four-phase register port on ``clk_cfg`` at its north edge. These
notes give what the top needs to place, supply, clock, reset, test and time it. The ports and the
register map are in *fec_slice interface*, and the design in *fec_slice specification*. Figures name
the run that made them; the runs are in *Runs*.

Views
-----

Release 1.7 changes no view. It measures the block rate and the power in steady state (see
`Performance and power`_), and its views are those of run R25, built from a clean clone of its
release commit 0c0efe2 (tag ``v1.7``), whose final DEFs of all five layouts are byte-equal to
those built from release 1.6's layout inputs.

Release 1.6 adds the 1.25 GHz grade (see `Release 1.6: the 1.25 GHz grade`_). ``make grade-views``
writes its views to ``build/g1250_spares/views/``, with the same names and contents as below and
the spare list, from the final database of the grade's spare stage. Its layout is run G13 (record
*G1 to G13: the 1.25 GHz grade*). The views of release 1.6 are those of run R23, built from a clean
clone of its release commit 00988c8 (tag ``v1.6``).

Release 1.5 makes ECO 2, STATUS [2], in the metal and via layers of release 1.4 (see `Release
1.5`_). ``make eco2-views`` writes its views to ``build/eco2/views/``, with the same names and
contents as below and the spare list with the spares that ECO 2 used, from the ECO's final database.
The views of release 1.5 are those of run R19, built from a clean clone of its release commit 6a638a8
(tag ``v1.5``), whose layout equals that of run L6.

Release 1.4 adds spare cells to the layout of release 1.3 (see `Release 1.4`_ and `Spare cells`_).
``make spares-views`` writes its views to ``build/spares/views/``, with the same names and contents
as below and the spare list besides, from the final database of the spare stage. The views of
release 1.4 are those of run R17, built from a clean clone of its release commit 9faa7eb (tag
``v1.4``), whose layout equals that of run C11.

Release 1.3 adds the BLOCKS register as an ECO on the layout of release 1.1 (see `Release 1.3`_).
``make eco-views`` writes its views to ``build/eco1/views/``, with the same names and contents as
below, from the ECO's final database. The views of release 1.3 are those of run R15, built from a
clean clone of its release commit 91f4418 (tag ``v1.3``).

``make views`` writes every view to ``build/flow/views/`` from the final database. The views of
release 1.2 are those of run R14, built from a clean clone of its release commit f9f6f28 (tag ``v1.2``),
whose layout equals that of run R12 and release 1.1. Release 1.2 adds the timing models of the
``shift`` mode and takes the arcs off the reset pins of every model (see `Timing models`_ and
`Resets`_). It changes no layout, pin, outline or constraint. The views of release 1.1 are those of
run R13 (commit 9c3be6e, tag ``v1.1``), and those of release 1.0 are from run R8 (tag ``v1.0``, commit 548786b),
whose layout equals that of run R7. Release 1.1 changed no pin, no outline and no constraint: its
LEF equals release 1.0's in size and in every pin's shape and layer (compared on the views of R12
and R7). What changed for the top then was the clock insertion (see `Clocks`_), the timing models
and the power.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents and how it is made
   * - ``fec_slice.gds``
     - the layout, cells and SRAM abstracts merged, top cell ``fec_slice``
   * - ``fec_slice.lef``
     - the abstract: outline, signal pins on M4 and M5, supply pins on M8 and M9, obstructions on M1 to
       M9 with the reserved M7 tracks left open
   * - ``fec_slice.v``
     - the scan-inserted netlist of the final layout, with fill and taps left out
   * - ``fec_slice_func_ss.lib``, ``fec_slice_func_ff.lib``, ``fec_slice_shift_ss.lib``,
       ``fec_slice_shift_ff.lib``
     - timing models of each mode at SS and FF, written in one session for each mode and corner from
       the final netlist and its parasitics, with constraints that set no driving cell. Up to release
       1.1 the ``func`` models were ``fec_slice_ss.lib`` and ``fec_slice_ff.lib``, libraries
       ``fec_slice_ss`` and ``fec_slice_ff``
   * - ``fec_slice.spef``
     - parasitics of the final layout, from the flow's extraction
   * - ``fec_slice_func.sdc``, ``fec_slice_shift.sdc``
     - the block's constraints of each mode, written so that they read alone (see `Constraints`_)
   * - ``fec_slice_scan.txt``
     - the scan chains: ports, clock, length, polarity and the flops in shift order
   * - ``fec_slice_spares.txt``
     - from release 1.4, the spare cells by cluster: each cluster's clock, role, place, the clock net of
       its flops and the gate of the design in front of it, and each cell's name, cell and kind.
       Generated by the spare stage; ``make check-spares`` holds the layout to it. From release 1.5 a
       last column gives each cell's use, ``spare`` or the ECO that took it (``eco2``), written by
       ECO 2's script; ``make check-eco2-spares`` holds the spares left to the same rules

``make handoff-checks`` reads each of them back against the layout (record H1). ``make signoff`` runs
those checks after the sign-off command.

Release 1.3
-----------

Release 1.3 adds one register, BLOCKS, at address 5 (*fec_slice interface*, section Registers). The
change is an ECO on the routed database of release 1.1: only the new logic is added, in free sites
beside the register file, and no cell of release 1.1 moves. What changes for the top:

- the register map: BLOCKS at address 5, read and write clears; addresses 6 to 15 read 0. The
  register port's protocol and timing are as before.
- the views to take: those of ``build/eco1/views/`` (run R15). The netlist, SPEF, GDS, hand-off SDC,
  scan description and the four timing models are rebuilt from the ECO's database.
- the scan chains: the 32 new flops join the ``clk_dec`` chains, so chains 0 to 14 hold 478 or 479
  flops (see `Scan`_ and ``fec_slice_scan.txt``). Chain 15 is unchanged.

What does not change: the outline, the LEF's size and every pin's shape and layer (``make
check-lef`` compares the new abstract with release 1.1's pin by pin), the constraints, the supply
pins and straps, and the mean clock insertion at the line port registers and the ``clk_cfg`` port
registers, which ``make port-clocks`` holds within 2 ps of release 1.1's at SS and at FF (the largest
move is +1.0 ps at the ``clk_cfg`` register inputs at SS, the line ports move by 0.05 ps at most,
runs E6 and R15). The block's boundary timing stays as in release 1.1 within the figures of
run R15, and the timing models are those of the ECO's layout.

Release 1.4
-----------

Release 1.4 adds 777 spare cells to the layout of release 1.3, in free sites, with no cell of
release 1.3 moved, resized or removed, so that the next change of function can be made in the
metal and via layers of this layout (see `Spare cells`_). The function is release 1.3's. What
changes for the top:

- the views to take: those of ``build/spares/views/`` (runs C11 and R17). The netlist carries the spares, and
  the SPEF, GDS, hand-off SDC, scan description and timing models are rebuilt from the new database.
  The spare list ``fec_slice_spares.txt`` is new.
- the scan chains: the 74 spare flops on ``clk_dec`` join chains 0 to 14, which now hold 483 or 484
  flops, and the two on ``clk_cfg`` join chain 15, which holds 83 (see `Scan`_).
- the power: 77.25 mW in the sustained run against 76.94 mW, 0.26 mW of it in the stage's cells,
  mostly the spare flops' clock pins and their gates and leaf buffers (run R24).

What does not change: the register map, the outline, the LEF's size and every pin's shape and layer
(``make check-lef`` compares the new abstract with release 1.1's pin by pin), the constraints, the
supply pins and straps, and the mean clock insertion at the line port registers and the ``clk_cfg``
port registers, which ``make port-clocks`` holds within 2 ps of release 1.1's at SS and at FF
(the largest move is +1.35 ps at the ``clk_cfg`` register inputs at SS, the line ports move by
0.31 ps at most, run C11). The block's boundary timing stays within the figures of run C11, and the
timing models are those of the new layout.

Release 1.5
-----------

Release 1.5 adds STATUS [2], ``last_fail``: whether the last block whose last sweep has ended failed
(*fec_slice interface*, section Registers). The change is made in the metal and via layers of release
1.4 from ten of its spare cells, so every cell and the fill stay in place with their cells and the
base layers are release 1.4's. What changes for the top:

- the register map: STATUS [2] reads ``last_fail``; it read 0 before. Bits [1:0], the status ports
  and the rest of the map are as before.
- the views to take: those of ``build/eco2/views/`` (runs L6 and R19). The netlist, SPEF, GDS, hand-off SDC, scan
  description and the four timing models are rebuilt from the ECO's database, and the spare list
  marks the ten spares used (cluster 31: a flop, two inverters, an AOI22, an AND2, two NOR2, two
  NAND2 and an AOI21); 767 are left.
- the masks: V1, M2, V2, M3, V3, M4, V4 and M5 differ from release 1.4's. Every layer below M1, M1
  itself and the layers from V5 up are equal shape for shape (``make check-masks``, run L6).

What does not change: the cells, their places and the fill, the outline, the LEF's size and every
pin's shape and layer (compared with release 1.1's pin by pin), the constraints, the supply pins and
straps, the scan chains (traced again, the spare flop keeps its link), the clock tree and its skew,
and the mean clock insertion at the line port registers and the ``clk_cfg`` port registers, which
``make port-clocks`` holds within 2 ps of release 1.1's at SS and at FF. The power in the sustained
run is release 1.4's to 0.1 uW (run L6).

Release 1.6: the 1.25 GHz grade
-------------------------------

Release 1.6 adds a second grade of the slice, ``clk_dec`` at 800 ps (1.25 GHz), for line cards that
run their line faster (*fec_slice specification*, section Speed grade 1.25 GHz). It is a new layout
of release 1.5's function, register map included, from the synthesis on, on release 1.1's
floorplan, with spare cells by release 1.4's rules. Either grade can stand in any of the twelve
sites. What differs for the top, from run G13:

- the clock: ``clk_dec`` at 800 ps, setup uncertainty 24 ps (3%) and hold uncertainty 8 ps as
  before; ``clk_cfg`` stays at 4 ns.
- the line budgets: 320 ps of input delay and 360 ps of output delay (40% and 45% of the period,
  376 and 423 ps in the 1.0625 GHz part), counted from the mean clock arrival at the block's
  registers as before. The register port's budgets (1.8 ns) and the shift mode are unchanged.
- the models and constraints: the grade's own four timing models, hand-off SDC (with the grade's
  period and budgets), netlist, SPEF and GDS, from ``build/g1250_spares/views/``. The worst setup
  of the grade at SS is a line input path, +68.8 ps by the flow's extraction with the signed-off
  budgets; the hand-off SDC, whose budgets count from the register chosen at FF, gives that path
  +72.5 ps at SS, 3.7 ps more. At FF and on register paths the two agree to 0.5 ps or better.
- the power: 86.7 mW in the sustained run at 1.25 GHz, of it 60.6 mW in the banks and 6.2 mW in the
  clock tree, against 77.3 mW for release 1.5 at 1.0625 GHz; the static drop is 1.35% on the worse
  rail against 1.2617% in release 1.5 (run R24).
- the insertion: the mean clock insertion at the port registers, against release 1.1's, from
  ``make port-clocks`` on the grade's final layout:

  .. list-table::
     :header-rows: 1

     * - registers
       - SS mean (ps), grade
       - SS, release 1.1
       - FF mean (ps), grade
       - FF, release 1.1
     * - line input registers (514)
       - 283.0 (+7.6)
       - 275.4
       - 159.9 (+6.0)
       - 153.9
     * - ``line_out_ready`` registers (135)
       - 282.8 (+4.6)
       - 278.2
       - 163.0 (+2.5)
       - 160.5
     * - line output registers (68)
       - 281.2 (+5.5)
       - 275.7
       - 161.8 (+3.5)
       - 158.3
     * - ``clk_cfg`` register inputs (39)
       - 113.0 (+3.6)
       - 109.4
       - 65.9 (+6.7)
       - 59.2
     * - ``clk_cfg`` register outputs (36)
       - 112.1 (+8.2)
       - 103.9
       - 65.0 (+8.0)
       - 57.0

  Each group lies within 10 ps of release 1.1's, so a top balanced to release 1.1 holds either
  grade in any site; the ``clk_dec`` skew over all registers at SS is 30.6 ps (32.9 ps in
  release 1.5).
- the scan chains: 16 as before; chains 0 to 6 hold 484 flops and 7 to 14 hold 483, chain 15 holds
  83. The grade's ``fec_slice_scan.txt`` gives each chain's order and polarity.
- the spares: 798 cells in 36 clusters (777 in 35), by the same rules, in the grade's own spare list.

What does not change: the outline, the LEF's size and every pin's shape and layer (compared with
release 1.1's abstract pin by pin), the pin order, the supply pins and straps, the reserved M7
tracks, the register map and its protocol, the resets, the crossings and the block rate in cycles
(1,404 cycles a block in the sustained run, which at 800 ps is 1.12 us a block).

Outline and pins
----------------

The macro is 189.648 x 146.88 um with its origin at the lower left corner and is placed R0. A copy
mirrored about the y axis would move the reserved M7 tracks off the top's 0.192 um pattern, and one
mirrored about the x axis would swap the north and south pins. The core sits 2.16 um inside the die
on every side. Pins are 0.084 x 0.024 um on
M4 at the west and east edges and 0.024 x 0.084 um on M5 at the north and south edges, each touching
the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - layer
     - pins, positions from the lower left corner (um)
   * - west, x = 0
     - M4
     - ``line_in_valid`` y 36.732, ``line_in_ready`` 37.836, ``line_in_data[0]`` to ``[63]`` at 38.988
       to 110.172, bit 0 lowest
   * - east, x = 189.648
     - M4
     - ``line_out_valid`` y 36.732, ``line_out_ready`` 37.836, ``line_out_last`` 38.940,
       ``line_out_data[0]`` to ``[63]`` at 40.044 to 110.172, bit 0 lowest
   * - north, y = 146.88
     - M5
     - ``clk_cfg`` x 147.564, ``rst_cfg_n`` 148.092, ``cfg_req`` 148.620, ``cfg_ack`` 149.100,
       ``cfg_write`` 149.628, ``cfg_addr[0]`` to ``[3]`` 150.156 to 151.740, ``cfg_wdata[0]`` to
       ``[31]`` 152.268 to 168.588, ``cfg_rdata[0]`` to ``[31]`` 169.116 to 185.436, ``status_busy``
       185.964, ``status_fail`` 186.492
   * - south, y = 0
     - M5
     - ``scan_in[n]`` and ``scan_out[n]`` side by side, chain 0 at x 4.140 and 9.516 to chain 15 at
       180.156 and 185.484, about 10.7 um a chain; ``scan_en`` 89.484, ``clk_dec`` 94.812,
       ``rst_dec_n`` 100.140

The line input pins face the deinterleaver and the line output pins the deframer at the same heights,
so that abutting copies join them with straight M4 wires. ``make check-lef`` holds every pin to its
edge and layer, and the LEF's size to the DEF and GDS outline.

Reserved M7 tracks
------------------

Every third M7 track of the block, at x = 0.016 + 0.192 n um from the block's origin, belongs to the
top for its cross-chip lane buses. The block draws nothing on or beside them, signal or supply. The
LEF blocks M7 everywhere but in a band of 0.096 um around each of these 988 tracks, room for a
0.032 um wire and 0.032 um of spacing to each side. It has no V6 or V7 obstruction, since a via there
needs M7, which is open only in the bands. The other two thirds of M7 hold the block's own signal wires and its M7 straps, which stand only
between reserved tracks. ``make check-tracks`` finds no shape within 0.048 um of a reserved track's
centre line in the DEF, the GDS and the LEF (run R12).

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, as straps on M8 and M9 that the top's grid
joins from above:

.. list-table::
   :header-rows: 1

   * - pin
     - M8 straps, 1.6 um high, across the core
     - M9 straps, 1.6 um wide, the die's height
   * - ``VDD``
     - 14, at y 3.36 to 143.76
     - 17, at x 3.36 to 176.16
   * - ``VSS``
     - 13, at y 6.56 to 136.16
     - 17, at x 6.56 to 179.36

The static drop analysis feeds each rail over its M9 straps, where the top's grid joins the block.
It takes the power of the sustained run over its steady state and 4 mW for each SRAM, and gives
1.26% of the supply on the worse rail, 8.8 mV, against the block's 2% (run R24). The drop in the top's grid above the M9
straps comes on top and is the top's to budget.

Clocks
------

Both clocks enter on their own pins and drive a tree inside the block. The SRAM banks hang on the
second level of the ``clk_dec`` tree, ahead of the registers. The branches of the ``clk_dec`` tree
behind the clock gates are balanced against each other by the flow (*fec_slice specification*,
section Physical design). Insertion from the pin to the register clock pins, midway between early
and late arrival, from ``make port-clocks`` on run R12, with release 1.0's (run R7) beside:

.. list-table::
   :header-rows: 1

   * - registers
     - SS min / mean / max (ps), R12
     - SS mean, R7
     - FF min / mean / max (ps), R12
     - FF mean, R7
   * - line input registers (514)
     - 270.7 / 275.4 / 281.4
     - 267.4
     - 146.3 / 153.9 / 162.0
     - 148.7
   * - ``line_out_ready`` registers (135)
     - 274.4 / 278.2 / 279.3
     - 269.1
     - 156.2 / 160.5 / 161.4
     - 152.2
   * - line output registers (68)
     - 274.3 / 275.7 / 277.1
     - 270.9
     - 152.2 / 158.3 / 159.3
     - 153.2
   * - every ``clk_dec`` register (7,145)
     - 260.0 / 275.1 / 291.1
     - 265.3
     - 143.9 / 156.5 / 168.8
     - 149.2

In release 1.1 the mean insertion at the port registers rose by 4.8 to 9.1 ps at SS and by 5.1 to
8.3 ps at FF. A top balanced to release 1.0's figures must take up the new ones, which stay within
10 ps of them. The sign-off command gives 33.0 ps of ``clk_dec`` skew over all registers at SS
(47.9 ps in R7), 5.8 ps over the 714 port registers (10.0 ps in R7), and 3.3 ps over the 74
``clk_cfg`` port registers (run R12). The top balances the ``clk_dec`` pins of the twelve copies,
the deinterleaver's launching registers and the deframer's capturing registers to the block's mean
insertion. The line port budgets (376 ps of input delay and 423 ps of output delay in a 941 ps
period) count from the mean clock arrival at the block's registers, not from the clock pin, so a
top that delivers the clock to the neighbours' flops at that same arrival keeps the budgets as
specified. The ``clk_cfg`` budgets (1.8 ns in 4 ns) are referenced the same way, and ``clk_cfg`` is
asynchronous to ``clk_dec``.

Resets
------

``rst_dec_n`` and ``rst_cfg_n`` are asynchronous, active low, and each is synchronized in its own
domain: the internal reset asserts at once and releases after two edges of that domain's clock. The
clocks must run for a reset to act. Each reset may be asserted alone or with the other, in any order,
and *fec_slice interface*, section *Resets at the ports*, gives the outcome of each. A top that
releases both can take either order. The first transfers after release are:

- after ``rst_dec_n``: ``line_in_ready`` is high in the first ``clk_dec`` cycle after the internal
  reset ends, and the next tile taken is tile 0 of a new block. The bridge's ready level rises one
  ``clk_dec`` cycle after the reset ends. If a ``clk_cfg`` edge sampled the ready level low, a waiting
  register request is taken at the third ``clk_cfg`` edge after it rises, or the fourth. If no
  ``clk_cfg`` edge sampled it low, as after a short reset, the request is taken as any other. One taken
  while the ``clk_dec`` side is still in reset can be withdrawn and forwarded again. Either way it is
  acknowledged once and served with the values after reset.
- after ``rst_cfg_n``: a request is taken at the third ``clk_cfg`` edge after the internal reset ends
  at the earliest. The line ports and decoding carry on through a ``clk_cfg`` reset.

The top does not time either reset pin against a clock. Each pin goes to the asynchronous set of its
two synchronizer flops. The first of them may go metastable when the release comes near a clock
edge, and the second gives it a full period to settle, so the release may come at any time. The
timing models carry no arc at the reset pins, only their capacitance and transition limit. Inside,
the block bounds the path from each pin to its synchronizer to one period of that pin's clock, so
that both flops see the same release, and has no hold check on it. Its figures, from the final
netlist and SPEF with a ``BUFx2`` driving the pin (``make check-models``, run R14):

.. list-table::
   :header-rows: 1

   * - pin
     - mode
     - bound
     - delay at SS
     - delay at FF
   * - ``rst_dec_n``
     - ``func``
     - 941 ps
     - 264.0 ps
     - 129.8 ps
   * - ``rst_cfg_n``
     - ``func``
     - 4,000 ps
     - 123.1 ps
     - 58.2 ps
   * - ``rst_dec_n``, ``rst_cfg_n``
     - ``shift``
     - 10,000 ps
     - as in ``func``
     - as in ``func``

The assertion acts at once, without a clock edge, on the outputs that *fec_slice interface*,
section *Resets at the ports*, names (``line_in_ready``, ``line_out_valid``, ``cfg_ack``). These
paths are not timed, and the top takes those outputs as low from the fall of the reset pin on.

In ``shift`` a reset may be held asserted or released: no reset reaches a chain, since every scan
flop takes ``scan_in`` through its own multiplexer while ``scan_en`` is high and the synchronizer
flops are not on a chain. ``make scan-shift`` shifts all 16 chains once after both resets were
released and once with both held asserted (run R14). A capture cycle, with ``scan_en`` low, sees
the internal resets, so the top's test program releases both resets and lets each clock run two
edges before the first shift, and keeps them released through the test.

Scan
----

Full scan in 16 chains with the scan flops' own multiplexers. ``scan_en`` high shifts every chain and
opens every clock gate. In ``func`` the top holds ``scan_en`` low. The reset synchronizer flops and the
SRAM banks are not on a chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops and inverting, release 1.4
     - release 1.3
     - releases 1.0 to 1.2
   * - 0 to 2
     - ``clk_dec``, rising
     - 483, yes
     - 478, no
     - 477, yes
   * - 3 to 7
     - ``clk_dec``, rising
     - 483, yes
     - 478, no
     - 476, no
   * - 8 to 11
     - ``clk_dec``, rising
     - 484, no
     - 479, yes
     - 476, no
   * - 12
     - ``clk_dec``, rising
     - 483, yes
     - 479, yes
     - 476, no
   * - 13 and 14
     - ``clk_dec``, rising
     - 483, yes
     - 478, no
     - 476, no
   * - 15
     - ``clk_cfg``, rising
     - 83, yes
     - 81, yes
     - 81, yes

Each flop drives the next from its inverting output, so a chain of odd length inverts.
``fec_slice_scan.txt`` lists every chain's flops in shift order with the polarity at each, for the
top's test insertion. Shift runs both clocks at 100 MHz (the ``shift`` mode). The budgets there are
3.0 ns of the 10 ns period on every port, ``scan_en`` included, so ``scan_en`` must settle 3.0 ns
before the first shift edge. Its minimum input delay is 0 ns, so it may change right after the last
shift edge. ``make
scan-shift`` shifts a stream through all 16 chains of the final netlist (run R12, on ECO 1's netlist
run E6, and with the spare flops of release 1.4 run C6).

Spare cells
-----------

From release 1.4 the layout holds 777 spare cells in 35 clusters: inverters, buffers, NAND2, NOR2,
AND2, OR2, AOI21, OAI21, AOI22, XOR2, XNOR2, scan flops of the design's cell (SDFHx1), a clock gate of
the design's cell (ICGx2) and tie cells, each cluster holding every kind (*fec_slice specification*,
section Physical design, gives the counts and their reasons). Every placed cell lies within 25 um of
a cluster's centre (19.5 um at most, run C6). The three dense clusters sit at the register file, the
sweep control and the bank schedule, and cluster 34 among the ``clk_cfg`` registers.

.. list-table::
   :header-rows: 1

   * - kind
     - RVT
     - LVT
     - SLVT
     - total
   * - inverter
     - 76
     - 
     - 35
     - 111
   * - buffer
     - 38
     - 
     - 
     - 38
   * - nand2
     - 76
     - 
     - 35
     - 111
   * - nor2
     - 76
     - 
     - 
     - 76
   * - and2, or2
     - 38, 38
     - 
     - 
     - 76
   * - aoi21, oai21, aoi22
     - 38 each
     - 
     - 
     - 114
   * - xor2, xnor2
     - 35, 35
     - 
     - 
     - 70
   * - flop
     - 
     - 76
     - 
     - 76
   * - gate
     - 
     - 35
     - 
     - 35
   * - tie high, tie low
     - 
     - 35, 35
     - 
     - 70
   * - total
     - 526
     - 181
     - 70
     - 777

Every spare input is on a tie cell of its cluster, the gate's included, and no spare output has a
load, but for the flops. Those are clocked and scanned: D is tied low, SE comes from the nearest scan
flop's scan enable, SI and QN sit in the chains, and the clock is free-running. In 12 clusters the
flops hang on a free-running leaf of the tree; in the other 23 they sit behind a gate of their own
(``clock_spares_cNN_gate``, enable tied high, test enable on the scan enable) beside a gate of the
design on its clock net, with a leaf buffer at the cluster, so that they arrive as that gate's
registers do. The spare list names each cluster's clock net and gate. So the spare flops shift with
the others and are timed in both modes, and a capture leaves them at 0.

A metal change that uses a spare flop rewires its D and QN only. An enable of the new bit's own is
the enable of its flops' gate, where they have one, rewired from the tie; on a leaf, the cluster's
spare gate is joined in front of the flop's clock, which makes the flop later by the gate's delay
(16 to 30 ps at SS through the design's own gates on ECO 1's layout). A synchronous clear is an AND
in front of D, since the scan flop has no reset pin. Such a change moves no chain or scan port.

ECO 2 (release 1.5) used the scheme as planned: ``spare_c31_flop_0``, on a free-running leaf, holds
``last_fail`` with an AOI22 as its hold multiplexer and an AND2 as its clear in front of D, and its QN
feeds the read logic beside its chain link. No gate, buffer or tie was added, and no spare went to
timing.

Crossings
---------

The two domains meet only in the register port and the status outputs, as built:

- request level from ``reg_bridge`` (``clk_cfg``) into ``reg_file`` (``clk_dec``), and answer level
  back, each through a two-flop synchronizer. The request and answer fields cross unsynchronized, held
  stable while their level is high, and are taken under a clock gate that the synchronized level
  enables. The constraints bound each field path to one ``clk_dec`` period.
- ready level of ``reg_file`` and the busy and fail levels into ``clk_cfg``, each through a two-flop
  synchronizer. The ready level is cleared at once by the ``clk_dec`` reset.
- each reset pin into its own synchronizer.

The sign-off command's crossing check finds these and no other crossing in the final netlist (run R12).

Constraints
-----------

The block's constraint files take each port budget against the mean clock arrival through a procedure
of the sign-off command. The hand-off files ``fec_slice_func.sdc`` and ``fec_slice_shift.sdc`` name the
register that the procedure chose at the fast corner instead, and source nothing. With the final
netlist, one corner's libraries and the SPEF they reproduce the block's worst register-to-register
setup slack at SS, and every port group's setup and hold slack at FF, of each mode exactly (``make
check-handoff-sdc``, record H1). In the 1.0625 GHz part the worst setup at SS is a register path;
in the 1.25 GHz grade it is a line input, which the hand-off file gives 3.7 ps more at SS (run
G13). Clocks,
uncertainty (3% of the period for setup, 8 ps for hold), the 5% derates and the SRAM's 10%, the case
analysis on ``scan_en``, drivers, loads and every exception with its reason are as in the block's own
files.

Timing models
-------------

There is one Liberty model for each mode and corner. Their clock-to-output arcs are nominal and their
setup and hold checks carry the block's derates, so the top derates the ``fec_slice`` instances like
any other cell. Each model has capacitance and a transition limit at every pin, and outputs a
capacitance limit. The ``func`` models time the line ports on ``clk_dec`` and the register port and
status outputs on ``clk_cfg``. The ``shift`` models add setup and hold checks at ``scan_in[14:0]``
against ``clk_dec``, at ``scan_in[15]`` against ``clk_cfg`` and at ``scan_en`` against both, and
clock-to-output arcs at ``scan_out[14:0]`` from ``clk_dec`` and at ``scan_out[15]`` from ``clk_cfg``,
besides the other ports' budgets of that mode. The reset pins carry no arc (see `Resets`_). Release
1.2 took off the one setup arc at each reset pin that the ``func`` models of release 1.1 had (the
synchronizer's recovery check); their other arcs are equal to release 1.1's, value for value.

A top that reads the model of a mode gets the block's boundary slack within 2 ps at every port group
of that mode, for setup and hold at both corners (``make check-models``, run R14). The block's own
output slack includes the credit for the clock path that the reference register shares with the
launching register, 9.3 ps at line outputs and 15.3 ps at the register port at SS, which a top
cannot see, so the check times the block without it.

Performance and power
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - sustained block rate, in steady state
     - 1,404 ``clk_dec`` cycles a block, against 2,048 required
     - R24, B5
   * - block rate under write-back stress
     - 2,014, 1,893 and 1,799 cycles a block at 12, 16 and 24 entries
     - B5
   * - flip-buffer peak in the sustained run
     - 12 of 12 entries, full in 6 of the run's 20,417 cycles, no post refused
     - R24, B5
   * - power in the sustained run, over its steady state
     - 76.9 mW at the typical corner, of which the sign-off command counts 56.3 mW for the eight
       SRAMs and 4.57 mW for the clock tree (76.4 and 3.96 mW for release 1.0's layout)
     - R24
   * - setup at SS, hold at FF
     - +100.4 ps and +5.4 ps in ``func``, +2,700.9 ps and +5.4 ps in ``shift``
     - R12

Each rate is measured in steady state, with the first two and the last two blocks of a stream left
out, and the power over the same window of the sustained run (*fec_slice specification*, section
Block rate). The rate is given for blocks with at most 372 write-backs in the tiles of one bank and
no sweep that corrects more than 48 tiles of one bank. Beyond that a block can take longer than
2,048 cycles: up to 2,876 cycles at 12 entries for the one-bank pattern, which puts 992 corrections a
block into the tiles of bank 0, and 2,545 for the bank-burst pattern, the largest over the streams
of run B5 (*fec_slice specification*, section Bank budget, which gives them at 16 and 24 entries
too). At 24 entries the last entry of a finished block can wait for the decode of the next one, and
the block's drain with it, up to 2,655 cycles in the one-bank streams of run B5. The one-bank rate
at 24 entries is therefore derived, not measured: at most 3,581 cycles a block in a long stream of
blocks that decode within 2,876 cycles, the longest decode measured, and at most 3,898 over the
bench's twelve-block window (run B6; the measured streams reach 3,050). The output is
bit-exact in every case, and ``line_in_ready`` holds the source back (the README, section Known
limits).

Not checked or estimated
------------------------

- The SRAM has one typical timing view for all corners, derated by 10% each way, so slack on paths
  through the banks is an estimate.
- The DRC deck ran on 57 of the die's 285 windows, the sign-off command's sample. ASAP7 has no LVS
  deck, so LVS traced the metal to the cells' pins and extracted no device.
- Of the 22,386 compare points between the final netlist and the RTL, 132 engine syndrome bits rest on
  20,000 random cycles, not on proof (run R12). On ECO 1's layout it is 134 of 22,482 against the
  patched RTL, the same 132 and two more syndrome bits of engines 6 and 7 (run E6).
- The drop analysis feeds the block at its M9 straps and does not include the top's grid.
- The scan chains were shifted in a zero-delay simulation only.
- On the 1.25 GHz grade the hand-off SDC's line input budgets count from the register chosen at FF,
  which at SS gives the worst line input path 3.7 ps more slack than the signed-off constraints
  (run G13). Only the register paths at SS and every figure at FF are held to 0.5 ps.
