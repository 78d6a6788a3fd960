R20: release run of release 1.6, cut short
==========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit fef446b, with an
empty build folder, under ``/var/cache``. It built the five layouts in 26 minutes, each final DEF
byte-equal to the one built in the working tree (the grade's to run G13's), and signed them off,
four side by side. Four configurations gave SIGNOFF PASS with the release bars and passed their own
checks:

::

  SIGNOFF PASS fec_slice_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_1250: 30 passed; not applicable: lock, antenna, rebuilt, levels

ECO 2's sign-off, which waited for a free slot, had passed every check up to ``goals`` when the
session's time ran out, and the run was stopped there, so it is no release run: release 1.6 is not
tagged, and the release run is to be made again. The ``lock`` check was not applicable, since no
lock folder lay beside the clone; it passed in the working tree (G13).
