fec_slice specification
=======================

``fec_slice`` is one slice of the outer FEC of a coherent DSP for data-centre interconnect. It decodes
256 x 256-bit product-code blocks by iterative hard-decision decoding and takes in and gives out one
block every 2,048 cycles of ``clk_dec`` (1.0625 GHz, 941 ps). Every row and column of a block is an
extended BCH(256,239) code with t = 2. A block gets up to four iterations, each a row sweep followed by a
column sweep, and every sweep decodes the fully corrected result of the sweep before it. The output is
bit-exact with the reference model under any pattern of stalls on the ports.

We harden the slice in ASAP7 as one flat hard macro of about 51,000 placed cells (see `Sizing`_) and
eight 256 x 64 SRAM banks. The chip carries twelve of them. There is one level and no partition, so the
sign-off timing of ``fec_slice`` is already flat timing.

Blocks cross the line ports as 64-bit tiles with valid and ready, on ``clk_dec``. A four-phase register
port on ``clk_cfg`` sets the iteration count and reads the counters. What is seen at the ports and
registers is specified in *fec_slice interface*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk_dec``
     - 0.941 ns
     - 10 ns
     - line ports, banks, flip buffer, engines, control, register file
   * - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - register bridge and the status synchronizers

The two clocks are asynchronous. Setup uncertainty is 3% of each period (28.3 ps, 120 ps and 300 ps),
and hold uncertainty is 8 ps. Setup is met at the slow corner (SS, 0.63 V, 100 C) with OCV in both
modes, and hold also at the fast corner. ``shift`` is scan shift at 100 MHz with ``scan_en`` high.

Data layout
-----------

- Block bit (r, c) lies in row r and column c, both 0 to 255. In row r, bit c (c < 255) is the coefficient
  of x^c, and bit 255 is the overall parity of the row. Columns are coded the same way with r in place
  of c.
- Tile (i, j), with i and j from 0 to 31, holds rows 8i to 8i+7 and columns 8j to 8j+7. Tile bit
  k = 8 (r mod 8) + (c mod 8), so data bit 0 is block bit (8i, 8j) and data bit 8 is (8i+1, 8j).
- Tiles cross the line ports in tile order, index 32i + j. Every 1,024 accepted tiles form a block,
  counted from reset, and the output marks tile 1023 of each block.
- Tile (i, j) is stored in bank (i + j) mod 8 at address {slot, i[4:0], j[4:3]}. Address bit 7 is the
  block slot, so every bank holds 128 tiles of each of the two slots.

A row band is tile row i and a column band is tile column j. Chunk q (0 to 3) of a band is eight tiles
that lie in eight different banks, so one chunk is read from all banks in one cycle.

.. list-table::
   :header-rows: 1

   * -
     - row band i, chunk q
     - column band j, chunk q
   * - tiles
     - (i, 8q) to (i, 8q+7)
     - (8q, j) to (8q+7, j)
   * - tile in bank b
     - (i, 8q + ((b - i) mod 8))
     - (8q + ((b - j) mod 8), j)
   * - address in bank b
     - {slot, i, q}, the same in every bank
     - {slot, 8q + ((b - j) mod 8), j[4:3]}

A fill group and a drain group is a row chunk, eight tiles that are consecutive in tile order. Group
g = 4i + q runs from 0 to 127.

In a row sweep engine e decodes row 8i + e of band i, and its positions are the columns. In a column
sweep engine e decodes column 8j + e of band j, and its positions are the rows. Chunk q carries positions
64q to 64q+63 as one 64-bit word per engine, word bit p being position 64q + p. The transpose builds
that word from the eight tiles of the chunk, with k = j mod 8 in a row chunk and k = i mod 8 in a column
chunk:

- In a row chunk, engine e word bit 8k + m is bit 8e + m of the tile in bank (i + k) mod 8.
- In a column chunk, engine e word bit 8k + m is bit 8m + e of the tile in bank (j + k) mod 8.

Decoding rule
-------------

The model and the engines apply exactly this rule. Arithmetic is in GF(2^8) built on the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), with alpha = 0x02. For each component (one row or one
column) we compute

- S1, the sum of alpha^p over the set bits at positions p = 0 to 254,
- S3, the sum of alpha^(3p) over the same bits,
- P, the parity of all 256 bits, position 255 included.

.. list-table::
   :header-rows: 1

   * - syndromes
     - outcome
   * - S1 = 0, S3 = 0, P = 0
     - accepted, nothing flipped
   * - S1 = 0, S3 = 0, P = 1
     - accepted, position 255 flipped
   * - S1 = 0, S3 != 0
     - failed
   * - S1 != 0, S3 = S1^3
     - one error expected, accepted when the Chien search finds exactly one root and P = 1
   * - S1 != 0, S3 != S1^3
     - two errors expected, accepted when the Chien search finds exactly two roots and P = 0

The locator is S1 + S1^2 x + (S3 + S1^3) x^2, which needs no inversion. The Chien search runs over
positions 0 to 254 only, and position p is a root when

    S1 alpha^(2p) + S1^2 alpha^p + (S3 + S1^3) = 0,

which is the locator at x = alpha^(-p) multiplied by alpha^(2p). With one expected error the left side is
S1 alpha^p (alpha^p + S1), so the single root is the position with alpha^p = S1. An accepted component
flips every root. A failed component changes nothing.

The second row of the table is the one added case. A single error at bit (255, 255) leaves S1 = S3 = 0
and P = 1 in both row 255 and column 255. Without the case both components would fail in every sweep and
that bit could never be corrected.

Flips of one component that fall in the same tile form one flip-buffer entry, with one or two mask bits.
Roots in two different tiles form two entries, so a component posts 0, 1 or 2 entries. A root at
position c of row 8i + e is bit 8e + (c mod 8) of tile (i, c div 8). A root at position r of column
8j + e is bit 8 (r mod 8) + e of tile (r div 8, j).

A block gets 2 x ITERATIONS sweeps, row sweep first, then alternating. Each sweep decodes all 256
components of the state left by the previous sweep, and no component of a sweep sees the flips of
another component of the same sweep. The order of components inside a sweep therefore does not matter.
The output block is the state after the last sweep.

- CORRECTED_BITS adds the bits flipped by every accepted component in every sweep (0, 1 or 2 each).
- A block has failed when at least one component failed in its last sweep. FAILED_BLOCKS counts failed
  blocks.
- From release 1.3, BLOCKS counts every block whose last sweep has ended, in the cycle in which
  FAILED_BLOCKS counts it if it failed.
- From release 1.5, STATUS [2] (``last_fail``) holds whether the last block whose last sweep has
  ended failed, taken in the cycle in which BLOCKS counts that block; it is 0 after the ``clk_dec``
  reset.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers are instantiated only through
the wrappers ``bank_sram`` (the 256 x 64 SRAM), ``clock_gate`` (the integrated clock-gate cell),
``sync_cell`` (two flops) and ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``line_fill``
     - accepts line tiles into eight fill registers, one per bank, and writes a full group to all banks
       in one cycle
   * - ``line_drain``
     - reads a group in one cycle into eight drain registers and sends its tiles in tile order through a
       two-entry skid buffer
   * - ``bank_store``
     - eight ``bank_sram``, the write-data muxes, the stage tags and the read registers R
   * - ``bank_schedule``
     - grants each bank a cycle ahead to decode reads, fill, drain or write-back, and registers the
       chip enables, write enables and addresses of the SRAMs
   * - ``flip_buffer``
     - ``FB_ENTRIES`` pending corrections, eight post ports, one write-back read port, occupancy and peak
   * - ``tile_merge`` x8
     - per bank, XORs the masks of every matching entry into the registered bank tile in one cycle and
       loads the merge register M
   * - ``transpose``
     - rotates the eight merged tiles by i or j mod 8 and hands engine e its row or column of each tile
   * - ``bch_engine`` x8
     - syndromes on 64 bits a cycle, closed-form locator, Chien search over 64 positions a cycle, accept
       test, at most two posts per band
   * - ``write_back``
     - read-modify-write of whole tiles through the merge, one pending tile and one tile in flight per
       bank, and the free register
   * - ``sweep_control``
     - slot states, sweeps, bands and chunks, the drop and re-read of refused chunks, the inter-sweep
       interlock, counter events
   * - ``reg_bridge``, ``reg_file``
     - four-phase handshake on ``clk_cfg``, crossed to the register file on ``clk_dec``

Bank store and read pipeline
----------------------------

Each bank is a single-port SRAM. In one cycle it does one read or one write, so every use of a bank
goes through the bank schedule. The schedule decides a cycle ahead, and the chip enable, write enable
and address of every bank come straight from registers. Only the write data passes a 2:1 mux in front
of the SRAM, which takes the fill register or the merge register M[b], and its select is registered
too. A bank access then has a fixed pipeline, counted from the cycle in which it is presented to the
SRAM (cycle 0). Each stage carries per bank a valid flag, the kind (decode, write-back or drain) and
the bank address, from which stage R forms the tile {slot, i, j}. Decode reads also carry a chunk tag
(direction, band, chunk, slot) common to all banks.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - bank b
   * - -1
     -
     - the schedule grants the access, and the SRAM inputs and the tag are registered at the end of the
       cycle
   * - 0
     - A
     - address, chip enable and write enable presented, write data from the fill register or from M[b]
   * - 1
     - S
     - SRAM data out, captured into R[b] at the end of the cycle
   * - 2
     - R
     - ``tile_merge`` compares R's tile with every valid entry, XORs the matching masks into the data and
       loads M[b] and its match vector at the end of the cycle
   * - 3
     - M
     - A decode tile is transposed into the engine input registers E at the end of the cycle. A
       write-back tile in M[b] is written to bank b in this cycle, and its match vector goes into the
       free register at the end of the cycle. A drain tile loads the drain register of bank b at the
       end of the cycle.
   * - 4
     -
     - entries in the free register are freed at the end of the cycle

