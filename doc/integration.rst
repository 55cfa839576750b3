.. ----------------------------------------------------------------------------
.. integration.rst : notes for integrating dpd in the transmit chain
.. ----------------------------------------------------------------------------

====================================
DPD actuator ``dpd``: integration
====================================

1 Placement in the chain
========================

One ``dpd`` sits in each of the eight transmit chains, between crest-factor
reduction on its west edge and the DAC framer on its east edge. The register
interface is on the north edge and the clocks, resets and scan pins are on the
south edge. The die is 212.76 x 106.38 um (22,633 um2), twice as wide as tall
around a 207.36 x 103.68 um core, and its supplies are the M7 straps of its
own grid. Every figure in these notes comes from run flow-r10 (commit
439d332) and its sign-off run unless it names another.

2 Pins
======

The signal pins lie on the die edge as the table below gives, with their
positions along the edge from the south-west corner of the die
(``runs/pin_map.txt``, written by ``make pin-map``). Each bus is in bit order.

=======  ======================================  =====  =====================
Edge     Pins                                    Layer  Position (um)
=======  ======================================  =====  =====================
West     ``sync_in``, ``din[31:0]``              M4     y 42.88 to 45.95
North    ``s_axi_*`` (AXI4-Lite)                 M5     x 123.99 to 138.88
North    ``s_axi_bresp[0]``, ``s_axi_rresp[0]``  M5     x 73.88 and 73.98
         (tied low)
East     ``sync_out``, ``dout[31:0]``            M4     y 58.43 to 61.50
South    ``scan_out[7:0]``, ``scan_en``,         M5     x 88.38 to 89.92
         ``scan_in[7:0]``
South    ``clk_f``, ``aclk``, ``scan_clk``,      M5     x 107.87 to 108.35
         ``rst_n``, ``aresetn``, ``scan_mode``
=======  ======================================  =====  =====================

3 Clocks and resets
===================

The chip provides ``clk_f`` (1105.92 MHz), ``aclk`` (552.96 MHz, asynchronous
to ``clk_f``) and ``scan_clk`` (100 MHz, scan only). ``clk_h`` and ``clk_q``
are made inside the block. The clock trees of the block are built for an
insertion delay of 350 ps on ``clk_f`` and 420 ps on ``clk_h`` and ``clk_q``,
so that the neighbours' trees can be balanced to them. The ``aclk`` tree is
built to the ``clk_h`` mean, because both hang on ``scan_clk`` in shift.

The table below gives the mean insertion measured on the final database with
extracted parasitics. The RAMs hang on the ``clk_h`` tree, and their
insertion is an estimate, because their clock pins are timed on a
typical-only model.

================  ===========  ===========
Clock             Slow corner  Fast corner
================  ===========  ===========
``clk_f``         362.2 ps     210.5 ps
``clk_h``         430.7 ps     251.7 ps
``clk_h``, RAMs   436.4 ps     251.4 ps
``clk_q``         423.0 ps     245.7 ps
``aclk``          441.4 ps     259.8 ps
================  ===========  ===========

``rst_n`` and ``aresetn`` are active low and asynchronous. Each must be held
for at least 32 ``clk_f`` cycles (16 ``aclk`` cycles) with its clock running.
Assertion reaches the synchronizers at once, and release is retimed by two
stages on each clock.

4 Chain alignment
=================

The latency from ``din`` to ``dout`` is 82 ``clk_f`` cycles in every chain,
after every reset and every sync. ``sync_out`` is ``sync_in`` delayed by the
same 82 cycles and is never blanked, so the framers of all eight chains see
their sync strobes aligned when the CFR blocks send them aligned. The first
sync after ``rst_n`` sets the phase of the divider. ``dout`` is zero from
``rst_n`` until 118 cycles after that sync, and again from 10 to 117 cycles
after any later sync that changes the phase. A sync that keeps the phase
changes nothing at the outputs except through the register values it applies.

5 Constraints
=============

