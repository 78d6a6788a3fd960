R19: release run of release 1.5
================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit 6a638a8, with an
empty build folder. It built release 1.1's database from the released RTL, ECO 1 on it, the spare
cells on ECO 1's layout and ECO 2 on the spares' layout, one after the other, measured release 1.1's
port clock insertion, and then signed the four layouts off side by side, each sign-off run on 4
threads, with their own checks. It took 123 minutes.

::

  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco2: 31 passed; not applicable: antenna, rebuilt, levels
  make signoff: every configuration and own check passed

All four ``report.json`` files give ``"release": true`` and PASS, with the planted faults 8 of 8
(release), 1 of 1 (spares) and 1 of 1 (ECO 2, a gate shape in the GDS caught by ``make
check-masks``) and the record 26 of 26 in each. ECO 2's skew goal, which failed in L6 on rounding,
passed at 32.891 ps. Every own check of the four configurations passed in the run itself:
scan-shift, check-cells, port-clocks, handoff-checks, four-state and rate-sizes for each,
check-spares for the spares, and check-eco2-spares and check-masks for ECO 2. The final DEFs came
out byte-equal to those of runs R12, E6, C11 and L6:

=================================== ========== ========== ========== ==========
figure                              release    ECO 1      spares     ECO 2
=================================== ========== ========== ========== ==========
setup, func at SS (ps)              +100.41    +100.41    +100.41    +100.41
hold at FF, both modes (ps)         +5.42      +5.44      +5.41      +5.41
setup, shift at SS (ps)             +2,700.9   +2,669.9   +2,669.5   +2,653.7
``clk_dec`` skew (ps)               33.02      32.96      32.89      32.89
power, sustained run (mW)           73.93      73.91      74.22      74.22
static drop (%)                     1.2543     1.2543     1.2550     1.2550
cells added / nets routed again     n/a        257 / 342  958 / 599  0 / 25
=================================== ========== ========== ========== ==========

Release 1.5 is commit 6a638a8, tagged ``v1.5``.