R and M load with every read and never wait, so a tile is always merged exactly two cycles after its
read is presented. On the read path a decode chunk waits only in the engine input registers E (see
`Stall`_). A registered bank tile is compared, masked and merged in
cycle R alone, which is the one-cycle lookup and merge that the decoder needs.

Bank schedule
-------------

Each cycle the schedule grants the accesses to be presented in the next cycle, in this order:

1. A reserved write-back write. The write of bank b is granted while R[b] holds a write-back tile and
   takes the merged tile from M[b] in the next cycle. This is known from a register, and nothing else
   uses bank b then.
2. A fill group write to all eight banks at {fill slot, i, q}, when a full group waits, its slot can
   take group g now, and no bank has a reserved write.
3. A drain group read from all eight banks at {drain slot, i, q}, when the drain asks, no bank has a
   reserved write and no writable fill group waits.
4. A decode read of all eight banks, when sweep control asks, no bank has a reserved write, no
   writable fill group or drain read waits, and the cycle is not urgent with a write-back read ready.
   A decode read granted in a cycle in which the engines refuse a chunk is dropped (see `Stall`_).
5. Write-back reads. Every bank that has a pending write-back, none in flight and no reserved write
   reads in the same cycle, when no writable fill group or drain read waits, and either the cycle is
   urgent or sweep control asks for no decode read.

A cycle is urgent in two cases.

- The flip buffer refused the engines' posts in the cycle before (``post_wait`` registered).
- The flip buffer's registered over-half flag is set (more than ``FB_ENTRIES``/2 entries valid), and
  either at least three banks have a write-back staged or the flip buffer had no entry to offer in the
  cycle before. A bank has a write-back staged when its pending register is valid, nothing is in flight
  and it has no reserved write. This count is taken from registers and ignores the late cancel of a
  pending tile, to keep it off the grant path.

In an urgent cycle write-back reads go ahead of the decode read as soon as one bank is ready for one. Write-back reads of other banks can share a
cycle with reserved writes. In a cycle that is not urgent they are granted only when no decode read is
asked for, so a decode read that waits on a reserved write leaves that cycle to the reserved writes.

A write-back read presented in cycle w reserves bank b for its write in cycle w + 3, which is granted
in cycle w + 2. A waiting fill group or drain read stops new write-back reads, so the reserved writes
clear within three cycles and the group goes. No rule of the schedule depends on how many fill
registers are full. A write-back read is never refused on account of the fill, because the fill can be
waiting on a drain that needs those write-backs.

The cycle after refused posts is urgent because the engines then wait for free flip-buffer entries,
and only write-back frees them. This matters at ``FB_ENTRIES`` = 12 to 14, where a band's eight posts
can be refused while the buffer is not yet over half full. The refusal is taken from a register to keep
the post grant off the address path.

A write-back read costs decode two cycles, its read and its write, whatever the number of banks in it.
With the buffer over half full, write-back reads therefore go first only as a batch of three banks or
more. When the buffer had no entry left to offer, every bank with work is already staged, and the
batch goes first whatever its size.

Bank budget
~~~~~~~~~~~

Decode reads, fill and drain use all eight banks at once. Per block of 2,048 cycles:

.. list-table::
   :header-rows: 1

   * - use
     - cycles of every bank
   * - decode reads, 8 sweeps x 32 bands x 4 chunks
     - 1,024
   * - fill, 128 groups
     - 128
   * - drain, 128 groups
     - 128
   * - left for write-back reads and writes
     - 768

A tile write-back uses its bank twice, for the read and for the write three cycles later. One bank can
therefore serve at most (2,048 - 1,280) / 2 = 384 write-backs in one block at the full rate. In each
of the eight interlocks (15 cycles, see `Slots and block flow`_) a bank can take at most eight
write-back operations and two fill writes and two drain reads, so at least three of its cycles stay
idle, and the bound is (768 - 24) / 2 = 372. The
heaviest load of 1,024 write-backs a block spread over the banks needs 2,048 bank operations in those
768 cycles, about 2.7 banks a cycle. The schedule gets this by granting write-back reads to every ready
bank in the same cycle, so their writes also fall in one cycle. Random errors give about 128 write-backs
per bank, one third of the per-bank limit. The interlock between sweeps (see `Slots and block flow`_)
leaves 15 cycles per sweep without decode reads, and these cycles count among the 768.

Errors that fall in the tiles of one bank, such as every tile with (i + j) mod 8 = 0, can put more than
384 write-backs of one block into that bank. Eight single-port banks cannot serve that at 2,048 cycles
a block. This is a stated limit of the design. The one-bank pattern puts 992 corrections a block into
the tiles of bank 0. The blocks of the bench run ``+test=onebank`` give 513 to 540 tile write-backs
each over six sweeps. ``make pattern-rates`` streams the bench's blocks of the pattern and 64 more
streams of twelve blocks each, every stream from a seed of its own, and measures the rate in steady
state (see `Block rate`_). Run *B5: steady-state block rates* gives:

.. list-table::
   :header-rows: 1

   * - pattern, cycles per block in steady state
     - 12 entries (default)
     - 16 entries
     - 24 entries
   * - one-bank, 65 streams
     - 2,799 to 2,876
     - 2,751 to 2,813
     - 2,666 to 2,999 measured; at most 3,581 in a long stream, derived below
   * - bank-burst, 5 streams
     - 2,545
     - 2,462
     - 2,407

At 12 and 16 entries, and for the bank-burst pattern, the largest figure of each size is the stated
rate of the pattern, and ``make pattern-rates`` fails a stream that exceeds it. These are the largest
over the streams measured. At 24 entries the stated rate is the derived bound below, since there a
stream's rate depends on how many of its blocks wait (see the end of this section), and the largest
measured figure does not bound it. The bank-burst pattern places its errors the same way in every
block, so its streams differ only in their codewords and give one figure.

The flip buffer holds a sweep's corrections only until they are written back, and a sweep ends only
when the buffer has taken every post. A sweep that corrects W tiles of one bank therefore lasts at
least 4 x (W - ``FB_ENTRIES``) cycles, since the bank completes one write-back every four cycles. With
a read and a write for each write-back, no schedule of single-port banks does better than
2 x (W - 24) at the largest legal buffer. A sweep takes about 143 cycles, so more than about 48
write-backs of one bank in one sweep lengthen that sweep at 12 entries. Random errors put about 16 in a
bank per sweep. This is the second stated limit. The bank-burst pattern corrects 128 tiles of one
bank in each of sweeps 0, 1 and 2. Its rates are in the table above.

At 24 entries a finished block can wait for the decode of the next one. The write-back read port
offers the lowest-index ready entry (see `Flip buffer`_), and a slot drains only when none
of its entries is valid. When the next block keeps bank 0 busy with entries in lower indices, an
entry of the finished block in one of the top indices is offered only once that decode ends. In the
one-bank streams of run B5 the drain of a finished block starts up to 2,655 cycles after its decode
ended at 24 entries, against at most 3 cycles at 16 and none at 12, and 12 of the 65 streams are
slower at 24 entries than at 12. The output stays bit-exact. The same priority holds in every stream. In the bench's
sustained and write-back stress runs and in 16 more write-back stress streams of twelve blocks, with
up to 157 write-backs of one bank in a block and 50 tiles of one bank in a sweep, the drain started
at most 86 cycles after the decode ended at 24 entries and at most 37 at 12 and 16, and every rate
held (run B5).

One-bank rate at 24 entries
  The bound follows from the rules above, with the source always offering and the sink taking every
  tile, and from one measured premise: no block of the pattern decodes in more than D = 2,876 cycles
  at 24 entries, the longest of 8,713 decodes in 512 streams of twelve blocks and the bench's blocks
  (run *B6: derived one-bank rate*). N is ``FB_ENTRIES``.

  1. The decoder takes a block one cycle after the later of its slot being full and the block before
     it being done. Each block therefore costs its decode, one cycle, and a gap g in which the
     decoder waits for the fill.
  2. Once a decode ends, nothing is posted until a block decodes in the other slot. A finished
     block's entries are therefore gone at the latest 4N + 8 cycles after the next block's decode
     ends (at most N write-backs of one bank, four cycles each), since the fill and the drain are
     then both idle.
  3. The slot then drains, and the next block fills behind the drain at nine cycles a group, with at
     most six cycles more for each of the at most N write-backs left. So g is at most G = 4N + 8 +
     1,160 + 6N = 1,408 cycles.
  4. A gap over 12N + 8 cycles, the longest that the buffer's write-backs can take beside a fill and
     a drain, lets the block done before it write back every entry before the next block posts, so
     that block does not wait, and the next gap is zero. This needs decodes longer than a fill and a
     drain, 1,940 cycles, which every block of the pattern measured takes.
  5. At most every other gap is long. A long stream therefore takes at most D + 1 + G / 2 = 3,581
     cycles a block.
  6. A rate window of n blocks (see `Block rate`_) ends n blocks after it starts, but a block at its
     end can wait for the decode of the block after it, and the drain of a block takes 1,028 to
     1,544 cycles. The window therefore spans at most (n + 1)(D + 1) + ceil(n / 2) G + (12N + 8) +
     (4N + 8) + 516 cycles: 3,898 cycles a block for the twelve-block streams of ``make
     pattern-rates``, 4,530 for the bench's four blocks.

  ``scripts/block_flow.py`` holds these figures. ``make pattern-rates`` holds every 24-entry
  one-bank stream to the bound of its window and checks each step above on the stream's own cycle
  log (``tb/block_flow_monitor.sv``): every decode within 1,940 to D cycles, the start one cycle
  after the slot is full and the block before done, every gap within G and a zero gap after each
  long one, a finished block's entries gone within 4N + 8 cycles of the next block's decode end, the
  drain start as soon as the slot is clear and the drain free, and the fills and drains within their
  spans. A stream that breaks one fails, since the bound then no longer holds for it. D is measured,
  not derived: each cycle of decode over it raises the window bound by (n + 1) / n cycles a block.
  The measured rates of run B6 at 24 entries reach 3,050 cycles a block.

