R7: banks clocked ahead of the registers
========================================

R5 and R6 signed off with 3,028 hold delay cells, 5.4% of the placed cells, and 46 ps of
``clk_dec`` skew. ``make hold-cells`` (``flow/backend/hold_cells.tcl``) follows each delay cell to the
first pin that it delays and counts it there, times the worst hold path into each delayed register
input to find its launch, and gives the clock arrival at every sink by branch: behind a clock gate,
on the free tree, a line port register, or a bank. It read the final DEF and the flow's extraction
of R6's layout (build of commit e74dea7), one corner a session.

Diagnosis
---------

At FF the delay cells sat at::

  bank input                                 1311
  scan input                                 1227
  data input                                  401
  other inputs (gates ahead of a register)     96

and the banks' clocks arrived at::

  bank 1                                     99.5 ps, no delay cell on its inputs
  banks 0, 2 to 7                   161.2 to 169.3 ps, 172 to 201 delay cells each
  registers (7,145)                 128.5 to 158.1 ps, mean 147.1 ps

The banks ask 50 ps of hold on every input, at every corner, after their clock. Each bank had a
buffer of its own fed from the input net of the nearest register leaf, and the tree is three to five
buffers deep there, so seven banks took their clock 14 to 22 ps after the register mean and needed
about 2.5 delay cells on each of their 74 inputs. Bank 1's nearest leaf hung on the second level
of the tree, and that bank, clocked 48 ps ahead of the registers, needed none. Its inputs still had
259 ps of setup slack at SS and its outputs 685 ps, against 135 to 178 ps and 563 to 595 ps at the
other banks, so the early clock cost the bank paths nothing.

Of the 401 data inputs with delay cells, 313 cells sat between registers behind clock gates
(249 ends, launch to capture skew 5.4 ps on average and 19.5 ps at most), 81 behind the line input
ports, whose 0 ps hold budget counts from the mean clock arrival, and 7 elsewhere. The scan inputs
are links between flops on different clock leaves that the leaf order of R5 did not remove.

The skew is the spread of the gated registers. At SS the registers behind the 170 clock gates took
their clock at 235.0 to 280.5 ps and those on the free tree at 243.0 to 272.9 ps. The gates
themselves hang at 54 to 234 ps, at every depth of the tree, and each gate drives one or two buffer
levels below it, so the builder's balance between gated branches is coarse. The worst setup path of
R6, in engine 7, lost 35 ps to it (record R7 worst paths). A fix there means balancing the gated
branches of the tree by hand, which is no clear step at the cause, and we left the tree as built.

About 1,440 delay cells of each run come from the repair after global routing, which pads ends that
meet hold by a narrow margin up to a fixed share of the area (*Tools*, section Hold repair after
global routing). That padding is a margin of the flow, not a fault of the tree or the placement, and
we kept it.

Fix
---

``flow/backend/cts_repair.tcl`` now feeds each bank's buffer from the net at
``BANK_CLOCK_TAP_LEVEL`` = 2 buffers below the clock port on the way to the nearest leaf, which is
where bank 1 was fed before::

  Bank u_bank_store.g_bank\[2\].u_sram.u_ram clocked by bank_clock_buffer_2 from clknet_leaf_1_clk_dec, level 2 of 5, beside leaf clkbuf_leaf_103_clk_dec 9.1 um away
  Bank u_bank_store.g_bank\[6\].u_sram.u_ram clocked by bank_clock_buffer_6 from clknet_2_1__f_clk_dec, level 2 of 5, beside leaf clkbuf_leaf_88_clk_dec 20.2 um away

The banks now take their clock at 99.2 to 123.9 ps at FF, 25 to 50 ps ahead of the register mean of
149.1 ps, and 41 delay cells remain on their inputs.

Results
-------

``make signoff NUM_CORES=8`` in a fresh clone of commit 890a84a gave the layout and the own checks;
the sign-off command then ran alone with ``--record`` on that layout (the first call had
``--release --record``, which the command refuses, as CI and releases compare with the record).

::

  PASS  slack        42 of 42 items passed, 326 s
  PASS  clocks       ... port_skew/func/SS/clk_dec 0.010019 ns (at most 0.04705)
  PASS  faults       5 of 5 items passed, 97 s
  SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
   * - hold delay cells (HB cells in the final netlist)
     - 3,028
     - 2,251
   * - on bank inputs, at scan inputs, at data inputs (hold-cell report)
     - 1,311, 1,227, 401
     - 41, 1,472, 658
   * - placed cells
     - 55,709
     - 55,274
   * - cell area
     - 8,327.3 um2
     - 8,304.5 um2
   * - utilization
     - 53.2%
     - 53.1%
   * - setup, ``func``, SS
     - +58.7 ps
     - +74.0 ps
   * - hold, both modes, FF
     - +4.2 ps
     - +6.8 ps
   * - ``clk_dec`` skew (sign-off)
     - 46 ps
     - 47.9 ps
   * - register arrival spread at SS (hold-cell report)
     - 45.5 ps
     - 49.5 ps
   * - power, sustained run
     - 73.5 mW
     - 73.4 mW
   * - static drop
     - 1.26%
     - 1.25%
   * - wire length
     - 493,934 um
     - 494,378 um

Every own check passed: scan shift through 16 chains, SLVT 2.5% (1,405 of 55,274), no ungated
enable group, port clocks, four-state, and the rate at 12, 16 and 24 entries.

The bank inputs no longer take the padding after global routing, and that share of the area went to
scan and data inputs, so their counts rose by 245 and 257. The bank buffers load the second-level
nets, and the register arrival rose by about 4 ps at SS, with 4 ps more spread. Setup gained 15.3 ps
and hold 2.6 ps. We did not trace the setup gain to one cause; the worst paths of R7 are in record
*R7: worst paths by class*.
