.. ----------------------------------------------------------------------------
.. runs.rst : table of flow and sign-off runs
.. ----------------------------------------------------------------------------

====================
Runs of the dpd flow
====================

Each run below was made from a clean build of the commit named, unless its
row names the run it started from. Slack is in
ps at the slow corner with the specification's uncertainty and 5% derates;
hold and the fast corner are given from the clock tree on. A record of each
run that decided something is kept beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_f WNS
     - clk_f TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - flow-r1
     - 62da689 (RTL)
     - detailed placement
     - -144.0
     - -5,771.6
     - not judged
     - not routed
     - not routed
     - 60,077
     - 56.3%
     - flow-r1.rst
   * - flow-r2
     - 2446773
     - detailed placement
     - +26.8
     - 0
     - -13.7 (ideal clocks)
     - not routed
     - not routed
     - 53,420
     - 54.4%
     - flow-r1.rst
   * - flow-r3
     - 7bea935
     - detailed placement
     - +143.1
     - 0
     - not judged
     - not routed
     - not routed
     - 52,509
     - 54.4%
     - flow-r3.rst
   * - flow-r3
     - 3fa88b9
     - detailed routing, stopped in pass 2
     - +91.3 (global route)
     - 0
     - met at SS and FF
     - 0
     - 12,741 after pass 1
     - 58,287
     - 57.0%
     - flow-r3-route.rst
   * - route-t1
     - bff0137 (RTL 62da689)
     - GDS, whole sign-off run
     - +21.0 (sign-off)
     - 0
     - -258.6 (shift, SS)
     - 0
     - 0
     - 59,538
     - 57.9%
     - route-t1.rst
   * - flow-r4
     - bff0137
     - global routing, stopped
     - not routed
     - not routed
     - met at SS and FF (placement)
     - not routed
     - not routed
     - 58,529
     - 57.0%
     - flow-r5.rst
   * - flow-r5
     - cad3d3a
     - GDS, whole sign-off run
     - +62.6 (sign-off)
     - 0
     - -253.1 (shift, SS)
     - 0
     - 0
     - 59,160
     - 58.0%
     - flow-r5.rst
   * - flow-r6
     - cad3d3a, scan_mode freed in shift repair
     - GDS, sign-off slack only
     - +25.5 (sign-off)
     - 0
     - -10.5 (shift output hold, FF)
     - 0
     - not run
     - 60,783 (before routing)
     - 58.1%
     - flow-r5.rst
   * - flow-r7
     - c797dfd
     - GDS, whole sign-off run
     - +62.5 (sign-off)
     - 0
     - -0.5 (FF, one RAM input)
     - 0
     - 0
     - 59,201
     - 58.0%
     - flow-r7.rst
   * - flow-r8
     - 5d38db0
     - hold ECO on flow-r7, GDS, whole sign-off run: SIGNOFF PASS
     - +62.5 (sign-off)
     - 0
     - +1.2 (shift, FF)
     - 0
     - 0
     - 59,222
     - 58.0%
     - flow-r7.rst, signoff-r8.txt
   * - release-r1
     - 6e82453
     - clean ``make signoff``: GDS, views, SIGNOFF PASS, 10 own checks pass
     - +62.5 (sign-off)
     - 0
     - +1.2 (shift, FF)
     - 0
     - 0
     - 59,222
     - 58.0%
     - flow-r7.rst
   * - flow-r9
     - 3c58da8
     - 2:1 die, balanced chains, ECO in both modes, from flow-r8's
       synthesized netlist: sign-off passes all but the record
     - +44.2 (sign-off)
     - 0
     - +4.9 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,070
     - 58.3%
     - flow-r9.rst
   * - flow-r10
     - 439d332
     - ECO stages again on flow-r9's routed database, port drivers off the
       hold chains: SIGNOFF PASS with ``--record`` (closure run)
     - +99.9 (sign-off)
     - 0
     - +5.05 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,083
     - 58.3%
     - flow-r9.rst, signoff-r10.txt
   * - release-r2
     - d3aa6c2
     - clean ``make signoff``: databases equal to flow-r10's, SIGNOFF PASS,
       15 of 16 own checks pass (``handoff-sdc-check`` fails as on flow-r10)
     - +99.9 (sign-off)
     - 0
     - +5.05 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,083
     - 58.3%
     - flow-r9.rst
   * - flow-r10, release bars
     - ef3d59d (layout of 439d332)
     - hand-off SDCs written again from a survey of each corner, all 16 own
       checks pass (``handoff-sdc-check`` within 0.19 ps);
       ``signoff run --release`` on flow-r10: SIGNOFF PASS
     - +99.9 (sign-off)
     - 0
     - +5.05 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,083
     - 58.3%
     - signoff-release-r10.txt, handoff_sdc_check.txt
   * - release-r3
     - 3b14f22 (release 1.0)
     - clean ``make release`` on a fresh clone: GDS, views, ``signoff run
       --release``: SIGNOFF PASS (lock N/A outside the working tree), all 16
       own-check targets pass; sign-off figures, clock report and hand-off
       SDC check equal flow-r10's
     - +99.9 (sign-off)
     - 0
     - +5.05 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,083
     - 58.3%
     - signoff-release-r3.txt
   * - eco1-r1
     - b948c7b (round 1 settings), from release 1.0
     - hold ECO round 1: 879 buffers, routed clean; whole sign-off of
       ``signoff/dpd_eco1.toml``: every check but the hold goal passed
       (five RAM pins under +10 ps) and the record (no row yet)
     - +100.4 (sign-off)
     - 0
     - +7.66 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,962
     - 58.6%
     - eco1.rst
   * - eco1-r2 to eco1-r5
     - ECO scripts before b948c7b, from release 1.0
     - every RAM input under +18 ps buffered in round 1 (1,067 buffers):
       stopped before routing (r2) or in detailed routing with DRT-1231
       (r3, r4; r5 after its third routing attempt, on a report path)
     - not timed
     - not timed
     - not timed
     - not judged
     - not routed
     - 61,049 (r3 to r5)
     - not counted
     - eco1.rst
   * - eco1-r6
     - b948c7b (release 1.1 ECO), from eco1-r1
     - hold ECO round 2: 20 buffers, routed clean; whole sign-off of
       ``signoff/dpd_eco1.toml`` with ``--record``: SIGNOFF PASS
     - +100.4 (sign-off)
     - 0
     - +11.31 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,982
     - 58.6%
     - eco1.rst, signoff-eco1-r6.txt
   * - release-r4
     - a639a57 (release 1.1), built in a clone at 4f27e28, b948c7b, a639a57
     - ``make flow-route``, ``make eco``, then ``make eco-release``: 17 of 17
       targets pass, ``signoff run signoff/dpd_eco1.toml --release``: SIGNOFF
       PASS (lock N/A outside the working tree); databases, views and
       sign-off figures equal eco1-r6's
     - +100.4 (sign-off)
     - 0
     - +11.31 (both modes, FF, RAM input)
     - 0
     - 0
     - 60,982
     - 58.6%
     - eco1.rst, signoff-release-r4.txt
   * - eco2-r1
     - 716c07f (release 1.2 ECO), from release 1.1 (eco1-r6)
     - functional ECO round 1 (420 cells in all with round 2) and hold
       round 2, routed clean; whole sign-off of ``signoff/dpd_eco2.toml``:
       SIGNOFF FAIL on the slew at the new flops' scan enable pins (0.330
       ns, limit 0.32 ns) only
     - +100.14 (sign-off)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - eco2.rst, signoff-eco2-r1.txt
   * - eco2-r2
     - 716c07f (release 1.2 ECO), from release 1.1 (eco1-r6)
     - the new flops' scan enable from the enable tree's leaf; round 1
       and hold round 2 (21 buffers) routed clean; whole sign-off with
       ``--record``: SIGNOFF PASS, then ``--release``: SIGNOFF PASS with
       nothing pending; the twelve own-check targets of 1.2 pass
     - +100.35 (sign-off)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - eco2.rst, signoff-eco2-r2.txt, signoff-eco2-release.txt
   * - release-r5
     - ae23be5 (release 1.2), a fresh clone, empty build folder
     - one ``make release NUM_CORES=8 SIGNOFF_JOBS=8``, 2 h 55 min: releases
       1.0, 1.1 and 1.2 with views, sign-off under the release bars (SIGNOFF
       PASS each, lock and record passed) and own checks, 50 of 50 targets
       pass; sign-off figures equal the recorded rows, slack items, new
       paths and clock reports equal eco2-r2's
     - +100.35 (sign-off, 1.2)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - eco2.rst, signoff-release-r5.txt, release-r5-times.tsv
   * - g1228-r0
     - working tree of the grade's constraints and configuration, on
       release 1.2's database (eco2-r2)
     - sign-off's timing groups and bench under ``signoff/dpd_1228.toml``
       at 1228.8 MHz: every timing check passed; the saturation run failed
       its pairing at the bench's 812 ps and passed at 814 ps
     - +12.42 (sign-off, at 813.802 ps)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - g1228.rst, signoff-g1228-r0.txt
   * - g1228-r1
     - the same, on a copy of release 1.2's database in ``build/g1228``
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; then
       ``--release``: SIGNOFF PASS with nothing pending; every own check of
       the grade passes and fails on its bad input
     - +12.42 (sign-off, at 813.802 ps)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - g1228.rst, signoff-g1228-r1.txt, signoff-g1228-release.txt
   * - release-r6
     - afc98de (release 2.0), a fresh clone, empty build folder
     - one ``make release NUM_CORES=8 SIGNOFF_JOBS=8``, 3 h 24 min: releases
       1.0, 1.1, 1.2 and 2.0 with views, sign-off under the release bars
       (SIGNOFF PASS each, lock and record passed) and own checks, 73 of 73
       targets pass; sign-off figures equal the recorded rows, slack items
       equal release-r5's and g1228-r1's, the grade's database and views
       equal g1228-r1's
     - +12.42 (sign-off, 2.0)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,369
     - not counted
     - g1228.rst, signoff-release-r6.txt, release-r6-times.tsv
   * - eco3-r1
     - f359334 (release 1.3 ECO), from release 1.2 rebuilt by make in this
       checkout
     - functional ECO round 1, stopped: the netlist difference names the
       clock of ``swap_flag`` as the output of the ``clk_q`` root gate,
       which the script took for no root
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - eco3.rst
   * - eco3-r2
     - f359334 (release 1.3 ECO), from release 1.2 rebuilt by make in this
       checkout
     - functional ECO round 1, stopped: all seven ``running_count`` flops
       went into chain 2, 789 flops, 1.06% over the mean
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - eco3.rst
   * - eco3-r3
     - c0a0667 (root-gate clocks, chain cap), from release 1.2 rebuilt by
       make in this checkout
     - round 1 (795 cells added, 264 removed, none moved) and hold round 2
       (7 buffers), 0 router violations; whole sign-off with ``--record``:
       SIGNOFF PASS, 30 passed; then ``--release``: SIGNOFF PASS, 31
       passed; the twelve own-check targets of 1.3 pass
     - +100.11 (sign-off)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,907
     - not counted
     - eco3.rst, signoff-eco3-r3.txt, signoff-eco3-release.txt
   * - g1228-r2
     - c0a0667 and the uncommitted frozen list, on a copy of release 1.3's
       database (eco3-r3) in ``build/g1228``
     - sign-off of release 1.3's layout at 1228.8 MHz under
       ``signoff/dpd_1228.toml``: whole sign-off with ``--record``: SIGNOFF
       PASS, 28 passed; then ``--release``: SIGNOFF PASS, 29 passed, with
       nothing pending; the 20 own-check targets of the grade pass
     - +12.19 (sign-off, at 813.802 ps)
     - 0
     - +12.01 (both modes, FF)
     - 0
     - 0
     - 61,907
     - not counted
     - g1228.rst, signoff-g1228-r2.txt, signoff-g1228-r2-release.txt