Stall
-----

The engines form an elastic pipeline (see `Engines`_). ``post_wait`` is high in a cycle in which the
flip buffer refuses the posts offered by the engines. It stops only the post stage. The stages behind it
keep moving until each is full, and the engines refuse a new chunk (``in_ready`` low) only when E and
every stage between E and the post stage are full.

``drop`` is high in a cycle in which a decode chunk is in M and the engines refuse it. Then every decode
chunk in stages A, S, R and M is dropped at the end of the cycle, and so is a decode read granted in
that cycle. Sweep control rewinds its read pointer to ``need_ptr``, the chunk that E will load next, and
reads it again. ``need_ptr`` advances when E loads a decode chunk. Chunk ids run 0 to 127 within a
sweep ({band, chunk}), and the read pointer runs 0 to 128. A refused post with no refused chunk drops
nothing.

Write-back and drain tags are never dropped. Because R and M never wait, a write-back always writes its
bank exactly three cycles after its read, and so the write-backs that free entries for refused posts
always complete. A decode chunk that waited in S, R or M would either block the write-back that frees
the entries or be overwritten by it, and a chunk that waited ahead of its merge would miss the entries
freed meanwhile. Re-reading avoids both. Each drop costs the sweep about four cycles, while the re-read
chunk travels from its grant to E, and one more for each urgent cycle taken by write-back reads. A
re-read chunk that the engines refuse again is dropped again.

Engines
-------

The eight engines run in lockstep. They take the same chunks and the same post grant, so their
stages move together and they raise ``in_ready`` together, which an assertion checks. Each engine is
an elastic pipeline of the stages E, syndrome, search, root, tally and post. Each stage holds one band,
except E and the root register, which hold one chunk. A stage moves on when its successor is empty or
moves on in the same cycle. Only the post stage waits for the flip buffer, and a waiting stage keeps its
band unchanged. Every move is formed for both outcomes of the post grant from registers alone, and the
late grant selects one of them through a single multiplexer.

Engine e takes its 64-bit word per chunk and, counted from the cycle in which the read of a band's last
chunk is presented, works through the band as follows when no stage waits.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - -1
     - last chunk read granted
   * - 0 to 3
     - last chunk read (A), out of the SRAM (S), registered and merged (R), transposed into E at the end
       of cycle 3 (M)
   * - 4
     - last chunk in the syndrome stage, S1, S3 and P complete at the end of the cycle
   * - 5
     - locator coefficients S1^2 and S3 + S1^3 formed and loaded into the search registers, four
       copies of the Chien terms
   * - 6 to 9
     - Chien search, 64 positions a cycle in four groups of sixteen, chunks 0 to 3
   * - 7 to 10
     - roots of each chunk counted and gathered by tile, a cycle behind the search
   * - 11
     - accept test, entries formed
   * - 12 and 13
     - first post in cycle 12, second post in cycle 13
   * - 14 to 16
     - spare

A band's flips must be posted within 16 cycles of its last tile read, without contention. Posts in cycles
12 and 13 (13 and 14 cycles after the grant) make the entries valid from cycles 13 and 14, which leaves
three cycles spare. Each cycle that a band waits in a stage moves the rest of it one cycle later. Every
stage takes at most four cycles per band, so a new band can enter every four cycles, which matches the
four chunks of a band. The syndrome registers take a band's chunks one by one, and a complete band waits
there until the search starts it, so chunk 0 of the next band stays in E until then. The first post cycle
of a band can directly follow the granted second post cycle of the band ahead. A band
reports its result (fail flag and flip count per engine) in its second post cycle, once the posts of
that cycle are granted, and sweep control adds the flips of the eight engines into one count per band.
An engine is idle when no band is anywhere in it, E included.

The search terms S1 alpha^(128 q) and S1^2 alpha^(64 q) and the constant go to all 64 positions. Each
group of sixteen positions therefore has its own registered copy of them, which steps from its own
value, so no net of a copy drives more than sixteen loads.

"Without contention" means the buffer has room for the band's posts. A band can post 16 entries, eight
in each post cycle, so with fewer free entries its posting waits. The second post cycle of a band can
also be refused while the buffer has room (see `Flip buffer`_), and it is then granted in the next
cycle. Between the load of a band's last chunk into E and its last post lie only the second post cycles
of that band and of the two bands ahead of it, so such refusals delay its last post to cycle 16 at the
latest. The inter-sweep interlock waits on the engines and not on a timer, because a full buffer can
stretch posting beyond 16 cycles.

Flip buffer
-----------

The flip buffer is a standard-cell register file of ``FB_ENTRIES`` entries (12 by default, 12 to 24
legal, 5-bit index). An entry holds valid, claimed, slot, tile i, tile j, the tile's bank and a 64-bit
mask.

Posting
  Post port p belongs to engine p. Posting is all or nothing per cycle. With n ports requesting, the
  posts are granted when n = 0 or ``cand_ok[0]`` to ``cand_ok[n-1]`` are set, and the k-th requesting
  port in port order writes candidate entry ``cand[k]``. A refused cycle raises ``post_wait``. An entry
  posted in cycle t is valid from cycle t + 1.

Candidates
  ``cand[k]`` (one-hot) and ``cand_ok[k]`` (k = 0 to 7) are registers, so the post cycle only counts its
  requests and selects. Picking eight free entries out of 24 in one cycle costs about 1,050 ps at the
  slow corner before OCV, which is more than the 941 ps period. After a cycle without a granted post,
  the candidates are the eight lowest entries that are free or are freed at the end of that cycle.
  Entry e is candidate k when k such entries have a lower index, and ``cand_ok[k]`` is set when there
  are more than k of them. A cycle with a granted post of n entries has a list of sixteen at hand, its
  own eight candidates followed by the eight lowest entries, free or freed in that cycle, that are not
  among them. The next candidates are this list from position n on, so the second post cycle of a band
  finds its entries without a recount. When the first post cycle has fewer than eight candidates, the
  moved list has a gap, and the next post cycle, of the same band or of the next one, can be refused
  while the buffer has room. That refused cycle recounts, and the posts are granted in the cycle after
  it. A cycle without a granted post of at least one entry also recounts.

Lookup and visibility
  A tile read presented in cycle 0 is merged in cycle 2 with every entry that is valid in cycle 2 and
  matches its slot and tile. Entries of one tile XOR together. For a write-back read presented in cycle
  w, the write is in cycle w + 3, and the entries it merged are freed at the end of cycle w + 4. A read
  presented before w + 3 is merged by cycle w + 4 and gets the old bank data together with those
  entries. A read presented after w + 3 is merged in cycle w + 6 or later and gets the new data and none
  of them. Bank b is busy in cycle w + 3. Every read therefore sees the bank data with exactly the
  pending corrections that are not yet in it.

Freeing
  A write-back frees exactly the entries that its own merge matched, all at once. One free register,
  shared by the banks, takes the OR of the match vectors of every write-back in stage M at the end of
  cycle w + 3, and clears valid and claimed of those entries at the end of cycle w + 4. An entry posted
  after that merge stays valid and is written by a later write-back. An entry in the free register is
  already a candidate for the posts of the next cycle.

Write-back read port
  Each cycle the port offers the lowest-index entry that is valid, not claimed, not matched by a
  write-back in stage M or held in the free register, and whose bank has an empty pending register in
  ``write_back``. The bank of an entry is (i + j) mod 8. The pending register of that bank always loads
  the offer, and the entry's claimed bit is set at the end of the cycle. The port offers a tile in every
  cycle, decode cycles included.

Occupancy and peak
  The buffer keeps a registered count of valid entries, the registered over-half flag (count above
  ``FB_ENTRIES``/2) and a peak register, the largest registered count since reset or since FLIP_PEAK
  was last written. It also reports, per slot, whether any valid entry of that slot exists.

A full buffer stops posting. The engines then keep their results in the post stage, fill the stages
behind it and then refuse chunks. Write-back keeps running, so the posts are always granted in the end. The interlock and the drain of a slot wait on the buffer
(see `Slots and block flow`_).

Write-back
----------

Write-back works on whole tiles. Per bank it keeps a pending register (valid, entry index, tile) and an
in-flight flag. Cycle w below is the cycle in which the write-back read is presented.

