P1 and P2: placement at 941 ps
==============================

``make place`` runs synthesis, the floorplan (outline, pins by side, the eight banks as facing
pairs, taps, the supply grid and the blockages on the reserved M7 tracks), scan swap, global
placement, scan stitching into 16 chains, repair of slew and capacitance, and detailed placement.
Timing is read at the slow corner with ideal clocks, scan flops and clock gates in.

P1 ran on the RTL shortly before commit 141ae29 and P2 on that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - worst setup slack
     - -20.2 ps
     - -11.5 ps
   * - total negative slack
     - -23.1 ps
     - -15.2 ps
   * - failing setup endpoints
     - 3
     - 2
   * - worst hold slack (fast corner, ideal clocks)
     - not read
     - -11.6 ps
   * - placed cells (no taps)
     - 57,779
     - 56,663
   * - taps
     - 4,077
     - 4,077
   * - utilization
     - 52.1%
     - 51.7%
   * - SLVT share of cells
     - 4.0%
     - 3.9%

The outline is a core of 188.136 x 144.72 um (die 192.456 x 149.04 um), from the synthesized area
with scan flops plus eight SRAMs over 0.50 and a width of 1.3 times the height.

Paths
-----

Both runs fail only inside the engines. In P2::

    Startpoint: g_engine[2].u_bch_engine.term_linear[1]
    Endpoint:   g_engine[2].u_bch_engine.root_flags[2]
    slack (VIOLATED)   -11.46

One term register of the Chien search feeds all 64 position evaluations, through nets of fanout
16 to 28 with slews of 100 to 155 ps. The stock placement stage repairs no timing. A trial repair
pass on P1 closed the -29 ps of an earlier snapshot to 0, but swapped the threshold of 17,871
cells, so repair will need a limit to stay under 35% SLVT. The engine's fix is to register copies
of the terms so that each drives at most 16 evaluations.

The hold miss is on SRAM inputs (for example ``u_bank_schedule.sram_ce[3]`` into bank 3) at the
fast corner before the clock tree, as the review expected (DR-10). It is left to hold repair after
clock-tree synthesis.

Both runs are within the 5% target (WNS no worse than -47 ps).
