.. ----------------------------------------------------------------------------
.. release_notes.rst : release 1.0 of dpd
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: release notes, 1.0
========================================

1 Release
=========

Release 1.0 of ``dpd`` is the commit that adds these notes. Its layout is
that of closure run flow-r10 (commit 439d332) on the RTL frozen at commit
7bea935; the release commit changes neither the RTL nor any flow stage, so a
rebuild gives the same databases. The release commit is 3b14f22. Its clean
rebuild, run release-r3 (``make release`` on a fresh clone), ended in SIGNOFF
PASS under the release bars with every own check passing, and its sign-off
figures, clock report and hand-off SDC check equal flow-r10's
(``runs/signoff-release-r3.txt``).

=====================  =========================================================
Item                   Release 1.0
=====================  =========================================================
Design                 ``dpd``, flat, ASAP7, seven RAM macros
Clocks                 ``clk_f`` 1105.92 MHz; ``clk_h`` and ``clk_q`` at a half
                       and a quarter of it from root clock gates; ``aclk``
                       552.96 MHz; ``scan_clk`` 100 MHz
Modes                  ``func`` and ``shift``
Corners signed off     SS 0.63 V 100 C, TT, FF 0.77 V 0 C
Die                    212.76 x 106.38 um (22,633 um2), core 207.36 x 103.68 um
Cells                  52,981 after synthesis, 60,083 placed (four branches)
Sign-off               ``signoff run signoff/dpd.toml --release``: SIGNOFF PASS
                       on flow-r10, ``signoff/pending`` empty
=====================  =========================================================

2 Deliverables
==============

``make views`` writes the hand-off views into ``build/flow/views/``; the
integration notes describe each one (hand-off views) and how the top applies
them (timing models).

=====================  =========================================================
File                   Contents
=====================  =========================================================
``dpd.v``              final netlist without fill, tap and decap cells
``dpd.gds``            layout; the RAMs are the kit's abstracts, with no layout
``dpd.lef``            abstract, signal pins on M4 (west, east) and M5 (north,
                       south), supply pins on the M7 straps
``dpd_slow.lib``       timing model at SS, derates inside the arcs
``dpd_fast.lib``       timing model at FF, derates inside the arcs
``dpd_slow.spef``      extracted parasitics (one set of RC rules in the kit)
``dpd_fast.spef``
``dpd_func.sdc``       functional constraints, self-contained
``dpd_shift.sdc``      scan shift constraints, self-contained
=====================  =========================================================

The RTL (``rtl/``), the specification, the interface specification and the
integration notes are part of the release.

3 Figures
=========

All figures are from run flow-r10 and its whole sign-off run unless a row
names another check. Figures marked (est.) rest on the RAMs' typical-only
timing and power models (integration notes, figures that rest on the RAM
models).

==============================  ==============================================
Target                          Release 1.0
==============================  ==============================================
Throughput                      1106.2 MSPS (bench, workload run)
Latency, din to dout            82 ``clk_f`` cycles, in every bench run and at
                                four reset-to-sync timings on the final netlist
Setup slack                     +99.9 ps (func, SS); +891 ps (shift, SS)
Hold slack                      +5.05 ps (func and shift, FF, at a RAM input,
                                est.); 146 and 162 endpoints under +10 ps
Insertion delay, SS             362.2 ps ``clk_f``, 430.7 ps ``clk_h``, 423.0 ps
                                ``clk_q``
Crossing skew, SS               70.7 ps f/h, 43.2 ps f/q, 35.9 ps h/q
Power at the workload           48.6 mW, of which RAMs 24.9 mW (est.)
Static IR drop                  1.01% (7.1 mV)
SLVT share                      4.1% of cells
Scan                            eight chains of 778 and 779 flops, three lockup
                                latches, 7.79 us a full shift at 100 MHz
RTL coverage                    99.2% lines, 98.6% branches
Mutants caught                  29 of 30, 20 of 20
Hand-off SDCs                   within 0.19 ps of sign-off's port slacks, both
                                modes and corners (limit 0.5 ps)
Timing models                   within 4.9 ps of flat port slacks, output hold
                                aside (tolerance 5 ps)
==============================  ==============================================

4 Closed
========

- Function: bit-accurate model, RTL and bench agree in every run; the
  latency is the same after every reset and sync.
- Timing: setup and hold in both modes at every corner, with the
  specification's uncertainty and derates; clock insertion within its
  target at SS, spread and crossing skew within 80 ps at both corners.
- Layout: routed on M2 to M7 without router violations, DRC and LVS clean,
  static drop within 2% per rail.
- Test: eight balanced scan chains, traced by a flush of the final netlist
  against the stitch order.
- Hand-off: views per corner, self-contained SDC per mode, integration notes
  with the figures of the closure run.
- Review: every finding of the plan review (R1 to R19) has its fix and a
  test or run.

5 Open and known weaknesses
===========================

None of these is a sign-off item; each is stated with its reason.

- Hold at the fast corner is +5.05 ps in both modes at a write data pin of
  the capture-in RAM. It rests on the RAM's typical-only model, and flat
  timing at a top level can read hold inside a block a few ps worse.
- Figures that rest on the RAM models (slack and skew at the RAM pins, RAM
  insertion, RAM power and its share of the drop) are estimates, and the GDS
  holds no RAM layout. The 10% derate on the RAMs' cell delays covers
  neither the spread between the corners nor their setup and hold checks.
- The Liberty models carry one clock-to-output arc, so hold at the outputs
  is timed flat from the netlist and SPEF. Their other port slacks are within
  4.9 ps of flat timing, close to the 5 ps tolerance.
- The hand-off SDCs' budgets count from one named pin, shifted to sign-off's
  register at each corner; they hold for this layout only. In shift that pin
  is a clock leaf buffer's input, as no flip-flop comes within 0.46 ps of
  sign-off's at both corners.
- Mutant 5 (the tag register loading during reset) survives the bench; a
  formal proof shows it equal to the RTL at the specified minimum reset
  length, which the mutant count does not take as caught.
- The scan flush simulates without delays; shift timing is sign-off's.
- The shift repair before routing reads the shift SDC with ``scan_mode``
  held and repairs more than it needs; no ECO round checks func again after
  the shift round (sign-off does).
- The clock report counts the lockup latches as registers of their launching
  tree.

6 Rebuilding
============

The release rebuilds from the committed files alone. With the tools that the
README lists installed, on a fresh clone:

.. code-block:: sh

   make release NUM_CORES=8 SIGNOFF_JOBS=8

This is ``make signoff`` with sign-off's release bars: synthesis and every
flow stage to GDS (about 60 minutes on 8 threads), the hand-off views, the
whole ``signoff run --release`` and every own check with its bad input.
``make signoff`` without the release bars remains the way to rebuild the
design after the release. At a fixed thread count the stage databases
repeat exactly.
