.. ----------------------------------------------------------------------------
.. flow-r7.rst : aclk tree at the clk_h mean, and the hold ECO of flow-r8
.. ----------------------------------------------------------------------------

=====================================================
flow-r7 and flow-r8: balanced aclk tree and hold ECO
=====================================================

1 Clock trees
=============

flow-r7 (commit c797dfd) rebuilt the trees on the placed database of flow-r5
with two changes: the aclk tree is built to the clk_h target, and a clk_f
crossing register may be delayed up to 55 ps after its domain's mean. The
aclk root took 12 BUFx4 buffers. The clock report on the final database,
extracted, at the slow corner:

.. code-block:: text

   clk_f  registers  2552  mean  351.6  min  339.0  max  403.0  spread  63.9 ps
   clk_h  registers  2890  mean  425.3  min  405.7  max  439.9  spread  34.2 ps
   clk_h  macros        7  mean  432.6  min  415.7  max  454.5  spread with registers  48.9 ps
   clk_q  registers   474  mean  412.6  min  384.2  max  418.8  spread  34.6 ps
   aclk   registers   316  mean  440.1  min  436.4  max  444.5  spread   8.1 ps
   clk_f/clk_h crossing pairs   581  worst skew  72.5 ps  (u_output_stage.dout[20]$_SDFF_PP0_ -> u_output_stage.capture_stage[0][52]$_DFF_P_)
   clk_f/clk_q crossing pairs    18  worst skew  30.8 ps  (u_clock_reset.u_rst_f.u_stage2 -> u_correction_path.active_bank$_SDFFE_PP0P_)
   clk_h/clk_q crossing pairs   771  worst skew  45.1 ps  (u_correction_path.u_envelope.index[7]$_DFF_P_ -> u_correction_path.g_engine[0].u_engine.u_bank_1.u_macro)
   CLOCK REPORT PASS at the slow corner

The fast corner passed as well (clk_f 204.9, clk_h 248.6, clk_q 240.0 ps
mean, worst crossing 42.3 ps).

=====================  ===============  ===============  ==============
Figure                 flow-r5          flow-r7          Limit
=====================  ===============  ===============  ==============
aclk mean insertion    163.0 ps         440.1 ps         none
Shift hold buffers     416 (too few)    323              none
Worst f/h crossing     81.1 ps          72.5 ps          80 ps
clk_f spread           48.9 ps          63.9 ps          80 ps
Shift hold, SS         -253.1 ps        +10.0 ps         0
Placed cells           59,160           59,201           100,000
=====================  ===============  ===============  ==============

2 Sign-off of flow-r7
=====================

The whole run passed every group but one item of slack: a single hold
endpoint at the fast corner, in both modes.

.. code-block:: text

   fail hold/func/FF: -0.000475 ns (at least 0), u_correction_path.write_data[14]$_DFF_P_/QN to u_correction_path.g_engine[0].u_engine.u_bank_1.u_macro/wd_in[14]; 1 of 12978 endpoints miss

Setup slack was +62.5 ps at the slow corner in func, the workload drew
48.4 mW (RAMs 24.9 mW), and the static drop was 1.01% (7.1 mV) with the
grid fed at its M7 pins.

3 Hold ECO (flow-r8)
====================

The new ECO stage reads the routed database of flow-r7 with the SPEF of a
separate extraction session, since extraction drops the router's patches
from the database that it runs on. It found the same endpoint at -0.5 ps,
repaired hold at a margin of 5 ps on 21 endpoints, destroyed the wires of
the 99 nets of new and moved cells and routed them again.

4 Sign-off of flow-r8
=====================

The whole sign-off run on flow-r8 passed (the lines below are from
runs/signoff-r8.txt):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 109 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 662 s
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============
Slack (ps)             SS              TT              FF
=====================  ==============  ==============  ==============
Setup, func            +62.5           +175.9          +239.5
Hold, func             +28.9           +14.8           +5.0
Setup, shift           +891.2          +895.4          +897.7
Hold, shift            +9.9            +6.5            +1.2
=====================  ==============  ==============  ==============

The clock report is unchanged by the ECO within 0.2 ps. The own checks
(clock report, its tight-target case, SLVT share and its swapped case, scan
flush and its broken chains, floorplan check and its misplaced case, and
the four-state check with and without reset) all passed on flow-r8 as
expected. The hold margin left at the fast corner is thin, and the top
level should allow for it.

5 Clean rebuild (release-r1)
============================

``make signoff NUM_CORES=8`` on a fresh clone of commit 6e82453 rebuilt the
block from synthesis in one build folder. Every stage database from the
floorplan to the ECO, the final database and the final netlist had the same
checksums as those of flow-r3, flow-r5, flow-r7 and flow-r8, so the staged
runs above are what the committed flow makes. The GDS differs only in its
header. All 13 targets passed:

.. code-block:: text

   CHECK PASS flow-route (3906 s)
   CHECK PASS views (88 s)
   CHECK PASS signoff-run (766 s)
   CHECK PASS clock-report (100 s)
   CHECK PASS scan-flush (84 s)
   13 passed, 0 failed
   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no lock beside that checkout and was not applicable
there; the record check compared the run with runs/signoff.csv and passed.
