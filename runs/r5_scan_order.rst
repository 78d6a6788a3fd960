R5: scan chains in order by clock leaf
======================================

Run R4 signed off, but 4,407 of its 57,087 cells were hold delay cells, and 2,976 of them sat on
scan inputs. A count over the routed netlist of R4 showed where: of the 7,208 scan inputs fed by
another flop, 2,390 were fed by a flop on the same clock leaf and needed no delay cell, while 2,469
of the 4,818 fed from another leaf had one or more.

Cause and fix
-------------

The chains are stitched by location after global placement, before the tree exists, so the order
along a chain ignores the leaves that the tree builds later. After the tree, and before timing
repair, each chain now keeps its flops, its first flop and its last flop. Its other flops go in runs
by clock net and by half of the serpentine, and the runs follow the mean place of their flops along
the stitched chain, so the chain stays in its strip. A first try without the split by half took the
chains back and forth between the two halves: the global route ended with four edges over capacity,
and setup before repair fell from -36.5 to -89.3 ps.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` from an empty build, in a fresh clone of commit b1f4361, on
four threads. The RTL is the frozen RTL of 0fcbd87.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - scan inputs fed from the same leaf
     - 2,390
     - 5,363
   * - delay cells on scan inputs
     - 2,976
     - 1,207
   * - all hold delay cells
     - 4,407
     - 3,028
   * - cells added by the hold ECO
     - 92
     - 12
   * - placed cells
     - 57,087
     - 55,709
   * - utilization (cells, taps and banks)
     - 53.4%
     - 53.2%
   * - setup, func, SS (sign-off)
     - +63.8 ps
     - +58.7 ps
   * - hold, both modes, FF (sign-off)
     - +4.6 ps
     - +4.2 ps
   * - clock skew, clk_dec
     - 46 ps
     - 46 ps
   * - power, sustained run
     - 73.5 mW
     - 73.5 mW
   * - static drop
     - 1.26%
     - 1.26%
   * - wire length
     - 489,683 um
     - 493,934 um

::

  Scan chains put in order by clock leaf: 16, scan inputs moved: 4354
  Global route ends without overflow.
  PASS  slack        42 of 42 items passed, 351 s
  PASS  drc          3 of 3 items passed, 1337 s
  SIGNOFF PASS fec_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no copy of the locked limits beside it, so the lock check had nothing to compare there.
``signoff run signoff/fec_slice.toml --only lock`` in the project passes (2 of 2 items). The own
checks passed: the scan shift through all 16 chains, SLVT 2.5% (1,376 of 55,709), no ungated enable
group, the port-register clock report (input registers 263.5 ps mean, 13.7 ps skew at SS), the
four-state run and the rate at 16 and 24 entries.

The bench gained two checks after commit b1f4361, a reset at rest and the stated one-bank rates, to
kill two surviving mutants. The whole-layout checks of R5 do not depend on the bench, and on commit
12e16e7 ``signoff run signoff/fec_slice.toml --only lock,design,bench,mutants,coverage`` passes: every
bench run, lines 99.8% and branches 99.6%, and 29 of 30 and 18 of 20 mutants caught, and the
gate-level check with that bench passes on R5's synthesized and final netlists (24 of 24 items). The three
survivors change no signal at the ports that the interface fixes: the reset value of bank 7's
in-flight slot and the bank-4 term of the slot-busy flag are never read while they differ, and bank
3's in-flight slot shown one cycle early can only move a drain start by one cycle, which the
interface leaves free.

Run R6 repeated ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fd8926c beside the
locked limits, with the bench of 12e16e7 and the hold ECO's options taken from the tool layer. It
gave the same layout and figures as R5, ``SIGNOFF PASS fec_slice: 28 passed``, the lock included,
and every own check passed. The recorded figures did not change.
