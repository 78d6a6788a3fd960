R2: routed layout at 12 entries and its sign-off run
====================================================

R2 runs ``make finish`` on the RTL of commit 601c6dd (elastic engine pipeline, 12 flip-buffer
entries) with the back-end scripts of run R1, and then the whole sign-off once with ``--record``.

Flow figures
------------

Setup at the slow corner, hold at the fast corner, from the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R1 (16 entries)
     - R2 (12 entries)
   * - worst setup slack
     - +63.3 ps
     - +83.4 ps
   * - minimum period of ``clk_dec``
     - not read
     - 857.6 ps
   * - worst hold slack
     - +3.9 ps
     - +2.5 ps
   * - global-route overflow
     - 0
     - 1 track on one edge (cleared by detailed routing)
   * - router violations
     - 0
     - 0
   * - cells (no taps, no fill)
     - 62,086
     - 57,004
   * - utilization
     - 53.7%
     - 53.3%
   * - SLVT share of cells
     - 3.8%
     - 2.0%

Sign-off
--------

The whole run failed one item::

    FAIL  slack        41 of 42 items passed
          fail hold/shift/FF: -0.001802 ns (at least 0), scan_in[13] to
          g_engine[6].u_bch_engine.term_linear[17]/SI; 2 of 22121 endpoints miss

Its verdict was ``SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: slack``. Every other
check passed: placement, size,
structure, grid, design, crossings, equivalence, LVS, macros, routing, electrical, parasitics,
corners, power, bench, coverage, rtl, IR drop, exceptions, clocks, constrained, sdc, gate-level
simulation, DRC, mutants (both draws) and goals. Setup
passes in both modes at every corner. The two hold misses are scan-input paths in shift mode at
the fast corner, 1.8 ps short. Hold repair ran with a margin of 2 ps on the flow's own extraction,
which reads hold slightly better than sign-off on these paths. A hold ECO on the routed database
(a delay cell on each of the two scan inputs) is the next step. The miss is listed in
``signoff/pending``.

The routed layout is ``runs/fec_slice_routed.png`` (M4 to M7, no fill).

``runs/signoff.csv`` now holds this run's figures, written by the sign-off command's ``--record``.

The SLVT share of R2 was first entered here as 4.2%. The cell check written later counts 1,161 SLVT
cells of 57,004 in R2's final DEF (2.0%), and the flow's own log read 2.1%; the row now holds the
counted figure. The same check confirms R1's 3.8% (2,381 of 62,086).
