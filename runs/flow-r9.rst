.. ----------------------------------------------------------------------------
.. flow-r9.rst : 2:1 die, balanced scan chains, hold ECO in both modes
.. ----------------------------------------------------------------------------

===================================================================
flow-r9 and flow-r10: 2:1 die, balanced chains, both-mode hold ECO
===================================================================

1 Changes
=========

flow-r9 (commit 3c58da8, RTL 7bea935) was built from the synthesized
netlist of flow-r8 with three changes to the flow. flow-r10 (commit 439d332)
took the routed database of flow-r9 and ran the ECO stages again with one
more change. flow-r10 is the closure run.

* The die is 2:1 like the core. The south margin stays at 2.16 um, the north
  margin is 0.54 um and the side margins are 2.70 um, so the die is
  212.76 x 106.38 um (22,633 um2, against the goal of 22,900 um2). flow-r8's
  die was 211.68 x 108.00 um (1.96:1).
* The scan chains are balanced. The clock domains are laid end to end and cut
  into eight chains of 778 or 779 flops, and a DLLx1 lockup latch on the
  launching tree joins the two parts of the three chains that change tree.
  flow-r8's chains followed the domains (314 to 964 flops).
* The hold ECO runs in both modes, as a func round and a shift round, each
  on parasitics extracted in a session of its own and with the SDC read after
  the SPEF (flow-r9).
* Output ports with less than 100 ps of setup get a driver of their own from
  their register in the func round (flow-r10).

2 Shift hold below the ECO margin
=================================

flow-r8 repaired hold on the routed database in func only, with a 5 ps
margin. In func ``scan_in`` carries only a maximum delay and the scan inputs
of the flops are held off by ``scan_en``, so the shift paths were last
repaired before routing, in the shift repair stage on placement estimates.
Routing took their 10 ps margin to +1.2 ps (``scan_in[7]`` into
``u_mix_up.top_carry_row[0][10]``). The ECO now repairs shift mode as well.

The first shift round read the shift SDC with ``scan_mode`` held at 1, as the
shift repair before routing does, and found 77 hold misses down to -18.9 ps
that sign-off does not see. OpenSTA passes no edge through an ICG whose SE is
held at 1, so the ``clk_h`` and ``clk_q`` registers had no clock arrival, and
the shift port budgets counted from a register near the mean of ``clk_f`` and
``aclk`` alone (205.1 ps at the fast corner) instead of sign-off's reference
(224.2 ps). The shift round therefore reads the shift SDC with ``scan_mode``
free and loads the fast corner alone, as sign-off times hold.

==========================================  ===========  ===========  ===========
Figure (sign-off, fast corner)              flow-r8      flow-r9      flow-r10
==========================================  ===========  ===========  ===========
Hold slack, func                            +5.0 ps      +4.9 ps      +5.05 ps
Hold slack, shift                           +1.2 ps      +4.9 ps      +5.05 ps
Hold endpoints under +10 ps, func           196          146          146
Hold endpoints under +10 ps, shift          237          162          162
Setup slack, func, slow corner              +62.5 ps     +44.2 ps     +99.9 ps
==========================================  ===========  ===========  ===========

The worst hold endpoint of flow-r9 and flow-r10 in both modes is a write data
pin of the capture-in RAM (``u_capture.u_ram_in.u_macro/wd_in[48]``), judged
on the RAM's typical-only model with its 10% derate, so the figure is an
estimate. The ECO saw 13.8 ps there before routing its changes: detailed
placement moved cells beside the driving inverter, and the rerouted net came
out shorter.

3 Setup at the dout ports
=========================

flow-r9 met hold but lost setup at the ``dout`` ports, +44.2 ps at
``dout[13]`` against +62.5 ps in flow-r8 and the +50 ps target:

.. code-block:: text

   44.2  clk_f  clk_f  u_output_stage.dout[13]$_SDFF_PP0_/QN -> dout[13]
   hold5878 hold4145 hold5879 hold2589 hold5880 hold4146 hold5881 _49634_ (INV)
   hold5882 hold2590 hold5883 place1780 output2010

