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
south edge. The block is twice as wide as tall (207.36 x 103.68 um core) and
its supplies are the M7 straps of its own grid.

2 Clocks and resets
===================

The chip provides ``clk_f`` (1105.92 MHz), ``aclk`` (552.96 MHz, asynchronous
to ``clk_f``) and ``scan_clk`` (100 MHz, shift only). ``clk_h`` and ``clk_q``
are made inside the block. The clock trees of the block are built for an
insertion delay of 350 ps on ``clk_f`` and 420 ps on ``clk_h`` and ``clk_q``,
so that the neighbours' trees can be balanced to them. The ``aclk`` tree is
built to the ``clk_h`` mean, because both hang on ``scan_clk`` in shift.

The table below gives the mean insertion measured on the final database with
extracted parasitics (run flow-r8).

=========  ===========  ===========
Clock      Slow corner  Fast corner
=========  ===========  ===========
``clk_f``  351.6 ps     204.9 ps
``clk_h``  425.3 ps     248.6 ps
``clk_q``  412.6 ps     240.0 ps
``aclk``   440.1 ps     259.1 ps
=========  ===========  ===========


``rst_n`` and ``aresetn`` are active low and asynchronous. Each must be held
for at least 32 ``clk_f`` cycles (16 ``aclk`` cycles) with its clock running.

3 Chain alignment
=================

The latency from ``din`` to ``dout`` is 82 ``clk_f`` cycles in every chain,
after every reset and every sync. ``sync_out`` is ``sync_in`` delayed by the
same 82 cycles and is never blanked, so the framers of all eight chains see
their sync strobes aligned when the CFR blocks send them aligned. The first
sync after ``rst_n`` sets the phase of the divider. ``dout`` is zero from
``rst_n`` until 118 cycles after that sync, and again from 10 to 117 cycles
after any later sync that changes the phase. A sync that keeps the phase
changes nothing at the outputs except through the register values it applies.

4 Port timing
=============

The budgets below are counted from the mean clock arrival at the port
registers, as the specification states them.

=========================  =========  ===================  ==================
Ports                      Clock      Input (max / min)    Output (max / min)
=========================  =========  ===================  ==================
``din``, ``sync_in``       clk_f      320 ps / 40 ps
``dout``, ``sync_out``     clk_f                           450 ps / -20 ps
``s_axi_*``                aclk       810 ps / 0 ps        810 ps / 0 ps
=========================  =========  ===================  ==================

5 Software sequence
===================

After ``rst_n``, the correction is off. To start it, software loads every
entry of every engine's shadow table (lower half, then upper half of each
word), writes ``NCO_FREQ`` and ``CONTROL.ENABLE``, writes ``COMMAND.SWAP`` and
waits for the next sync. STATUS.SWAP_PENDING clears once every engine reads the
new bank, and only then are table writes accepted again. Every later change of
the tables is a full load of the shadow bank and a swap. A capture is armed by
``COMMAND.CAPTURE`` and is read back once STATUS.CAPTURE_DONE is set.

6 Views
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
``dpd.lef``            abstract of 211.68 x 108 um, with the signal pins on M4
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

The two SDC files are generated from the constraints of each mode on the
routed final database by ``scripts/write_handoff_sdc.tcl``. They source no
file and use no Tcl variable. Each port budget names the register of its
clock that lies nearest the mean clock arrival at both corners as its
``-reference_pin``, so the budgets count from the mean arrival as the
specification states them, and they hold for this layout only. The drivers
and loads of the sign-off timing are kept as the reference of the budgets,
and the top replaces them with the real neighbours. Read without any helper,
the hand-off SDCs give sign-off's worst port slacks within 0.5 ps for every
port group, in both modes at both corners (``make handoff-sdc-check``).

In shift mode ``scan_mode`` holds the root ICGs open through their SE pin.
OpenSTA passes no edge through the kit's ICG clock arc while SE is held at
1, because the arc's condition names SE. The mode must be timed with that
condition removed from the ICG cells, as sign-off does, or every ``clk_h``
and ``clk_q`` register is left untimed.

6.1 Timing models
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
arcs of ``clk_f`` give 311.4 ps and 428.2 ps at the slow corner, which are
the flat early and late insertion with the derates. The table below gives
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
                       the reference register's late arrival is added to a
                       maximum input delay and its early arrival to a minimum
                       one, and taken from the output delays alike
Hold at the outputs    timed flat, from the netlist and SPEF
=====================  =========================================================

The arrivals at the reference registers of the hand-off SDCs are given below
in ps for run flow-r8, with the derates.

=========  =================  =================
Clock      Slow, early/late   Fast, early/late
=========  =================  =================
``clk_f``  325.95 / 377.00    190.90 / 219.08
``aclk``   412.42 / 467.76    243.14 / 274.76
=========  =================  =================

With these budgets and the sign-off drivers and loads at its ports, each
model gives the flat port slacks within 5 ps at its corner for setup at
every port and for hold at the inputs (``make liberty-check``). The largest
differences on flow-r8 are 4.5 ps (``dout`` setup, slow corner) and 3.0 ps
(AXI input hold, slow corner). They come from the slews at the ports, which
the scalar constraints do not follow because the models are written without
drivers, from the output tables, which take their load dependence from the
output cell alone, and in hold from conditional arcs that the model takes at
their fastest.

Hold at the outputs is not modelled. The model keeps one clock-to-output arc
per edge, taken from the late arrival, so it lacks the early derate and the
faster conditional arcs of the clock tree that flat hold uses. For
``s_axi_rvalid`` the late arrival even comes from another register, the
``aclk`` reset synchronizer that forces the output low. Read through the
models, ``dout`` hold is optimistic by up to 89 ps at the slow corner and
48 ps at the fast corner, and ``s_axi_rvalid`` hold by 262 ps and 163 ps.