The block is signed off in two modes, with 5% on-chip variation derates on
cells and wires and 10% on the RAMs' cell delays. In func, ``scan_mode``,
``scan_en`` and ``scan_clk`` are held at 0. In shift, ``scan_mode`` and
``scan_en`` are held at 1 and ``clk_f`` and ``aclk`` at 0, and every register
runs on ``scan_clk`` (10 ns). The budgets below are counted from the mean
clock arrival at the registers, as the specification states them.

=========================  =====  =========  ===================  ==================
Ports                      Mode   Clock      Input (max / min)    Output (max / min)
=========================  =====  =========  ===================  ==================
``din``, ``sync_in``       func   clk_f      320 ps / 40 ps
``dout``, ``sync_out``     func   clk_f                           450 ps / -20 ps
``s_axi_*``                func   aclk       810 ps / 0 ps        810 ps / 0 ps
every other port           shift  scan_clk   2.0 ns / 0 ns        2.0 ns / 0 ns
=========================  =====  =========  ===================  ==================

``rst_n`` and ``aresetn`` are bounded to one period of ``clk_f`` and
``aclk`` to their synchronizers in both modes, without a hold check. Paths
between ``aclk`` and the datapath clocks are bounded to one ``clk_f`` period
and have no hold check, since every such transfer passes a synchronizer or a
held handshake. The hand-off SDC of each mode holds the exact constraints
(section 9).

6 Scan
======

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold all 6,246
scan flops of releases 1.3 and 2.1 (run eco3-r3). Each flop inverts, so a
chain gives back its pattern inverted when its length is odd. A shift at
100 MHz takes as many ``scan_clk`` cycles as the longest chain has flops,
788 cycles or 7.88 us per load. The table below gives each chain.

=====  =======================  ======  ==================
Chain  Clock trees              Flops   Lockup latches
=====  =======================  ======  ==================
0      ``clk_f``, ``clk_q``     779     1
1      ``clk_h``                779     0
2      ``clk_f``                788     0
3      ``clk_q``, ``aclk``      783     1
4      ``clk_h``                779     0
5      ``clk_h``                779     0
6      ``clk_h``, ``clk_f``     778     1
7      ``clk_f``                781     0
=====  =======================  ======  ==================

``scan_mode`` must change only while ``clk_f``, ``aclk`` and ``scan_clk`` are
low, because the root multiplexers are not glitch-free.

7 Power, drop and margins
=========================

At the workload the block draws 48.6 mW at the typical corner: 13.2 mW on
``clk_f``, 8.8 mW on ``clk_h``, 1.1 mW on ``clk_q``, 0.5 mW on ``aclk`` and
24.9 mW in the RAMs, of which 6.1 mW are clock tree. The RAM figure is an
estimate. The worst static drop is 1.01% (7.1 mV) with the grid fed at its
M7 pins, and the block's share of a top's drop comes on top of that.

The thinnest margins of release 1.0 (flow-r10) are given below. A top's
flat timing can read hold inside a block a few ps worse than the block
alone, so these are the paths to watch. Release 1.1 raises hold at the fast
corner to +11.31 ps in both modes, at a write data pin of the delay line's
RAM, with no endpoint under +10 ps, and keeps setup at +100.4 ps (changes
for the top in release 1.1).

=======================================  ===========  ===========================
Margin                                   Value        Where
=======================================  ===========  ===========================
Hold, fast corner, both modes            +5.05 ps     write data of the capture-in
                                                      RAM (estimate)
Hold between registers, fast corner      +7.8 ps      ``clk_f`` scan input
Setup, slow corner                       +99.9 ps     ``dout[30]`` output budget
Hold at the outputs, fast corner         +29.8 ps     ``sync_out``
Crossing skew ``clk_f``/``clk_h``, slow  70.7 ps      of an 80 ps limit
=======================================  ===========  ===========================

8 Figures that rest on the RAM models
=====================================