The register's output net also feeds ``dout_previous[13]`` (clk_f), a
``capture_stage`` register (clk_h) and the next flop's scan input, and the
hold buffers of those paths were placed ahead of the port as well: ten
buffers, 200 ps at the slow corner. Hold at ``dout[13]`` itself was +145 ps.
The func ECO round now gives each ``dout`` or ``sync_out`` port with less than
100 ps of setup a driver of its own from the register, an inverter or a
buffer to keep the chain's polarity. Fifteen ports were moved in flow-r10.
Their worst setup slack is now above 100 ps, and the worst port is
``dout[30]`` at +99.9 ps, which the ECO left alone.

4 Sign-off of flow-r10
======================

The whole run passed every check but the record, whose figures had moved
from flow-r8's row beyond its tolerance (setup slack, wire length and
excepted endpoints). A second whole run with ``--record`` (build
``r10rec``) wrote the new row of ``runs/signoff.csv``. The excerpt is in
``runs/signoff-r10.txt``.

===============================  ===============  ===============
Figure (sign-off)                flow-r8          flow-r10
===============================  ===============  ===============
Die                              211.68 x 108.00  212.76 x 106.38
Die area                         22,861 um2       22,633 um2
Placed cells                     59,222           60,083
Utilization, final               58.0%            58.3%
Wire length                      237,506 um       242,658 um
Power at the workload            48.4 mW          48.6 mW
Static IR drop                   1.01% (7.1 mV)   1.01% (7.1 mV)
Longest scan chain               964 flops        779 flops
===============================  ===============  ===============

The clock report of flow-r10, extracted, at the slow corner:

.. code-block:: text

   clk_f  registers  2553  mean  362.2  min  348.8  max  414.0  spread  65.1 ps
   clk_h  registers  2891  mean  430.7  min  400.7  max  448.3  spread  47.6 ps
   clk_h  macros        7  mean  436.4  min  413.6  max  456.4  spread with registers  55.7 ps
   clk_q  registers   475  mean  423.0  min  393.6  max  430.1  spread  36.5 ps
   aclk   registers   316  mean  441.4  min  437.2  max  445.1  spread   7.9 ps
   clk_f/clk_h crossing pairs   582  worst skew  70.7 ps
   clk_f/clk_q crossing pairs    19  worst skew  43.2 ps
   clk_h/clk_q crossing pairs   771  worst skew  35.9 ps
   CLOCK REPORT PASS at the slow corner

The register counts include the three lockup latches, each on its launching
tree, and the ``clk_f``/``clk_q`` pair with the worst skew is the lockup latch
of chain 0 into the first ``clk_q`` flop of that chain, a shift path only.

5 Clean rebuild (release-r2)
============================

A clean ``make signoff NUM_CORES=8`` on a fresh clone of commit d3aa6c2
(run release-r2, 60 minutes to GDS) rebuilt every stage database and the
final netlist bit for bit equal to flow-r9's and flow-r10's; the GDS differs
only in its time stamps (``strmcmp`` finds no difference). Its whole sign-off
run ended in SIGNOFF PASS, the record check comparing its figures with the
row of flow-r10. Of the own checks, 15 passed and ``handoff-sdc-check``
failed as on flow-r10, in shift at the fast corner.

6 Scripts of the hand-off views and reports
===========================================

The hand-off SDCs of flow-r10 were written again under the release bars
from a survey of each corner in its own session. ``make views`` runs
``scripts/survey_handoff_reference.tcl`` in ``sta``, one mode and one
corner a session, on the hand-off netlist and parasitics as sign-off times
them. With several corners in one session a generated clock's latency would
mix the corners. The script reads the parasitics first and then the source
SDC with the sign-off helper, so each budget variable resolves to the
register that sign-off picks at this corner. It then lists the early and
late arrival of that clock at every flip-flop clock pin and at the pins of
the clock network above them. The RAMs are left out, since their model is
typical-only. ``scripts/write_handoff_sdc.tcl`` reads the surveys of both
corners to find one reference pin for both. A budget that resolves without
a reference pin, a source SDC without budgets, or a clock with no arrival
at any flip-flop fails the session. The survey takes these settings from
the environment:

