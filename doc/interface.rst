fec_slice interface
===================

``fec_slice`` takes blocks of a 256 x 256-bit product code as 64-bit tiles on its west line port,
decodes them and sends them out in the same order on its east line port, one block every 2,048 cycles of
``clk_dec``. A four-phase register port on ``clk_cfg`` sets the iteration count and reads the status and
counters. The decoding rule, the tile layout and the internal design are in *fec_slice specification*.
This document gives what is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - name
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_dec``
     - in
     - 1
     -
     - south
     - decoder clock, 1.0625 GHz (941 ps) in ``func``, 100 MHz in ``shift``
   * - ``rst_dec_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_dec`` domain, active low, asserted asynchronously, released synchronously inside
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - register clock, 250 MHz in ``func``, 100 MHz in ``shift``, asynchronous to ``clk_dec``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - reset of the ``clk_cfg`` domain, active low, asserted asynchronously, released synchronously inside
   * - ``line_in_valid``
     - in
     - 1
     - ``clk_dec``
     - west
     - a tile is offered
   * - ``line_in_ready``
     - out
     - 1
     - ``clk_dec``
     - west
     - the slice takes a tile at this edge if one is offered. From a register, low during reset
   * - ``line_in_data``
     - in
     - 64
     - ``clk_dec``
     - west
     - tile data, bit k = block bit (8i + k div 8, 8j + k mod 8) of tile (i, j)
   * - ``line_out_valid``
     - out
     - 1
     - ``clk_dec``
     - east
     - a tile is offered. From a register, low during reset
   * - ``line_out_ready``
     - in
     - 1
     - ``clk_dec``
     - east
     - the sink takes the tile at this edge. Feeds registers only
   * - ``line_out_data``
     - out
     - 64
     - ``clk_dec``
     - east
     - decoded tile data, same bit order as ``line_in_data``
   * - ``line_out_last``
     - out
     - 1
     - ``clk_dec``
     - east
     - high with tile 1023 of each block, low with every other tile, meaningful only while
       ``line_out_valid`` is high (see `Line ports`_)
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - north
     - request, four-phase
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - north
     - acknowledge, four-phase. From a register, low during a ``clk_cfg`` reset
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - ``clk_cfg``
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - north
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - north
     - read data, valid while ``cfg_ack`` is high after a read, 0 after a write. From a register that
       holds its value until the next acknowledge and is cleared by a ``clk_cfg`` reset
   * - ``status_busy``
     - out
     - 1
     - ``clk_cfg``
     - north
     - a block is decoding, through a two-flop synchronizer
   * - ``status_fail``
     - out
     - 1
     - ``clk_cfg``
     - north
     - FAILED_BLOCKS is not zero, through a two-flop synchronizer
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode. Also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs, bits 0 to 14 on ``clk_dec``, bit 15 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs, same clocks as ``scan_in``. Tied low in the RTL, connected when the chains are
       stitched

The top-level parameter ``FB_ENTRIES`` (flip-buffer entries) has no effect on the ports.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - clock
   * - ``line_in_*``, ``line_out_*``
     - ``func``
     - 0.376 ns
     - 0.423 ns
     - ``clk_dec``, 0.941 ns
   * - ``cfg_*``
     - ``func``
     - 1.8 ns
     - 1.8 ns
     - ``clk_cfg``, 4.0 ns
   * - ``status_*``
     - ``func``
     -
     - 1.8 ns
     - ``clk_cfg``, 4.0 ns
   * - every port
     - ``shift``
     - 3.0 ns
     - 3.0 ns
     - both clocks at 10 ns

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. ``line_in_ready``, ``line_out_valid``, ``line_out_data``,
``line_out_last``, ``cfg_ack`` and ``cfg_rdata`` come from registers, with only the reset gate after
``line_in_ready``, ``line_out_valid`` and ``cfg_ack``. No output depends combinationally on an input.

Line ports
----------

A tile crosses a line port at a rising edge of ``clk_dec`` where valid and ready are both high.

- Tiles go in tile order, index 32i + j, from tile (0, 0) to tile (31, 31). Every 1,024 accepted tiles
  form a block, counted from the end of the last ``clk_dec`` reset. There is no framing signal on the
  input.
