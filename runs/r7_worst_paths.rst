R7: worst paths by class
========================

Runs R4 and R5 gave the worst slack of each mode and corner but not the paths behind it. This record
groups every timed path of the final layout into classes by its start and end points and gives the
worst setup path of each class at SS and the worst hold path at FF, in both modes, with the stages
that take its time.

The layout was built by ``make views NUM_CORES=8`` on commit e74dea7, whose RTL is the frozen RTL of
0fcbd87 and whose layout scripts are those of R5 and R6. The sign-off timing of that layout equals
R5's: setup +58.7 ps in ``func`` and +2,707.3 ps in ``shift``, hold +4.2 ps in both. The class
script was run from the working tree on top of commit 097fc21, with the constraints of e74dea7.
Commit 890a84a, which came in between, clocks the banks from another level of the tree, so the
layout it builds is not the one recorded here.

Method
------

``flow/backend/path_classes.tcl`` runs one session for each mode and corner and reads the design as
the sign-off command does: the final DEF, the kit libraries of the corner (with the command's own
copies of the sequential libraries, whose clock-gate checks carry no ``when`` condition), the SPEF
that the command extracted for that corner, and the mode's SDC with ``::clock_tree_built`` set and
the clocks propagated. The SPEF is read before and after the SDC, as the command reads it.

Each start point and end point gets a kind from its RTL instance name (the SRAM banks, the bank
store, the flip buffer, the ``tile_merge`` units, the engines, ``write_back``, the schedule's
registers that drive the SRAM pins, the rest of the schedule, the ``clk_cfg`` side and the other
control registers) or from its port. Scan inputs and test enables (``SI`` and ``SE`` pins) are a kind
of their own. One search from each kind of start point returns the worst path to every end point it
reaches, and the class of a path follows from its two kinds by the first row that holds:

.. list-table::
   :header-rows: 1

   * - class
     - start
     - end
   * - scan
     - ``scan_en``, ``scan_in``
     - any
   * - scan
     - any
     - scan input (``SI``), test enable (``SE``), ``scan_out``
   * - crossings
     - ``clk_cfg`` register (``u_reg_bridge``, ``u_reset_cfg``)
     - ``clk_dec`` register or SRAM
   * - crossings
     - ``clk_dec`` register or SRAM
     - ``clk_cfg`` register
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - any
   * - register port
     - any
     - ``cfg_ack``, ``cfg_rdata``, ``status_busy``, ``status_fail``
   * - register port
     - ``clk_cfg`` register
     - ``clk_cfg`` register
   * - line ports
     - ``line_in_valid``, ``line_in_data``, ``line_out_ready``
     - any
   * - line ports
     - any
     - ``line_in_ready``, ``line_out_valid``, ``line_out_data``, ``line_out_last``
   * - bank read
     - SRAM (``u_bank_store.g_bank[*].u_sram``)
     - any (the read registers R)
   * - lookup and merge
     - any
     - ``tile_merge`` (the merge registers M and their clock gate)
   * - engine stages
     - ``bch_engine``
     - ``bch_engine``
   * - posts
     - ``bch_engine``
     - ``flip_buffer``
   * - write-back
     - any
     - SRAM pins
   * - write-back
     - ``write_back``
     - the schedule's registers that drive the SRAM pins
   * - other
     - any
     - any

The SRAM outputs are captured in the read registers R, which feed the merge one cycle later (the
specification, section Bank store and read pipeline), so the bank read class ends at R. Paths from
``tile_merge`` through the transpose into the engine input registers, the schedule, sweep control,
fill and drain fall into other. Scan links have a class of their own, so that they do not land in
the functional class of the flops they join.

A session fails when the least slack over the classes is not the timer's worst slack, when that
worst slack differs from the figure for its mode and corner in the command's ``report.json`` by more
than 0.0015 ps, when a class matches no path, or when a class listed as untimed has a path. The only
untimed entry is crossings at hold, which ``set_false_path -hold`` removes in both modes.

