R9: balanced clock branches
===========================

Run R9 is ``make signoff NUM_CORES=8`` on commit bf82520 (RTL of 0fcbd87, frozen), from the
placement of R7: the flow of trial T4 (record *T1 to T7: clock balance trials*) through routing,
the hold ECO, the views, the sign-off command and every own check.

::

  PASS  slack        42 of 42 items passed, 357 s
  PASS  clocks       16 of 16 items passed, 843 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, from the scan shift to the block rate at 12, 16 and 24 entries. The
record check passed because each figure lies within 2% of R7's, setup counted against the period.

Clock arrival and hold delay cells (``make hold-cells``, SS, extracted wires of the final layout):

.. list-table::
   :header-rows: 1

   * - branch
     - R7 min / mean / max (ps)
     - R9 min / mean / max (ps)
   * - gated (6,050 registers)
     - 237.3 / 265.2 / 286.8
     - 262.7 / 275.4 / 292.7
   * - free tree (381)
     - 245.3 / 261.5 / 278.2
     - 269.3 / 275.4 / 279.8
   * - line port registers (714)
     - 258.0 / 268.0 / 275.7
     - 269.7 / 276.3 / 282.0
   * - banks (8)
     - 190.1 / 208.5 / 219.0
     - 189.1 / 207.0 / 219.2
   * - spread of the registers
     - 49.5
     - 30.0

.. list-table::
   :header-rows: 1

   * - hold delay cells at
     - R7
     - R9
   * - scan inputs
     - 1,472
     - 500
   * - data inputs
     - 658
     - 222
   * - bank inputs
     - 41
     - 2
   * - other inputs and ports
     - 80
     - 190
   * - all
     - 2,251
     - 914

Figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (release 1.0)
     - R9
   * - ``clk_dec`` skew (sign-off)
     - 47.9 ps
     - 30.8 ps
   * - setup, ``func``, SS
     - +74.0 ps
     - +62.7 ps
   * - hold, FF, both modes
     - +6.8 ps
     - +6.2 ps
   * - placed cells
     - 55,274
     - 54,026
   * - cell area
     - 8,304.5 um2
     - 8,201.1 um2
   * - power, sustained run (of it the clock)
     - 73.4 mW (3.5 mW)
     - 73.9 mW (4.1 mW)
   * - port register skew, ``func``, SS
     - 10.0 ps
     - 6.1 ps
   * - static drop
     - 1.25%
     - 1.25%
   * - wire length
     - 494,378 um
     - 493,796 um

Worst setup path of each class in ``func`` at SS (``make paths`` on the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - R7 (ps)
     - R9 (ps)
   * - engine stages
     - +74.0
     - +62.7
   * - other
     - +109.5
     - +75.5
   * - posts
     - +107.8
     - +80.5
   * - lookup and merge
     - +111.6
     - +92.3
   * - write-back
     - +127.3
     - +119.8
   * - line ports
     - +122.3
     - +140.4
   * - bank read
     - +663.3
     - +677.1

Insertion at the port registers (``make port-clocks``) rose at SS from 267.4, 269.1 and 270.9 ps
to 275.5, 279.3 and 276.6 ps (line inputs, ``line_out_ready`` and line outputs), and at FF from
148.7, 152.2 and 153.2 ps to 154.7, 161.2 and 158.9 ps.

Diagnosis
---------

The skew came down by 17 ps and the hold delay cells by 1,337, but setup, the placed cells, the
power, the skew (by 0.8 ps) and the insertion at the ``line_out_ready`` registers (by 0.2 ps) missed
the release target. The balance after the tree raised every branch to the 95th percentile and put
230 buffers in front of the early heads. Each toggles at the clock rate, so the clock took 0.6 mW
more and the latency 8 to 10 ps more, while the 1,337 delay cells saved only about 0.1 mW. The worst
setup path now runs in engine 1 from ``root_flags[4]`` to ``tally_count[1]``. Both branches took a
balance buffer, and the launch arrives at 289.3 ps (late) while the capture arrives at 249.1 ps
(early) at SS. The tree of R7 had left skew on such paths that the balance took away.

What followed
-------------

Trials T5 to T7 aimed the balance after the tree at the median, held it back where it cut into
setup, and moved early heads to later nets (record *T1 to T7: clock balance trials*). Run R12 keeps
the target near the latest branch and adds what held up there: the balance in the ECO keeps each
branch's worst setup slack at 60 ps or its own, the logic of register paths under 90 ps takes SLVT
cells of the same footprint, and hold repair after the tree mends only failing ends, as after
global routing. The scan runs go in two halves by arrival in place of bins of 12 ps.
