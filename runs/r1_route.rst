R1: clock tree, routing and the first sign-off run
==================================================

R1 takes the placement of P2 through the clock tree, timing repair, global and detailed routing,
fill, the final DEF and the GDS merge (``make finish``), and runs the whole sign-off once. The
stages after placement run on ``flow/backend_config.mk`` with the hooks in ``flow/backend/``.

Figures
-------

Setup is at the slow corner and hold at the fast corner. Stage figures come from the flow's own
timing on estimated parasitics (after routing, on its extraction); the sign-off column is the
sign-off run's.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final
     - sign-off
   * - WNS setup (ps)
     - -11.5
     - +38.6
     - +55.0
     - +63.3
     - +77.5 (func), -545.1 (shift)
   * - TNS setup (ps)
     - -15.2
     - 0
     - 0
     - 0
     - 0 (func)
   * - worst hold (ps)
     - -11.6 (ideal clocks)
     - +5.5
     - +5.5
     - +3.9
     - +2.5 (func and shift)
   * - overflow
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - router violations
     - n/a
     - n/a
     - n/a
     - 0
     - 0, DRC 0, LVS clean
   * - cells (no taps, no fill)
     - 56,663
     - 60,587
     - 62,086
     - 62,086
     - 62,086
   * - SLVT share
     - 4.1%
     - 3.9%
     - 3.8%
     - 3.8%
     - 3.8%
   * - utilization
     - 51.7%
     - 53.1%
     - 53.7%
     - 53.7%
     - 53.7%

Sign-off also gave a clock skew of 50 ps, a register clock slew of 26 ps at the typical corner,
port skew of 32 ps, 72.7 mW (56.4 mW of it the banks at 4 mW each) and a static drop of 1.25%.

Clock tree
----------

The banks come off the clock before the tree is built, and afterwards each gets a buffer of its
own beside its clock pin, fed from the input net of the nearest leaf buffer. The tree then runs
with ``set_wire_rc -clock -layer M5`` on BUFx4 to BUFx12 cells, at most 16 sinks and 25 um a leaf.
The constraints are read again once the tree stands, so the port budgets count from the mean
arrival, and repair follows with 5 ps of setup margin, 2 ps of hold margin and no threshold swaps.

Three trials decided the tree:

- With the banks hung straight on a leaf net and up to 64 sinks a leaf, a clock gate drove the 64
  root flags of an engine by itself and 536 register clock pins had a slew over 60 ps at the
  typical corner (up to 126 ps). A limit of 16 sinks left 133, and the banks' own buffers 74.
- The remaining pins sat behind clock gates of the engines. Their leaf buffers stood in a column
  at x = 44.4 and 147.2 um, up to 75 um from their registers. The side-column regions of global
  placement were the cause: the legalizer keeps every cell that is not in a region's group out of
  it, and tree, repair and hold buffers belong to no group. The regions are removed before the
  tree, since the engines already sit in their columns.
- After that the tree had 31 ps of skew, 256 to 287 ps of latency and no register clock pin over
  60 ps, and sign-off's clock check passed.

Hold
----

Hold repair added 2,651 cells after the tree and 1,350 at global routing. The final layout holds
4,149 HB1 to HB4 delay cells (3,532 HB1, 464 HB2, 50 HB3, 103 HB4), which the later stages free
from the platform's bar on cells named ``xp``. By the pins that they end at:

============================== ======
delay cells ending at          count
============================== ======
scan inputs (SI)               3,126
bank inputs                    593
functional data inputs (D)     332
other                          98
============================== ======

The bank inputs need one delay cell each, about half of the 1,200 buffers that the design review
expected (DR-10). Most hold cells sit on the scan chains, where neighbouring flops hang on
different leaves of the tree.

Global routing
--------------

