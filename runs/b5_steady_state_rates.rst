B5 and R24: steady-state block rates and power
==============================================

The sustained runs of the bench streamed their case once, four or eight blocks, and averaged the
intervals between block ends from the second block to the last. The last two blocks of such a run
decode and drain with nothing filling behind them, so they finish faster than blocks in steady
state, and the figures read low. The write-back stress run, for one, repeated 1,974, 2,061, 2,016
and 2,005 cycles a block when its four blocks were streamed over and over, and ended a four-block
run with 1,944 and 1,822, whose mean was the stated 1,883. The one-bank and bank-burst figures
(2,749 and 2,420) came from the same run-out, and the power analysis took its activity from the
whole run, reset and run-out included.

Measurement
-----------

A bench run that measures a rate now streams its case's blocks over and over, passes x count + 5
blocks (``+passes``, 1 by default), and takes the rate from the last tile of stream block 2 to that
of block N - 3, whole passes over the case (*fec_slice specification*, section Block rate). The
sustained run prints that window as ``steady_start_ns`` and ``steady_end_ns``, and every sign-off
configuration's ``[power]`` takes its activity from these two figures. The stream repeats with the
case's block count as its period, so one pass and three give the same figures (workload 1,404 and
wbstress 2,014 at 12 entries with ``+passes=1`` and ``+passes=3``).

``make pattern-rates`` (``scripts/pattern_rates.sh``) builds the bench at 12, 16 and 24 entries with
the monitors and a new one, ``tb/drain_wait_monitor.sv``, bound into sweep control. The monitor gives
the longest time from a block's decode end (its slot entering the done state) to its drain start,
``drain_start_max``, and the part of it in which the drain was free but the slot still held
entries, ``drain_wait_max``. The script streams the bench's own one-bank and bank-burst cases and
more streams of twelve blocks that ``model/gen_cases.py --seed N --blocks 12`` writes, and fails a
stream above the stated rate of its pattern and size. Its default is 16 one-bank streams (seeds 2001
to 2016) and four bank-burst streams (seeds 3001 to 3004). The bank-burst pattern places its errors
the same way in every block, so its streams differ only in their codewords.

Results
-------

All on the frozen RTL, with the bench of commit dd8b616. ``make rate-sizes``
(``BUILD_DIR=build/b5/rate_sizes bash scripts/rate_sizes.sh``):

::

   FB_ENTRIES 12, workload: 1404 cycles per block, flip peak 12, post latency max 13, flip full 6 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 12, wbstress: 2014 cycles per block, post latency max 14, flip full 969 cycles, engine refusals 4, post wait 3733 cycles, BENCH PASS
   FB_ENTRIES 16, workload: 1399 cycles per block, flip peak 14, post latency max 13, flip full 0 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 16, wbstress: 1893 cycles per block, post latency max 14, flip full 626 cycles, engine refusals 0, post wait 2075 cycles, BENCH PASS
   FB_ENTRIES 24, workload: 1398 cycles per block, flip peak 17, post latency max 13, flip full 0 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 24, wbstress: 1799 cycles per block, post latency max 14, flip full 145 cycles, engine refusals 0, post wait 800 cycles, BENCH PASS

The sustained run at 12 entries lasts 20,417 cycles, 13 blocks. ``make pattern-rates`` with
``STREAMS=64`` (seeds 2001 to 2064) and ``JOBS=6``, on the script of commit a786424 with loose
bounds, from which the stated rates were taken:

::

   pattern    entries  streams  rate_min  rate_max  rate_max_stream  drain_start_max  drain_start_stream
   onebank    12       65       2799      2876      s2032            0                all
   onebank    16       65       2751      2813      s2008            3                s2010 block 6
   onebank    24       65       2666      2999      s2064            2655             s2046 block 7
   bankburst  12       5        2545      2545      all              0                all
   bankburst  16       5        2462      2462      all              0                all
   bankburst  24       5        2407      2407      all              0                all

The same script with the stated one-bank rate at 12 entries set to 100 cycles
(``SIZES=12 STREAMS=1 BURST_STREAMS=1 ONEBANK_LIMIT_12=100``) failed both one-bank streams and
ended ``pattern rates: FAIL``, exit 1.

.. list-table::
   :header-rows: 1

   * - run, cycles per block
     - before (single pass)
     - 12 entries
     - 16 entries
     - 24 entries
   * - workload
     - 1,361 / 1,358 / 1,356
     - 1,404
     - 1,399
     - 1,398
   * - wbstress
     - 1,883 / 1,758 / 1,646
     - 2,014
     - 1,893
     - 1,799
   * - onebank, the bench's case
     - 2,749 / 2,712 / 2,605
     - 2,863
     - 2,811
     - 2,736
   * - bankburst
     - 2,420 at 12
     - 2,545
     - 2,462
     - 2,407
   * - workload and wbstress at the half-rate sink
     - 2,048 at 12
     - 2,048
     - 2,048
     - 2,048

