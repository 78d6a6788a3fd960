R26: sign-off runs with the M7 strap ends
=========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 596d9f5, with an
empty build folder. It built the five layouts with the M7 strap ends carried over the M8 straps
(record *V1: via enclosure over the whole layout*) and wrote their figures to runs/signoff.csv.
It ended ``make signoff: FAIL``.

::

   SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fec_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL fec_slice_eco1: failed: goals (hold_slack_func_FF_ns and hold_slack_shift_FF_ns
                0.00228, at least 0.005)
   SIGNOFF FAIL fec_slice_spares: failed: goals (hold 0.002122, at least 0.005)
   FAIL port-clocks (spares): register inputs 117.4 to 121.0 ps, +3.61 ps against release 1.1's,
                at most 2 ps
   fec_slice_eco2: no verdict in the run's log; not signed off here

The drc check, with the own via enclosure deck over the whole GDS, passed in both configurations
that were signed off, and in ECO 1's and the spares' runs, which failed only their goals.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func SS (ps)
     - hold FF (ps)
     - power (mW)
   * - release 1.1
     - +99.4
     - +2.8
     - 76.96
   * - 1.25 GHz grade
     - +75.1
     - +6.6
     - 86.78
   * - ECO 1
     - +99.4
     - +2.3
     - 76.97
   * - spares
     - +99.5
     - +2.1
     - 77.27

Hold at FF on release 1.1's layout fell from +5.4 ps (R25) to +2.8 ps on the new route; the
layouts of ECO 1 and the spares, built on it, then miss their goal of 5 ps, release 1.0's hold
margin. The limit (hold met) holds in all four. Not done here: a hold ECO with a larger margin on the
routed database, the sign-off of ECO 2, and a run with the release bars.
