B3: drain at a half-rate sink
=============================

A review of the changes made after the first reviews found that the early read of the next drain
group fails at a sink that takes a tile every other cycle, and that write-backs of one bank packed
into one sweep slow the block down within the stated limits (findings R3-3 and R3-1 in *fec_slice
design review*). We added two bench runs to measure both, ``+test=workload,wbstress +sink=half`` and
``+test=onebank,bankburst``, and a bench-side monitor of the drain's landed and dropped group reads,
which runs in the simulator only.

Cause and fix
-------------

The drain asks for the next group while five tiles of the current group wait, and the group lands
four cycles after the grant. A sink at half rate has taken only two of them by then, so the group
was dropped and read again. At that sink 1,023 of 1,024 group reads a block were dropped, and the
extra reads took bank cycles from write-back. With the fix of R3-3 alone, asking only at two tiles
once the sink has refused a tile of the group, no group was dropped, but the write-back stress run
still took 2,053 cycles a block. A monitor of the output showed one-cycle gaps of the output at the
group boundaries, about seven a block, each after a group read that had waited one to three cycles
on reserved writes. The two-entry skid buffer left no room for that wait. We replaced it by the
output register and three spare entries, which carry the sink for six more cycles.

The project's own check of the final layout (see *Verification* in the specification), run on the
layout of run R2, found 18 groups of
eight or more registers with an enable of their own inside a coarser clock gate: the first and
second tile of each engine's root tally, and the read and need pointers of sweep control. Each now
has a clock gate of its own.

Results
-------

Bench runs at 12 entries. "Before" is commit 26814c8, "after" the RTL with both changes.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload, cycles per block
     - 1,361
     - 1,361
   * - wbstress, cycles per block
     - 1,883
     - 1,883
   * - workload at the half-rate sink
     - 2,048
     - 2,048
   * - wbstress at the half-rate sink
     - 2,087
     - 2,048
   * - drain group reads dropped, half-rate runs
     - 1,532
     - 0
   * - drain group reads dropped, stalls seeds 1 and 2
     - 511 and 543
     - 85 and 64
   * - onebank, cycles per block
     - 2,749
     - 2,749
   * - bankburst, cycles per block
     - 2,420
     - 2,420

At 16 and 24 entries the sustained run takes 1,358 and 1,356 cycles a block and the write-back
stress run 1,758 and 1,646, as in run B2. The bank-burst pattern stays over 2,048 (R3-1). No design
within the required single-port banks and 12 to 24 entries can serve it at that rate, and the
specification states the limit.

The sign-off checks of the RTL and bench with mutants and coverage pass on the new RTL: lines
99.8%, branches 99.6%, 28 of 30 mutants of the whole-design draw and 16 of 20 of the control draw.
The survivors are the reset value of one engine's tally valid flag, four in write-back's slot
tracking, which change only when a drain may start or add a redundant read-modify-write, and the
flip buffer's over-half flag stuck at 1, which makes more cycles urgent and changes only when
write-backs go ahead of decode reads. None of them changes data at the ports, and the bench's rates
do not move past their bounds.
