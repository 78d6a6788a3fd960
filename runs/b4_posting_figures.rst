B4: posting latency and the full flip buffer
============================================

The README gave run B1 for the posting target, a band's flips posted within 16 cycles of its last
tile read without contention (the specification, section *Engines*), and B1 measured an older RTL.
No run counted how often the flip buffer is full or how often the engines wait on it. We added a
monitor that is bound into the slice in the simulator, like the drain monitor, and left out of the
sign-off bench, which may not reach inside the design. A bench build with it prints four more
figures at the end of the run, and for each case of a run with several cases.

Measurement
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - counts
   * - ``post_latency_max``
     - the longest time from the read of a band's last chunk to its last granted post, over bands
       with at least one flip and without contention
   * - ``flip_full_cycles``
     - cycles in which every flip-buffer entry is valid
   * - ``engine_refusals``
     - cycles with ``drop`` high, one refused decode chunk each
   * - ``post_wait_cycles``
     - cycles with ``post_wait`` high

The last chunk read is the decode tag in stage A with chunk 3 whose chunk reaches stage M three
cycles later and is not dropped. The monitor checks that pairing for every band. A band's posts are
the cycles with ``post_valid`` set and ``post_wait`` low after the report of the band ahead, up to
its own report (``report_valid``, its second post cycle granted). A band counts as contended when,
in any cycle from its last read to its report, posts were refused while the buffer had fewer free
entries than posts offered. This is the rule of the RTL's posting assertion, whose window starts
three cycles later, at stage M. Without any wait a band's last post comes 12 or 13 cycles after the
read, in its first or its second post cycle.

``scripts/rate_sizes.sh`` now builds 12, 16 and 24 entries with both monitors, prints the figures
beside cycles per block and the flip peak, and fails when a figure is missing from a run's log. It
also fails now when the write-back stress run fails the bench, as the specification holds both runs
to 2,048 cycles a block at every size. The bench's flip peak line came out with spaces after
``FIGURE`` in Verilator builds, which pad a conditional of string literals to the longer one, so the
script never found it. The bench now writes ``FIGURE flip_peak`` and ``FIGURE workload_half_flip_peak``
as two lines.

Results
-------

Made by ``BUILD_DIR=build/bench_figures/rate_sizes bash scripts/rate_sizes.sh`` (the recipe of
``make rate-sizes`` with another build folder) on the RTL of commit e74dea7, which is the RTL frozen at
0fcbd87, with the bench and script of this record:

::

   FB_ENTRIES 12, workload: 1361 cycles per block, flip peak 12, post latency max 13, flip full 3 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 12, wbstress: 1883 cycles per block, post latency max 14, flip full 426 cycles, engine refusals 2, post wait 1620 cycles, BENCH PASS
   FB_ENTRIES 16, workload: 1358 cycles per block, flip peak 14, post latency max 13, flip full 0 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 16, wbstress: 1758 cycles per block, post latency max 14, flip full 270 cycles, engine refusals 0, post wait 912 cycles, BENCH PASS
   FB_ENTRIES 24, workload: 1356 cycles per block, flip peak 17, post latency max 13, flip full 0 cycles, engine refusals 0, post wait 0 cycles, BENCH PASS
   FB_ENTRIES 24, wbstress: 1646 cycles per block, post latency max 14, flip full 64 cycles, engine refusals 0, post wait 346 cycles, BENCH PASS

.. list-table::
   :header-rows: 1

   * - run, figure
     - 12 entries
     - 16 entries
     - 24 entries
   * - workload, cycles per block
     - 1,361
     - 1,358
     - 1,356
   * - workload, flip-buffer peak
     - 12
     - 14
     - 17
   * - workload, longest posting without contention
     - 13
     - 13
     - 13
   * - workload, cycles with the buffer full
     - 3
     - 0
     - 0
   * - workload, refused chunks
     - 0
     - 0
     - 0
   * - workload, cycles with refused posts
     - 0
     - 0
     - 0
   * - wbstress, cycles per block
     - 1,883
     - 1,758
     - 1,646
   * - wbstress, longest posting without contention
     - 14
     - 14
     - 14
   * - wbstress, cycles with the buffer full
     - 426
     - 270
     - 64
   * - wbstress, refused chunks
     - 2
     - 0
     - 0
   * - wbstress, cycles with refused posts
     - 1,620
     - 912
     - 346

The workload run has 8 blocks (13,394 cycles at 12 entries) and the write-back stress run 4 blocks
(10,236 cycles at 12 entries). Counts are over the whole run, from reset to the last tile out.

The longest posting without contention is 13 cycles in the sustained run and 14 under write-back
stress at every size, within the specification's 16. Under write-back stress 347, 231 and 103 of the
794 bands with flips had contention at 12, 16 and 24 entries, and the longest of them took 45, 35
and 33 cycles.

In the sustained run at 12 entries the buffer reaches all 12 entries in only 3 cycles of the run, and
no post is refused and no chunk dropped. The run takes 1,361 cycles a block against 1,358 at 16 and
1,356 at 24 entries. Since nothing waits on the buffer, the 3 and 5 cycles a block do not come from
waits on it. We did not trace where they come from. Under write-back stress at 12 entries the buffer is full
in 426 cycles and posts wait in 1,620 cycles, while the engines refuse a chunk only twice, because the stages
behind the post stage keep taking chunks. The stress rate goes from 1,646 cycles a block at 24
entries to 1,883 at 12.

A build at 12 entries with both monitors, run with the twelve plusargs of the sign-off list, passes
every run. Its longest posting without contention is 14 cycles in the write-back stress case at both
sink rates and in the one-bank and bank-burst cases, and 13 or less in the others. The simulator
gives the same figures as Verilator for ``workload``, ``wbstress``, ``onebank,bankburst`` and
``rst_dec`` at 12 entries.

Checks seen to fail
-------------------

- With the flip monitor left out of a copy of the script, the runs at 12 entries pass the bench, and
  the script reports ``no figure post_latency_max flip_full_cycles engine_refusals post_wait_cycles``
  for both runs and exits with 1.
- A copy of the monitor that pairs stage M with the read two cycles before reports ``last chunk of
  band 0 in stage M without its read three cycles before``, and a copy that never sees stage M reports
  ``band report with no band in the engines``. Both runs fail the bench (``+test=short``).

Not covered
-----------

- The sign-off bench and the four-state run are built without the flip monitor, so their logs have
  none of these figures.
- The sign-off checks of the RTL and bench (``--only design,bench``) pass with the changed bench.
  Mutants and coverage were not run again, because the bench's checks did not change.