- The pending register loads from the buffer's offer when it is empty. It is cancelled when the
  read-modify-write in flight in the same bank merges its entry, which shows in that write-back's match
  vector in stage M. So no tile is written back twice for one entry. The cancelled entry stays claimed
  until the free register clears it.
- A bank asks for a write-back read when its pending register is valid and not cancelled in that cycle,
  and nothing is in flight. The in-flight flag is set when the read is granted, in cycle w - 1, and
  cleared when its write is granted, in cycle w + 2. The next read of that bank can be granted in cycle
  w + 3 and is presented in cycle w + 4. At most one read-modify-write per bank is in flight, and two
  write-backs of one tile never overlap.
- The read goes through S, R and M like any other read. M[b] then holds the tile merged with every
  pending entry of it, and that is written back in cycle w + 3. All merged entries are freed together
  at the end of cycle w + 4.
- Write-back also reports, per slot, whether a write-back of that slot is pending or in flight. From
  cycle w + 3 to the free, the merged entries are still valid, so the buffer's own report per slot
  covers the write.

Line fill
---------

``line_fill`` counts accepted tiles from 0 to 1023 (i = count[9:5], j = count[4:0]) and puts tile j of
row i into the fill register of bank (i + j) mod 8. When the eighth tile of a group is in, the group asks
for its write. ``line_in_ready`` is a register, ANDed at the port with the inverted reset. It is low in
every cycle that follows a cycle ending with a full group waiting. A group that is granted at once costs
one dead cycle, so the fill takes up to eight tiles in nine cycles, against the 0.5 tile a cycle that the
block rate needs. The write is presented in the cycle after the grant, in which ``line_in_ready`` is
already high again. A tile taken in that cycle loads its fill register at the same edge at which the
bank stores the old contents.

A group g may be written into its slot when that slot is empty or filling, or when it is draining and
the drain has already taken group g into its drain registers. Blocks go to slots 0, 1, 0, 1 and so on
from reset. After group 127 the slot is full and the fill moves to the other slot.

Because the ready level stays low while a full group waits, no fill register is ever overwritten before
its group is written, whatever the write-back traffic. The line loses no tile, and it stalls instead when
the slot ahead is not yet free.

Line drain
----------

A slot drains once it is done and the flip buffer holds no entry of that slot, and no write-back of that
slot is pending or in flight. The last condition keeps a late write-back of the old block from landing
on a tile that the next block has already filled. The drain reads groups 0 to 127 in order. The data
come through S, R and M and load the eight drain registers, by bank, at the end of cycle 3, the fourth
cycle after the grant. The drain therefore asks for the next group read while up to five tiles of the
current group still wait, so that at the full output rate the group lands in the cycle in which the
last of them leaves. Once the sink has refused a tile since the last group landed, the drain asks only
when two tiles or fewer wait, because a sink that takes a tile every other cycle would still hold three
tiles when the group lands. Any refused tile counts, also one of the previous group still in the
output register or the spares, and a refusal in the cycle in which a group lands counts for the new
group. A group that lands while tiles still wait is dropped and read again. The
group count that the fill checks counts only groups that have landed, so the fill never overwrites a
group that the drain has not kept.

Tiles leave in tile order through an output register and three spare entries. A group read can wait up
to four cycles, three on reserved writes and one on a fill group, since a drain request stops new
write-back reads from the cycle in which it is made. The spares keep a sink that takes a tile every
other cycle supplied across that wait. ``line_out_valid``, ``line_out_data`` and ``line_out_last`` come
straight from the output register, with the valid ANDed with the inverted reset. ``line_out_last``
marks tile 1023. It has its own reset and loads only with a tile, so it keeps its value while
``line_out_valid`` is low. ``line_out_ready`` feeds only the output register, the spares and the
refusal flag.

With its group reads granted at once the drain sends one tile every cycle, across groups too. After the
sink has refused a tile, the late read can leave up to two idle cycles at the next group boundary even
when the sink takes every tile from then on. At a sink that takes a tile every other cycle, each group
is read once and the output has no gap. While the sink
stops taking tiles and two or fewer wait in the drain registers, the drain repeats its read, one read of
all banks every five cycles, and drops each result until the tiles have left.

Slots and block flow
--------------------

Each slot steps through EMPTY, FILLING, FULL, DECODING, DONE and DRAINING. A DRAINING slot can already
take groups of the next block behind the drain, so the fill and the drain keep their own group
pointers. When the drain has taken its last group, the slot moves on to EMPTY, FILLING or FULL, as the
fill has left it.

- The decoder takes the next block in order when its slot is FULL and the engines are idle, and it
  samples ITERATIONS in that cycle. Sweeps 0 to 2 x ITERATIONS - 1 follow, even sweeps by rows and odd
  sweeps by columns. At most one slot decodes.
- Within a sweep the read pointer asks for the 128 chunk reads in order.
- The interlock lets the next sweep start reading only when ``need_ptr`` = 128 and the engines are idle,
  so every entry of the previous sweep has been posted. No entry of the current sweep can touch a band of
  the current sweep that is still to be read, since a band's posts touch only that band's own tiles.
- After the last sweep the slot is DONE, and the block's fail flag goes to the counters.
- A done block drains as soon as its entries are written back, even if no further block arrives, so the
  last block of a stream always leaves.

The interlock leaves the banks free of decode reads for 15 cycles per sweep. The read of a sweep's last
chunk is presented in cycle 0, its posts end in cycle 13, the engines are idle in cycle 14, and the
first read of the next sweep is granted in cycle 15 and presented in cycle 16. Fill, drain and
write-back use those cycles.

Block rate
~~~~~~~~~~

One block every 2,048 cycles means 0.5 tile a cycle on each line port.

- Decode takes 8 sweeps of 128 chunk reads and 15 interlock cycles each, so at least 1,144 cycles a
  block.
- Fill and drain take 256 cycles of all banks. Write-back has the remaining 768, as derived under `Bank
  budget`_.
- In steady state block n decodes in one slot, while block n - 1 drains from the other slot and block
  n + 1 fills it behind the drain. Block n + 1 is complete when block n ends, and the decoder takes it at
  once.
- The fill accepts up to 8 tiles in 9 cycles and the drain sends up to one tile a cycle, so neither line
  port is the limit at 0.5 tile a cycle.

The rate holds for up to 1,024 write-backs a block with at most 372 in any one bank and no sweep that
corrects more than 48 tiles of one bank, as derived under `Bank budget`_. It holds at a sink that
takes a tile every other cycle, the lowest rate that can carry it.

The bench measures the rate in steady state. A run that measures it streams the blocks of its case
over and over, passes x count + 5 blocks in all (``+passes``, 1 by default), with the source always
offering. The first two blocks carry the pipeline start, and the last two decode and drain with
nothing filling behind them, so both pairs are left out. The rate is the time from the last tile of
stream block 2 to the last tile of block N - 3, divided by the passes x count blocks in between and
rounded up. Every block so measured has a block draining ahead of it and one filling behind it, and
each block of the case counts equally. The sustained run prints this window as ``steady_start_ns``
and ``steady_end_ns``, and the power analysis takes its activity from it. Run *B5: steady-state
block rates* measures, in cycles per block:

.. list-table::
   :header-rows: 1

   * - bench run
     - 12 entries (default)
     - 16 entries
     - 24 entries
   * - ``+test=workload``, the sustained run
     - 1,404
     - 1,399
     - 1,398
   * - ``+test=wbstress``
     - 2,014
     - 1,893
     - 1,799
   * - ``+test=onebank``
     - 2,863
     - 2,811
     - 2,736
   * - ``+test=bankburst``
     - 2,545
     - 2,462
     - 2,407
   * - ``+test=workload +sink=half``
     - 2,048
     - 2,048
     - 2,048
   * - ``+test=wbstress +sink=half``
     - 2,048
     - 2,048
     - 2,048

The sustained and write-back stress runs hold 2,048 cycles a block at every size, the write-back
stress run with 34 cycles to spare at 12 entries. The one-bank and bank-burst runs exceed it, as
stated under `Bank budget`_. At the half-rate sink the drain itself needs 2,048 cycles a block, so
those runs show a drain without gaps.

Registers and crossings
-----------------------

The register file ``reg_file`` runs on ``clk_dec``. The four-phase state lives in ``reg_bridge`` on
``clk_cfg``. The map and the port protocol are in *fec_slice interface*, sections *Registers* and
*Register port protocol*. An access goes as follows.

1. The bridge takes a request at a ``clk_cfg`` edge at which ``cfg_req`` is high, it has no request or
   acknowledge open, its own request level was low at the two edges before, the synchronized ready
   level is high and the synchronized answer level is low. It registers the write flag, address and
   write data and raises its request level.
2. ``reg_file`` sees the request level through a ``sync_cell``. With its ready level high and no answer
   up, it registers the request fields, performs the access once in the next cycle, loads its answer
   data (0 after a write) and raises its answer level.
3. The bridge sees the answer level through a ``sync_cell`` while the ready level is high, registers the
   answer data into ``cfg_rdata``, raises ``cfg_ack`` and drops its request level.
4. ``reg_file`` drops its answer level when it sees the request level low.
5. The bridge drops ``cfg_ack`` at the first edge that samples ``cfg_req`` low.

The wait on its own request level in step 1 makes the bridge judge the answer level from a sample taken
well after its last request fell, so a late answer to a withdrawn or abandoned request is never taken
for the next one.

