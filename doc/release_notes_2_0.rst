.. ----------------------------------------------------------------------------
.. release_notes_2_0.rst : release 2.0 of dpd
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: release notes, 2.0
========================================

1 Release
=========

Release 2.0 of ``dpd`` is the 1228.8 MHz grade of release 1.2: the same
function (``ID`` ``0x44504402``), the same LEF and the same latency of 82
``clk_f`` cycles, signed off at a ``clk_f`` of 1228.8 MHz with constraints,
limits and a sign-off configuration of its own, at commit afc98de. Release
1.2's final layout met every check at the grade without a change, so the
grade's database is release 1.2's. The figures come from runs g1228-r0 and
g1228-r1 (``runs/g1228.rst``).

=====================  =========================================================
Item                   Release 2.0
=====================  =========================================================
Design                 ``dpd``, flat, ASAP7, seven RAM macros (as release 1.0)
Start                  release 1.2 (commit ae23be5, layout of eco2-r2)
Change                 constraints ``constraints/func_1228.sdc`` and
                       ``constraints/shift_1228.sdc``, limits
                       ``signoff/dpd_1228.limits.toml``, configuration
                       ``signoff/dpd_1228.toml``; no cell, wire or pin changed
Clocks                 ``clk_f`` 1228.8 MHz, ``clk_h`` 614.4 MHz, ``clk_q``
                       307.2 MHz; ``aclk`` 552.96 MHz and ``scan_clk``
                       100 MHz as before
Sign-off               ``signoff run signoff/dpd_1228.toml``: SIGNOFF PASS;
                       ``--release``: SIGNOFF PASS
=====================  =========================================================

2 Deliverables
==============

``make grade-views`` writes the grade's hand-off views into
``build/g1228/views/``, the same files as release 1.2. The GDS, LEF,
netlist, SPEF and Liberty models equal release 1.2's. The hand-off SDCs
carry the grade's clocks. The specification gives the grade's figures
(section 9), the interface specification what the integrator sees (section
7), and the integration notes what changes for the top (changes for the top
in release 2.0).

3 Figures
=========

All figures are from run g1228-r1, the whole sign-off run of the grade,
unless a row names another check. Figures marked (est.) rest on the RAMs'
typical-only timing and power models.

==============================  ==============================================
Target                          Release 2.0 (release 1.2)
==============================  ==============================================
Setup slack, func, SS           +12.42 ps at ``dout[30]`` (+100.35 ps)
Worst register path, SS         +38.71 ps (+126.63 ps)
Hold slack, FF                  +12.01 ps in func and in shift (+12.01 ps)
Throughput                      1231.5 MSPS at the bench's 812 ps (1106.2)
Latency                         82 ``clk_f`` cycles in every run (82)
Power at the workload           54.08 mW, RAMs 27.64 mW (est.) (48.74 mW)
Static IR drop                  1.13%, 7.9 mV (1.01%)
Cells placed, cell area         61,369 and 8,090.4 um2 (the same)
Clock trees                     insertion, spread and crossing skew as
                                release 1.2 (the same database)
Own checks                      all pass, each fails on its bad input
                                (twenty ``grade-`` targets)
==============================  ==============================================

4 Closed
========

- Every check of sign-off at the grade's clocks, limits and goals, with the
  pending list empty.
- The path classes at both rates, each with its own window and scan-only
  paths apart: none below zero, each within 0.1 ps of its estimate.
- Review rows G1 to G5, each with its test or run.
- The rebuild: one ``make release NUM_CORES=8 SIGNOFF_JOBS=8`` from an empty
  build folder in a fresh clone of the release commit afc98de (run
  release-r6, 3 h 24 min on 15 cores) rebuilt releases 1.0, 1.1, 1.2 and
  2.0 with SIGNOFF PASS under the release bars for each and all 73 targets
  passing, with sign-off figures equal to the recorded rows and the grade's
  database and views equal to g1228-r1's.

5 Open and known weaknesses
===========================

- The bench's saturation run runs at 814 ps. At the grade's bench clock of
  812 ps its set-and-clear pairing cannot place a read and a clear alike,
  so it stops on its precondition; that run is kept as a listed miss
  (``make grade-bench-saturation-812``).
- The output ports keep +12.4 ps of setup at SS, the least of any class.
  A top that times them flat against another reference than sign-off's
  sees another figure (specification, section 9.3).
- The latency simulation of the netlist runs without delays, and its three
  timings reach three of the divider's four stretch counts.
- Release 1.2's open items stand.

6 Rebuilding
============

On a fresh clone, with the tools that the README lists installed:

.. code-block:: sh

   make release NUM_CORES=8 SIGNOFF_JOBS=8

This rebuilds releases 1.0, 1.1 and 1.2 and the grade, each with its views,
its sign-off run under the release bars and its own checks.
``make grade-release`` runs the grade's part on a build of release 1.2.