- Blocks leave in the order they came in, each in tile order. ``line_out_last`` is high with tile 1023
  of every block.
- ``line_in_ready`` does not depend on ``line_in_valid`` in the same cycle. It falls only in the cycle
  after the eighth tile of a group is taken, or when ``rst_dec_n`` falls. The slice places no rule on
  ``line_in_valid`` or ``line_in_data`` outside transfer cycles.
- Once ``line_out_valid`` is high, it stays high and ``line_out_data`` and ``line_out_last`` stay stable
  until the tile is taken. The only exception is a ``clk_dec`` reset, which drops ``line_out_valid`` at
  once. ``line_out_ready`` may take any pattern.
- The input takes at most eight tiles in nine cycles. ``line_in_ready`` is low for at least one cycle
  after the eighth tile of every group of eight (tiles 8g to 8g + 7). It stays low for up to three more
  cycles while write-back writes already reserved in the banks finish, and longer while the bank slot
  for that group is not free yet.
- The output can send a tile every cycle, from one group of eight into the next too. It pauses when the
  read of its next group waits behind other bank traffic, between blocks, and for up to two cycles at
  the first group boundary after the sink has refused a tile.
- ``line_out_last`` is meaningful only while ``line_out_valid`` is high. While ``line_out_valid`` is low
  it keeps the value it had with the last tile sent, so it stays high after tile 1023 until the next
  tile is offered, unless a ``clk_dec`` reset clears it. Between the fall of ``rst_dec_n`` and the first
  ``clk_dec`` edge of the reset, ``line_out_valid`` is already low while ``line_out_last`` still shows
  the tile that was offered.
- One block every 2,048 cycles, 0.5 tile a cycle on each port, is the sustained rate. With the default of
  12 flip-buffer entries it holds for up to 1,024 tile write-backs a block with at most 372 of them in
  the tiles of any one bank, the tiles with one value of (i + j) mod 8, and no sweep that corrects more
  than 48 tiles of one bank. It holds at a sink that takes a tile every other cycle. A block
  outside these limits is decoded correctly but slower.
- The slice never drops a tile. When it cannot keep up, or when the sink stops taking tiles, it holds
  ``line_in_ready`` low.
- A block is decoded only once all 1,024 of its tiles are in. The last block of a stream leaves without
  any further input.
- A ``clk_dec`` reset discards a partly received block and cuts off a partly sent one (see `Resets at
  the ports`_).

Registers
---------

Registers are 32 bits wide. Bits that are not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 8 58

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0
     - ITERATIONS
     - read, write
     - 4
     - [2:0] iterations per block, 1 to 4. A write of any 32-bit value other than 1, 2, 3 or 4 is ignored
       and the register keeps its value
   * - 1
     - STATUS
     - read only
     - 0
     - [0] busy, a block is decoding. [1] fail, FAILED_BLOCKS is not zero. [2] last_fail, from release
       1.5: the last block whose last sweep has ended had at least one failed component in that sweep.
       Writes are ignored
   * - 2
     - CORRECTED_BITS
     - read, write clears
     - 0
     - [31:0] bits flipped by every accepted component in every sweep, saturating at 2^32 - 1
   * - 3
     - FAILED_BLOCKS
     - read, write clears
     - 0
     - [31:0] blocks with at least one failed component in their last sweep, saturating at 2^32 - 1
   * - 4
     - FLIP_PEAK
     - read, write clears
     - 0
     - [4:0] largest number of flip-buffer entries in use since reset or since the last write
   * - 5
     - BLOCKS
     - read, write clears
     - 0
     - [31:0] blocks whose last sweep has ended, saturating at 2^32 - 1
   * - 6 to 15
     - none
     -
     -
     - read as 0, writes ignored

A write to a counter clears it whatever the write data. A block counts in CORRECTED_BITS as its sweeps
report, band by band. When its last sweep ends it counts in BLOCKS, and in the same ``clk_dec`` cycle
in FAILED_BLOCKS if it failed, so every block counts either in both or in BLOCKS alone. A block is
decoding from the cycle in which it starts its first sweep until its last sweep ends.

BLOCKS is present from release 1.3. In earlier releases address 5 reads as 0 and ignores writes.

