H1: hand-off views checked
==========================

Chip integration takes the block as GDS, LEF, the scan-inserted netlist, SS and FF Liberty models,
SPEF, SDC of both modes and a scan description. We checked each of them against the final layout
of ``make views NUM_CORES=8`` on commit e74dea7 (build folder ``build/flow``), with
``make handoff-checks`` and the steps that ``make views`` now adds, run from the working tree on
commit 097fc21. The bank clocking of 890a84a came after this layout, so its figures and reference
registers will change with the next one. Every timing session ran on the place-and-route tool with
four threads, one corner a session, on the flow's own extraction (``6_final.spef``).

Hand-off constraints
--------------------

The constraint files source the sign-off's SDC procedures, and ``at_mean_arrival`` gives each
clock's port delays a reference pin as the file is read: the register nearest the mean clock
arrival. The choice depends on the corner and on the timer:

.. list-table::
   :header-rows: 1

   * - session
     - ``clk_dec``
     - ``clk_cfg``
   * - SS, final database or netlist
     - ``u_flip_buffer.g_entry[5].mask_q[49]``
     - ``u_reg_bridge.request_low[1]``
   * - FF, final database or netlist
     - ``g_engine[2].u_bch_engine.root_flags[46]``
     - ``u_reset_cfg.rst``
   * - SS and FF in one session
     - ``u_line_drain.spare_data[70]``
     - ``u_reg_bridge.u_sync_ready.q``

The registers near the mean differ little in their mean arrival but much in their early and late
arrival (``spare_data[70]`` 240.8 to 282.1 ps at SS, ``mask_q[49]`` 243.2 to 279.8 ps), and the
timer credits the clock path that a reference register shares with the launching one. The choice
therefore moves port slack by up to 3.4 ps, and line-output hold by 15 ps with the two-corner
register. OpenSTA keeps a single reference pin for each port and clock, so a file with one
register for setup and another for hold is read differently by different timers, and we did not
use one.

``make handoff-sdc`` writes ``fec_slice_func.sdc`` and ``fec_slice_shift.sdc`` with the registers
of the FF session, where the port hold checks are tightest (4.7 ps on the line inputs against
125 ps or more of port setup slack at SS). Everything else is the constraint file as written. A
session of the final netlist, one corner's libraries, the SPEF and either file gives:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - signed-off SDC (ps)
     - hand-off SDC (ps)
   * - func
     - SS
     - worst setup
     - 52.099
     - 52.099
   * - func
     - FF
     - worst hold
     - 4.691
     - 4.691
   * - shift
     - SS
     - worst setup
     - 2,700.429
     - 2,700.429
   * - shift
     - FF
     - worst hold
     - 4.691
     - 4.691

``make check-handoff-sdc`` holds these, and setup and hold of every port group at FF, to 0.5 ps;
all agree to the thousandth. At SS the port groups are listed but not judged: there the signed-off
budgets count from the SS register, and the hand-off file moves port setup and hold there by -1.8
to +2.5 ps (worst SS hold 23.748 against 22.353 ps).

Timing models
-------------

``make check-models`` puts each corner's model in a top of its own (``fec_slice_wrapper``), drives
its inputs by ``BUFx2_ASAP7_75t_R``, loads its outputs with 5 fF, and gives its ports the func
budgets of the hand-off file, 376 and 423 ps on the line ports and 1.8 ns on the register port,
moved onto the clock ports by the reference register's arrival in the block's own session. The
block's own timing is the netlist with the SPEF and the hand-off SDC. We hold each group to 2 ps,
a quarter of the 8 ps hold uncertainty and well under the 4.7 ps worst hold, so that an error the
size of the hold margin cannot pass.

.. list-table::
   :header-rows: 1

   * - check
     - group
     - block, signed-off credit (ps)
     - block (ps)
     - model (ps)
     - model without the top's derates (ps)
   * - setup SS
     - line inputs
     - 125.248
     - 125.248
     - 125.282
     - 127.918
   * - setup SS
     - line outputs
     - 148.844
     - 139.590
     - 138.306
     - 166.542
   * - setup SS
     - register inputs
     - 1,815.971
     - 1,815.971
     - 1,815.716
     - 1,818.026
   * - setup SS
     - register outputs
     - 1,843.775
     - 1,828.441
     - 1,827.876
     - 1,844.694
   * - hold FF
     - line inputs
     - 4.691
     - 4.691
     - 5.021
     - 5.994
   * - hold FF
     - line outputs
     - 40.411
     - 36.031
     - 37.000
     - 47.659
   * - hold FF
     - register inputs
     - 7.566
     - 7.566
     - 7.729
     - 8.620
   * - hold FF
     - register outputs
     - 50.506
     - 46.794
     - 47.112
     - 53.381

The check compares the model with the block column and passes, the largest difference being
-1.28 ps on the line outputs at SS. Two findings explain the other columns:

- The models' delay arcs are nominal, while their checks carry the block's derates. Without the
  top's own 5% derates on the model instance its line outputs look 27 ps better than the block.
  With them, as for any cell, every group agrees within 1.3 ps. No option of the model writer puts
  the derates into the delay arcs, and a top that derates every cell would count them twice, so
  ``flow/backend/views.tcl`` is unchanged and the integration must derate the instance.
