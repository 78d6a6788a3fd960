R8: release 1.0
===============

The release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit
548786b, tagged ``v1.0``, with an empty build folder. It built the layout of R7 again from the RTL
(the flow repeats exactly at a fixed thread count), wrote the hand-off views with the new
stand-alone constraints and scan description, ran the sign-off command with the release bars, and
then every own check.

::

  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       7 of 7 items passed, 100 s
  PASS  record       26 of 26 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1319 s

``report.json`` gives ``"release": true`` with the verdict PASS. The record check compared the run's
figures with ``runs/signoff.csv`` of R7, and every figure was equal: setup +74.0 ps at SS in
``func``, hold +6.8 ps at FF in both modes, 55,274 placed cells, 73.4 mW, 1.25% static drop,
47.9 ps of ``clk_dec`` skew. The lock check compared the locked limits, the outline's die area
among them. ``signoff/pending`` is empty.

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

The hand-off views of this run, in the clone's ``build/flow/views/``, are the release views:
``fec_slice.gds``, ``fec_slice.lef``, ``fec_slice.v``, ``fec_slice_ss.lib``, ``fec_slice_ff.lib``,
``fec_slice.spef``, ``fec_slice_func.sdc``, ``fec_slice_shift.sdc`` and ``fec_slice_scan.txt``.

The run took 5 minutes for the layout and views, 25 minutes for the sign-off command on eight
threads, and 12 minutes for the own checks, 42 minutes in all.

Not checked here: the DRC deck ran on the command's sample of 57 of the die's 285 windows, the SRAM
timing rests on its typical-only view, and 132 of 22,386 compare points rest on random cycles, as
in R7.