Results
-------

Worst slack of each class in ps. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - class
     - setup, ``func``
     - setup, ``shift``
     - hold, ``func``
     - hold, ``shift``
   * - bank read
     - +563.9
     - +9,351.2
     - +119.5
     - +119.5
   * - lookup and merge
     - +103.8
     - +8,891.1
     - +34.4
     - +34.4
   * - engine stages
     - **+58.7**
     - +8,846.0
     - +9.1
     - +9.1
   * - posts
     - +90.5
     - +8,877.8
     - +29.8
     - +29.8
   * - write-back
     - +116.0
     - +8,903.3
     - +14.2
     - +14.2
   * - line ports
     - +124.9
     - +6,288.2
     - **+4.2**
     - **+4.2**
   * - register port
     - +1,815.7
     - +6,435.7
     - +6.7
     - +6.7
   * - crossings
     - +648.3
     - **+2,707.3**
     - untimed
     - untimed
   * - scan
     - +666.0
     - +6,214.8
     - +7.4
     - +7.4
   * - other
     - +94.0
     - +8,881.3
     - +11.0
     - +11.0

Every session's worst slack equals the command's figure: ``setup_slack_func_SS_ns`` 0.058741,
``setup_slack_shift_SS_ns`` 2.707294, ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
0.004232. Hold is the same in both modes: the clocks and the hold uncertainty are the same at FF,
the port budgets have the same 0 ps minimum, and the scan inputs are timed for hold in ``func`` as
well.

The decoder's setup margin is set by the engines. The worst path in ``func`` is the S3 syndrome
update of engine 7, from the chunk register through an inverter, an AO32, a full adder, eight XOR and
XNOR gates and the AO22 and AO221 select into ``syndrome3``. It has 13 gates and 800 ps of data path
over only 26.5 um of placement, with no net above 2.3 ps, so logic depth limits it, not distance and
not the SRAM. The launch clock also arrives 44.2 ps after the capture clock (35.2 ps after pessimism
removal). Both registers sit behind clock gates that the tree reaches at the same time, but the
chunk gate's output passes two buffer levels and the syndrome gate's one. Margin there comes from a
faster XOR chain (SLVT cells on its gates, with the SLVT share at 2.5% of the 35% allowed) or from
an equal buffer depth behind the two gates. A shallower XOR tree would need an RTL change, and the
RTL is frozen.

The next classes are posts (+90.5 ps, 22 cells of post arbitration in the flip buffer), other
(+94.0 ps, from a pending flag of ``write_back`` through the flip buffer's offer back to the clock
gate of the pending registers) and lookup and merge (+103.8 ps). There the R address of bank 6 runs
127 um to its merge registers, and a full adder of the tile compare takes 154 ps, so placement
distance matters more than in the engines.

In ``shift`` the crossings class is the worst, with the decoder reset's level into the ready
synchronizer against its 3,000 ps bound, and it has 2.7 ns to spare. At hold the line ports are the
worst in both modes. The input ``line_in_data[5]`` has its 0 ps budget from the mean clock arrival
(the reference pin at 134.7 ps) and reaches its fill register through one buffer in 38.1 ps, while
that register's clock arrives at 156.5 ps. Margin there comes from a delay cell on the input net or
from a fill register clock nearer the mean.

Worst paths
-----------

Setup, ``func``, SS, engine stages (``build/paths/func_SS.rpt``)::

  engine stages: slack 58.7 ps (engines to engines)
    start    g_engine[7].u_bch_engine.chunk_data[56]$_DFF_P_/CLK
    end      g_engine[7].u_bch_engine.syndrome3[3]$_DFF_P_/D
    arrival  1081.5 ps, required 1140.2 ps, cells 14, start to end 26.5 um, wires 34.6 um
       110.0 ps  cell SDFHx1_ASAP7_75t_L CLK to QN, g_engine[7].u_bch_engine.chunk_data[56]$_DFF_P_
        89.0 ps  cell FAx1_ASAP7_75t_R to SN, g_engine[7].u_bch_engine._3673_
        70.0 ps  cell XOR2x2_ASAP7_75t_R to Y, g_engine[7].u_bch_engine._3675_
        65.3 ps  cell XOR2x2_ASAP7_75t_R to Y, g_engine[7].u_bch_engine._3684_

