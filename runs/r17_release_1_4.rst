R17: release run of release 1.4
================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit 9faa7eb, with an
empty build folder. It built release 1.1's database from the released RTL, ECO 1 on it and the spare
cells on ECO 1's layout, one after the other, measured release 1.1's port clock insertion, and then
signed the three layouts off side by side, each sign-off run on 5 threads, with their own checks. It
took 105 minutes (R16: 83), since the machine ran ECO 2's first layout and sign-off checks beside it.

::

  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
  PASS port-clocks (ECO 1)
  PASS port-clocks (spares)
  PASS check-spares (spares)
  make signoff: every configuration and own check passed

All three ``report.json`` files give ``"release": true`` and PASS, with the planted faults 8 of 8
(release) and 1 of 1 (spares) and the record 26 of 26 in each. Every own check of the three
configurations passed in the run itself: scan-shift, check-cells, port-clocks, handoff-checks,
four-state and rate-sizes for each, and check-spares for the spares. The final DEFs came out
byte-equal to those of runs R12, E6 and C11, so the figures of those runs are the figures of
release 1.1, 1.3 and 1.4:

=================================== ========== ========== ==========
figure                              release    ECO 1      spares
=================================== ========== ========== ==========
setup, func at SS (ps)              +100.41    +100.41    +100.41
hold at FF, both modes (ps)         +5.42      +5.44      +5.41
setup, shift at SS (ps)             +2,700.9   +2,669.9   +2,669.5
``clk_dec`` skew (ps)               33.02      32.96      32.89
power, sustained run (mW)           73.93      73.91      74.22
static drop (%)                     1.2543     1.2543     1.2550
cycles per block                    1,361      1,361      1,361
cells added / nets routed again     n/a        257 / 342  958 / 599
=================================== ========== ========== ==========

Release 1.4 is commit 9faa7eb, tagged ``v1.4``.
