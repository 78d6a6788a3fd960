R14: release 1.2
================

The release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of commit
f9f6f28, tagged ``v1.2``, with an empty build folder. It built the layout of release 1.1 again from
the RTL, wrote the hand-off views with the models of both modes, ran the sign-off command with the
release bars, and then every own check. It took 61 minutes.

::

  PASS  faults       8 of 8 items passed, 179 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``report.json`` gives ``"release": true`` with the verdict PASS. The eighth planted fault is new: the
setup arc of ``scan_in[15]`` in the ``shift`` model at SS, 10 ps later in every table value, which
``make check-models`` fails with ``tolerance 2.0 ps: 1 failed (shift SS setup scan_in[15])``. The
record check compared every figure with ``runs/signoff.csv`` of R12, which this release leaves as it
was. Every own check passed, ``make scan-shift`` once after the resets' release and once with both
held asserted.

Nothing else moves
------------------

Each file of the clone's build against the files of run R13 (release 1.1), byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - against R13
   * - final DEF
     - equal (and so equal to R12's)
   * - final netlist, views netlist
     - equal
   * - SPEF
     - equal
   * - LEF
     - equal
   * - hand-off SDC of ``func`` and ``shift``
     - equal
   * - scan description
     - equal
   * - GDS
     - equal but for the creation dates in the library and structure headers (compared with those
       fields cleared)

Timing models
-------------

The four models of the run equal those that the views step wrote on the layout of release 1.1 in
the working tree before the release, byte for byte. There the ``func`` models were compared with
release 1.1's ``fec_slice_ss.lib`` and ``fec_slice_ff.lib``, pin by pin and arc by arc, with the
table templates resolved: all 243 pins and 468 arcs are equal value for value, and the only changes
are the library names and the one ``setup_rising`` arc that each reset pin had.

.. list-table::
   :header-rows: 1

   * - model
     - arcs
     - setup
     - hold
     - clock to output
   * - ``fec_slice_func_ss.lib``, ``_ff.lib``
     - 468
     - 120
     - 104
     - 236
   * - ``fec_slice_shift_ss.lib``, ``_ff.lib``
     - 488
     - 122
     - 122
     - 236

The totals include eight arcs on the clock pins. ``make check-models`` compared the block (without
the clock-path credit) and each model in a wrapper at every port group of its mode, setup and hold at
SS and at FF: 56 rows, the largest gap 1.688 ps (``shift`` setup at SS, line outputs). The reset pins:

::

  reset case         pin         arcs bound ps  delay ps  slack ps
  func SS            rst_dec_n      0      941   263.966   682.089
  func SS            rst_cfg_n      0     4000   123.144  3881.322
  func FF            rst_dec_n      0      941   129.799   814.346
  func FF            rst_cfg_n      0     4000    58.246  3943.493
  shift SS           rst_dec_n      0    10000   263.966  9741.089
  shift SS           rst_cfg_n      0    10000   123.144  9881.321
  shift FF           rst_dec_n      0    10000   129.799  9873.346
  shift FF           rst_cfg_n      0    10000    58.246  9943.493

Not checked: the models were read by the place-and-route tool's timer only, in the check's wrapper,
and by no other top's timer. Release 1.1 stays buildable from its tag ``v1.1``: its lock check passes
against the present lock, whose RTL, bench and cases equal those of release 1.1. Nothing else of
release 1.1 was run again.