- The block's own output slack includes the credit for the clock path that the reference register
  shares with the launching register: 9.3 ps on the line outputs and 15.3 ps on the register
  outputs at SS, 4.4 and 3.7 ps in hold at FF. A top sees none of it, so the block's own port
  output slacks are that much optimistic, and the check times the block without that credit.

A model written with the driving cells left in the SDC was identical to the one without, so the
driving-cell arc is no hazard with this model writer. A model written in a scratch folder from a
copy of ``views.tcl`` that leaves the clocks ideal failed every group (line inputs at SS -211 ps,
line outputs +291 ps). The models are written in the func mode with ``scan_en`` at 0, so the scan
ports carry no shift timing, and neither the scan groups nor the resets were compared.

LEF
---

``make check-lef`` reads the abstract with the kit's technology LEF and passes:

::

  PASS outline: SIZE 189.648 BY 146.880, equal to the DEF, GDS and configuration outlines
  PASS layers: 15 layers used, all in the technology LEF
  PASS signal pins: 243 pins, 243 in the interface, each on its edge and layer
  PASS supply pins: 2 pins on M8 and M9
  PASS reserved tracks: M7 bands of the abstract by scripts/check_reserved_tracks.py

Each pin's edge comes from the port table of *fec_slice interface*, and its layer from
``PIN_LAYER_HORIZONTAL`` (M4, west and east) and ``PIN_LAYER_VERTICAL`` (M5, north and south).
Damaged copies failed: ``line_out_data[5]`` moved to M5 (``FAIL signal pins: ... line_out_data[5]
on ['M5'], not M4``), and SIZE 146.97 high (``FAIL outline``, with 75 north pins off the edge).

Scan description
----------------

``make scan-description`` writes ``build/flow/views/fec_slice_scan.txt``: a table of the chains and
one of every flop in shift order, traced from the final DEF through buffers and delay cells. It
checks the trace against the netlist, the stitch table ``scan_chains.txt``, the clock and scan
enable of every flop, and that every scan flop sits on one chain.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - length
     - inverting
   * - 0 to 2
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_dec``, rising
     - 477
     - yes
   * - 3 to 14
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_dec``, rising
     - 476
     - no
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_cfg``, rising
     - 81
     - yes

7,224 flops on 16 chains, no disagreement. Every flop drives its successor from QN, so a chain
inverts when its length is odd, and the file gives each flop's polarity to both ends. A netlist
copy with the delay cell after ``scan_in[5]`` moved to ``scan_in[6]`` failed (chain 5 ends at
nothing, chain 6 branches), and so did a stitch table with chain 4 at 475 flops and another first
flop for chain 9. No file is written when a check fails.

Not checked
-----------

- The hand-off SDC was compared with the signed-off constraints in the same kind of session only.
  OpenROAD on the final DEF and OpenSTA on the netlist choose other registers again, and gave 52.569
  ps setup at SS and 4.145 and 4.607 ps hold at FF with the signed-off files.
- The models hold no shift timing and no reset arcs.
- ``make views`` was not rerun with the new steps, since the layout was not to be written again. The
  steps ran on its results with the hand-off SDC in ``build/handoff/views``.

On the layout of R7
-------------------

``make handoff-sdc scan-description`` and ``make handoff-checks`` ran again on the layout of run R7
(commit 890a84a, banks clocked from the second tree level), from the working tree of commit 9a9ac82.
Every check passed. The reference registers of the FF session are now
``u_flip_buffer.g_entry[3].mask_q[2]`` for ``clk_dec`` and ``u_reg_bridge.u_sync_busy.q`` for
``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - signed-off SDC (ps)
     - hand-off SDC (ps)
   * - func, SS, worst setup
     - 69.675
     - 69.675
   * - func, FF, worst hold
     - 7.055
     - 7.055
   * - shift, SS, worst setup
     - 2,691.658
     - 2,691.658
   * - shift, FF, worst hold
     - 7.055
     - 7.055

.. list-table::
   :header-rows: 1

   * - check
     - group
     - block (ps)
     - model (ps)
   * - setup SS
     - line inputs
     - 115.778
     - 115.753
   * - setup SS
     - line outputs
     - 140.522
     - 138.749
   * - setup SS
     - register inputs
     - 1,830.870
     - 1,830.325
   * - setup SS
     - register outputs
     - 1,828.344
     - 1,827.849
   * - hold FF
     - line inputs
     - 12.098
     - 11.842
   * - hold FF
     - line outputs
     - 38.332
     - 39.319
   * - hold FF
     - register inputs
     - 7.055
     - 7.255
   * - hold FF
     - register outputs
     - 44.996
     - 45.237

The largest difference is -1.77 ps on the line outputs at SS, within the 2 ps tolerance. The LEF
check and the scan description passed with the same pins, chains and polarities as above (7,224
flops on 16 chains, no disagreement). ``signoff run --only faults`` on the R7 layout, with the
planted faults of the LEF check and the scan description added, passed 7 of 7.
