.. ----------------------------------------------------------------------------
.. release_notes_1_3.rst : release 1.3 of dpd
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: release notes, 1.3
========================================

1 Release
=========

Release 1.3 of ``dpd`` mends two faults of release 1.2's RTL, which the plan
review gives as rows H1 and H2 (plan review, section 4). A second
re-phasing sync that falls 109 to 111 cycles after the first no longer
blanks the one to three results between the two windows, and
``SWAP_PENDING`` now ends after a swap in the scan capture state as it does
in the functional mode. No register, pin or latency changes, and ``ID``
still reads ``0x44504402``.

The release is made as a functional ECO on release 1.2's final database.
The pins, the outline, the clock trees and the place of every release 1.2
cell are kept, which sign-off's frozen check confirms against the release
1.2 database with the nine new flops and the 264 removed cells listed. The
RTL and bench changes are one patch that make applies to a copy after
release 1.2's patch, so ``rtl/`` and the bench stay release 1.0's. The
figures come from ECO run eco3-r3 (ECO scripts of commit c0a0667) and its
whole sign-off run (``runs/eco3.rst``). The release commit is 5df2350,
the commit that adds these release notes.

The release is summarized below.

=====================  =========================================================
Item                   Release 1.3
=====================  =========================================================
Design                 ``dpd``, flat, ASAP7, seven RAM macros (as release 1.0)
Start                  release 1.2 (commit ae23be5, layout of eco2-r2)
Change                 ``output_stage`` keeps the running blank window's
                       remaining count (``running_count``) apart from the
                       reloaded count; ``correction_path`` ends a swap with a
                       flag toggled on ``clk_q`` and taken on ``clk_h``
                       (``eco/release_1_3.patch``)
ECO                    logic round and hold round (``make eco3``): 802 cells
                       added, 264 removed, none moved; 12 nets rerouted in the
                       hold round
Cells                  53,022 after synthesis of the 1.3 copy, 61,907 placed
Sign-off               ``signoff run signoff/dpd_eco3.toml``: SIGNOFF PASS;
                       ``--release`` on eco3-r3: SIGNOFF PASS
=====================  =========================================================

2 Deliverables
==============

``make eco3-views`` rewrites the hand-off views of release 1.3 into
``build/eco3/views/``, the same files as release 1.2. The specification
gives the re-phase blank in section 4 and the scan capture state in section
3.4. The interface specification gives ``SWAP_PENDING`` in its register map
(section 2), and the integration notes state what changes for the top
(changes for the top in release 1.3 and release 2.1).

3 Figures
=========

All figures are from run eco3-r3 and its whole sign-off run
(``runs/signoff-eco3-r3.txt``, ``runs/signoff-eco3-release.txt``, slack
items in ``runs/eco3-slack.rst``) unless a row names another check. Figures marked (est.) rest on the RAMs' typical-only
timing and power models. The release 1.2 figures in parentheses are from
run eco2-r2.

==============================  ==============================================
Target                          Release 1.3 (release 1.2)
==============================  ==============================================
Hold slack, FF                  +12.01 ps in func and in shift (+12.01 ps)
Hold slack, TT / SS             +19.06 / +32.95 ps (+19.06 / +32.95 ps)
Output hold slack, FF           +29.81 ps (+29.65 ps)
Setup slack, func, SS           +100.11 ps at ``dout[30]`` (+100.35 ps)
Worst register path, SS         +126.63 ps (+126.63 ps)
Setup slack, shift, SS          +4,414 ps (+4,416 ps)
Cells placed                    61,907 (61,369); 802 added, 264 removed
Cell area                       8,153.5 um2, +0.78% (8,090.4 um2)
Power at the workload           48.85 mW, +0.24% (48.74 mW) (est.)
Static IR drop                  1.01%, VSS 7.1 mV, VDD 0.95% (1.01%) (est.)
Scan chains                     6,246 flops, longest 788, 0.93% over the
                                mean (6,237 flops)
Clock trees                     crossing skew 71.2 / 35.9 / 34.2 ps (f/h,
                                f/q, h/q) at SS (70.8 / 31.1 / 35.9 ps)
Throughput, latency             1106.2 MSPS, 82 ``clk_f`` cycles in every
                                run (the same)
Coverage                        99.2% of lines, 98.6% of branches (the same)
Mutants                         28 of 30, 20 of 20 in control (the same)
Faults                          11 of 11 failed by the bench (9 of 9)
Own checks                      all six pass, each fails on its bad input
                                (twelve ``eco3-`` targets): floorplan, clock
                                report, SLVT 4.2%, scan flush against 1.3's
                                order, hand-off SDC within 0.05 ps, Liberty
                                within 4.79 ps
==============================  ==============================================

The goals of the ECO were all met: hold at least +10 ps in both modes, setup
at least +90 ps, no cell moved, at most 915 cells added, cell area at most
8,188.2 um2 and power at most 49.22 mW.

