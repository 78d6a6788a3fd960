B6: derived one-bank rate at 24 entries
=======================================

The one-bank streams at 24 entries were measured with ``tb/block_flow_monitor.sv`` bound into the
slice, which logs for each block the cycle of its fill start, full slot, decode start and end,
clear slot (no entry or write-back of it left), drain start and end, and last tile taken. All runs
are the RTL bench of ``scripts/pattern_rates.sh`` at ``FB_ENTRIES`` = 24, ``clk_dec`` at 941 ps,
the source always offering and the sink taking every tile, built with Verilator 5.046 on 14 jobs.
``scripts/block_flow.py`` reads the logs.

Runs
----

- 512 one-bank streams of twelve blocks (seeds 2001 to 2512) and the bench's four blocks:
  ``SIZES=24 STREAMS=512 BURST_STREAMS=1 JOBS=14 ONEBANK_LIMIT_24=100000 bash
  scripts/pattern_rates.sh``, 317 s of runs. 8,713 decodes (each stream of 17 blocks).
- 64 streams (seeds 2001 to 2064) and the bench's blocks with the check as committed:
  ``SIZES=24 STREAMS=64 BURST_STREAMS=1 JOBS=14 bash scripts/pattern_rates.sh``, PASS.
- ``make pattern-rates`` on a clean clone of 1ddc359 (defaults: 16 one-bank and 4 bank-burst
  streams and the bench's blocks at 12, 16 and 24 entries): PASS in 78 s of runs; the 24-entry
  one-bank streams gave 2,667 to 2,876 cycles a block against their derived bounds of 3,898 and
  4,530, every premise held.

In the 512-stream run the monitor numbered a slot's clear by the order of clears, and two blocks
can clear in the other order: the later block's slot cleared first when the earlier one waited.
Five streams then showed a drain start up to 11 cycles after the logged clear. The monitor now
numbers a clear by the block done in its slot; in the 64-stream run the drain started in the very
cycle in which the slot was clear and the drain free, for every block. The decode, gap, fill and
drain figures of the 512-stream run do not depend on that numbering.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, cycles
     - 512 streams
     - derivation
   * - decode of a block
     - 2,408 to 2,876 (half below 2,675, 46 above 2,800)
     - premise D = 2,876; at least 1,940 needed
   * - decode start after the later of full slot and done block
     - 1 in every block
     - 1
   * - decoder gap before a block
     - 0 to 1,165
     - at most G = 1,408
   * - finished block's entries after the next block's decode end
     - at most 13 (58 blocks of the 64-stream run; this one figure depends on the numbering)
     - at most 4N + 8 = 104
   * - fill, full slot after its first group
     - 1,150 to 1,261
     - at most 1,544
   * - drain start to last tile
     - 1,030 to 1,264
     - 1,028 to 1,544
   * - drain wait after the decode end
     - up to 2,709
     - covered by the next decode end
   * - rate of a stream, twelve-block window
     - 2,666 to 3,050 (s2477)
     - at most 3,898; 3,581 in a long stream

The largest of the 512 stream rates, 3,050 cycles a block, exceeds the 2,999 that was the largest
of run B5's 65 streams; it lies within the derived bound.

Seen failing
------------

``scripts/block_flow.py check --entries 24 --window 12 --decode-max 2500`` on the log of seed 2001
fails (``block 0 decodes in 2622 cycles, over the 2500 of the derivation``) and exits 1. The same
log passes with the measured premise.

Open
----

- D is measured, not derived. Each cycle of decode over 2,876 raises the window bound by
  (n + 1) / n cycles a block, and ``make pattern-rates`` fails a stream with a longer decode.
- The derivation's constants for the fill, the drain and the write-backs beside them (steps 2 to 4
  under *fec_slice specification*, section Bank budget) are read from the schedule's rules, not
  proven; the check holds each of them on every logged block.
- No bound is derived at 12 or 16 entries, where the stated rates remain the largest measured.
