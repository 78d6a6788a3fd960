R21 to R23: release runs of release 1.6
=======================================

Each run is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone with an empty build
folder, in a place where the sign-off command finds the lock, so that its ``lock`` check ran. The
release commit carries the bank store's look-back checks held off for the edges after a ``clk_dec``
reset and the whole-slice reset bench (commit 1d95826). That change touches only assertions, so the
layouts were to come out as before.

The reset bench
---------------

``tests/unit/run_slice_reset.sh`` drops ``rst_dec_n`` 130 ps into a cycle in which decode reads or
write-back reads are presented to the banks, for 130 ps and for 1.5 periods, and then checks a fresh
block bit-exact. With ``RTL_DIR`` at the RTL of 879222e it fails in three of its four scenarios::

  short_decode      %Error: bank_store.sv:236: Assertion failed in slice_reset_tb.dut.u_bank_store.g_check[0]
  short_write_back  %Error: bank_store.sv:230: Assertion failed in slice_reset_tb.dut.u_bank_store.g_check[2]
  long_decode       SLICE_RESET PASS
  long_write_back   %Error: bank_store.sv:232: Assertion failed in slice_reset_tb.dut.u_bank_store.g_check[1]

A pulse of 1.5 periods gives three edges of internal reset, so the two-edge decode checks cannot reach
the read presented as it asserts; only the three-edge write check can. On the release commit all four
pass, and a copy of the RTL with the consequent of each qualified check negated fails the bench on
that check, so none of them is vacuous.

Unchanged netlists and databases
--------------------------------

A clean clone of 879222e, the commit before the change, built the same layouts first (``make
views``, ``port-clocks``, ``eco2-sources``, then ``release-eco-views`` beside ``grade-views``, at
``NUM_CORES=8``). Its RTL, constraints and layout scripts are those of fef446b, the commit of run
R20. Against it, the layouts of R21 and R23 gave:

.. list-table::
   :header-rows: 1

   * - layout
     - synthesized netlist
     - final DEF and database
     - final GDS
   * - release 1.1
     - byte-equal
     - byte-equal
     - equal in content
   * - ECO 1
     - byte-equal
     - byte-equal
     - equal in content
   * - spares
     - (ECO 1's)
     - byte-equal
     - equal in content
   * - ECO 2
     - byte-equal
     - byte-equal
     - equal in content
   * - 1.25 GHz grade
     - byte-equal
     - byte-equal, before and after the spare stage
     - equal in content

The GDS files differ only in their time stamps. KLayout's layout comparison found no difference in
any cell, layer or shape. The final netlists written with the layouts are byte-equal too.

R21 and R22: out of memory
--------------------------

R21 (commit 36ae8c0) signed the five layouts off side by side, on 3 threads each. About five
minutes in, the kernel killed ECO 2's sign-off command during its ``frozen`` check::

  Out of memory: Killed process 5797 (python3) total-vm:10723016kB, anon-rss:6708528kB
  /bin/bash: line 11:  5797 Killed   signoff run signoff/fec_slice_eco2.toml --out build/signoff/eco2 -j 3 --release

R22 (commit 647257f) went back to four side by side on 4 threads, as in runs R19 and R20, and the
grade's sign-off command was killed in the same way about six minutes in (6.6 GB resident). Both
runs were stopped there. Each sign-off command held 4.7 to 6.7 GB by itself, and its timing and routing
sessions up to 4.8 GB more, so four runs can need more than the machine's 47 GB at the same moment.
Commit 00988c8 signs off two side by side on 7 threads each. In R23 the memory in use peaked at
26.9 GB, with two sign-offs running.

R23: SIGNOFF PASS
-----------------

R23 (commit 00988c8, tagged ``v1.6``) built the five layouts in 13 minutes and signed them off in
about 70 more, two side by side, 5,002 s in all. Every configuration gave SIGNOFF PASS with the
release bars, and every own check passed: scan shift, cell check, port clocks, hand-off checks,
four-state run and block rate at 12, 16 and 24 entries in each, the spare checks of the spares, ECO
2 and the grade, ECO 2's mask comparison, and the grade's constraint check and delay-cell count.

::

  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_1250: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_slice_spares: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fec_slice_eco2: 31 passed; not applicable: antenna, rebuilt, levels
  make signoff: every configuration and own check passed

Figures of the five sign-off runs (``report.json`` of each):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
     - spares
     - ECO 2
     - 1.25 GHz grade
   * - verdict
     - PASS (release)
     - PASS (release)
     - PASS (release)
     - PASS (release)
     - PASS (release)
   * - setup, func, SS (ps)
     - +100.4
     - +100.4
     - +100.4
     - +100.4
     - +71.6
   * - setup, shift, SS (ps)
     - +2,700.9
     - +2,669.9
     - +2,669.5
     - +2,653.7
     - +2,634.5
   * - hold, func / shift, FF (ps)
     - +5.4 / +5.4
     - +5.4 / +5.4
     - +5.4 / +5.4
     - +5.4 / +5.4
     - +6.6 / +6.6
   * - clk_dec skew (ps)
     - 33.02
     - 32.96
     - 32.89
     - 32.89
     - 30.57
   * - placed cells
     - 53,560
     - 53,817
     - 54,775
     - 54,775
     - 57,098
   * - power (mW)
     - 73.93
     - 73.91
     - 74.22
     - 74.22
     - 82.89
   * - static drop (%)
     - 1.25
     - 1.25
     - 1.25
     - 1.25
     - 1.34
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - block rate, sustained (cycles)
     - 1,361
     - 1,361
     - 1,361
     - 1,361

In each configuration the ``record`` check compared the figures with those recorded in
``runs/signoff.csv`` and passed, and the ``lock`` check passed.

Not checked
-----------

- The whole-slice reset bench runs in the two-state simulator only, and each of its runs stops at
  the first failed assertion.
- With the checks held off after a reset, a bank-store fault in the first two or three edges after a
  reset is seen only through the bench's output and counter checks.
