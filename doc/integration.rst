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
``dpd.lef``            abstract: signal pins on M5, supply pins on M7
``dpd_slow.lib``       timing model at the slow corner (SS, 0.63 V, 100 C)
``dpd_fast.lib``       timing model at the fast corner
``dpd_slow.spef``      extracted parasitics (the kit has one set of RC rules,
``dpd_fast.spef``      so both files hold the same extraction)
``dpd.v``              final netlist without fill, tap and decap cells
``dpd.sdc``            functional constraints as signed off
=====================  =========================================================

The hand-off SDC sources the sign-off tool's SDC helpers, which place the
port budgets at the mean clock arrival of the port registers.
