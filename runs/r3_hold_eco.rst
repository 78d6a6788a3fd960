R3: hold ECO and the overflow check
===================================

Run R2 failed sign-off on hold in the shift mode at the fast corner, by 1.8 ps on the scan input
of ``g_engine[6].u_bch_engine.term_linear[17]`` from ``scan_in[13]`` and by 1.3 ps on
``term_linear[9]`` from ``scan_in[14]``. The flow had read +2.5 ps as its worst hold on the same
layout. Its global route had also ended with one horizontal edge over the flip buffer a track over
its adjusted capacity, which the detailed route cleared.

Cause and fix
-------------

The flow repairs hold to 2 ps on its own extraction, and the sign-off extraction read the two scan
inputs 3.8 and 4.3 ps worse. We added a stage on the routed database: it extracts the wires, reads
the SPEF for each corner, and puts delay cells on every end under 8 ps at the fast corner, with no
cell moved or resized; the new cells are legalized with every other cell locked, their nets lose
their old wires, and the router routes them again before fill.

A hook after global routing now stops the flow on any congestion marker. It failed on R2's
settings, as it should. M2, the least used of the horizontal layers, kept 15% of its tracks in
reserve against 10% on M4 and M6. At 10% the global route of the same placement ends without
overflow.

Results
-------

RTL of 601c6dd with the flow of commit c270d12 and the ECO of 7fc6edb. The ECO's report
(``5_4_eco.rpt``):

::

  ROUTED       hold, fast  g_engine[6].u_bch_engine.term_linear[0]$_DFF_P_/SI      3.4 (MET)
  Delay cells added: 37, in front of:
    SDFHx1_ASAP7_75t_L/SI 28
    BUFx4_ASAP7_75t_R/A 1
    SDFHx1_ASAP7_75t_L/D 8
  AFTER THE ECO hold, fast  g_engine[5].u_bch_engine.first_tile[1]$_DFFE_PP_/SI  8.1 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - global-route overflow
     - 1 track
     - 0
   * - hold, shift, FF (sign-off)
     - -1.8 ps
     - +5.8 ps
   * - hold, func, FF (sign-off)
     - +2.8 ps
     - +5.8 ps
   * - setup, func, SS (sign-off)
     - +91.3 ps
     - +76.3 ps
   * - placed cells
     - 57,004
     - 57,043
   * - power
     - 73.7 mW
     - 73.7 mW
   * - static drop
     - 1.26%
     - 1.26%

The whole sign-off run of R3 passed every check but slack, whose only failure was the pending row
for the old hold miss, which no longer failed. The row is gone. The run was made with
``signoff run signoff/fec_slice.toml -D flow=build/flow_r3``.
