.. ----------------------------------------------------------------------------
.. release_notes_2_1.rst : release 2.1 of dpd
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: release notes, 2.1
========================================

1 Release
=========

Release 2.1 of ``dpd`` is the 1228.8 MHz grade of release 1.3. It has
release 1.3's function, LEF and latency of 82 ``clk_f`` cycles, with
``ID`` reading ``0x44504402``, and is signed off at a ``clk_f`` of
1228.8 MHz. The grade's constraints, limits and sign-off configuration are
release 2.0's, applied to release 1.3's layout. Release 1.3's final layout
met every check at the grade without a change, so the grade's database is
release 1.3's. Release 2.1 supersedes release 2.0 as the released part of
the grade. The figures come from run g1228-r2, the whole sign-off run of the
grade on release 1.3's database of eco3-r3. The release commit is
5df2350, the commit that adds these release notes.

The release is summarized below.

=====================  =========================================================
Item                   Release 2.1
=====================  =========================================================
Design                 ``dpd``, flat, ASAP7, seven RAM macros (as release 1.0)
Start                  release 1.3 (commit 5df2350, layout of eco3-r3)
Change                 none to cells, wires or pins; constraints
                       ``constraints/func_1228.sdc`` and
                       ``constraints/shift_1228.sdc`` and limits
                       ``signoff/dpd_1228.limits.toml`` as release 2.0;
                       ``signoff/dpd_1228.toml`` now names the 1.3 copy and
                       ``build/eco3`` as its start
Clocks                 ``clk_f`` 1228.8 MHz, ``clk_h`` 614.4 MHz, ``clk_q``
                       307.2 MHz; ``aclk`` 552.96 MHz and ``scan_clk``
                       100 MHz as before
Sign-off               ``signoff run signoff/dpd_1228.toml``: SIGNOFF PASS;
                       ``--release``: SIGNOFF PASS
=====================  =========================================================

2 Deliverables
==============

``make grade-views`` writes the grade's hand-off views into
``build/g1228/views/``, the same files as release 2.0. The GDS and netlist
are copies of release 1.3's, and the LEF equals release 1.3's, which
``make grade-lef-check`` compares. The hand-off SDCs carry the grade's
clocks. The specification gives the grade's figures (section 9), the
interface specification what the integrator sees (section 7), and the
integration notes what changes for the top (changes for the top in release
1.3 and release 2.1).

3 Figures
=========

All figures are from run g1228-r2, the whole sign-off run of the grade
(``runs/signoff-g1228-r2.txt``), unless a row names another check. The
release 2.0 figures in parentheses are from run g1228-r1. Figures marked
(est.) rest on the RAMs' typical-only timing and power models.

==============================  ==============================================
Target                          Release 2.1 (release 2.0)
==============================  ==============================================
Setup slack, func, SS           +12.19 ps at ``dout[30]`` (+12.42 ps)
Worst register path, SS         +38.71 ps (+38.71 ps)
Hold slack, FF                  +12.01 ps in func and in shift (+12.01 ps)
Throughput                      1231.5 MSPS at the bench's 812 ps (1231.5)
Latency                         82 ``clk_f`` cycles in every run (82)
Power at the workload           54.21 mW (54.08 mW) (est.)
Static IR drop                  1.13%, VSS 7.89 mV, VDD 1.06% (1.13%) (est.)
Cells placed, cell area         61,907 and 8,153.5 um2, release 1.3's
                                (61,369 and 8,090.4 um2)
Die                             22,633 um2 (the same)
Clock trees                     equal to release 1.3's clock report (the
                                same database)
Mutants                         28 of 30, 20 of 20 in control (the same)
Own checks                      all pass, each fails on its bad input
                                (twenty ``grade-`` targets)
==============================  ==============================================

4 Changes for the top
=====================

Against release 2.0 the grade's constraints, limits and hand-off clocks are
unchanged, and the pins and LEF are the same. What changes is release 1.3's
change to release 1.2, listed below.

=====================  =========================================================
Item                   Release 2.1 against release 2.0
=====================  =========================================================
``dout`` between       two re-phase blanks that do not overlap are kept apart,
re-phase blanks        so ``dout`` carries ``y[c - 82]`` between them
``SWAP_PENDING``       ends in the scan capture state; in the functional mode
                       it ends one ``clk_h`` cycle (two ``clk_f`` cycles)
                       later than in release 2.0
Scan chains            release 1.3's: 6,246 flops, longest chain 788
Netlist, SPEF          release 1.3's: 802 more cells and 264 fewer than
                       release 2.0's
Power                  54.21 mW at the workload (54.08 mW) (est.); static
                       drop 1.13%
=====================  =========================================================

The release notes of release 1.3 give these changes in full (changes for
the top).

5 Closed
========

- Every check of sign-off at the grade's clocks, limits and goals, with
  ``--record`` (28 passed) and under the release bars (29 passed, the record
  compared).
- Rows H1 and H2 of the plan review at the grade: the grade's bench runs on
  the 1.3 copy, whose cases for both rows pass at 812 ps.
- Every own check of the grade with its bad input, on release 1.3's
  database, the LEF check against release 1.3's LEF.

6 Open and known weaknesses
===========================

- No whole ``make release`` from an empty build folder was run on the
  release commit. The last such run is release-r6 of release 2.0.
- The bench's saturation run runs at 814 ps. At the grade's bench clock of
  812 ps its set-and-clear pairing cannot place a read and a clear alike,
  so it stops on its precondition. That run is kept as a listed miss
  (``make grade-bench-saturation-812``, in ``make ci``).
- The output ports keep +12.19 ps of setup at SS, the least of any class,
  counted from sign-off's reference. A top that times them flat against
  another reference sees another figure (specification, section 9.3).
- The latency simulation of the netlist runs without delays, and its three
  timings reach three of the divider's four stretch counts.
- Release 1.3's open items stand.

7 Rebuilding
============

On a fresh clone, with the tools that the README lists installed:

.. code-block:: sh

   make release NUM_CORES=8 SIGNOFF_JOBS=8

This rebuilds releases 1.0 to 1.3 and the grade, each with its views, its
sign-off run under the release bars and its own checks.
``make grade-release`` runs the grade's part on a build of release 1.3.
