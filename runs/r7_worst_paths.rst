R7: worst paths by class
========================

Runs R4 to R6 gave the worst slack of each mode and corner but not the paths behind it. This record
groups every timed path of the final layout into classes by its start and end points and gives the
worst setup path of each class at SS and the worst hold path at FF, in both modes, with the stages
that take its time.

The figures are those of run R7: the layout of commit 890a84a, built by ``make signoff`` in a fresh
clone, with the parasitics of its sign-off run. The script first ran on the layout of R6 (commit
e74dea7, the same as R5), and that layout's figures are given beside R7's where they differ in kind.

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

Worst slack of each class in ps on the layout of R7, with the layout of R6 in parentheses. Setup is
at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - class
     - setup, ``func``
     - setup, ``shift``
     - hold, ``func``
     - hold, ``shift``
   * - bank read
     - +663.3 (+563.9)
     - +9,450.6
     - +121.3 (+119.5)
     - +121.3
   * - lookup and merge
     - +111.6 (+103.8)
     - +8,898.9
     - +32.9 (+34.4)
     - +32.9
   * - engine stages
     - **+74.0** (+58.7)
     - +8,861.3
     - +9.2 (+9.1)
     - +9.2
   * - posts
     - +107.8 (+90.5)
     - +8,895.1
     - +32.6 (+29.8)
     - +32.6
   * - write-back
     - +127.3 (+116.0)
     - +8,914.6
     - +14.1 (+14.2)
     - +14.1
   * - line ports
     - +122.3 (+124.9)
     - +6,285.6
     - +10.5 (**+4.2**)
     - +10.5
   * - register port
     - +1,833.4 (+1,815.7)
     - +6,453.4
     - **+6.8** (+6.7)
     - **+6.8**
   * - crossings
     - +642.5 (+648.3)
     - **+2,701.5**
     - untimed
     - untimed
   * - scan
     - +661.4 (+666.0)
     - +6,216.9
     - +8.2 (+7.4)
     - +8.2
   * - other
     - +109.5 (+94.0)
     - +8,896.8
     - +13.3 (+11.0)
     - +13.3

Every session's worst slack equals the command's figure of R7: ``setup_slack_func_SS_ns`` 0.073996,
``setup_slack_shift_SS_ns`` 2.701468, ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
0.006794. Hold is the same in both modes, because the scan links are timed in ``func`` as well and
the hold ends of the two modes are the same registers.

The decoder's setup margin is set by the engines, on both layouts. The worst path in ``func`` is the
S3 syndrome update of engine 2, from the chunk register through XNOR, full adder and XOR gates and
the AO22 and AO221 select into ``syndrome3``. It has 13 gates and 796 ps of data path over 24.4 um of
placement, with no net above 2 ps, so logic depth limits it, not distance and not the SRAM. The
launch clock also arrives 49.8 ps after the capture clock (26.9 ps after pessimism removal): both
gates hang on the same leaf, but the chunk gate's output passes two buffer levels and the syndrome
gate's one. Margin there comes from faster cells on the XOR chain (SLVT, with the SLVT share at 2.5%
of the 35% allowed) or from an equal buffer depth behind the two gates. The RTL is frozen, so a
shallower XOR tree is not open.