STATUS [2], ``last_fail``, is present from release 1.5; in earlier releases it reads as 0. It is 1 when
the last block whose last sweep has ended had at least one failed component in that sweep (the block
that FAILED_BLOCKS counts, or would count if it were not saturated), and 0 when it had none. It is 0
after the ``clk_dec`` reset and changes in the cycle in which BLOCKS counts the block, whatever the
master writes to FAILED_BLOCKS or BLOCKS. It has no status port: ``status_busy`` and ``status_fail``
follow bits [0] and [1] as before.

Register port protocol
----------------------

Every access is one four-phase handshake, sampled at rising edges of ``clk_cfg``:

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``
   valid. It holds all four stable until ``cfg_ack`` is high.
2. The slice performs the access once and raises ``cfg_ack``. For a read ``cfg_rdata`` is valid in the
   same cycle and stays stable while ``cfg_ack`` is high. After a write ``cfg_rdata`` is 0.
3. The master drops ``cfg_req``.
4. The slice drops ``cfg_ack`` at the first edge that samples ``cfg_req`` low.

The master raises the next ``cfg_req`` only after it has seen ``cfg_ack`` low. Timing rules:

- ``cfg_ack`` rises exactly once per request.
- With ``clk_dec`` running at its ``func`` period and out of reset, ``cfg_ack`` rises at the third
  ``clk_cfg`` edge after the edge that takes the request, or at the fourth when a synchronizer flop
  resolves late. The slice takes the next request no earlier than the third edge after ``cfg_ack``
  rose, and only once the previous answer is cleared on the ``clk_dec`` side, so a request that follows
  at once can wait one or two cycles. A testbench must not depend on the exact count and can use 16
  cycles as a time-out.
- A request waits without limit while ``clk_dec`` is in reset, and is served after the reset.
- A read returns the register's value in the ``clk_dec`` cycle in which the access is performed. A
  write takes effect at the end of that cycle.
- ``status_busy`` and ``status_fail`` show a change of the STATUS bits at the second ``clk_cfg`` edge
  after it, or the third when a synchronizer flop resolves late.

Resets at the ports
-------------------

Either reset may be asserted at any time, alone or with the other. The clocks must keep running for the
reset to act. No port accepts a transfer while the logic behind it is in reset.

``rst_dec_n``
  - ``line_in_ready`` and ``line_out_valid`` go low as soon as ``rst_dec_n`` falls, and stay low until
    the internal reset ends two ``clk_dec`` edges after ``rst_dec_n`` rises. ``line_out_last`` is
    cleared at the first ``clk_dec`` edge of the reset.
  - ``line_in_ready`` is high again in the first cycle after that. The next tile taken is tile
    0 of a new block. The source must start that block from tile 0, and the part of a block that it sent
    before the reset is discarded.
  - Every block inside the slice is lost. A block that was partly sent on the output stops without its
    ``line_out_last``. The next output block is the first block taken after the reset, from its tile 0.
  - ITERATIONS returns to 4. CORRECTED_BITS, FAILED_BLOCKS, BLOCKS, FLIP_PEAK and STATUS return to 0,
    and the status ports follow after the synchronizers.
  - The register port is not reset. See `Where requests meet`_ for a request open across the reset.

