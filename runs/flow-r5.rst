.. ----------------------------------------------------------------------------
.. flow-r5.rst : first routed run of the current RTL and its sign-off
.. ----------------------------------------------------------------------------

==========================================================
flow-r5 and flow-r6: first routed runs of the current RTL
==========================================================

1 Runs
======

Both runs start from the synthesized and globally placed database of
flow-r3 (RTL of commit 7bea935), whose inputs are unchanged since.

=======  =========  ====================================================  ==============================
Run      Commit     Change                                                Outcome
=======  =========  ====================================================  ==============================
flow-r4  bff0137    clock tree built to the extraction ratio              stopped in global routing: its
                                                                          script was edited while it ran
flow-r5  cad3d3a    scan_en buffered, scan_clk port buffer, shift repair  routed clean, GDS, sign-off run
flow-r6  cad3d3a    shift repair with scan_mode freed                     2,148 hold buffers, superseded
=======  =========  ====================================================  ==============================

flow-r5 routed in 26 minutes on 6 threads, from 10,050 router violations
after the first pass to none after the fifth. The GDS holds 119 cells.

2 Sign-off of flow-r5
=====================

The whole run (``signoff run signoff/dpd.toml -D flow=build/flow-r5``)
passed every layout group: routing, drc, lvs, antenna, grid, macros,
placement, clocks, corners, parasitics and electrical. gatesim passed every
bench run on the final netlist from three random starts and from all ones,
and equiv proved the final netlist equal to the synthesized one.

======================  ==============  ==================================
Figure                  Value           Limit
======================  ==============  ==================================
Setup slack, func SS    +62.6 ps        0
Hold slack, func FF     +0.7 ps         0
Hold slack, shift SS    -253.1 ps       0 (131 endpoints)
Power, workload         48.3 mW         none (macros 24.9 mW)
Static IR drop          1.01% (7.1 mV)  2%
DRC violations          0               0
Placed cells            59,160          100,000
======================  ==============  ==================================

Two checks failed:

.. code-block:: text

   fail hold/shift/SS: -0.25306 ns (at least 0), u_axi_regs.rephase_ack$_SDFF_PP0_/QN to u_control.u_sync_rephase_ack.stage1$_SDFF_PP0_/D; 131 of 12986 endpoints miss
   fail output_hold/shift/FF: -0.011292 ns (at least 0), u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/QN to s_axi_rdata[18]; 36 of 80 endpoints miss
   fail registers: 1148 of 6097 registers' next states differ from the RTL

The shift repair stage had found only 76 endpoints. OpenSTA passes no edge
through an ICG whose SE is held at 1, and scan_mode holds the root ICGs
open in shift, so that stage timed no clk_h or clk_q register. Sign-off
times them. With scan_mode freed in that stage (flow-r6), repair found 207
endpoints and took 2,148 hold buffers, nearly all on paths from aclk
registers into the clk_h synchronizers and held data, because in shift the
aclk tree (163 ps) launches 260 ps ahead of the clk_h tree (425 ps). The
tree stage now builds aclk to the clk_h mean instead (run flow-r7).

The rtl check paired registers by name, and synthesis flattens unpacked
register arrays under other bit names (``carry_row[1][1]`` becomes
``carry_row[0][33]``) and merges ``wready`` with ``awready``. With those
registers listed as moved, ``signoff --only rtl`` on flow-r5 passed, with
131 of 19,561 compare points resting on 20,000 random cycles.

3 Clock trees of flow-r5
========================

The clock report on the final database, with extracted parasitics:

.. code-block:: text

   clk_f  registers  2552  mean  350.9  min  339.3  max  388.2  spread  48.9 ps
   clk_h  registers  2890  mean  425.2  min  405.0  max  438.9  spread  33.9 ps
   clk_q  registers   474  mean  412.5  min  384.2  max  419.0  spread  34.8 ps
   clk_f/clk_h crossing pairs   581  worst skew  81.1 ps  (u_clock_reset.u_rst_f.u_stage2 -> u_control.tbl_data[39]$_SDFFE_PP0P_)
   CHECK MISS: clk_f/clk_h crossing skew 81.1 ps over 80 ps

Every insertion target was met at the slow corner, and the fast corner met
every target. The one miss is the datapath reset synchronizer, which the
tree stage did not delay because one more buffer would have put it 46 ps
after the clk_f mean against a window of 45 ps. The window is 55 ps from
flow-r7 on.