Setup, ``func``, SS, lookup and merge::

  lookup and merge: slack 103.8 ps (bank_store to merge)
    start    u_bank_store.g_stage_r[6].addr[6]$_DFF_P_/CLK
    end      g_merge[6].u_tile_merge.m_data[37]$_DFF_P_/D
    arrival  1028.1 ps, required 1131.9 ps, cells 10, start to end 127.2 um, wires 167.8 um
       154.3 ps  cell FAx1_ASAP7_75t_R to SN, g_merge[6].u_tile_merge._2532_
       120.2 ps  cell SDFHx1_ASAP7_75t_L CLK to QN, u_bank_store.g_stage_r[6].addr[6]$_DFF_P_

Setup, ``func``, SS, bank read::

  bank read: slack 563.9 ps (banks to bank_store)
    start    u_bank_store.g_bank[2].u_sram.u_ram/clk
    end      u_bank_store.g_stage_r[2].data[40]$_DFF_P_/D
    arrival  567.0 ps, required 1130.8 ps, cells 1, start to end 91.9 um, wires 91.9 um
       239.8 ps  cell fakeram_256x64 clk to rd_out[40], u_bank_store.g_bank[2].u_sram.u_ram
        12.1 ps  net u_bank_store._0261_, 91.9 um

Hold, both modes, FF, line ports (``build/paths/func_FF.rpt``)::

  line ports: slack 4.2 ps (line_in to control)
    start    line_in_data[5]
    end      u_line_fill.g_fill[1].fill_tile[5]$_DFF_P_/D
    arrival  172.8 ps, required 168.6 ps, cells 1, start to end 78.3 um, wires 78.9 um
       134.7 ps  input delay and clock reference at line_in_data[5]
        24.0 ps  cell BUFx2_ASAP7_75t_R to Y, input125

Commands
--------

::

  make views NUM_CORES=8
  signoff run signoff/fec_slice.toml --only corners,parasitics,slack -j 4 --out build/signoff/paths
  make paths PATHS_SIGNOFF=build/signoff/paths

The sign-off run passed its three checks (parasitics, slack and corners) in 8 min 17 s. ``make
paths`` ran the four sessions one after another on four threads in 12 min 23 s. Each session writes
``build/paths/MODE_CORNER.rpt``, with the table, the stages, the worst start and end kinds of each
class and the full report of each class's worst path, and ``MODE_CORNER.tsv``. Without
``PATHS_SIGNOFF`` the target reads ``build/signoff/full``, the folder that ``make signoff`` writes.

The checks of the script were seen to fail on bad inputs:

- With a copy of the sign-off folder whose ``report.json`` gives ``setup_slack_func_SS_ns`` as
  0.061741, the ``func`` SS session stopped with ``worst setup slack 58.74112331151774 ps differs
  from sign-off's setup_slack_func_SS_ns of 61.741 ps``.
- With a copy of the script whose engine pattern matches no instance, the ``func`` SS session
  stopped with ``class engine stages matches no setup path in mode func``.

Both ran on two threads each, side by side, and exited with status 1.

Open
----

- The classes are taken from the RTL instance names of this netlist. A renamed unit moves its paths
  to other, and a class left empty stops the script.
- Pulse-width checks are not paths and are not classified (the sign-off run passed them), and
  unconstrained paths are left out, as in the sign-off slack check.
- The figures are those of the layout of e74dea7. The layout of 890a84a and later, with the banks
  clocked from another level of the tree, has not been through ``make paths``.
- The bank read figures rest on the SRAM's typical-only view with its 10% derate, so they are
  estimates, as in R5.
