R15: release 1.3
================

The release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit
91f4418, tagged ``v1.3``, with an empty build folder. It built the database of release 1.1 from the
released RTL, signed it off with its own checks, then applied ECO 1 (the BLOCKS register) to that
database and signed the ECO's layout off with its own configuration and every own check. It took 86
minutes.

::

  PASS  faults       8 of 8 items passed, 141 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  ...
  PASS  frozen       4 of 4 items passed, 402 s
  PASS  goals        22 of 22 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS scan-shift (ECO 1)
  PASS check-cells (ECO 1)
  PASS port-clocks (ECO 1)
  PASS handoff-checks (ECO 1)
  PASS four-state (ECO 1)
  PASS rate-sizes (ECO 1)
  make signoff: every configuration and own check passed

Both ``report.json`` files give ``"release": true`` with the verdict PASS. The own checks of the
release's layout passed as in R14. The ECO's configuration plants no fault of its own (``faults``
N/A): its own checks are the release's, which the release's configuration plants faults for, and
their comparisons with release 1.1 were seen to fail on bad inputs when they were written.

The database of release 1.1 came out byte-equal to R12's final DEF, and the ECO's final DEF,
netlist, SPEF, LEF, scan description and timing models came out byte-equal to those of run E6, so
the figures of E6 (record *E1 to E6: ECO 1*) are this release's: 257 cells added and none moved,
removed or resized, setup +100.4 ps, hold +5.4 ps, ``clk_dec`` skew 33.0 ps, 73.9 mW. The record
checks compared both configurations with ``runs/signoff.csv``, E6's rows for the ECO. Three mutants
of ``write_back`` survive in both, as in release 1.1 (README, Known limits).

Release 1.2 stays buildable from its tag ``v1.2``: its RTL, bench and cases equal the locked ones,
and nothing of it was run again here.
