R16: release run of release 1.4, own checks failed on a race
=============================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit 3f307fd, with an
empty build folder. It built release 1.1's database from the released RTL, ECO 1 on it and the spare
cells on ECO 1's layout, one after the other, and then signed the three layouts off side by side,
each sign-off run on 5 threads, with their own checks. It took 83 minutes, against 86 for release
1.3's two configurations one after the other (R15).

::

  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
  FAIL port-clocks (ECO 1)
  FAIL port-clocks (spares)
  Error: port_clocks.tcl, 132 couldn't open "/work/r16/build/flow/port_clocks/ss.txt": no such file or directory

All three ``report.json`` files give ``"release": true`` and PASS, with the planted faults 8 of 8
(release) and 1 of 1 (spares) and the record 26 of 26 in each. The final DEFs of the three layouts
came out byte-equal to those of runs R12, E6 and C11, and the spare list and the spares' netlist to
C11's, so the figures of C11 are this layout's.

Every own check passed but ``port-clocks`` of ECO 1 and of the spares. Both compare the mean clock
insertion at the port registers with release 1.1's report, which the release's own ``port-clocks``
writes; run side by side, they started before it had been written. Run again in the same tree once
it existed, both passed: ECO 1's largest move +1.04 ps and the spares' +1.35 ps, both at the
``clk_cfg`` register inputs at SS, as in E6 and C11. So the run does not meet the release bars as
they stand, which ask every own check to pass in the run itself.

The fix (commit bb43f26) measures the release's port clock insertion before the side-by-side phase
and writes each report under a temporary name that then replaces the old one, so that a reader
never sees it half written. A release run of that commit is still to be made; release 1.4 is not
tagged until it passes.