With the platform's 25% adjustment on every layer, global routing overflowed by 125 tracks on
120 gcell edges, all on the horizontal layers M2, M4 and M6 over the flip buffer in the centre
column (x 90 to 120 um, y 50 to 80 um), while the vertical layers had room::

    M4   597081   196965   32.99%   2 /  0 / 69
    M6   449424   148302   33.00%   1 /  0 / 26
    Tightest area (111.7, 70.7) (114.0, 73.0) um: 105% of what detailed routing can fill

The 512-bit buses between the centre column and the engines run east and west there. A placement
density of 0.52 in place of 0.60 changed nothing (126 tracks). Adjustments of 0.15 on M2, 0.1 on
M4 and M6 and 0.2 on the others left one gcell edge one track over, next to a window of the flip
buffer at 81% cell density, with 65 hold cells among its 747 cells. A hold margin of 2 ps in place
of 5 ps took 20 hold cells out of the first repair and 47 out of the second, and global routing
then ended with no overflow. Detailed routing took 40 s and ended with no violation.

Reserved tracks
---------------

``scripts/check_reserved_tracks.py`` holds every M7, V6 and V7 shape of the final DEF and GDS at
least 0.048 um from each of the 1,003 reserved tracks. It passed on the final layout and failed on
a copy with one M7 wire added on the track at x = 96.016 um::

    FAIL def: ... 1 on a reserved track: _00001_ M7 at x 96.000 to 96.032 by the track at 96.016
    FAIL gds: ... 1 on a reserved track: GDS M7 at x 96.000 to 96.032 by the track at 96.016

Hand-off views
--------------

``make views`` writes the SS and FF timing models, each in a session of its own with that corner's
libraries and the functional constraints without ``set_driving_cell``, and the abstract. The
clock-to-output of ``line_out_valid`` reads 363 ps in the SS model and 202 ps in the FF model.
The abstract as written grows the shapes of each layer until they merge, and on M7 that covered
the reserved tracks; the check above failed on it::

    FAIL lef: 1591 M7, V6 and V7 rectangles, 45265 on a reserved track: LEF OBS M7 at x 23.936 to 24.096 by the track at 24.016; ...

The abstract now blocks M7 in 1,003 strips between the reserved tracks, each track keeping a band
of 0.096 um, and the check passes on it.

Sign-off
--------

The first whole run gave ``SIGNOFF FAIL``: 25 checks passed, crossings, slack and record failed,
and mutants was open as listed in ``signoff/pending``.

- crossings: the configuration listed no scheme for the register port's levels, held data and
  the resets in the shift mode (75 crossings in func, 79 in shift). The configuration lists them
  since.
- slack: setup in the shift mode, -545 ps at SS over 7,062 scan-enable endpoints::

      Startpoint: scan_en (input port clocked by clk_cfg)
      Endpoint: g_merge[6].u_tile_merge.m_data[51]$_DFF_P_
                              3.0000    3.0000   max_delay
                                       -0.5451   slack (VIOLATED)

  The shift constraints bounded the crossings from ``clk_cfg`` by a ``set_max_delay`` of 3 ns
  from the clock, which also took in ``scan_en``, timed against ``clk_cfg`` with a 3 ns input
  delay. The bounds now start at the registers, and shift setup has 2.69 ns of slack at SS.
- record: ``runs/signoff.csv`` had no row.

The second whole run, with ``--record`` on the same layout and the bench of commit 8599f47, gave ``SIGNOFF FAIL`` on one item
only: the bench now catches enough mutants, and the pending row ``fec_slice:mutants`` has nothing
left to cover. All 27 other checks passed, among them slack in both modes at SS, TT and FF,
clocks, electrical, routing, DRC, LVS and drop:

==================================== ==========
figure                               sign-off
==================================== ==========
setup slack, func, SS                +77.5 ps
setup slack, shift, SS               +2.69 ns
hold slack, func and shift, FF       +2.5 ps
clock skew                           50 ps
register clock slew                  26 ps
port skew                            32 ps
power                                72.7 mW
static drop                          1.25%
router violations, DRC markers       0, 0
==================================== ==========

This run's recorded figures were replaced by those of run R2, on the RTL of commit 601c6dd.