The write-back stress run keeps 34 cycles of margin at 12 entries, not 165. Sixteen more write-back
stress streams of twelve blocks (``gen_cases.py --case wbstress --seed N --blocks 12`` for the seeds
4001 to 4017 but 4012, for which the generator finds no staged pattern), run on the bench builds of
``make pattern-rates``, took 2,009 to 2,022 cycles a block at 12 entries, 1,893 to 1,908 at 16 and
1,795 to 1,804 at 24, every run passing. Their blocks put up to 157 write-backs into one bank and up
to 50 tiles of one bank into one sweep (the model's count), a little past the 48 of the second
stated limit, and the rate held.

The wait at 24 entries
----------------------

In the one-bank streams at 24 entries the drain of a finished block started up to 2,655 cycles after
its decode ended. Every one of the 65 streams waited at 24 entries, 47 of them for more than 1,000
cycles, and 12 of them are slower at 24 entries than at 12 (s2030: 2,951 against 2,854; s2064, the
slowest, 2,999). In a copy of the monitor the waiting cycles were
those of flip-buffer entries of the done slot, not of write-backs in flight: after 1,000 cycles a
single bank-0 entry of the done slot, at index 22 or 23, was still valid and unclaimed. The
write-back read port offers the lowest-index ready entry, so the next block's bank-0 entries in lower
indices go first for as long as its sweeps post them, and a slot drains only when none of its
entries is valid. At 12 entries no drain waited, at 16 at most 3 cycles. In the sustained and
write-back stress runs the wait was at most 6 cycles at every size, and in the sixteen write-back
stress streams above at most 35, 37 and 86 cycles at 12, 16 and 24 entries. The design is unchanged;
the wait is listed under the README's Known limits and in the specification, section Bank budget.

R24: the figures recorded anew
------------------------------

``signoff run signoff/NAME.toml --only bench,power,ir --record`` on the five layouts of release 1.6,
built by ``make signoff``'s layout steps, with the bench and configurations of commit 0c0efe2 (its
goals aside, which were set from this run). Activity from 6,055 to 16,621 ns of the sustained run
(5,147 to 14,130 ns at 800 ps for the grade). Every bench item, power and drop check passed.

.. list-table::
   :header-rows: 1

   * - configuration
     - power, steady state (mW)
     - whole earlier run (mW)
     - clock tree (mW)
     - drop, worse rail
     - drop before
   * - release 1.1
     - 76.93
     - 73.93 (R12)
     - 4.57
     - 1.2609%
     - 1.2543%
   * - ECO 1
     - 76.94
     - 73.91 (E6)
     - 4.57
     - 1.2610%
     - 1.2543%
   * - spares
     - 77.25
     - 74.22 (C11)
     - 4.77
     - 1.2617%
     - 1.2550%
   * - ECO 2
     - 77.25
     - 74.22 (L6)
     - 4.77
     - 1.2617%
     - 1.2550%
   * - 1.25 GHz grade
     - 86.69
     - 82.89 (G13)
     - 6.24
     - 1.348%
     - 1.34%

The steady state has no reset, no pipeline start and no idle tail, so every layout draws about
3 mW more. ``make spares-power SPARES_SIGNOFF_OUT=build/b5/so_fec_slice_spares`` gives the spare
stage's cells 0.262 mW (0.261 in C11), 0.100 mW of it in the spares. ECO 1 now takes 0.013 mW more than release 1.1, where over the whole earlier run it took
0.02 mW less; its drop is 0.0001 points higher. The goals of the ECO configurations that carried
figures of the earlier run follow this run: the sustained rate 1,404, ECO 1's and the spares' drop
at release 1.1's and release 1.3's 1.26% as given (the rule of the spares' goal before), ECO 2's drop
at release 1.4's to the report's precision. The grade keeps its 90 mW bound. The release 1.1 power
target, below release 1.0's power, stays open on either window. R24 also took the power of release
1.0's layout, built by ``make views`` in a clone at tag ``v1.0`` and judged with the present bench
and configuration (``signoff run signoff/fec_slice.toml --only power -D flow=...``): 76.39 mW, of
it 3.96 mW in the clock tree, against release 1.1's 76.93 and 4.57 mW, where the whole earlier run
gave 73.4 against 73.9 mW (R7, R12).

Not run: the half-rate and stall runs at other sizes than 12 in sign-off, the pattern streams on
the netlists (the sign-off bench runs only the bench's own cases there), and a bound on the one-bank
rate at 24 entries beyond the streams measured.
