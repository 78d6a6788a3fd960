S1: trial synthesis and the flip-buffer size
============================================

We synthesized the full RTL of commit 141ae29 at the slow corner and 941 ps with the project's
synthesis script (``make synth``), once at each of 12, 16 and 24 flip-buffer entries. The 12 and
24 builds used a copy of the RTL with the default of ``FB_ENTRIES`` changed. Counts include the
eight SRAMs and the clock gates, and exclude scan, taps and later repair.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - registers
     - estimated worst slack (ps)
   * - 12
     - 46,631
     - 6,519
     - -57.6
   * - 16
     - 53,833
     - 6,897
     - see P2
   * - 24
     - 70,427
     - not read
     - not read

Cells by unit, from a hierarchical build of the same RTL (cells of all instances):

.. list-table::
   :header-rows: 1

   * - unit
     - 12
     - 16
     - 24
   * - ``tile_merge`` x8
     - 13,065
     - 18,353
     - 27,385
   * - ``flip_buffer``
     - 4,913
     - 6,814
     - 11,110
   * - ``bch_engine`` x8
     - 22,387
     - 22,484
     - 22,441
   * - ``transpose``
     - 2,485
     - 2,399
     - 2,361
   * - ``bank_store``
     - 1,853
     - 1,852
     - 1,858
   * - ``line_drain``
     - 1,548
     - 1,511
     - 1,839
   * - ``line_fill``
     - 1,100
     - 1,100
     - 1,100
   * - ``write_back``
     - 519
     - 575
     - 744
   * - ``bank_schedule``
     - 303
     - 311
     - 358
   * - ``sweep_control``
     - 272
     - 269
     - 273

The engines came out at about 2,800 cells each against the plan's 3,500, and the eight merges at
about 1,150 cells per entry against the plan's 1,450 for the whole entry.

Decision
--------

The sizing rule picks the size whose placed count comes nearest 50,000, which is 12. At first the
write-back stress run missed the block rate at 12 entries (2,131 cycles per block, record B1), and
16 stayed the default while the miss was open. With the elastic engine pipeline (record B2) the
rate holds at 12 (1,883 cycles per block), so 12 is the default: it places at 51,230 cells (record
P3).