The RAMs (six ``fakeram_256x64`` and one ``fakeregfile_64x64``) have one
timing view, at the typical corner, and abstract layouts only. Every figure
that depends on them is an estimate: the slack and skew at the RAM pins, the
RAMs' insertion, the RAM power (2.5 mW and 3 mW per RAM, 18.0 mW, added by
sign-off) and its share of the static drop, and the GDS, which holds no RAM
layout.

Both modes derate the RAMs' cell delays by 10%, early and late, in place of
their missing slow and fast views. That moves their clock-to-output delay of
218 ps by 22 ps either way. It does not cover the corners themselves: the
standard cells' delays move by +36% to +52% from the typical corner to the
slow one and by -22% to -29% to the fast one (``BUFx2``). Nor does it move
the RAMs' setup and hold times (50 ps), which are timing checks and not cell
delays, or their pin capacitances, power, leakage or layout. The margins
around the RAMs are given below, at the slow corner for setup and the fast
corner for hold.

===================================  ===========  ==============================
Path                                 Slack        Covers
===================================  ===========  ==============================
RAM read data to registers, setup    +405.6 ps    a read delay up to 2.9 times
                                                  the model's
Registers to RAM inputs, setup       +833.5 ps    any input setup time below
                                                  833 ps
Registers to RAM inputs, hold        +5.05 ps     an input hold time up to 5 ps
                                                  above the model's 50 ps
===================================  ===========  ==============================

Hold at the RAM inputs is the one figure that a RAM with real corner views
could change enough to fail, and it must be timed again before tape-out.

9 Views
=======

``make views`` writes the hand-off views of a final database into its
``views`` folder. Each Liberty model is written in a session of its own
corner, from the functional SDC without its driving cells, so the top level
adds its own drivers. The models include the block's clock insertion and the
SDC's on-chip variation derates, so the top should not derate their arcs
again.

