B1: block rate of the RTL
=========================

The bench's sustained run (``+test=workload``, 48 errors a block) and write-back stress run
(``+test=wbstress``, 1,012 write-backs a block, at most 148 in one bank) measure the steady-state
cycles between block ends. The limit is 2,048.

First runs
----------

The first complete RTL gave 1,666 cycles per block on the sustained run and 2,224 on the stress
run. Counters printed at each block end showed two causes.

- The drain read a group only once the drain registers were empty. With the registered SRAM
  inputs the group then took 13 cycles, and 128 groups took 1,664 cycles, which set the block
  period of the sustained run.
- Write-back reads went ahead of decode reads as soon as any bank had a tile waiting and the
  buffer was over half full. Each such cycle and its write cycle cost two decode reads for two or
  three tiles. Holds on a full buffer then dropped and re-read about 200 chunks a block.

Fixes
-----

- The drain now reads the next group while up to five tiles still wait, so that at full output
  rate the group lands as the last tile leaves. A group that lands on waiting tiles is dropped and
  read again, and the fill follows landed groups only.
- A cycle is urgent when the buffer is over half full or a hold was seen in the cycle before.
  In an urgent cycle write-back reads go ahead of the decode read as soon as one bank has a tile
  ready; outside urgent cycles they take only cycles with no decode request. The urgent cycle
  after a hold also removes a livelock at 12 entries, where six valid entries were not over half
  and decode reads were granted and dropped while write-back waited.
- The flip buffer's candidates include entries freed in the current cycle, and a granted post
  moves a precomputed list of sixteen candidates on by the number of entries taken, in place of a
  conservative recomputation that refused many second post cycles.

Results
-------

Measured on commit 141ae29 with the bench's runs. The 12 and 24 columns come from copies of the
RTL with the default size changed.

.. list-table::
   :header-rows: 1

   * - run
     - first RTL, 16
     - 12
     - 16
     - 24
   * - workload, cycles per block
     - 1,666
     - 1,364
     - 1,359
     - 1,357
   * - workload, flip-buffer peak
     - 13
     - 11
     - 14
     - 19
   * - wbstress, cycles per block
     - 2,224
     - 2,131
     - 1,982
     - 1,843
   * - onebank, cycles per block
     - 2,862
     - 2,903
     - 2,759
     - 1,834

The sustained rate holds at all three sizes. The stress rate holds at 16 and 24 and misses at 12
by 83 cycles. At 12 entries about 290 cycles a block are spent with the engines held on a full
buffer, and about 140 chunks are read twice. The one-bank run puts 992 write-backs a block into
bank 0, above the 384 that one single-port bank can serve at the block rate, and is a stated
limit.

Open
----

- Wbstress at 12 entries (2,131 cycles per block) is listed in ``signoff/pending``.