The two mutant survivors are those of release 1.2. Survivor 4 lies in
``halfband_interpolator.sv``, which the patch leaves as it is, so the proof
of ``make formal`` holds. Survivor 5 lies in ``correction_path.sv`` and is
proved equal to the 1.3 copy at the minimum reset length by ``make
formal-1.3``, which ``make formal-1.3-fails`` shows to fail with a reset of
one ``clk_q`` edge.

4 Changes for the top
=====================

The pins, the LEF, the latency of 82 ``clk_f`` cycles, the register map and
``ID`` are release 1.2's, so a top that has integrated release 1.2 keeps its
floorplan, pin assignment and software. What the top level sees changes as
follows.

=====================  =========================================================
Item                   Release 1.3 against release 1.2
=====================  =========================================================
``dout`` between       two re-phase blanks that do not overlap are now kept
re-phase blanks        apart, so ``dout`` carries ``y[c - 82]`` between them;
                       windows join only where they overlap or touch
``SWAP_PENDING``       ends in the scan capture state (``scan_mode`` 1,
                       ``scan_en`` 0), so table writes after a swap complete
                       and a second swap takes effect. In the functional mode
                       it ends one ``clk_h`` cycle (two ``clk_f`` cycles) later
                       than in release 1.2
Scan chains            6,246 flops in chains of 779, 779, 788, 783, 779, 779,
                       778 and 781, with 3 lockup latches; test patterns must
                       take the new order from the stitch report
Netlist, SPEF          802 more cells and 264 fewer
Hand-off SDC           every port group within 0.05 ps of sign-off (limit
                       0.5 ps)
Liberty check          every judged port within 4.79 ps of flat timing (limit
                       5 ps), output hold not judged
Power                  48.85 mW at the workload, 0.11 mW more (est.)
=====================  =========================================================

``make eco3-views`` writes these views into ``build/eco3/views/``.

5 Closed
========

- Rows H1 and H2 of the plan review. The 1.3 copy's bench adds pairs of
  re-phasing syncs 107 to 113 cycles apart, with every ``dout`` cycle judged
  from the first blank to the end of the second (run ``phases``), and two
  swaps in the scan capture state, each with its sync, a ``STATUS`` read and
  a table write (run ``registers``). Against release 1.2's RTL both runs
  fail on exactly these cases, and faults ``blank_windows_joined`` and
  ``swap_done_on_second`` of ``signoff/dpd_eco3.toml``, which put the two
  faults back, are both failed by the bench.
- Every check of sign-off on the ECO database, with ``--record`` (30
  passed) and under the release bars (31 passed, the record compared).
- Everything that release 1.2 closed, checked again on the ECO database by
  the whole sign-off run and the own checks.

6 Open and known weaknesses
===========================

- No whole ``make release`` from an empty build folder was run on the
  release commit. The last such run is release-r6 of release 2.0. eco3-r3
  ran in a build of releases 1.0 to 1.2 remade by make at eight threads
  from the same inputs as release-r6, which was not compared with
  release-r6's databases bit for bit.
- Sign-off's equivalence check of the release 1.2 layout against the 1.3
  netlist leaves ``ii_low[23]`` of engine 0 undecided again, so its cone is
  copied once more (700 cells) and release 1.2's copy of 243 cells is swept.
  The check left it undecided, not disproved.
- The worst pulse-width endpoint is now
  ``u_output_stage.u_sync_saturation_ack.stage1`` at +363.0 ps (SS), 8 ps
  less than release 1.2's worst, because its clock leaf took five of the new
  counter flops. Its clock slew of 47.6 ps at TT is the largest of the block
  (limit 60 ps).
- The specification does not state outright that a second re-phasing sync
  starts its own window without cutting or stretching the first. It gives
  no bound on how long ``SWAP_PENDING`` lasts in the scan capture state, and
  its minimum reset lengths are given in ``clk_f`` and ``aclk`` cycles and
  nanoseconds, which mean little when every clock is ``scan_clk``.
- The new bench cases run with one seed and one phase for each distance.
  Distances 108 and 112 fall in phase 0 and blank nothing, and no case of
  two windows that just touch exists at a multiple of 4 (107 overlaps by one
  cycle).
- The log lines of both ECO scripts name the start database as release 1.1
  and release 1.0, whatever the start. The figures are release 1.2's.
- ``make eco3`` in a build made before commit c0a0667 needs make's
  ``-o build/eco2/round1/routed.odb``, or release 1.2's first round runs
  again with the same result.
- Release 1.2's other open items stand: visibility measured only up to 6
  ``aclk`` cycles, the set-and-clear case resting on observed behaviour, the
  ``aclk`` spread of 17.2 ps (limit 80 ps) and the build folder's path in
  the ``src`` attributes of the copy's netlist.

7 Rebuilding
============

On a fresh clone, with the tools that the README lists installed:

.. code-block:: sh

   make release NUM_CORES=8 SIGNOFF_JOBS=8

This rebuilds release 1.0 to GDS and the ECOs of releases 1.1, 1.2 and
1.3, each with its views, its sign-off run under the release bars and its
own checks, and the 1228.8 MHz grade of release 2.1. ``make eco3-release``
runs release 1.3's part on builds of the releases before it.