=====================  =========================================================
File                   Contents
=====================  =========================================================
``dpd.gds``            layout, streamed with every standard cell (the RAMs are
                       the kit's abstracts, which have no layout)
``dpd.lef``            abstract of 212.76 x 106.38 um, with the signal pins on M4
                       at the west and east edges (``din``, ``sync_in``,
                       ``dout``, ``sync_out``) and on M5 at the north and
                       south edges (AXI, clocks, resets, scan), and the supply
                       pins on the M7 straps
``dpd_slow.lib``       timing model at the slow corner (SS, 0.63 V, 100 C)
``dpd_fast.lib``       timing model at the fast corner (FF, 0.77 V, 0 C)
``dpd_slow.spef``      extracted parasitics (the kit has one set of RC rules,
``dpd_fast.spef``      so both files hold the same extraction)
``dpd.v``              final netlist without fill, tap and decap cells
``dpd_func.sdc``       functional constraints as signed off, self-contained
``dpd_shift.sdc``      scan shift constraints as signed off, self-contained
=====================  =========================================================

The two SDC files are generated by ``scripts/write_handoff_sdc.tcl`` from
the constraints of each mode and from the clock arrivals that
``scripts/survey_handoff_reference.tcl`` lists on the hand-off netlist and
parasitics, one ``sta`` session a mode and corner. They source no file and
use no Tcl variable, and one file serves both corners.

The specification counts each port budget from the mean clock arrival at the
registers. Sign-off counts it from the register nearest that mean at the
corner being timed, and that is a different register at the slow and at the
fast corner. A hand-off budget names one ``-reference_pin`` for both
corners: the flip-flop clock pin whose arrival differs from sign-off's
register by the most nearly equal time at both corners, early and late
apart, or a pin of the clock network above the flip-flops where no flip-flop
comes within 0.25 ps. Each budget's value is shifted by that time, the late
difference for ``-max`` and the early one for ``-min``, added to an input
delay and taken from an output delay. A comment above each group of budgets
names the registers, the pin and the shift. On flow-r10:

=========  ========  ===============================================  =====================================  ================  ========
Mode       Clock     Sign-off's register, slow / fast                 Hand-off reference pin                 Shift max / min   Residual
=========  ========  ===============================================  =====================================  ================  ========
func       clk_f     ``u_mix_up.middle[0][13]`` /                     ``u_mix_up.middle[1][64]``             +4.85 / +3.67 ps  0.05 ps
                     ``u_output_stage.total[0][13]``
func       aclk      ``u_axi_regs.address[15]`` /                     ``u_axi_regs.nco_freq[5]``             -2.84 / -2.29 ps  0.11 ps
                     ``u_axi_regs.u_handshake.src_response[25]``
shift      scan_clk  ``u_delay_line.unpacked[7]`` /                   ``clkbuf_leaf_44_clk_h_regs/A``        -3.27 / -2.90 ps  0.19 ps
                     ``u_input_stage.sample_stage[9][7]``             (a leaf buffer's input)
=========  ========  ===============================================  =====================================  ================  ========

Register names are given without their cell suffix and ``/CLK`` pin. In
shift no flip-flop of flow-r10 came within 0.46 ps at both corners: the
flip-flops sit on a few hundred leaf nets, and the slow-to-fast differences
of those nets leave a gap around that of sign-off's registers.

The drivers and loads of the sign-off timing are kept as the reference of the
budgets, and the top replaces them with the real neighbours. The budgets
hold for this layout only. Read without any helper, the hand-off SDCs give
sign-off's worst port slacks within 0.19 ps for every port group in both
modes at both corners (``make handoff-sdc-check``, limit 0.5 ps, flow-r10).

In shift mode ``scan_mode`` holds the root ICGs open through their SE pin.
OpenSTA passes no edge through the kit's ICG clock arc while SE is held at
1, because the arc's condition names SE. The mode must be timed with that
condition removed from the ICG cells, as sign-off does, or every ``clk_h``
and ``clk_q`` register is left untimed.

9.1 Timing models
-----------------

Each Liberty model is written by ``write_timing_model`` on the extracted
final database, with the functional constraints less the port drivers and
loads. The clock trees are inside the model. Every setup and hold constraint
and every clock-to-output arc counts from the block's clock port
(``clk_f`` or ``aclk``), and the clock tree path arcs give the earliest and
latest insertion to the registers of that clock for balancing the top's
tree.

``write_timing_model`` leaves the SDC's derates out of the arcs. The views
session therefore writes its delays as SDF, scales the early values by 0.95
and the late values by 1.05 (0.90 and 1.10 on the RAMs) and reads them back
in place of the derates. The setup constraints then hold the late data and
early clock delays, the hold constraints the early data and late clock
delays, and the clock-to-output arcs the late delays. The clock tree path
arcs of ``clk_f`` give 320.8 ps and 439.3 ps at the slow corner, which are
the flat early and late insertion with the derates (run flow-r10). The table below gives
what the top applies to the models.

=====================  =========================================================
Item                   At the top level
=====================  =========================================================
Derates                none on the block's arcs, which hold them already (a
                       top that derates globally sets 1.0, early and late, on
                       the ``dpd`` instance)
Clock latency          none for the block's tree, while the top's own tree up
                       to the block's clock pins is propagated as usual
Clock uncertainty      the specification's, as the arcs hold none
Drivers and loads      the real neighbours (the output arcs are tables of
                       load, and the input constraints are scalar)
Port budgets           with the models, a budget counts from the clock pin, so
                       the arrival of sign-off's register at the model's
                       corner (table below), late for a maximum and early for
                       a minimum, is added to the specification's input
                       budget and taken from its output budget
Hold at the outputs    timed flat, from the netlist and SPEF
=====================  =========================================================

The arrivals at sign-off's registers are given below in ps for run
flow-r10, with the derates. The hand-off reference pin's arrival plus its
shift gives each within 0.25 ps.

=========  =================  =================
Clock      Slow, early/late   Fast, early/late
=========  =================  =================
``clk_f``  336.08 / 388.35    196.18 / 224.90
``aclk``   413.53 / 469.26    244.08 / 275.65
=========  =================  =================

With these budgets and the sign-off drivers and loads at its ports, each
model gives the flat port slacks within 5 ps at its corner for setup at
every port and for hold at the inputs (``make liberty-check``). The largest
differences on flow-r10 are 4.9 ps (AXI input setup, slow corner) and
4.5 ps (AXI input hold, slow corner), close to the tolerance. They come from the slews at the ports, which
the scalar constraints do not follow because the models are written without
drivers, from the output tables, which take their load dependence from the
output cell alone, and in hold from conditional arcs that the model takes at
their fastest.

Hold at the outputs is not modelled. The model keeps one clock-to-output arc
per edge, taken from the late arrival, so it lacks the early derate and the
faster conditional arcs of the clock tree that flat hold uses. For
``s_axi_rvalid`` the late arrival even comes from another register, the
``aclk`` reset synchronizer that forces the output low. Read through the
models on flow-r10, ``dout`` hold is optimistic by up to 87 ps at the slow
corner and 47 ps at the fast corner, and the AXI outputs' hold by up to
154 ps and 101 ps.

10 Changes for the top in release 1.1
=====================================

Release 1.1 adds 899 hold buffers to release 1.0's final database and moves
no release 1.0 cell (run eco1-r6; ``make eco-views`` writes its views into
``build/eco1/views/``). What the top level sees changes as follows.

=====================  =========================================================
View                   Release 1.1 against release 1.0
=====================  =========================================================
LEF and pins           byte for byte the same abstract: outline, every pin's
                       layer, shape and place, and the supply pins
Liberty, slow          734 arcs in both; largest change 4.89 ps, the
                       clock-to-output arc of ``s_axi_rdata[30]``; setup
                       constraints at most 2.21 ps (``rst_n``), hold
                       constraints at most 0.98 ps (``din[16]``), the clock
                       tree path arcs at most 0.21 ps
Liberty, fast          734 arcs in both; largest change 2.36 ps
                       (``s_axi_rdata[30]``); setup constraints at most
                       1.57 ps, hold at most 0.46 ps, clock tree paths at most
                       0.12 ps
Hand-off SDC, func     same budgets against sign-off's registers, but other
                       reference pins: ``clk_f`` budgets count from
                       ``u_nco_up.phase_low[3]`` (shift -4.81 / -3.90 ps,
                       residual 0.14 ps), ``aclk`` budgets from
                       ``u_axi_regs.s_axi_rdata[19]`` (-2.84 / -2.29 ps,
                       0.11 ps)
Hand-off SDC, shift    one file for each corner, ``dpd_shift_slow.sdc`` and
                       ``dpd_shift_fast.sdc``, in place of ``dpd_shift.sdc``:
                       no pin of the layout came within 0.25 ps of sign-off's
                       register at both corners (best 0.68 ps), so each file
                       counts its budgets from sign-off's own register at its
                       corner (``u_capture.input_pair[57]`` at slow,
                       ``u_delay_line.unpacked[26]`` at fast), unshifted
Netlist, SPEF          899 more cells (``eco1_hold_buf*``, ``eco1_hold2_buf*``)
                       and their nets; every release 1.0 instance and net name
                       stands
Power                  48.68 mW at the workload, 0.13 mW more; static drop
                       1.01% as before
=====================  =========================================================

Register names are given without their cell suffix and ``/CLK`` pin. The
Liberty figures are the largest difference of any value in each arc's
tables, by ``scripts/compare_liberty.py`` on the two releases' models. The
top reads the shift SDC of the corner it times. Read without any helper, the
hand-off SDCs give sign-off's worst port slacks within 0.14 ps in func and
0.00 ps in shift at both corners (``make eco-handoff-sdc-check``, limit
0.5 ps, eco1-r6), and each model gives the flat port slacks within 4.87 ps
at its corner (``make eco-liberty-check``, tolerance 5 ps). Release 1.0's
hand-off SDCs come out byte for byte the same from the writer of release
1.1, which writes a mode's SDC for each corner only where it is asked to.

A top that has integrated release 1.0 takes release 1.1's netlist, SPEF,
Liberty and SDC files; its floorplan, pin assignment and clock tree
balancing need no change, since the block's insertion is within 0.3 ps of
release 1.0's at the registers and within 3.9 ps at the RAM clock pins
(clock report, eco1-r6 against flow-r10).

11 Changes for the top in release 1.2
=====================================

Release 1.2 adds ``STATUS.SATURATED`` as a logic ECO on release 1.1's final
database and moves no release 1.1 cell (run eco2-r2; ``make eco2-views``
writes its views into ``build/eco2/views/``). The register map changes in two
places, which the interface specification gives in its section 6.

==============  ============  ========================================  =====================================
Register        Offset        Release 1.1                               Release 1.2
==============  ============  ========================================  =====================================
``ID``          0x0000        0x44504401                                0x44504402
``STATUS``      0x0010        bits 0 to 7; bit 8 reads 0, writes are    bit 8 ``SATURATED`` (RO/W1C)
                              ignored
==============  ============  ========================================  =====================================

Software that polls ``STATUS`` clears ``SATURATED`` with a write of 1 to bit
8 and reads it at least 16 ``aclk`` cycles after the last output sample of
interest; a flag set within 14 ``aclk`` cycles before ``rst_n`` can be lost
(specification, section 8). What the top level sees changes as follows.

=====================  =========================================================
View                   Release 1.2 against release 1.1
=====================  =========================================================
LEF and pins           byte for byte release 1.1's abstract
Liberty                largest arc change 21.33 ps slow and 10.65 ps fast, the
                       clock-to-output arc of ``s_axi_rvalid``; setup
                       constraints at most 7.85 ps (``aresetn``)
Netlist, SPEF          420 more cells (``eco2_cell_*``, nine new flops,
                       ``eco2_hold*``), 33 fewer
Hand-off SDC           the same files as release 1.1 (func one file, shift
                       one a corner). The west input budgets are written
                       against another register's clock pin
                       (``u_mix_up.middle[1][64]``, 9.6 ps later than release
                       1.1's reference at SS), so the ``-max`` figure rises
                       from 315.19 to 324.83 ps and ``-min`` from 36.1 to
                       43.72 ps; at the port they are the same budgets. The
                       shift files change their reference register only.
                       The hand-off SDC check finds every port group within
                       0.13 ps of sign-off (limit 0.5 ps)
Liberty check          every judged port within 4.79 ps of flat timing
                       (limit 5 ps; 4.87 ps in release 1.1)
Power                  48.74 mW at the workload, 0.06 mW more
=====================  =========================================================

A top that has integrated release 1.1 takes release 1.2's netlist, SPEF,
Liberty and SDC files; its floorplan and pin assignment need no change.

12 Changes for the top in release 2.0
=====================================

Release 2.0 runs release 1.2 at a ``clk_f`` of 1228.8 MHz (specification,
section 9). The layout is release 1.2's, so the floorplan, pin assignment,
scan chains and power connections of a top that has integrated release 1.2
stay as they are. Its views were written by ``make grade-views`` in run
g1228-r1, and the same target now writes release 2.1's (section 13). What
the top level sees changes as follows.

=====================  =========================================================
View                   Release 2.0 against release 1.2
=====================  =========================================================
LEF and pins           release 1.2's abstract (outline, 205 pins, pin order,
                       obstructions), as ``make grade-lef-check`` compares
GDS, netlist, SPEF     release 1.2's
Liberty                no arc changes, since the layout and the derates are
                       the same; the models carry no clock period
Hand-off SDC           the same files and reference pins as release 1.2, with
                       ``clk_f`` at 813.802 ps, the setup uncertainties
                       24.5 / 48.9 / 97.7 ps of ``clk_f``, ``clk_h`` and
                       ``clk_q``, and every bound of one ``clk_f`` period at
                       813.802 ps. The check finds every port group within
                       0.13 ps of sign-off
Port budgets           unchanged in picoseconds, so the block keeps 339 ps of
                       the east side's 814 ps (427 of 904 in release 1.2)
Power                  54.08 mW at the workload (48.74 mW), RAMs 27.64 mW
                       (est.); static drop 1.13%
=====================  =========================================================

The framer that takes ``dout`` must meet its 450 ps output delay counted
from the same reference as before. At the slow corner ``dout[30]`` then
keeps +12.4 ps of setup, and output hold at the fast corner +29.65 ps. The
latency of 82 ``clk_f`` cycles and the capture records are unchanged, so
eight chains align as before. Software sees no change, and ``ID`` reads
``0x44504402`` in both releases.

13 Changes for the top in release 1.3 and release 2.1
=====================================================

Release 1.3 is a functional ECO on release 1.2's final database (run
eco3-r3). It adds 802 cells, nine of them flops, removes 264 cells that
drove nothing and moves no release 1.2 cell. Release 2.1 is release 1.3's
layout at a ``clk_f`` of 1228.8 MHz under the constraints of release 2.0
(specification, section 9, run g1228-r2). The pins, the LEF and the
outline, the latency of 82 ``clk_f`` cycles, the register map and ``ID``
(``0x44504402``) are those of releases 1.2 and 2.0. ``make eco3-views``
writes release 1.3's views into ``build/eco3/views/``, and ``make
grade-views`` writes release 2.1's into ``build/g1228/views/`` in place of
release 2.0's.

