R18: first release run of release 1.5, ECO 2's sources missing
==============================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit 0a8430b, with an
empty build folder. It built release 1.1's database, ECO 1, the spare cells and ECO 2 one after the
other in 40 minutes, each final DEF byte-equal to those of runs R12, E6, C11 and L6, and then started
the four sign-offs side by side, each on 4 threads.

::

  signoff 1.6d: fec_slice_eco2 (block, asap7); logs in /var/cache/fec_slice_build/r18/signoff/eco2
  ERROR clocks       0 of 1 items passed, 0 s
          error run: design: there is no file build/eco2/design.json
  SIGNOFF FAIL fec_slice_eco2 (not signed off): 2 passed; failed: design, bench, coverage, ...

ECO 2's layout takes nothing from its patched sources, since it is mapped onto the spares by its
script, so no step of ``make eco2-views`` wrote ``build/eco2/design.json`` or the resynthesized
netlist, which the sign-off judges. The working tree of runs L1 to L6 had both from earlier steps
(``make eco2-sources``, ``make eco2-synth``). ``make eco2-views`` now depends on both (commit
6a638a8). The run was stopped there, with the other three sign-offs past their timing checks and
passing so far; release run R19 follows on the fixed commit.