==================  ================================================================
Variable            Contents
==================  ================================================================
``HANDOFF_MODE``    ``func`` or ``shift``
``HANDOFF_CORNER``  ``slow`` or ``fast``
``VIEWS_DIR``       folder of the hand-off views (``dpd.v``, ``dpd_CORNER.spef``)
``HANDOFF_SURVEY``  output file (``VIEWS_DIR/work/handoff_MODE_CORNER.tsv`` in make)
``SDC_SUFFIX``      suffix of a speed grade's constraints, empty unless set
==================  ================================================================

The output is tab-separated, with one record a line:

=============================================  ===========================================
Record                                         Contents
=============================================  ===========================================
``corner CORNER``                              corner of the session
``budget VARIABLE CLOCK PIN``                  register that the helper picks for a budget
                                               variable at this corner
``arrival CLOCK KIND PIN EARLY_PS LATE_PS``    earliest and latest rising arrival at a
                                               flip-flop clock pin (KIND ``register``) or
                                               at a pin of the clock network above them
                                               (KIND ``tree``)
``end``                                        last line of a finished survey
=============================================  ===========================================

The survey and the hand-off SDC check source
``scripts/open_icg_libraries.tcl`` after ``flow/common.tcl``. Its procedure
``open_icg_libraries`` returns the kit's libraries of a corner, with each
SEQ library replaced by a copy in a work folder
(``VIEWS_DIR/work/libraries``) from which the ICG clock arc's condition
``(ENA) + (!ENA * SE)`` is removed. OpenSTA passes no edge through that arc
while SE is held at 1 (section 2). Shift mode holds ``scan_mode``, and with
it SE of the root ICGs, at 1, so every ``clk_h`` and ``clk_q`` register
would go untimed and the mean arrival of ``scan_clk`` would move. Sign-off
reads the SEQ libraries without that condition as well. A copy is made
again when the kit's file is newer, and a SEQ library without the condition
fails the session.

``make liberty-check`` runs ``scripts/check_liberty_model.tcl`` in ``sta``,
one corner a session. The timing model is instantiated in a wrapper with
the block's own ports and timed with the port budgets of the hand-off func
SDC. Each port's worst slack is compared with the flat timing of the same
corner, which the func sessions of ``make handoff-sdc-check`` write, and
must lie within 5 ps of it (hold at the outputs is reported and not
judged). The report goes to ``CHECK_DIR/liberty_CORNER.txt``. The script
takes these settings from the environment:

=================  ===============================  ================================
Variable           Default                          Contents
=================  ===============================  ================================
``CHECK_CORNER``   none                             ``slow`` or ``fast``
``VIEWS_DIR``      none                             folder of the hand-off views
``CHECK_DIR``      ``VIEWS_DIR/checks``             folder of the results
``LIBERTY_MODEL``  ``VIEWS_DIR/dpd_CORNER.lib``     timing model to check
``HANDOFF_SDC``    ``VIEWS_DIR/dpd_func.sdc``       SDC with the port budgets
``FLAT_FIGURES``   ``CHECK_DIR/flat_CORNER.tsv``    flat port slacks
=================  ===============================  ================================

The path excerpts and the power breakdown of flow-r10 in ``runs/`` come
from the targets of ``flow/reports.mk``. Each target reads a finished build
and sign-off's run on it (``SIGNOFF_OUT``), writes into ``REPORTS_DIR``
(``FLOW_BUILD/reports`` unless set) and copies what is kept into
``RUNS_DIR`` (``runs`` unless set).

7 Not checked
=============

The shift repair before routing still reads the shift SDC with
``scan_mode`` held, so it judges the shift port budgets against an earlier
reference than sign-off's. It repairs more than it needs, and the ECO's shift
round judges the routed block as sign-off does. The ECO's own view before
rerouting can differ from the routed result by a few ps, as at the RAM pin
above, and no third round checks the func mode after the shift round's 21
rerouted nets; sign-off does.
