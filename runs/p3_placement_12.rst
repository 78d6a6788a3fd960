P3: placement at 12 entries
===========================

``make place`` on commit 601c6dd, with 12 flip-buffer entries, the elastic engine pipeline and the
outline recomputed from synthesis at 12 entries: 7,084 um2 of cells plus 517 um2 for the scan flops
and 5,617.92 um2 of banks, over 0.50, at 1.3 : 1, gives a core of 185.328 x 142.56 um (die
189.648 x 146.88 um).

.. list-table::
   :header-rows: 1

   * - figure
     - P2 (16 entries)
     - P3 (12 entries)
   * - synthesized cells
     - 53,833
     - 48,437
   * - worst setup slack, slow corner
     - -11.5 ps
     - 0 ps
   * - minimum period of ``clk_dec``
     - 952.5 ps
     - 920.9 ps
   * - hold endpoints failing, fast corner, ideal clocks
     - 49
     - 65
   * - placed cells (no taps)
     - 56,663
     - 51,230
   * - taps
     - 4,077
     - 4,299
   * - utilization
     - 51.7%
     - 51.5%
   * - SLVT share of cells
     - 3.9%
     - 3.0%

The registered copies of the Chien terms removed the engine paths that failed in P2, and no setup
endpoint fails. The hold misses read in the report are on SRAM inputs (for example a fill register
into bank 1) before the clock tree (DR-10), for hold repair after clock-tree synthesis. The floorplan check
passes: 16 chains (467 to 468 flops on ``clk_dec``, 81 on ``clk_cfg``), every reserved M7 track
under a blockage, banks in facing pairs.
