R25: release run of release 1.7
===============================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit 0c0efe2 (tag
``v1.7``) in a folder beside the lock, with an empty build folder. It built the five layouts of
release 1.6 and signed them off two side by side with the bench, power window and goals of record
*B5 and R24: steady-state block rates and power*, then ran every own check of each configuration,
``make pattern-rates`` among them. It took 6,203 s and ended ``make signoff: every configuration
and own check passed``.

::

   SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS fec_slice_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fec_slice_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       26 of 26 items passed, 0 s      (each configuration, against R24's rows)
   PASS  gatesim      24 of 24 items passed, 676 s    (fec_slice; 666 to 768 s in the others)
   pattern rates: PASS                               (each configuration, 16 one-bank streams)

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func SS (ps)
     - hold FF (ps)
     - skew (ps)
     - power (mW)
     - drop
     - rate
   * - release 1.1
     - +100.4
     - +5.4
     - 33.02
     - 76.93
     - 1.2609%
     - 1,404
   * - ECO 1
     - +100.4
     - +5.4
     - 32.96
     - 76.94
     - 1.2610%
     - 1,404
   * - spares
     - +100.4
     - +5.4
     - 32.89
     - 77.25
     - 1.2617%
     - 1,404
   * - ECO 2
     - +100.4
     - +5.4
     - 32.89
     - 77.25
     - 1.2617%
     - 1,404
   * - 1.25 GHz grade
     - +71.6
     - +6.6
     - 30.57
     - 86.69
     - 1.348%
     - 1,404

The final DEFs of the five layouts, the final netlists of release 1.1 and the grade and the
synthesized netlist are byte-equal to those that the layout steps built in the same session from
the tree of commit f53209d, whose layout inputs equal release 1.6's (R24 ran on those). The mutants
are those of earlier runs, with the same three survivors (record R5). The power and drop figures
equal R24's, and the timing figures those of R23.

Not run here: the release runs of older tags, and CI, which ran on commit b10224c beside this run
and on b721599 after it.