If the bridge sees the ready level low while its request is open and unanswered, it withdraws the request
and forwards it again, if ``cfg_req`` is still high, once the ``clk_dec`` side is ready. After a
``clk_dec`` reset, ``reg_file`` raises its ready level only once it sees the request level low. A request
that was open across the reset is therefore taken again as a new one, with state from after the reset,
and ``cfg_ack`` rises exactly once per request whatever happens on the ``clk_dec`` side.

The request buses (write flag, address, write data) are registered with the request level and stay
stable until it falls. The answer data register has no reset and loads only when an access is
performed, so it stays stable while the bridge may sample it, a ``clk_dec`` reset included. Neither bus
has a synchronizer. The constraints bound every path between the two domains to one ``clk_dec`` period
(941 ps), well within the two synchronizer cycles that the request fields have on the ``clk_dec`` side
and the answer data has on the ``clk_cfg`` side.

The ready level is a ``clk_dec`` register ANDed with the inverted reset. ``status_busy`` and
``status_fail`` are registered levels on ``clk_dec`` that cross through a ``sync_cell`` each and drive
the ports from the last synchronizer flop.

- Busy follows the decoder's active flag one cycle late. The flag rises when the decoder takes a block
  and falls when the block's last sweep ends.
- Fail is high while FAILED_BLOCKS is not zero.

We count a round trip from the ``clk_cfg`` edge that takes a request. The request level is through its
synchronizer at the second ``clk_dec`` edge after it rises, the fields are registered at the third and
the answer level rises at the fourth, 2.8 to 3.8 ns after the taking edge. The answer level then needs
two ``clk_cfg`` edges, and ``cfg_ack`` rises at the next one. ``cfg_ack`` therefore rises at the third
``clk_cfg`` edge after the taking edge, or at the fourth when a synchronizer flop resolves late. The
bridge takes the next request no earlier than the third edge after ``cfg_ack`` rose.

Resets
------

Each reset is synchronized in its own domain by ``reset_sync`` and used as a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. ``reset_sync`` asserts its output as soon as the reset pin
falls, through flops with an asynchronous reset, and releases it after two edges of its clock with the
pin high. Any low pulse on a reset pin therefore gives at least two clock edges of internal reset,
provided the clock runs. The output of ``reset_sync`` also gates ``line_in_ready``, ``line_out_valid``,
the bridge's ready level and ``cfg_ack`` directly, so no transfer completes while the logic behind a
port is in reset. A clock-gated register with a reset value has the reset in its gate enable, so it is
cleared even when its load enable is low.

``clk_dec`` reset alone
  - Everything on ``clk_dec`` returns to its reset state. Both slots are emptied, the flip buffer is
    cleared and the engines are emptied. The block being filled, any full, decoding or done block and
    the block being drained are lost.
  - ITERATIONS returns to 4, and CORRECTED_BITS, FAILED_BLOCKS, BLOCKS and FLIP_PEAK return to 0. STATUS and the
    status ports fall, the ports after the ``clk_cfg`` synchronizers.
  - ``line_in_ready`` and ``line_out_valid`` are low from the moment ``rst_dec_n`` falls until the
    internal reset ends. ``line_in_ready`` is high again in the first cycle after that.
  - The tile count restarts at 0. The source must restart with tile 0 of a new block. A partial block
    sent before the reset is discarded, and a partial block on the output is cut off without its
    ``line_out_last``. ``line_out_last`` is cleared at the first ``clk_dec`` edge of the reset.
  - The ready level to the bridge is low while the reset lasts, and after it until ``reg_file`` has seen
    the request level low. The bridge forwards no request while its synchronizer shows the level low.
    If no ``clk_cfg`` edge sampled the level low, as after a short reset, a request is taken as any
    other. One taken while the ``clk_dec`` side is still in reset can be withdrawn and forwarded again.
    Either way it is acknowledged once and served with the values after reset. For a request open
    across the reset there are two outcomes. If the bridge saw its answer before it saw the ready
    level fall, the request completes with the data read before the reset, and any write it made is
    undone by the reset. Otherwise the bridge withdraws it and it is performed after the reset, with
    data from after it. The bridge acknowledges it once either way.

``clk_cfg`` reset alone
  - The bridge returns to idle. ``cfg_ack`` falls as soon as ``rst_cfg_n`` falls and does not rise
    during the reset, ``cfg_rdata`` is cleared to 0 and the bridge's request level falls.
  - A request open across the reset is abandoned. It may or may not have taken effect. The ``clk_dec``
    side sees the request level fall and drops its answer. The bridge takes no new request until its
    request level has been low at two edges after the reset and it has seen the answer level low.
  - Nothing on ``clk_dec`` is affected. Decoding, the line ports and every register keep going.
  - The status synchronizers have no reset and keep following the ``clk_dec`` levels.

Scan and clock gating
---------------------

- Full scan in 16 chains. Chains 0 to 14 hold the ``clk_dec`` flops, balanced to within one flop, and
  chain 15 holds the ``clk_cfg`` flops. No chain crosses a clock domain, so no lockup latch is needed.
  Synthesis of the frozen RTL counts 7,228 registers. The ``clk_cfg`` side has 81 flops besides its
  reset synchronizer, so a ``clk_dec`` chain is 476 or 477 flops long, 4.8 us of shift at 100 MHz.
- The reset synchronizer flops and the SRAMs are outside the chains.
- The RTL has the ports ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_out`` tied
  low. Scan flops are swapped in after the floorplan and stitched by location after global placement.
  Once the clock tree stands, each chain keeps its flops and ends, and its other flops are put in runs
  that share a clock leaf, since neighbours on one leaf need no hold delay on the scan input. The runs
  that hold the later half of a chain's flops by clock arrival go north along the chain's strip and
  the earlier half come back south, so the link from one half to the other goes to an earlier flop.
- ``scan_en`` has its own buffer tree. In ``func`` it is held at 0 by case analysis. In ``shift`` it is
  timed, with 3.0 ns of the 10 ns period for every port.
- Every register group of eight bits or more with a common load enable sits behind a ``clock_gate``,
  whose test enable is ``scan_en``. During shift every gate is open.

Physical design
---------------

Vt
  LVT for flops and clock buffers. SLVT only where timing needs it, at most 35% of cells. The clock
  balance and the setup ECO below may give a clock buffer or a logic cell another Vt of the same
  footprint.

Clock tree
  The tree builder makes the ``clk_dec`` tree with leaves of at most 16 sinks within 25 um. The banks
  come off it and hang on its second level, ahead of the registers, since the SRAMs ask 50 ps of hold
  on every input. A branch is a clock gate with the registers behind it, or a leaf buffer of the free
  tree that drives registers alone. The builder leaves the branch means far apart (237.7 to 281.7 ps
  at SS in run *R7*, shallow gates in the side columns early and deep ones in the centre column late),
  so every branch is balanced twice. After the tree, on the placement estimates, an early branch gets
  a BUFx2 or BUFx4 in front of its gate and any branch may take another Vt for its own buffers, to
  within 2 ps of the branch mean below which 95% of the registers lie, since a branch can be made
  earlier only by SLVT buffers. On the routed wires the hold ECO balances again to the median
  register by Vt alone, per branch and then per leaf buffer, which moves no wire. There, no change may
  take the worst setup slack at a branch's registers under 60 ps, or under its own.

Outline
  Core area = (synthesized cell area with scan flops + 8 x 702.24 um2) / 0.50, with width = 1.3 x
  height. Each bank is 16.72 x 42.0 um (702.24 um2). The first estimate of about 6,700 um2 of cells
  gave a core of about 179 x 138 um. The synthesized RTL at 12 entries has 7,084 um2 of cells, and the
  swap to scan flops adds 517 um2, which gives (7,601 + 5,618) / 0.50 = 26,438 um2, a core of 185.328 x
  142.56 um on the site grid and a die of 189.648 x 146.88 um with 2.16 um margins. Run *P3: placement
  at 12 entries* places this outline at 51.5% utilization. The RTL is frozen (see *RTL freeze* below), and
  this outline with it: die 0 0 189.648 146.88 um, core 2.16 2.16 187.488 144.72 um.

Columns
  - The centre column is as wide as a bank row. Four banks take 4 x 16.72 = 66.9 um, two pair
    channels of 16.2 um (14 um of rows inside the keep-outs) and the 2.16 um gap between the pairs add
    34.6 um, so 101.4 um.
  - Banks 0 to 3 sit in a row along the south edge of the centre column and banks 4 to 7 along its north
    edge. Each row is two facing pairs. The SRAM pins are on the west edge of the macro, so the west bank
    of a pair is mirrored (MY) and the east bank is placed R0, and both face the shared channel.
  - A pair's channel is at least 14 um wide and holds both banks' port muxes, read and merge registers,
    fill registers and the hold buffers at the SRAM inputs.
  - Between the bank rows, 142.6 - 2 x 42 = 58.6 um high, lie the flip buffer, the eight
    ``tile_merge`` units, the transpose, write-back and sweep control, about 101 x 59 um.
  - Engines 0 to 3 are stacked in the west column with the line input pipeline, and engines 4 to 7 in
    the east column with the drain registers and the line output pipeline. Each side column is about
    (185.3 - 101.4) / 2 = 42 um wide. The transpose sends 256 bits to each side, and each side's posts
    come back to the centre.
  - The register bridge sits at the north end of a side column, at the north edge.

