R27: sign-off runs with the port hold margin
============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on commit bbf0702, in a clone of it whose
release 1.1, ECO 1 and spares layouts had been built in the same build folder from the same
sources (one comment of flow/backend/eco_hold_repair.tcl differed, and the file was given the date
of the source that built the layout, so that make kept it); the grade's and ECO 2's layouts were
built by the run itself. It wrote the figures to runs/signoff.csv. It ended
``make signoff: FAIL``.

::

   SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fec_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS fec_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fec_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL port-clocks (spares): register inputs 117.4 to 120.0 ps at SS, +2.62 ps against
        release 1.1's, at most 2 ps
   SIGNOFF FAIL fec_slice_eco2: 29 passed; failed: goals (ir_drop_pct 1.2621, at most 1.2617)

What changed against R26
------------------------

- Hold ECO (commit bdf9b29). On the R26 layout sign-off read +2.8 ps of hold at FF on
  line_in_data[5] to its fill register, where the flow's ECO read +8.3 ps. Sign-off counts a port's
  budget from the register nearest the mean clock arrival, chosen on the extracted wires in a
  session of each corner: at FF u_flip_buffer.g_entry[6].mask_q[33], while the layout's
  constraints name u_flip_buffer.g_entry[7].mask_q[17], chosen after the tree. With sign-off's
  register put into the flow's session the path read +5.3 ps; the other 2.5 ps come from sign-off's
  timing of the clock gates, whose arcs it reads without their conditions. The ECO's repair now
  sees every port hold budget ECO_PORT_HOLD_MARGIN (6) ps tighter and puts the constraints back
  after it: 243 delay cells in place of 209 on release 1.1's layout.
- Spares (commit bbf0702). The clk_cfg spare flops' own clock gate hangs on a BUFx2 beside the
  design's gate, where it had hung on the design gate's clock net itself.
- The sign-off phase of make signoff runs with -k, so that every configuration gets its verdict.

Figures
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func SS (ps)
     - hold FF (ps)
     - clock skew (ps)
     - power (mW)
     - static drop
   * - release 1.1
     - +99.4
     - +6.5
     - 22.9
     - 76.96
     - 1.261%
   * - 1.25 GHz grade
     - +75.05
     - +6.6
     - 23.2
     - 86.78
     - 1.349%
   * - ECO 1
     - +99.4
     - +6.5
     - 23.2
     - 76.98
     - 1.261%
   * - spares
     - +99.5
     - +5.6
     - 29.3
     - 77.27
     - 1.262%
   * - ECO 2
     - +99.5
     - +5.6
     - 29.3
     - 77.27
     - 1.262% (goal at most 1.2617%, missed)

The worst hold paths at FF are now register paths (release 1.1: u_bank_schedule.sram_ce[1] to
u_line_drain.drain_data[452], +6.5 ps; spares: u_bank_store.g_stage_s[3].addr[3] to
g_stage_r[3].addr[3], +5.6 ps), which the flow's ECO had held at +8 ps or more. The drc check's
note still reads "the deck ran on 57 of the die's 285 windows" (version 1.6d); the own via
enclosure deck ran over the whole GDS in each configuration and passed.

The spares' port clock insertion
--------------------------------

``make port-clocks`` compares the mean clock insertion at each port group with release 1.1's. At
SS the clk_cfg register input registers of the spares' layout move as follows, the largest move of
all groups (the others at most +1.55 ps, the clk_cfg register outputs):

.. list-table::
   :header-rows: 1

   * - spares stage
     - register inputs at SS
     - where
   * - new gate's clock pin on the design gate's clock net (R26's code, trial build)
     - +3.70 ps
     - trial build of bdf9b29
   * - new gate behind a BUFx2 on that net (bbf0702)
     - +2.62 ps
     - this run
   * - new gate behind a BUFx2 fed from a clk_cfg leaf that clocks no port register (trial, not
       committed)
     - +2.52 ps
     - trial build on this run's ECO 1 layout

The third trial put no load on any net ahead of a port register, and the registers still came
out 2.5 ps later: traced from the port on the extracted wires at SS, the clk_cfg input net
(unchanged in the DEF) gained 0.21 fF and 0.73 ps behind the port's driving cell, the leaf buffer
ahead of the request gate 0.38 ps, the gate 0.65 ps and the gate's leaf buffer 0.42 ps, from
coupling to the wires of the dense spare cluster that sits on the clk_cfg tree (cluster 34, at
123, 134 um). That trial also made its spare flops arrive at 199 ps against the clk_cfg
registers' 128 to 129 ps, so it was not kept. The check stays failing; moving the register
clock's cluster off the clk_cfg tree is not tried.

ECO 2's static drop goal is the figure of the spares' layout that it was set from (1.2617%); the
spares' layout itself now reads 1.2621%, and ECO 2 the same. Not looked into in this run.
