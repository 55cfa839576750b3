.. ----------------------------------------------------------------------------
.. route-t1.rst : routing trial and first whole sign-off run
.. ----------------------------------------------------------------------------

==============================================
route-t1: routing trial and first sign-off run
==============================================

1 Run
=====

The trial took the netlist of the RTL before commit 7bea935 (the flow-r2
netlist, with the four-stage clk_f mixers) through the clock tree, routing,
fill and GDS with the stages of commit bff0137. It served to find what the
flow and sign-off do on a routed database before the current RTL reached
that point. Its RTL-dependent results (gatesim, rtl, power, ir) are void,
because the bench and the RTL are newer than the netlist.

Detailed routing on 5 threads took 24 minutes and five passes, and ended
clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10619.
   [INFO DRT-0199]   Number of violations = 1018.
   [INFO DRT-0199]   Number of violations = 463.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO] wrote /work/main/build/flow/final.gds with 127 cells, 0 errors

2 Clock trees after extraction
==============================

The clock report on the final database, with parasitics from extraction,
found the trees earlier than the placement estimate had built them. The same
database read at both parasitics gives the ratio that the tree stage now
builds to.

======================  ==================  =========  ==========
Figure (slow corner)    Placement estimate  Extracted  Target
======================  ==================  =========  ==========
clk_f mean insertion    370.2 ps            339.4 ps   350 +- 20
clk_h mean insertion    468.4 ps            432.6 ps   420 +- 20
clk_q mean insertion    468.2 ps            441.3 ps   420 +- 20
clk_f/clk_h crossing    96.3 ps             90.8 ps    80
clk_f/clk_q crossing    82.4 ps             83.7 ps    80
======================  ==================  =========  ==========

Three targets were missed at the slow corner (clk_q insertion by 1.3 ps, two
crossing pairs by 10.8 and 3.7 ps). The fast corner met every target. The
tree stage now builds to estimated means of 387, 464 and 447 ps and scales
its crossing goal by the same ratio.

3 Sign-off findings
===================

A whole sign-off run on the trial database passed routing, drc, lvs, grid,
macros, clocks, crossings, corners and parasitics, with clk_f setup slack of
+21.0 ps at the slow corner. It failed on these items:

.. code-block:: text

   fail hold/shift/SS: -0.25856 ns, u_axi_regs.rephase_ack$_SDFF_PP0_/QN to u_control.u_sync_rephase_ack.stage1$_SDFF_PP0_/D; 133 of 11750 endpoints miss
   fail output_hold/shift/SS: -0.10858 ns, u_axi_regs.s_axi_bresp[1]$_SDFFE_PP0P_/QN to s_axi_bresp[1]; 40 of 80 endpoints miss
   fail hold/func/FF: -0.003481 ns, u_capture.input_pair[42]$_DFF_P_/QN to u_capture.u_ram_in.u_macro/wd_in[42]
   fail slew/func/SS: 5617 pins over; worst u_nco_up.sine[0]$_DFF_P_/SE 282.5 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
   fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Causes and fixes, each in the flow or the configuration since:

- The func SDC holds scan_en at 0, so repair treated the enable as a
  constant and left one BUFx2 driving 6,228 SE pins. The repair stages now
  free scan_en and bound it at 2 ns, which gives it a buffer tree.
- In shift every tree hangs on scan_clk, and the aclk tree is about 250 ps
  shorter than the clk_h tree. Synchronizer inputs and AXI outputs that func
  treats as asynchronous or aclk-timed then miss hold. A new stage repairs
  hold with the shift SDC alone after the post-tree repair.
- scan_clk is under case analysis in func, which buffer_ports skips. It now
  gets its port buffer by hand like scan_en and scan_mode.
- The low response bits and the byte offset of the AXI addresses are
  constant or unread by design, and are listed in the configuration with
  their reasons.
- The 3.5 ps hold miss into a RAM at the fast corner is left to the hold
  margin of the next run and to the ECO stage.