Pins
  Line input on the west edge, line output on the east edge, register port and status on the north edge,
  ``clk_dec``, ``rst_dec_n`` and scan on the south edge, ``clk_cfg`` and ``rst_cfg_n`` on the north edge.

Routing layers
  Signals route on M1 to M7. M8 and M9 carry the top's power. Every third M7 track of the block, at
  x = 0.016 + 0.192 n um from the block origin, belongs to the top for its cross-chip lane buses. These
  are the tracks n = 0, 3, 6 and so on of the 0.064 um M7 grid. They carry no shape of the block, signal
  or supply, and the LEF leaves them free. The 512-bit read and write-back buses therefore have two thirds
  of M7.

Power
  M1 and M2 rails, M5 and M6 straps, M7 straps only between reserved tracks, carried over the M8 straps
  that reach past the core, and M8 and M9 straps that are the block's supply pins. Every via cut, of the grid and of the
  signal wires, meets the enclosure rules of the kit's design rule manual on each of its sides,
  measured over the whole layout. Static IR drop is at most 2% per rail, with 4 mW per SRAM in the analysis. The
  slice is one level, so the 2% is its share from its M8 and M9 pins down. The top's drop above those
  pins adds to it and is budgeted by the top. The analysis feeds each rail over its M9 pin straps,
  17 a rail, 1.6 um wide at a 10.8 um pitch across the whole die, where the top's grid joins the block,
  with the power of the sustained run at the typical corner.

Routing and closure
  Detailed routing starts only from a global route in which no gcell edge is over its adjusted
  capacity, and the flow stops otherwise. Each horizontal layer keeps 10% of its tracks in reserve, M3
  15% and M5 and M7 20%. The flow repairs hold to 2 ps at placement. After the tree and after global
  routing it repairs only ends that fail, since the estimates there are not those of sign-off, and
  after global routing a margin at or above zero also pads ends that meet hold. On the routed database an ECO then extracts the wires, reads them
  for each corner, balances the clock branches (see Clock tree), gives SLVT cells of the same
  footprint to the logic of register paths under 90 ps of setup slack at SS, and puts delay cells on
  the ends under 8 ps of hold slack at the fast corner, with no other cell moved or resized. The
  margin covers the 4.3 ps by which the sign-off extraction read hold worse than the flow's in run
  *R2*. On paths from and to the ports the repair sees each hold budget 6 ps tighter: sign-off
  counts a port's budget from the register nearest the mean clock arrival at each corner on the
  extracted wires, and times the clock gates' arcs without their conditions, and on the layout of
  run *R26* it read an input port path 5.5 ps worse than the flow (run *R27*). Fill and the final
  database follow the ECO.

RTL freeze
  The RTL is frozen at commit 0fcbd87, with the outline above. Runs *R4* and *R5* sign it off. Later RTL changes
  need a reason from a report, a review or a failing test, and each comes with its run.

Functional ECO
  A change after the top has placed the abstract goes in as an ECO on the routed database of the
  release, and the released RTL, bench and scripts stay as they are, so that ``make`` still builds
  that database. The RTL, bench and test changes are patches in ``eco/``, applied to a copy under
  ``build/eco1/src``. ECO 1 (release 1.3, the BLOCKS register) works as follows.

  - The patched RTL is synthesized as the release was. The fan-in cone of the new flops and their
    clock gate, up to the registers that feed it, is copied into the database with the scan twins of
    the flops (``scripts/eco_cone.py``, ``flow/eco/blocks.tcl``). Each boundary net joins the release
    at the same register's output, or at its buffered copy nearest the new logic.
  - The read arm joins the released read logic in front of each ANS_RDATA flop: an OR of the old
    data, which is 0 at address 5, and the BLOCKS bit under a decoded read of address 5.
  - The new gate hangs on the leaf net of the FAILED_BLOCKS gate, with two leaf buffers of that
    gate's own cell, so that its flops take their clock with the other counters'.
  - Fill is taken out, the new cells are legalized with every released cell locked, and only new
    nets are repaired, with every released cell and net held.
  - The new flops join the 15 ``clk_dec`` chains where each passes nearest, so that the chains stay
    within one flop of each other. A detour over 20 um begins and ends with a buffer, so that no
    flop's QN carries the long wire.
  - Only the nets of new cells are routed again. The setup and hold stages of the release's hold ECO
    follow, the setup stage held to the ECO's own cells, then fill and the finish.

  ``signoff/fec_slice_eco1.toml`` signs it off with the same limits, a ``[frozen]`` table from the
  release's DEF (pins, pin order, outline, placement) and the ECO's goals. Runs *E1 to E6* give the
  figures.

Spare cells
  Release 1.4 places spare cells on the routed layout of ECO 1, whose base layers are the ones made,
  so that a later change of function can be made in the metal and via layers alone. A stage on ECO 1's
  final database (``flow/eco/spares.tcl``) puts them in clusters, in free sites only, with no cell of
  release 1.3 moved, resized or removed. Every cluster holds every kind below.

  .. list-table::
     :header-rows: 1
     :widths: 12 26 9 9 44

     * - kind
       - cell
       - regular
       - dense
       - reason
     * - inverter
       - INVx1 (RVT), INVx1 (SLVT)
       - 2 + 1
       - 4 + 1
       - polarity of a new term; 47 of ECO 1's 257 cells were inverters. A metal change cannot
         change a threshold, so one fast cell of each of the two commonest kinds is SLVT
     * - buffer
       - BUFx4 (RVT)
       - 1
       - 2
       - a long new net or a scan detour, as ECO 1's 30 buffers
     * - nand2, nor2
       - NAND2x1 (RVT, one SLVT), NOR2x1 (RVT)
       - 3, 2
       - 5, 4
       - address decodes and enables; ECO 1's read arm took 38 NOR2
     * - and2, or2
       - AND2x2, OR2x2 (RVT)
       - 1, 1
       - 2, 2
       - joining new data into a read multiplexer, as ECO 1's 39 OR2 did
     * - aoi21, oai21, aoi22
       - AOI21x1, OAI21x1, AOI22x1 (RVT)
       - 1 each
       - 2 each
       - the AND-OR terms that synthesis gives as AO and OA cells; AOI22 and an inverter make a 2:1
         multiplexer, the core of a register with an enable or a synchronous clear
     * - xor2, xnor2
       - XOR2x1, XNOR2x1 (RVT)
       - 1, 1
       - 1, 1
       - compare, count and parity terms
     * - flop
       - SDFHx1 (LVT), the design's scan flop
       - 2
       - 4
       - a new status or control bit. A change the size of ECO 1 (32 flops) is beyond any spare set
     * - gate
       - ICGx2 (LVT), the design's clock gate
       - 1
       - 1
       - an enable for new flops
     * - tie_high, tie_low
       - TIEHIx1, TIELOx1 (LVT)
       - 1, 1
       - 1, 1
       - the inputs' constants, and both constants for the inputs of a metal change

  - A grid over the core puts a cluster within 20 um of every place (7 by 5 points, each moved onto
    the nearest placed cell), so that every placed cell lies within 25 um of a cluster's centre once
    the legalizer has spread the cluster. Dense clusters stand at the centres of the register file,
    the sweep control and the bank schedule, where changes of function land most often, and one
    cluster of regular size sits among the ``clk_cfg`` registers, its flops on that clock. A grid
    point within 10 um of one of these is left out.
  - Every input is on the cluster's tie cells: NAND2, AND2, AOI21 and AOI22 on the high one, the
    others on the low one, the gate's clock, enable and test enable included. No spare output has a
    load.
  - The spare flops are clocked and stitched, so that they shift and are timed in every mode, and
    their clock is free-running and reaches them inside the window of the clock's register arrivals
    at SS, since the clock skew is that window's width. A free-running leaf net within 12 um with
    three registers or more, arriving 8 ps inside the window, takes a cluster's flops itself, one
    cluster to a leaf. Elsewhere, in the engines above all, free-running leaves are far, and the
    flops get a gate of their own (``clock_spares_cNN_gate``) beside a gate of the design within
    35 um, on the same clock net, with its enable tied high and a leaf buffer (BUFx4, LVT) at the
    cluster. The gate is chosen so that the flops' estimated arrival, the gate's clock pin plus the
    design's own delay through a gate and one leaf buffer (60.4 ps at SS) plus 0.3 ps for each um to
    the cluster, falls nearest the middle of the window; up to three more leaf buffers (40.5 ps each)
    follow the gate where it would be early. On the routed wires, the leaf buffers of a cluster that
    arrives within 4 ps of the window's edge move to the slower or faster flavour of the same
    footprint, which moves no wire.
    D is on the low tie, SE on the scan enable leaf of the nearest scan flop, and SI and QN in a
    chain: each ``clk_dec`` flop joins the chain whose link passes nearest, matched at the least sum
    of squared detours with each chain taking the flops that keep the 15 within one flop of each
    other; the ``clk_cfg`` flops join chain 15. A link whose net also feeds logic costs 40 um more, so
    that no functional net is lengthened where a scan-only link will do.
  - A metal change that uses a spare flop rewires only D and QN, since its clock and scan path are in
    place. A synchronous clear is an AND in front of D. Where the new bit needs an enable, the flops
    behind a gate of their own take it at that gate's enable, in metal; for the flops on a leaf, the
    cluster's gate is joined in front of the flop's clock (CLK on the leaf, GCLK to the flop, ENA to
    the enable, SE to the scan enable), which makes the flop later by the gate's delay. Four other
    schemes were tried. A gate with its enable tied low in front of the flops, so that they clocked
    only in shift (run C3), left the chain links behind them unconstrained in both modes, since the
    timer holds the gate's output constant whatever its test enable. Flops on free-running leaves
    however far (run C4) loaded the leaves with long wires and moved the skew to 42.9 ps. Flops
    behind a gate of the design (runs C5 and C6) were registers with an enable to the equivalence
    check, which no register of the RTL matches, so 24 of them were undecided. Copies of a far leaf's
    driver (run C7) brought the flops up to 12 ps late and the skew to 38.0 ps. Gates of their own
    beside the nearest suitable gate of the design, up to 65 um away, missed by up to 24 ps beyond
    36 um and moved the skew to 45.1 ps (run C9).
  - The flow's timer passes no clock through a gate whose enable is held high, so the enables of the
    flops' gates stay open through the stage's timing and repair and are tied high at its end. The
    sign-off command times such gates.
  - Only the new nets and those that gain a pin are routed again, and the release's setup and hold
    stages follow, held to the stage's cells.

  ``signoff/fec_slice_spares.toml`` signs it off with the same limits, a ``[frozen]`` table from
  ECO 1's DEF and the stage's goals; ``make check-spares`` holds the layout to the rules above and
  to the list that the stage wrote. Runs *C1 to C11* give the figures.

