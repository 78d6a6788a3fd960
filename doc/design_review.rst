fec_slice design review
=======================

The review was held on the architecture before any design work, and its findings were fixed in the
specification. Each finding below came with a concrete failing case. A second review of the same
architecture worked through the fixes and found three more cases, SR-1 to SR-3. Their fixes replace
part of the fixes for DR-1 and DR-2, as the rows say. The rules as built are in *fec_slice
specification*.

The RTL then added a pipeline stage for registered SRAM inputs, the early read of the next drain group,
the urgent cycle after refused posts, the moved list of flip-buffer candidates, the elastic engine
pipeline that replaced the global hold, with drops only for refused chunks, and the write-back batch
rule in urgent cycles, and the flip buffer was set to 12 entries. A third review took these changes
from the specification alone and found R3-1 to R3-6. A fourth review took the drain change that
fixed R3-3 and found R4-1 to R4-4, all in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A full flip buffer stalls the engines while a chunk waits unmerged in the bank read registers. A
       write-back then writes tile T with its entry E and frees E. The waiting chunk is merged later
       without E, so T reaches the engine uncorrected.
     - serious
     - Every tile is merged exactly two cycles after its read. When the engines refuse a decode chunk,
       the decode chunks in flight are dropped and read again, in every stage from the bank read to the
       merge register since SR-2.
     - ``+test=stalls`` seeds 1 and 2, ``+test=wbstress``, bit-exact. Merge timing assertion.
   * - DR-2
     - A write-back read fixes its write in the cycle in which a just completed fill group must be
       written. The group slips and the next tile overwrites an unwritten fill register, or the write
       moves.
     - serious
     - A write-back read reserves its write, which comes first in the bank schedule. The first fix, a
       ban on write-back reads while six fill registers are full, was replaced under SR-1 and SR-3.
     - ``+test=wbstress`` at full line rate. Fill-register overwrite assertion.
   * - DR-3
     - A single error at bit (255, 255) leaves S1 = S3 = 0 and P = 1 in row 255 and column 255. Both fail
       in every sweep and the bit is never corrected.
     - serious
     - S1 = S3 = 0 with P = 1 is accepted as one error at position 255, in the model and the engines.
     - ``+test=parity``, model cases at (255, 255) and (r, 255).
   * - DR-4
     - A register with a reset value sits behind a clock gate enabled by its load enable only. During
       reset the gate stays shut, so the fill count and ITERATIONS keep stale or power-up values.
     - serious
     - The reset is part of the gate enable of every gated register with a reset value.
     - Gate-level runs from random starts and all ones. Four-state run. ``+test=rst_dec``,
       ``+test=rst_cfg``.
   * - DR-5
     - ``rst_dec_n`` pulses after read A was acknowledged but before the drop of ``cfg_req`` reaches
       ``clk_dec``. A is served again, ``cfg_ack`` goes 1, 0, 1, and every later read returns the data of
       the request before it.
     - serious
     - The four-phase state lives on ``clk_cfg``. The bridge forwards a request only while the
       synchronized ready level is high and acknowledges once per request.
     - ``+test=rst_dec``, back-to-back reads across the reset, access in the first cycle after it.
   * - DR-6
     - Errors confined to tiles with (i + j) mod 8 = 0 put every write-back in bank 0, which then needs
       at least 1,024 + 128 + 128 + 2 x 512 cycles a block, past 2,048. The budget had counted cycles of
       all banks together.
     - serious
     - Write-back works on whole tiles and frees all merged entries at once. The budget is per bank, at
       most 384 write-backs in one bank a block. Heavier one-bank patterns are a stated limit with a
       measured rate.
     - ``+test=wbstress`` at 2,048 cycles a block. ``+test=onebank`` prints its rate. One
       read-modify-write per bank assertion.
   * - DR-7
     - A flip-buffer entry needs an AND and an XOR per bit for each of eight lookup ports, about 1,450
       cells and not 700. At 16 entries the buffer does not fit the centre region at 50% utilization.
     - serious
     - Estimate derived again, about 63,000 cells at 16 entries. The centre column is as wide as a bank
       row and the engines moved to the side columns.
     - Cell count per unit from the first synthesis, run S1. Placement density, run P2.
   * - DR-8
     - A band can post 16 entries. With 12 entries, or a buffer that is not empty, posting waits past 16
       cycles.
     - minor
     - The bound holds without contention, as required. The interlock waits on the engines, not on a
       timer. The block rate must hold at 12, 16 and 24 entries. The engines form an elastic pipeline,
       so a refused post stops only the post stage and the stages behind it keep filling.
     - Sustained and write-back stress runs at 12 entries, the default, and built at 16 and 24. Under
       the global hold the stress run missed the block rate at 12 entries in run B1. With the elastic
       pipeline it takes 2,014 cycles a block at 12 entries in steady state in run B5. Posting bound
       assertion.
   * - DR-9
     - Picking up to eight free entries out of 24 in one cycle costs about 1,050 ps at the slow corner
       before OCV.
     - minor
     - Candidates are registers, computed a cycle ahead. After a post they move on along a list of
       sixteen prepared in the post cycle.
     - Placed and routed timing at the slow corner. Run P3 at 12 entries meets setup at the slow
       corner before the clock tree, minimum period 920.9 ps. Run R12 routed the design at 12 entries
       and met setup at the slow corner, +100.4 ps in ``func``. The release runs R13, R14, R15, R17
       and R19 signed the same layout off again.
   * - DR-10
     - The SRAM inputs' 50 ps hold check, derated by 10%, misses by 14 to 21 ps at the fast corner on all
       592 inputs.
     - minor
     - About 1,200 hold buffers are counted in the sizing and placed in the pair channels.
     - Run R12 met hold at the fast corner on the routed layout at 12 entries, +5.4 ps in both modes,
       with one delay cell on a bank input. The release runs R13, R14, R15, R17 and R19 signed the same
       layout off again.
   * - DR-11
     - A synchronous reset clears ``line_in_ready`` and ``line_out_valid`` only at a later edge, so a tile
       can cross after ``rst_dec_n`` falls.
     - minor
     - The output of ``reset_sync`` asserts at once and gates both signals and the bridge's ready level
       directly.
     - ``+test=rst_dec`` and ``+test=rst_cfg`` check that no transfer completes during a reset.
   * - SR-1
     - The ban of DR-2 deadlocks. A decoded slot still has entries, the other slot is full, and the line
       brings the next block's first group, which can go only into the decoded slot after it drains. The
       drain needs write-backs, which the ban stops. In a milder case the source pauses after six tiles
       of a group and the decoded block cannot leave.
     - serious
     - No ban. ``line_in_ready`` is low while a full group waits. A waiting group that can be written
       stops new write-back reads, so the reserved writes clear. A slot drains only when no write-back of
       it is pending or in flight.
     - ``+test=stalls`` seeds 1 and 2 with pauses inside a group, ``+test=wbstress``. Slot drain and fill
       assertion, fill-register overwrite assertion.
   * - SR-2
     - A merged chunk that waits in the merge registers during a stall blocks the write-back that would
       clear the stall, or is overwritten by it.
     - serious
     - When the engines refuse a decode chunk, decode chunks in every stage from the bank read to the
       merge registers are dropped and read again. A refused post alone drops nothing. Chunks wait only
       in the engine input registers, and the read and merge registers load with every read.
     - Merge timing assertion. ``+test=wbstress``, ``+test=stalls`` seeds 1 and 2, sustained run at 12
       entries, the default.
   * - SR-3
     - A write-back read granted with five fill registers full reserves a write that blocks the full
       group, and the next line tile overwrites a fill register.
     - serious
     - As SR-1. ``line_in_ready`` is low while a full group waits, so no fill register is overwritten.
     - Fill-register overwrite assertion. ``+test=wbstress`` at full line rate.
   * - R3-1
     - A write-back reads its bank in cycle w and writes it in w + 3, so one bank serves one write-back
       every four cycles, and the next sweep starts only when the buffer has taken every post. A block
       whose sweeps 0, 1 and 2 each correct 128 tiles of a single bank (384 write-backs, 128 a bank)
       makes each of these sweeps last at least 4 x (128 - 12) = 464 cycles.
     - serious
     - No fix within the required banks and buffer sizes. With a read and a write per write-back and at
       most 24 entries, a sweep with W write-backs in one bank lasts at least 2 x (W - 24) cycles
       whatever the schedule. The limit is stated under *Bank budget* in the specification.
     - ``+test=onebank,bankburst``: bit-exact, bankburst reports 2,545 cycles a block in steady state
       (run B5). ``make pattern-rates`` holds both patterns to their stated rates at 12, 16 and 24
       entries, the one-bank pattern at 24 entries to its derived bound and the derivation's premises
       (run B6).
   * - R3-2
     - With 15 interlock cycles a sweep, a bank cannot be busy in every cycle of a block, so 384
       write-backs in one bank cannot all be served.
     - minor
     - The per-bank figure is restated as at most 372, with the reason.
     - *Bank budget* in the specification.
   * - R3-3
     - A sink that takes a tile every other cycle still holds three tiles when an early drain read lands,
       so every group is dropped and read again. The extra reads take bank cycles from write-back, and
       the write-back stress run misses 2,048.
     - serious
     - Once the sink has refused any tile since the last group landed, the drain asks only when two
       tiles or fewer wait. Three spare output entries carry the sink across a group read that waits on
       reserved writes or fill.
     - ``+test=workload,wbstress +sink=half``: 2,087 before the fix, 2,048 after; drain group drops at
       that sink from 1,023 of 1,024 to none (run B3).
   * - R3-4
     - The staged count behind an urgent cycle is taken from registers, so a bank whose write-back is
       cancelled late can leave one bank to read alone, which costs decode two cycles for one
       write-back.
     - minor
     - No change. The count stays off the grant path, as the specification states, and the cost is in
       the measured rates.
     - ``+test=wbstress`` rate at 12, 16 and 24 entries.
   * - R3-5
     - When a band's first post cycle has fewer than eight candidates, the moved list has a gap, and the
       next post cycle, of the same band or the next one, can be refused while the buffer has room.
       Each such refusal makes the next cycle urgent.
     - minor
     - No change in the RTL. The refused cycle recounts and the posts go in the cycle after it. The
       text now says that the next post cycle of any band can be refused.
     - Posting assertion (16 cycles), ``+test=parity`` with the posting case, wbstress rate.
   * - R3-6
     - A cycle in which no port posts could keep the old candidates or recount, with different outcomes.
     - minor
     - A cycle without a granted post of at least one entry recounts, as the RTL does. The
       specification says so.
     - ``+test=stalls`` seeds 1 and 2, wbstress.
   * - R4-1
     - The specification sets the drain's refusal flag on any refusal since the last landing, the R3-3
       row on a refusal of the current group. Built to the second wording, the refusals of the
       previous group's last tiles do not count, and at a half-rate sink every group is read twice
       again.
     - minor
     - The R3-3 row now has the specification's wording, which the RTL follows. The specification also
       says that a refusal in a landing cycle counts for the new group.
     - ``+test=workload,wbstress +sink=half`` at 2,048 cycles a block.
   * - R4-2
     - A sink that refuses one tile and then takes every cycle sees two idle output cycles at the next
       group boundary, which the specification and the interface ruled out.
     - minor
     - Text corrected in both. The block rate is not at risk.
     - ``+test=stalls`` seeds 1 and 2, bit-exact.
   * - R4-3
     - Three write-back reads in a row and a fill group make a drain read wait four cycles, not three.
     - minor
     - Text corrected, and the rule that a drain request stops new write-back reads from its first
       cycle is stated. The spares cover the wait at a half-rate sink.
     - ``+test=workload,wbstress +sink=half``.
   * - R4-4
     - Between the fall of ``rst_dec_n`` and the first ``clk_dec`` edge, ``line_out_valid`` is low while
       ``line_out_last`` still shows the offered tile.
     - minor
     - The window is stated in the interface. The RTL is frozen and the bench samples at clock edges.
     - ``+test=rst_dec``.
