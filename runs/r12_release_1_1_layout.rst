R12: release 1.1 layout
=======================

Run R12 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 7da3ffc
(RTL of 0fcbd87, frozen), from an empty build folder. Against run R9 (record *R9: balanced clock
branches*) the balance in the hold ECO keeps each branch's worst setup slack at 60 ps or its own,
the logic of register paths under 90 ps of setup slack then takes SLVT cells of the same footprint,
hold repair after the tree mends only failing ends, and the scan runs go in two halves by clock
arrival. The runs R10 and R11 before it were stopped once the fault of the balance that left gates
without a buffer of their own was found (record *T1 to T7: clock balance trials*).

::

  PASS  slack        42 of 42 items passed, 451 s
  PASS  clocks       16 of 16 items passed
  PASS  faults       7 of 7 items passed
  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check was left out, as ``--record`` writes ``runs/signoff.csv`` from this run. Every own
check passed: scan shift, cell check (SLVT 2,550 of 53,560 cells, 4.8%), port clocks, hand-off
checks, four-state run and the block rate at 12, 16 and 24 entries.

The flow on the way (``build/flow/logs``)::

  Clock balance: 227 branches, register arrival 270.1 to 312.9 ps, target 301.0 ps
  Clock balance round 4: 0 buffers added, 0 branches swapped, register arrival 291.1 to 313.5 ps
  [INFO RSZ-0032] Inserted 309 hold buffers.        (after the tree)
  [INFO RSZ-0032] Inserted 113 hold buffers.        (after global routing)
  Setup by threshold voltage: 538 cells to SLVT     (hold ECO)
  Delay cells added: 132                            (hold ECO)

The balance after the tree inserted 216 buffers.

Clock arrival and hold delay cells (``make hold-cells``, SS, extracted wires of the final layout):

.. list-table::
   :header-rows: 1

   * - branch
     - R7 min / mean / max (ps)
     - R12 min / mean / max (ps)
   * - gated (6,050 registers)
     - 237.3 / 265.2 / 286.8
     - 260.0 / 275.0 / 291.1
   * - free tree (381)
     - 245.3 / 261.5 / 278.2
     - 263.5 / 274.8 / 280.2
   * - line port registers (714)
     - 258.0 / 268.0 / 275.7
     - 270.7 / 276.0 / 281.4
   * - banks (8)
     - 190.1 / 208.5 / 219.0
     - 188.6 / 206.3 / 218.6
   * - spread of the registers
     - 49.5
     - 31.1

.. list-table::
   :header-rows: 1

   * - hold delay cells at
     - R7
     - R12
   * - scan inputs
     - 1,472
     - 445
   * - data inputs
     - 658
     - 153
   * - bank inputs
     - 41
     - 1
   * - other inputs and ports
     - 80
     - 56
   * - all
     - 2,251
     - 655

The data inputs with delay cells are 70 ends between gated registers (capture 5.7 ps after launch on
average, 19.4 ps at most) and 53 behind the line input ports, whose hold budget counts from the mean
clock arrival.

Figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (release 1.0)
     - R12
   * - setup, ``func``, SS
     - +74.0 ps
     - +100.4 ps
   * - setup, ``shift``, SS
     - +2,701 ps
     - +2,700.9 ps
   * - hold, FF, both modes
     - +6.8 ps
     - +5.4 ps
   * - ``clk_dec`` skew (sign-off)
     - 47.9 ps
     - 33.0 ps
   * - port register skew, ``func``, SS
     - 10.0 ps
     - 5.8 ps
   * - placed cells
     - 55,274
     - 53,560
   * - cell area
     - 8,304.5 um2
     - 8,173.3 um2
   * - SLVT share
     - 2.5%
     - 4.8%
   * - power, sustained run
     - 73.4 mW
     - 73.9 mW
   * - static drop
     - 1.25%
     - 1.25%
   * - wire length
     - 494,378 um
     - 498,037 um

Worst setup path of each class in ``func`` at SS (``make paths`` on the sign-off parasitics of the
run; its worst slack equals the command's):

.. list-table::
   :header-rows: 1

   * - class
     - R7 (ps)
     - R9 (ps)
     - R12 (ps)
   * - engine stages
     - +74.0
     - +62.7
     - +100.4
   * - other
     - +109.5
     - +75.5
     - +104.2
   * - posts
     - +107.8
     - +80.5
     - +104.9
   * - lookup and merge
     - +111.6
     - +92.3
     - +107.1
   * - write-back
     - +127.3
     - +119.8
     - +121.0
   * - line ports
     - +122.3
     - +140.4
     - +123.1
   * - bank read
     - +663.3
     - +677.1
     - +674.1

The worst engine path is again ``chunk_data`` to ``syndrome3`` (engine 6), as in R7. After the
setup swap, which aimed at 90 ps on the flow's extraction, every class but the line ports, the
register port, the crossings, the scan paths and the bank reads lies between +100.4 and +121.0 ps.

The power by kind of cell, from the sign-off command's table of instance power (``power/instances.tsv``
of each run; for R7 the command's power check alone ran again on R7's layout and gave 73.414 mW, as
recorded):

.. list-table::
   :header-rows: 1

   * - cells
     - R7 (mW)
     - R12 (mW)
   * - clock tree, clock gates and balance buffers
     - 3.517
     - 4.093
   * - hold delay cells
     - 0.141
     - 0.037
   * - registers
     - 6.349
     - 6.389
   * - other logic
     - 7.165
     - 7.174

The saving of the hold delay cells, 0.10 mW, is far below the 0.58 mW that the clock took on, so the
power target of release 1.1 is missed. Insertion at the port registers (``make port-clocks``) rose
at SS from 267.4, 269.1 and 270.9 ps to 275.4, 278.2 and 275.7 ps (line inputs, ``line_out_ready``
and line outputs), and at FF from 148.7, 152.2 and 153.2 ps to 153.9, 160.5 and 158.3 ps, within
10 ps of release 1.0 each. The LEF of R12 equals R7's in its size and in the direction, layers and
rectangles of all 245 pins, compared block by block on the two views.

What limits the skew
--------------------

The registers spread over 31.1 ps (the command's figure, over early and late arrival, is 33.0 ps).
After the tree the balance had brought them within 291.1 to 313.5 ps on the placement estimates,
but on the extracted wires the deep branches of the merge units and the flip buffer (three levels
of buffers below the gate) came out last again, up to 291.1 ps, and the engines' shallow branches
first. The balance in the ECO can make those deep branches earlier only by SLVT buffers, about 20 ps
at most for three levels, and it may not take a branch's setup slack under 60 ps. The skew target
stays open in ``tb/pending`` with this figure.

Not checked
-----------

Which of the deep branches the setup floor held back in the ECO was not traced.