Metal-only ECO
  From release 1.4 on, the base layers are taken as made, and a change of function keeps every cell
  where it is, fill included, and changes only metal and via layers. ECO 2 (release 1.5, STATUS [2])
  is the first. Its RTL, bench and test patches (``eco/eco2_*.patch``) apply on top of ECO 1's to a
  copy under ``build/eco2/src``, and ``flow/eco/last_fail.tcl`` makes the change on release 1.4's
  final database.

  - The new register and its read arm are mapped by hand onto ten spares of the dense cluster beside
    the register file (cluster 31), since the change is small and a synthesized cone would ask for
    cells that the spare set does not hold. With the flop's QN as ``~last_fail`` and the release's
    registers giving their complements at QN:

    .. list-table::
       :header-rows: 1
       :widths: 22 78

       * - spare
         - function
       * - inverter
         - ``block_done`` from the QN of its register
       * - aoi22
         - ``~(block_done & block_failed | ~block_done & last_fail)``, the hold multiplexer
       * - and2
         - that and ``~rst``, into the flop's D
       * - flop
         - ``last_fail``, on the cluster's free-running leaf and in its chain as release 1.4 placed it
       * - nor2, 2 nand2, nor2
         - the read of address 1 with ``command_write`` low, and ``last_fail``
       * - aoi21, inverter
         - that ORed into the released read data of bit 2, which is 0 at address 1, in front of the
           ANS_RDATA [2] flop
  - Each source is the QN net of its register, or its buffered copy nearest the cluster. Only the
    pins of the ten spares and the D pin of ANS_RDATA [2] change their nets; the spares' inputs leave
    the cluster's tie nets, which the report lists pin by pin.
  - Only the nets that gain or lose a pin are routed again, from what is left of their wires. The
    new nets keep to M2 and M3, and a released net keeps to M3 or to the highest layer that its wires
    reach already, since a lower range would take those wires off and change more masks.
  - The chains are traced again and must equal release 1.4's. No cell is added, so setup and hold
    are mended, where needed, with the cluster's remaining spares and with routing alone; the
    layout of run L6 needed neither (setup +100.4 ps, hold +5.4 ps at sign-off, as in release 1.4).

  ``signoff/fec_slice_eco2.toml`` signs it off with the same limits, a ``[frozen]`` table from
  release 1.4's DEF that keeps the base layers, pins, pin order and outline, and the ECO's goals.
  ``make check-masks`` compares its GDS with release 1.4's layer by layer, and ``make
  check-eco2-spares`` holds the spares left to the rules of release 1.4. Runs *L1 to L7* give the
  figures.

Speed grade 1.25 GHz
  From release 1.6 the slice also comes as a 1.25 GHz grade, ``clk_dec`` at 800 ps, for line cards
  that run their line faster. It is a drop-in for the 1.0625 GHz part: the same outline, pins and pin
  order, so that either grade can stand in any of the twelve sites. Its function, RTL, ECO patches,
  bench and cases are release 1.5's; the grade is a new set of base layers, a full layout of that
  function from the synthesis on, not an ECO, and the 1.0625 GHz part and its releases stay as they
  are.

  Limits. ``clk_dec`` 800 ps, setup uncertainty 3% of the period (24 ps), hold 8 ps. The line ports
  keep their share of the period: 40% ahead of an input (320 ps) and 45% behind an output (360 ps).
  The register port (1.8 ns on ``clk_cfg`` at 4 ns), the shift mode (10 ns) and every other line of
  the constraints are the base part's. ``scripts/grade_sdc.py`` writes the grade's constraints
  (``constraints/grade_1250``) from the base part's and changes only the period and the two line
  budgets; ``make check-grade-sdc`` writes them again and compares, and no exception is added.

  Expected slack at 800 ps. From each class's worst setup path at SS in run *R12* at 941 ps: the
  period takes 141 ps off every register path and the uncertainty gives 4.2 ps back; the line ports
  get back what their budgets shrink.

  .. list-table::
     :header-rows: 1
     :widths: 20 13 13 54

     * - class
       - R12, 941 ps
       - at 800 ps
       - how it is brought in
     * - engine stages
       - +100.4
       - -36
       - synthesis at 800 ps, the XOR chain (13 cells, RVT, a full adder among them) on LVT and SLVT,
         the launch gate at the capture gate's buffer depth
     * - posts
       - +104.9
       - -32
       - synthesis at 800 ps, faster flavours on the 120 um run from a side column into the flip
         buffer, and repair buffers on it
     * - lookup and merge
       - +107.1
       - -30
       - synthesis at 800 ps, faster flavours between the flip buffer and the merge registers
     * - other
       - +104.2
       - -33
       - as lookup and merge (the flip buffer's own control)
     * - write-back
       - +121.0
       - -16
       - synthesis at 800 ps, faster flavours
     * - line ports
       - +123.1
       - about +45
       - nothing: their budgets shrink with the period
     * - bank read
       - +674.1
       - above +500
       - nothing

  How each is brought in.

  - Synthesis runs on the patched sources at 800 ps with the base part's 82 ps over the
    constraints' setup uncertainty (106 ps), so the engines' and merges' logic is mapped for the
    shorter period, with every flavour open to it as before (flops in LVT). Its cells are counted
    against release 1.5's and by flavour.
  - Threshold flavours by class: LVT without bound; SLVT only on register paths that miss, first by
    the setup swap of the hold ECO, which gives SLVT cells of the same footprint to the logic of
    register paths under its target at SS, and the engines, posts and merges get most of it. The
    planned SLVT share is 15 to 25% of cells against 4.9% now, within the 35% limit, with the share
    given by class of cell and by unit.
  - Placement: release 1.1's floorplan as it stands (outline, pins and pin order, bank places, grid,
    reserved M7 tracks), engines 0 to 3 held to the west column and 4 to 7 to the east one, the merge
    units free in the centre column. A change of the floorplan is made only where a path report calls
    for it, and keeps the LEF. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
    is to lie within 5% of the period (40 ps) before the first route.
  - Buffer depth: the engine paths' launch gates sit one buffer level below their capture gates in
    release 1.1, which costs the engines about one buffer's delay. The balance after the tree brings
    every branch within 2 ps of its target, and a launch gate that still lies deeper than its capture
    gate on an engine path is taken earlier by SLVT buffers.
  - Hold at FF: faster cells shorten the short paths too, mostly the scan links, so the hold ECO adds
    delay cells at FF as before (8 ps margin), at most 1,000, counted by the pin that they delay;
    ``make hold-cells`` fails over the bound.
  - Clock: the tree and its balance as in release 1.1, and the mean insertion at the line port and
    ``clk_cfg`` port registers within 10 ps of release 1.1's at SS and FF (``make port-clocks``
    against release 1.1's figures), so that the top's balance of the twelve sites holds.
  - Spare cells by release 1.4's rules on the grade's final layout, with the same stage
    (``flow/eco/spares.tcl``) and ``make check-grade-spares``.

  ``flow/grade.mk`` runs the base part's targets in the grade's folders (``build/g1250`` and
  ``build/g1250_spares``) with the grade's constraints and the settings in ``flow/grade_1250.mk``;
  ``signoff/fec_slice_1250.toml`` signs it off with the grade's limits and goals.

  Each class's measured slack beside this plan, and the runs that brought them in, are in record
  *G1 to G13: the 1.25 GHz grade* (run G13: every class between +71.6 and +118.9 ps, bank reads
  +515.1 ps, SLVT 17.0%).

Sizing
------

We first estimated the cells by unit, and the first synthesis of the RTL (run *S1: trial synthesis and
the flip-buffer size*) counted them in a hierarchical build at 16 entries:

