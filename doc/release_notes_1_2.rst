.. ----------------------------------------------------------------------------
.. release_notes_1_2.rst : release 1.2 of dpd
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: release notes, 1.2
========================================

1 Release
=========

Release 1.2 of ``dpd`` adds ``STATUS.SATURATED``, a sticky flag of the
output add's saturation, and reads ``ID`` as ``0x44504402``. It is made as a
functional ECO on release 1.1's final database: the pins, the outline, the
clock trees and the place of every release 1.1 cell are kept, which
sign-off's frozen check confirms against the release 1.1 database with the
nine new flops and the 33 removed gates listed. The RTL, bench and model
changes are one patch that make applies to a copy, so ``rtl/`` and the
bench stay release 1.0's. The figures come from ECO run eco2-r2 and its
whole sign-off run (``runs/eco2.rst``).

=====================  =========================================================
Item                   Release 1.2
=====================  =========================================================
Design                 ``dpd``, flat, ASAP7, seven RAM macros (as release 1.0)
Start                  release 1.1 (commit a639a57, layout of eco1-r6)
Change                 ``STATUS`` bit 8 ``SATURATED`` and ``ID`` version 02
                       (``eco/release_1_2.patch``); logic ECO and a hold round
                       (``eco/``): 420 cells added, 33 removed, none
                       resized or moved; 637 nets rerouted
Cells                  53,064 after synthesis of the 1.2 copy
Sign-off               ``signoff run signoff/dpd_eco2.toml``: SIGNOFF PASS;
                       ``--release`` on eco2-r2: SIGNOFF PASS
=====================  =========================================================

2 Deliverables
==============

``make eco2-views`` writes the hand-off views of release 1.2 into
``build/eco2/views/``, the same files as release 1.1. The interface
specification gives the new bit (section 6) and the specification its
hand-over, bound and resets (section 8). The integration notes state what
changed for the top (changes for the top in release 1.2).

3 Figures
=========

All figures are from run eco2-r2 and its whole sign-off run unless a row
names another check. Figures marked (est.) rest on the RAMs' typical-only
timing and power models.

==============================  ==============================================
Target                          Release 1.2 (release 1.1)
==============================  ==============================================
Hold slack, FF                  +12.01 ps in func and in shift (+11.31 ps)
Hold slack, TT / SS             +19.1 / +32.9 ps (+19.1 / +32.9 ps)
Setup slack, func, SS           +100.35 ps at ``dout[30]`` (+100.4 ps)
Cells placed                    61,369 (60,982); 420 added, 33 removed
Cell area                       8,090.4 um2, +0.48% (8,051.9 um2)
Power at the workload           48.74 mW, +0.12% (48.68 mW)
Static IR drop                  1.01% (1.01%)
LEF                             byte for byte release 1.1's
Liberty arcs                    largest change 21.3 ps slow, 10.7 ps fast
                                (``s_axi_rvalid`` clock-to-output)
Clock trees                     new flops within 50.7 ps (clk_f) and 17.2 ps
                                (aclk) of every sink of their domain at SS;
                                crossing skew 70.8 / 31.1 / 35.9 ps
                                (70.5 / 30.7 / 35.8 ps)
Own checks                      all six pass, each fails on its bad input
                                (twelve ``eco2-`` targets): floorplan, clock
                                report, SLVT 4.2%, scan flush against 1.2's
                                order, hand-off SDC within 0.13 ps, Liberty
                                within 4.79 ps
==============================  ==============================================

Throughput (1106.2 MSPS) and latency (82 ``clk_f`` cycles in every run) are
unchanged, from the 1.2 copy's bench.

4 Closed
========

- ``STATUS.SATURATED`` as the specification states it: every saturation of
  a value that ``dout`` carries is reported, none on a blanked sample or a
  boundary sum, set wins over a write-one-to-clear, kept through ``rst_n``
  and cleared by ``aresetn``, visible within 16 ``aclk`` cycles (6 measured
  by the bench). Review rows E1 to E8 each name their test or run.
- Everything that release 1.1 closed, checked again on the ECO database by
  the whole sign-off run and the own checks.
- The rebuild: one ``make release NUM_CORES=8 SIGNOFF_JOBS=8`` from an empty
  build folder in a fresh clone of the release commit (run release-r5,
  2 h 55 min on 15 cores) rebuilt releases 1.0, 1.1 and 1.2 with SIGNOFF
  PASS under the release bars for each and all 50 targets passing, with
  sign-off figures equal to the recorded rows.

5 Open and known weaknesses
===========================

- The bench measures visibility only up to 6 ``aclk`` cycles: two
  saturations in consecutive cycles cannot be told apart at the ports, so
  the 16-cycle worst case is checked as a limit and derived, not observed.
  Zero-delay simulation never exercises the third synchronizer edge.
- The set-and-clear case relies on the slave taking a read and a clear on
  the edge that raises its response, which is observed behaviour.
- Synthesis of the copy restructured logic that the change does not touch;
  one multiplier bit (``ii_low[23]`` of engine 0) that sign-off's
  equivalence check could not prove against the release 1.1 layout got its
  new cone (243 cells); the check left it undecided, not disproved.
- Release 1.1's open items stand: the RAM-model estimates, the shift
  hand-off SDC for each corner, output hold timed flat, mutant 5, the flush
  without delays.
- The ECO chose each new flop's clock leaf by the insertion of the leaf's
  registers before the ECO, without the load that the new flops add: three
  ``aclk`` flops came out 10 ps later than their leaf's earlier mean, and
  the ``aclk`` spread rose from 7.9 to 17.2 ps (limit 80 ps).

6 Rebuilding
============

On a fresh clone, with the tools that the README lists installed:

.. code-block:: sh

   make release NUM_CORES=8 SIGNOFF_JOBS=8

This rebuilds release 1.0 to GDS, the ECO of release 1.1 and the ECO of
release 1.2, each with its views, its sign-off run under the release bars
and its own checks, the independent targets side by side
(``build/checks/times.tsv`` gives each target's time). ``make eco2-release``
runs release 1.2's part on builds of the two releases before it.
