T1 to T7: clock balance trials
==============================

Release 1.0 (runs R7 and R8) signs off with 47.9 ps of ``clk_dec`` skew at SS and 2,251 hold delay
cells. These trials looked for the causes and tried the fixes on the placement of R7, which the
flow repeats exactly: the same RTL, outline, pins and placed database (the DEF of ``make place``
equals R7's to the byte). Each ran the stages after placement on four threads in a build folder of
its own. Ideas were judged after the tree with ``make hold-cells-cts`` (the hold-cell and
clock-arrival report on the placement estimates), and the ones that held up were taken through
routing, the hold ECO and ``make hold-cells`` on the extracted wires.

Diagnosis
---------

On the final layout of R7 every clock gate's registers take their clock within 0.3 to 20 ps of
each other, but the means of the 170 gated branches lie 237.7 to 281.7 ps after the port at SS.
The branches differ in depth: the gates hang two to four buffers below the root, and below them the
engines' gates drive one level of leaf buffers (or the registers directly), while the flip
buffer's entries, the merge units and the read stages drive three. The tree builder balances the
gates against each other coarsely, so the early branches are the shallow ones in the side columns
and the late ones the deep ones in the centre column. The spread of the registers is the spread of
the branch means.

The tree builder's own skew bounds did not reach it. With a bound the builder kept most of it in
reserve for routing, and the registers' spread after the tree went from 44.6 ps to 39.9 to
52.6 ps, with setup or hold lost in the repair that followed (run T2, *Tools*, section Tree builder
options).

Of the 2,251 hold delay cells of R7, 1,436 came from the repair after global routing, which pads
ends that meet hold by a small margin (*Tools*, section Hold repair after global routing), and
1,472 sat on scan inputs, at links between flops on different leaves whose clocks arrive apart.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change against R7
     - register spread at SS
     - hold delay cells
     - outcome
   * - T1
     - scan runs in the order of their clock arrival, in bins of 8 ps
     - 44.6 ps (after the tree)
     - 345 after the tree, against 802 for R7 at that stage (608 and 189 on scan inputs)
     - global route ended with 9 edges over capacity at the mouth of a bank channel (x 67 to 75 um,
       y 99 to 101 um, vertical), 629,397 um of wire against 607,649
   * - T2
     - the tree builder's own skew bounds
     - 39.9 to 52.6 ps (after the tree)
     - 225 to 809 after the tree
     - no bound reached the registers' spread (see Diagnosis)
   * - T3
     - branch balance after the tree (a buffer in front of early heads, threshold voltage of a
       branch's buffers, target at the 95th percentile), scan bins of 12 ps swept north and south in
       turns, hold margin just under zero after global routing
     - 39.3 ps
     - 667 (443 on scan inputs, 186 on data inputs)
     - routed; setup on the flow's extraction +52.4 ps against +69.7 ps for R7
   * - T3b
     - T3 with the target at the latest branch
     - 41.8 ps
     - 731
     - latency 10 ps more than T3
   * - T4
     - T3 and a second balance in the hold ECO on the extracted wires, by threshold voltage alone,
       per branch and then per leaf buffer, at the median
     - 27.4 ps
     - 665
     - setup on the flow's extraction +51.1 ps

The balance after the tree brought the branch means within 2 ps of the target on the placement
estimates (registers 290.3 to 314.9 ps there), but on the extracted wires the shallow engine
branches came out 25 ps earlier than the deep ones again: the estimate and the extraction of the
final layout agree on the branch means with a correlation of 0.81 for R7's tree and only 0.46 for the
balanced one. The second balance in the ECO works on the extracted wires and changes only threshold
voltages, so it moves no cell and no wire.


After run R9 (record *R9: balanced clock branches*), two more trials looked for the setup and the
clock power that R9 gave away. They ran on eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - change against R9
     - register spread at SS
     - hold delay cells
     - outcome
   * - T5
     - target at the median register after the tree, early heads moved to later nets within 20 um
       before any buffer, and no change in either balance that takes a branch's worst setup slack
       under 80 ps (or under its own)
     - 50.4 ps
     - 717
     - setup on the flow's extraction +65.7 ps; the floor held back most branches, since before
       repair most engine registers lie under it
   * - T6
     - T5 without the floor after the tree, a floor of 60 ps in the ECO, and then SLVT cells of the
       same footprint for the logic of register paths under 90 ps
     - 48.2 ps
     - 1,288
     - setup +67.0 -> +90.3 ps on the flow's extraction with 319 cells swapped; the spread rests on
       a fault of the balance (see below)

T5, T6 and T7 ran with a fault in the balance, found after runs R10 and R11 had been stopped
after the tree: a branch with no buffer of its own (a gate that drives its registers directly, as
the engines' tally gates do for two registers each) was never given a buffer in front of its head.
Those eight branches stayed 17 to 48 ps before the target, and the spreads of T5 to T7 rest on them.
What T5 and T6 show of the floor and of the SLVT cells for setup holds; what they show of the
target at the median does not.

Run T7 took T6's flow after the tree alone, on eight threads, with the moves of early heads to
later nets. The first version let a leaf buffer of the free tree take a net that another leaf
drove, and in the first attempt of run R10, which was stopped after the tree, leaves hung on each
other came out up to 100 ps late (404.2 ps against a target of 301.0 ps). With leaf nets left out of
the moves, T7 moved 49 heads and inserted 120 buffers, and the registers spread over 253.5 to 314.7 ps on the
estimates, against 288.4 to 317.6 ps without moves in R9. Part of that spread is the fault above,
but the moves also shifted the branches that stayed on the nets that gained or lost a load, which no
trial measured, and they were dropped without a trial free of the fault.

Two earlier runs with the floor of 80 ps after the tree stopped at the global route with one edge
over capacity at the mouth of the channel between banks 4 and 5 (x 67.3 um, y 100.9 um, vertical),
while they still ordered the scan runs in bins of 12 ps, which took a chain through the channels up
to four times. The scan runs now go north in the later half by arrival and south in the earlier
half, and no run since has overflowed.

What was not yet met
--------------------

In T3 and T4 the balance gave away setup. The worst paths of T3 and T4 run in the engines from a late launching
branch to an early capturing one (``chunk_data`` to ``syndrome1`` of engine 3: launch 292.3 ps,
capture 271.7 ps late at SS), which the tree of R7 had kept apart by its skew. Run R9 took T4's
flow through sign-off and recorded the rest of the cost: 230 inserted buffers, 0.6 mW of clock power
and 10 ps more insertion at the ports. The flow of run R12 keeps T4's target near the latest
branch and takes from T6 the floor in the ECO and the SLVT cells for setup.