.. list-table::
   :header-rows: 1

   * - unit
     - estimate, 16 entries
     - run S1, 16 entries
   * - engines (8)
     - 28,000
     - 22,484
   * - flip buffer and the eight ``tile_merge``
     - 23,200
     - 25,167 (6,814 and 18,353)
   * - transpose and ``bank_store``
     - 5,500
     - 4,251 (2,399 and 1,852)
   * - fill and drain
     - 2,000
     - 2,611 (1,100 and 1,511)
   * - write-back
     - 500
     - 575
   * - ``bank_schedule`` and ``sweep_control``
     - 2,500 with the registers and crossings
     - 580 (311 and 269), registers and crossings not listed
   * - hold buffers at the SRAM inputs
     - 1,200
     - not yet inserted
   * - total
     - about 63,000
     - 53,833 in the flat build, 56,663 placed (run *P1 and P2: placement at 941 ps*)

The estimate costed an entry at about 1,450 cells: an AND and an XOR per mask bit for each of the eight
lookup ports (1,024), eight address compares, 77 flops and an eight-way write select. An entry now also
stores its tile's bank, so it has 80 flops. In run S1 the eight merges take about 1,150 cells an entry,
and the flat count grows from 46,631 cells at 12 entries to 53,833 at 16 and 70,427 at 24, about 1,800
to 2,100 cells an entry. The SRAM inputs (8 x 74 = 592) need about two hold buffers each at the fast
corner, where their 50 ps hold check, derated by 10%, misses by 14 to 21 ps. These buffers come with
hold repair after clock-tree synthesis, which has not run yet.

``FB_ENTRIES`` is set after the first synthesis, within 12 to 24. The sizing rule takes the size whose
placed cell count comes nearest 50,000, which is 12, the smallest legal size. With the global hold of
the first RTL, the write-back stress run took 2,131 cycles per block at 12 entries, above 2,048 (run
*B1: block rate of the RTL*), so the default stayed at 16 until the rate held at 12. The elastic engine
pipeline drops decode chunks only when the engines refuse one, and the stress run now takes 2,014
cycles per block at 12 entries in steady state (run *B5: steady-state block rates*). The rate holds
at 12, 16 and 24 entries, so the default is 12.

.. list-table::
   :header-rows: 1

   * - figure at 12 entries
     - value
   * - synthesized cells, flat
     - 48,437
   * - registers
     - 7,096
   * - placed cells, taps not counted (run *P3: placement at 12 entries*)
     - 51,230
   * - taps
     - 4,299
   * - utilization
     - 51.5%
   * - SLVT cells
     - 3.0%
   * - setup WNS at the slow corner, before the clock tree
     - 0 ps
   * - minimum period before the clock tree
     - 920.9 ps

The placed count of 51,230 comes within 2.5% of the planned 50,000. Nothing is padded or cut.

Verification
------------

A Python model encodes blocks, adds errors and decodes them by the rule in `Decoding rule`_. It writes
the test cases, with expected output blocks and counter values, and names the seed that made each. The
self-checking testbench is written from this specification and *fec_slice interface* by an engineer
other than the RTL's author. It drives only the ports and checks every output tile, ``line_out_last``
and every register read against the model.

.. list-table::
   :header-rows: 1

   * - bench run
     - what it checks
   * - every run
     - ``line_out_last`` keeps the value of the last tile taken while ``line_out_valid`` is low, and is
       cleared by the ``clk_dec`` reset
   * - ``+test=workload``
     - sustained stream of blocks with random errors at the line rate, bit-exact, prints
       ``FIGURE cycles_per_block`` and ``FIGURE flip_peak`` and gives the activity for power, both
       over the steady state as defined under `Block rate`_
   * - ``+test=wbstress``
     - about 1,024 write-backs a block spread over the banks, line input at full rate, 2,048 cycles a
       block
   * - ``+test=onebank,bankburst``
     - the one-bank pattern (see `Bank budget`_), then blocks whose sweeps 0, 1 and 2 each correct 128
       tiles of one bank, each rate measured, printed and held to its figure under `Block rate`_
   * - ``+test=workload,wbstress +sink=half``
     - both streams with the sink taking a tile every other cycle, bit-exact, 2,048 cycles a block
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - random stalls on both line ports, pauses inside a group included, and the last two tiles of
       every block held back on the output, bit-exact
   * - ``+test=regs``
     - every register and unused address, illegal ITERATIONS, counter and FLIP_PEAK clear, protocol order
   * - ``+test=fail``
     - failing components, FAILED_BLOCKS and ``status_fail``, and from release 1.3 FAILED_BLOCKS never
       above BLOCKS read after it
   * - ``+test=iters``
     - ITERATIONS 1 to 4, changed mid-stream, taken at the next block start
   * - ``+test=parity``
     - single errors at (255, 255) and in other parity bits (r, 255) and (255, c), then the
       flip-buffer posting patterns of case ``posting``
   * - ``+test=rst_dec``
     - ``rst_dec_n`` in mid-traffic, back-to-back register reads across it, an access in the first cycle
       after it, no transfer during it, a reset in the first column sweep of a lone block, and a reset
       at rest after a block whose last band posted in seven engines, after which FLIP_PEAK reads 0
   * - ``+test=rst_cfg``
     - ``rst_cfg_n`` in mid-traffic with a request open, an access in the first cycle after it
   * - ``+test=short``
     - two blocks with a few errors, the run used for the four-state simulation, outside the sign-off
       list, which holds twelve runs

Assertions in the RTL check that

- every merge comes exactly two cycles after its read,
- no fill register is overwritten before its group is written,
- a band's posts complete within 16 cycles of its last read when entries are free,
- at most one read-modify-write per bank is in flight, and every write-back read writes its bank three
  cycles later,
- every bank has at most one user in a cycle,
- a post cycle refused while the buffer has room is granted in the next cycle,
- a waiting engine stage keeps its band, and the eight engines take chunks and report together,
- no slot drains, and no fill group is written into a slot, while the flip buffer or write-back holds
  anything of that slot.

Beyond the bench, we run

- every bench run on the synthesized and final netlists, from random start states and from all ones,
- a short four-state simulation in which no control output is unknown after reset,
- a scan shift simulation through every chain on the routed netlist, which traces each chain and shifts
  a random stream and a 0011 flush through all sixteen at once,
- a check of the final layout for the SLVT share, for clock gates in front of every group of eight or
  more registers with a common enable, and for utilization, and a report of the clock insertion at the
  line port registers,
- placed and routed timing at the slow corner, and hold at the fast corner,
- the sustained and write-back stress runs built at 12, 16 and 24 entries, outside sign-off, both at
  2,048 cycles a block, with a monitor bound into the design that gives the longest posting latency
  without contention, the cycles with a full flip buffer and the refused chunks and posts
  (``make rate-sizes``),
- streams of the one-bank and bank-burst patterns built at 12, 16 and 24 entries, each held to the
  stated rate of its pattern and size under `Bank budget`_, with a monitor bound into the design that
  gives the longest time from a block's decode end to its drain start, and at 24 entries a second
  one that logs each block's fill, decode, clear and drain, against which the one-bank streams are
  checked for the premises of the derived rate (``make pattern-rates``),
- the hand-off checks: the stand-alone constraints and the timing models against the block's own
  timing, the scan description against the netlist, and the LEF against the layout,
- a deck of the via enclosure rules of the kit's design rule manual, which the sign-off command's
  drc check runs over the whole layout of each configuration (its own deck samples windows of the
  die), with a small layout of cases that meet or miss each rule by a nanometre or so (``make
  via-deck``),
- unit benches of the engine and of the register port with both clocks and their resets, and a formal
  proof of the register port's handshake and counters,
- a unit bench of the whole slice, with assertions on, that drops ``rst_dec_n`` 130 ps into a cycle in
  which decode reads or write-back reads are presented to the banks, for 130 ps (between two edges)
  and for 1.5 periods, and then checks that a fresh block comes out bit-exact with its counters.

Each of the project's own checks was seen to fail on a planted fault:

- the scan shift on a copy of run R3's netlist with one flop of chain 7 skipped
  (``make scan-shift SCAN_SHIFT_ARGS=--break-chain 7``), which traced 466 flops against 467,
- the cell check on a layout with 40% of its cells on SLVT and on a netlist without one clock gate
  (``make check-cells-faults``),
- the four-state run on a copy of the RTL in which ``line_out_last`` has no reset
  (``make four-state FOUR_STATE_RTL_DIR=...``), which found eight unknown outputs,
- the overflow hook on the layer reserves of run R2 (run R3),
- the reserved-track check on a layout with one wire added on a reserved track,
- the floorplan check on a placed layout with ``line_in_valid`` moved to the east edge,
- the LEF check on an abstract with ``line_out_data[5]`` on M5, and the scan description on a netlist
  with a broken chain,
- the pattern-rate check with a stated one-bank rate of 100 cycles at 12 entries
  (``ONEBANK_LIMIT_12=100 make pattern-rates``),
- the check of the derived one-bank rate's premises with a longest decode of 2,500 cycles in place
  of the measured one (``scripts/block_flow.py check --decode-max 2500``, run B6),
- the via enclosure deck on the layout built before the M7 straps were carried over the M8 straps
  past the core, where it found the 35 V7 cuts that M7 enclosed by 1 nm, and the cases of ``make via-deck`` on a copy of
  the deck whose V7 enclosure by M7 was lowered to 10 nm, where the case of 10 nm passed (run V1).

The sign-off command plants the layout faults among these in a copy of the project on every whole run
(its ``faults`` check).

The cell count per unit from the first synthesis and the run results are kept with the runs. The
counters' saturation at 2^32 - 1 cannot be reached by a bench run in its time limit. It is left
unchecked by simulation and covered by the formal proof.