The next classes are posts (+107.8 ps, post arbitration into the flip buffer's candidate union),
other (+109.5 ps, from an entry's valid flag to the candidate union) and lookup and merge
(+111.6 ps), where the flip buffer's tile tag runs 82 um to the merge registers of bank 3, so
placement distance matters more than in the engines. The banks' earlier clock gave the bank read
class 99 ps more and cost write-back nothing, whose worst path ends at the schedule's address
registers.

In ``shift`` the crossings class is the worst, with the decoder reset's level into the ready
synchronizer against its 3,000 ps bound, and it has 2.7 ns to spare. At hold the register port is
the worst in both modes on R7, and the line ports were on R6. Each input has a 0 ps budget from the
mean clock arrival and reaches its first register through its input buffer, which repair made a
delay cell (``HB1xp67``). ``cfg_wdata[15]`` arrives 82.8 ps after the clock edge against 76.0 ps
required. Margin there comes from a longer delay cell on the input net or from a capture register's
clock nearer the mean.

Worst paths
-----------

Setup, ``func``, SS, engine stages (``build/paths/func_SS.rpt``)::

  engine stages: slack 74.0 ps (engines to engines)
    start    g_engine[2].u_bch_engine.chunk_data[56]$_DFF_P_/CLK
    end      g_engine[2].u_bch_engine.syndrome3[3]$_DFF_P_/D
    arrival  1067.0 ps, required 1140.9 ps, cells 13, start to end 24.4 um, wires 28.3 um
        94.8 ps  cell SDFHx1_ASAP7_75t_L CLK to QN, g_engine[2].u_bch_engine.chunk_data[56]$_DFF_P_
        84.9 ps  cell XNOR2x2_ASAP7_75t_R to Y, g_engine[2].u_bch_engine._3781_
        82.2 ps  cell XNOR2x2_ASAP7_75t_R to Y, g_engine[2].u_bch_engine._4326_
        73.5 ps  cell FAx1_ASAP7_75t_R to SN, g_engine[2].u_bch_engine._4315_

  270.9 ^ g_engine[2].u_bch_engine.chunk_data[56]$_DFF_P_/CLK (launch, two buffers behind its gate)
 1162.1 ^ g_engine[2].u_bch_engine.syndrome3[3]$_DFF_P_/CLK (capture, one buffer behind its gate)
   22.9   clock reconvergence pessimism

Setup, ``func``, SS, lookup and merge::

  lookup and merge: slack 111.6 ps (flip_buffer to merge)
    start    u_flip_buffer.g_entry[3].tile_q[5]$_DFF_P_/CLK
    end      g_merge[3].u_tile_merge.m_data[31]$_DFF_P_/D
    arrival  1028.5 ps, required 1140.1 ps, cells 12, start to end 81.8 um, wires 117.7 um
       128.6 ps  cell SDFHx1_ASAP7_75t_L CLK to QN, u_flip_buffer.g_entry[3].tile_q[5]$_DFF_P_
       108.0 ps  cell AO33x2_ASAP7_75t_R to Y, g_merge[3].u_tile_merge._1865_
        97.7 ps  cell INVx1_ASAP7_75t_R to Y, _6901_

Hold, both modes, FF, register port and line ports (``build/paths/func_FF.rpt``)::

  register port: slack 6.8 ps (cfg_in to register_clock)
    start    cfg_wdata[15]
    end      u_reg_bridge.req_wdata[15]$_DFF_P_/D
    arrival  82.8 ps, required 76.0 ps, cells 1, start to end 54.3 um, wires 54.3 um
        54.4 ps  input delay and clock reference at cfg_wdata[15]
        18.2 ps  cell HB1xp67_ASAP7_75t_R to Y, input43

  line ports: slack 10.5 ps (line_in to control)
    start    line_in_data[4]
    end      u_line_fill.g_fill[1].fill_tile[4]$_DFF_P_/D
    arrival  181.8 ps, required 171.4 ps, cells 2, start to end 96.7 um, wires 102.6 um
       137.2 ps  input delay and clock reference at line_in_data[4]
        16.5 ps  cell HB1xp67_ASAP7_75t_R to Y, input114

The SRAM's clock-to-output delay carries the 10% derate of its typical-only view, so the bank read
figures are estimates, as in R5.

Commands
--------

::

  make signoff NUM_CORES=8                     # in the clone of run R7
  signoff run signoff/fec_slice.toml --record  # there, the sign-off run of R7
  make paths PATHS_SIGNOFF=SIGNOFF_FOLDER_OF_R7  # on a copy of that layout

On the layout of R6 the timing checks ran alone (``signoff run signoff/fec_slice.toml --only
corners,parasitics,slack -j 4 --out build/signoff/paths``, 8 min 17 s). ``make paths`` runs the four
sessions one after another on four threads in about 12 minutes. Each session writes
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
- The bank read figures rest on the SRAM's typical-only view with its 10% derate, so they are
  estimates, as in R5.
