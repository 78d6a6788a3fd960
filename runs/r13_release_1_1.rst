R13: release 1.1
================

The release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit
9c3be6e, tagged ``v1.1``, with an empty build folder. It built the layout of R12 again from the RTL
(the final DEF equals R12's byte for byte), wrote the hand-off views, ran the sign-off command with
the release bars, and then every own check.

::

  PASS  faults       7 of 7 items passed, 108 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``report.json`` gives ``"release": true`` with the verdict PASS. The record check compared the run's
figures with ``runs/signoff.csv`` of R12, and every figure but the simulation time was equal: setup
+100.4 ps at SS in ``func``, hold +5.4 ps at FF in both modes, 53,560 placed cells, 73.9 mW, 1.25%
static drop, 33.0 ps of ``clk_dec`` skew. The lock check compared the locked limits, bench and cases.
The pending list ``tb/pending`` holds the two open targets of release 1.1, the ``clk_dec`` skew and
the power, under keys of the project's own, which the command does not judge.

The own checks after the command:

::

  PASS scan-shift
  PASS check-cells
  PASS port-clocks
  PASS check-handoff-sdc
  PASS check-models
  PASS scan-description
  PASS check-lef
  PASS handoff-checks
  PASS four-state
  PASS rate-sizes

The hand-off views of this run, in the clone's ``build/flow/views/``, are the release views of 1.1:
``fec_slice.gds``, ``fec_slice.lef``, ``fec_slice.v``, ``fec_slice_ss.lib``, ``fec_slice_ff.lib``,
``fec_slice.spef``, ``fec_slice_func.sdc``, ``fec_slice_shift.sdc`` and ``fec_slice_scan.txt``.
``make handoff-checks`` read them back as part of the run.

Release 1.0 stays buildable from its tag ``v1.0`` (commit 548786b): in a clean clone of it, the
sign-off command's lock check passes against the present lock, whose bench and cases equal those of
1.0. Nothing else of release 1.0 was run again.
