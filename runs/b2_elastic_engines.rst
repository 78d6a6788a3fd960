B2: elastic engine pipeline
===========================

Run B1 left the write-back stress run at 2,131 cycles per block with 12 flip-buffer entries, over
the limit of 2,048, so the rate did not hold over the whole legal range of sizes. Counters printed
at each block end showed about 290 cycles a block with every engine stage frozen by a refused post,
and about 140 chunks read twice, because each refusal dropped the decode chunks in flight.

Cause and fix
-------------

One global hold froze every engine register whenever the flip buffer refused a cycle's posts,
although only the post stage needed to wait. We made the engine pipeline elastic: each stage
advances when the stage after it is empty or advancing, so a refusal first stops only the post
stage, and the engines refuse a new chunk only when the stages behind the post stage are full. Only
a refused chunk drops the decode chunks in flight. The eight engines still advance together, since
they see the same refusal. Urgent write-back reads go ahead of decode in the cycle after refused
posts, and with the buffer over half full only as a batch of three or more banks, or when nothing is
left to stage, since each such cycle and its write cycle cost two decode reads whatever the number
of banks. The Chien terms are registered in copies that drive at most 16 position evaluations each,
which also fixes the engines' worst placed path of run P2.

Results
-------

Bench runs on commit 601c6dd, with copies of the RTL at 16 and 24 entries.

.. list-table::
   :header-rows: 1

   * - run
     - B1 at 12
     - B2 at 12
     - B2 at 16
     - B2 at 24
   * - workload, cycles per block
     - 1,364
     - 1,361
     - 1,358
     - 1,356
   * - wbstress, cycles per block
     - 2,131
     - 1,883
     - 1,758
     - 1,646
   * - onebank, cycles per block
     - 2,903
     - 2,749
     - 2,712
     - 2,605

The sign-off checks of the RTL and bench with mutants pass on this commit: 28 of 30 mutants of the
whole-design draw and 17 of 20 of the control draw are caught. The five survivors are a reset value
of one engine's tally valid flag and four in write-back's slot tracking, which change only when a
drain may start or add a redundant read-modify-write, never data at the ports.

With the rate holding at 12 entries, the sizing rule's choice of 12 stands (record S1).