``rst_cfg_n``
  - ``cfg_ack`` goes low as soon as ``rst_cfg_n`` falls and does not rise during the reset, which ends
    two ``clk_cfg`` edges after ``rst_cfg_n`` rises. ``cfg_rdata`` is cleared to 0 at the first
    ``clk_cfg`` edge of the reset.
  - A request open across the reset is abandoned. It may or may not have taken effect.
  - A request in the first cycle after the reset is taken at the third ``clk_cfg`` edge after the
    internal reset ends at the earliest, and only once the ``clk_dec`` side has cleared any answer to
    the abandoned one. It is then served normally. A ``cfg_req`` that the master keeps high through the
    end of the reset is taken as a new request.
  - The line ports, the decoding and all registers are not affected. ``status_busy`` and
    ``status_fail`` keep following the ``clk_dec`` side.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ITERATIONS written while a block decodes
     - The block keeps the count it sampled when it started. The new value applies from the next block
       that starts decoding.
   * - ITERATIONS written close to a block start
     - The slice samples ITERATIONS in the ``clk_dec`` cycle in which a block starts its first sweep. A
       write performed in that cycle or later applies to the next block. The master cannot see that
       cycle, so for a block that starts while a write is in progress the order is free. Every later
       block uses the new value.
   * - ITERATIONS written with a value other than 1 to 4
     - Ignored, the register keeps its value and a read returns it. The access is acknowledged normally.
   * - counter read while it counts
     - Returns the value in the cycle of the access. Between the slice's count and the master's read the
       order is free.
   * - counter write in the cycle of an increment
     - The clear wins and the increment is lost. Increments in later cycles count from 0.
   * - counter at 2^32 - 1
     - Stays at 2^32 - 1 until it is cleared or reset.
   * - FLIP_PEAK written
     - Cleared to 0. From the next cycle it tracks the largest number of entries in use again, so a read
       soon after returns the current occupancy or more. The clear wins over an update in the same cycle.
   * - BLOCKS against FAILED_BLOCKS
     - Both count at the same block end, so they differ only by the blocks that ended between their
       clears. If both are cleared with no block ending between the two writes, FAILED_BLOCKS is never
       above BLOCKS until the next clear of BLOCKS. Each read is an access of its own, so a master
       that compares them reads FAILED_BLOCKS first and BLOCKS after it.
   * - STATUS read at a block end
     - The read performed in the ``clk_dec`` cycle in which a block ends returns ``last_fail`` of the
       block before it, as BLOCKS and FAILED_BLOCKS read in that cycle return their counts before it.
       A read in a later cycle returns the new level. Firmware that reads STATUS once BLOCKS has
       grown by one reads the level of that block, as long as no further block has ended.
   * - STATUS written, addresses 6 to 15 read or written
     - Writes are ignored, reads return 0 for unused addresses. Every access is acknowledged.
   * - STATUS read against the status ports
     - The register gives the ``clk_dec`` levels at the access. The ports show the same levels two or
       three ``clk_cfg`` edges later. A busy period lasts at least two sweeps, about 290 ``clk_dec``
       cycles, so it is always seen on ``status_busy``.
   * - register request across a ``clk_dec`` reset
     - Acknowledged exactly once, with one of two outcomes. If the answer reached the bridge before the
       reset did, the request completes with the data read before the reset, and its write is undone by
       the reset. Otherwise the request is performed again after the reset. A read then returns data
       from after the reset (reset values at first), and a write takes effect after it.
   * - register request in the first cycle after a ``clk_dec`` reset
     - Waits until the bridge has seen the ``clk_dec`` side ready. The ready level rises one ``clk_dec``
       cycle after the internal reset ends. If a ``clk_cfg`` edge sampled the ready level low, the
       request is taken at the third ``clk_cfg`` edge after it rises, or the fourth when a synchronizer
       flop resolves late. If no ``clk_cfg`` edge sampled it low, the request is taken as any other. One
       taken while the ``clk_dec`` side is still in reset can be withdrawn and forwarded again. Either
       way it is acknowledged once and served with the values after reset.
   * - register request across a ``clk_cfg`` reset
     - Abandoned. It may or may not have taken effect on the ``clk_dec`` side, so a counter clear may
       or may not have happened. If the master keeps ``cfg_req`` high through the end of the reset, the
       request is served again as a new one.
   * - line input while the slot for the next group is still draining
     - ``line_in_ready`` stays low until the drain has taken that group into its drain registers. No
       tile is lost.
   * - line output stopped by the sink
     - The output holds its tile. The drain stops, the fill of the next block stops behind it at the same
       group, and ``line_in_ready`` goes low. Decoding of the block in the other slot goes on, more
       slowly, because the waiting drain can repeat a read of all banks every five cycles while two
       tiles or fewer of its group wait.
   * - write-back against decode reads, fill and drain
     - Not visible at the ports. Every read of a tile, for decode, drain or write-back, sees the bank data
       together with exactly the corrections not yet written into it, so the output is bit-exact with the
       model for any stall pattern and any write-back timing. No correction is pending for a slot that is
       filling or draining. The rule is given in *fec_slice specification*, section *Flip buffer*.
   * - stalls on both line ports at once
     - Output bit-exact with the model. Only the rate changes.