The top can see two changes at the ports:

* ``dout`` carries the results between two re-phase blanks that do not
  overlap (specification, section 4).
* ``STATUS.SWAP_PENDING`` ends after its swap in the scan capture state as
  well (``scan_mode`` at 1, ``scan_en`` at 0). In the functional mode it
  ends one ``clk_h`` cycle (two ``clk_f`` cycles) later than in release 1.2.

The nine new flops are stitched into chains 2, 3, 4 and 7 (section 6), so
scan patterns made for release 1.2 must be generated again. The views change
as the following table gives.

=====================  =========================================================
View                   Releases 1.3 and 2.1 against releases 1.2 and 2.0
=====================  =========================================================
LEF and pins           the same outline, pins and pin order, which sign-off's
                       frozen check holds (eco3-r3)
GDS, netlist, SPEF     795 cells of the logic round and 7 hold buffers more,
                       264 cells fewer
Hand-off SDC           the same files (func one file, shift one a corner).
                       The check finds every port group within 0.05 ps of
                       sign-off at both rates (``make eco3-handoff-sdc-check``
                       and ``make grade-handoff-sdc-check``, limit 0.5 ps)
Liberty check          every judged port within 4.79 ps of flat timing at
                       both rates (limit 5 ps), output hold not judged
Clock insertion        means at SS of 363.5 ps (``clk_f``), 432.7 ps
                       (``clk_h``), 425.9 ps (``clk_q``) and 442.3 ps
                       (``aclk``), within 2.2 ps of release 1.2's (clock
                       reports of eco3-r3 and eco2-r2)
Power                  48.85 mW at the workload in release 1.3 (48.74 mW,
                       eco3-r3) and 54.21 mW in release 2.1 (54.08 mW,
                       g1228-r2). The static drop stays 1.01% and 1.13%
=====================  =========================================================

The port timing that the top inherits is given below, setup at the slow
corner and hold at the fast corner. Output hold is +29.81 ps in release 1.3
(eco3-r3).

======================  ===========================  ===========================
Figure                  Release 1.3, 1105.92 MHz     Release 2.1, 1228.8 MHz
                        (eco3-r3)                    (g1228-r2)
======================  ===========================  ===========================
Output setup            +100.1 ps at ``dout[30]``    +12.2 ps at ``dout[30]``
Hold, both modes        +12.0 ps                     +12.0 ps
======================  ===========================  ===========================

A top that has integrated release 1.2 or 2.0 takes the netlist, SPEF,
Liberty and SDC files of release 1.3 or 2.1. Its floorplan, pin assignment
and clock tree balancing need no change.
