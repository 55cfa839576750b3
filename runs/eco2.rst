.. ----------------------------------------------------------------------------
.. eco2.rst : release 1.2, the functional ECO on the release 1.1 database
.. ----------------------------------------------------------------------------

===============================================================
eco2-r1 and eco2-r2: STATUS.SATURATED on the release 1.1 layout
===============================================================

1 Change and method
===================

Release 1.2 adds ``STATUS.SATURATED`` (specification, section 8): the
output stage marks each ``dout`` cycle that carries a saturated result, a
four-phase handshake takes the mark from ``clk_f`` to ``aclk``, and
``axi_regs`` holds the flag, which ``STATUS`` bit 8 reads and a write of 1
clears. ``ID`` reads ``0x44504402``. The RTL, bench and model changes are
``eco/release_1_2.patch``, which make applies to a copy in ``build/eco2/src``.

The ECO (``make eco2``) synthesizes the copy with release 1.0's synthesis
script and settings, and ``eco/netlist_diff.py`` compares the two netlists
register by register. Both are cut at every register, clock gate, macro and
port, and a miter of the two XORs each pair of register inputs of one name;
ABC's fraiging (``&fraig -x``) proves 13,169 of 13,172 pairs equal, and a
SAT run on each pair left shows ``s_axi_rdata[0]``, ``[1]`` and ``[8]``
changed. Nine registers are new: five on ``clk_f`` (the mark, the pending
mark, the request and the acknowledge synchronizer) and four on ``aclk``
(the request synchronizer, the acknowledge and the flag).

Synthesis of the copy restructures logic that the change does not touch
(53,064 cells against 52,981). Sign-off's equivalence check of the release
1.1 layout against the 1.2 netlist, run before the ECO
(``signoff run signoff/dpd_eco2.toml -D flow=build/eco1 --only equiv``),
proves all of it but one register, ``ii_low[23]`` of engine 0, which it
leaves undecided: a multiplier bit whose cone ABC mapped another way. With
the patch as first written (new code in the middle of each module) 16 bits
of the second interpolator were undecided instead, and with other orders
of the new code one multiplier bit each; the patch keeps the new code at
the end of each module. The ECO reads that run and copies the cone of
every undecided register as if it had changed, so that the layout holds the
logic that sign-off compares: 390 cone cells in all (147 for the flag and
the read data, 243 for ``ii_low[23]``).

``eco/functional_eco.tcl`` (round 1) reads release 1.1's final database
with sign-off's slow-corner parasitics of it. It creates the nine flops as
scan flops (SDFHx1) under their synthesis names and the cone cells, ties the
changed registers' D pins to the new cones, and removes the gates that then
drive nothing, 33 of the old cones. Each new flop joins a leaf net of its
own tree: among the leaves of that domain within 30 um, the one whose
registers' mean insertion at SS lies nearest the domain mean. It is
stitched into the nearest chain of its tree after the nearest flop of that
tree that does not end a chain, taking over the next element's scan input,
and takes its scan enable from that flop's leaf of the enable tree. Every
release 1.1 cell is locked while the new cells are legalized; the nets whose
pins changed lose their wires and are routed incrementally, and the fill
goes back. Round 2 is release 1.1's hold script on sign-off's timing of
round 1 (``signoff run --only parasitics,slack``): every endpoint under
+12 ps in func or shift gets BUFx2 at its pin.

1.1 Scripts of the ECO
----------------------

``make eco2`` runs the scripts below in order, and its rules give every
setting. ``eco/netlist_diff.py`` compares release 1.0's synthesized netlist
(``--old``) with that of the 1.2 copy (``--new``). Gate and net names of
two synthesis runs do not match, but register names do. Both netlists are
therefore cut at every register, clock gate, macro and port, a miter XORs
each pair of register inputs of one name, and ABC's fraiging proves which
pairs are equal. Each pair left open gets a SAT run of its own, and a
satisfiable pair is a changed register. A pair that the SAT run does not
settle within the effort of sign-off's equivalence check (``--conflicts``,
1,000 conflicts a node) is taken as changed too, since sign-off could not
prove the old logic against the new netlist. So is every register that
sign-off's equivalence run of the start layout leaves undecided
(``--unproven``). The output (``--out``, ``build/eco2/diff/diff.json``)
lists the changed and the new registers and, for each, the cells of its
input cone in the new netlist. The miter and the tool logs go to
``--work``.

``eco/functional_eco.tcl`` (round 1) applies that difference to release
1.1's final database. It takes these steps:

1. It reads the database at the slow corner with sign-off's parasitics of
   it, because the new flops must match the slow corner's insertion, and
   takes out the fillers.
2. It creates each new register as a scan flop (SDFHx1 or SDFLx1) of the
   same threshold voltage, copies the cone cells from the 1.2 netlist,
   moves the changed registers' D pins to the new cones and removes the
   gates that then drive nothing.
3. It puts each new flop on a leaf net of its own clock within 30 um, the
   one whose registers' mean insertion lies nearest the domain mean.
4. It stitches each new flop into the nearest chain of its clock, after a
   flop that does not end the chain, with the scan enable of that flop's
   leaf. A chain more than 1% over the mean length fails the run.
5. It locks every release 1.1 cell while the new cells are legalized, and
   fails if any of them moves.
6. It destroys the wires of the nets whose pins changed and routes them
   incrementally. Router violations or unrouted nets fail the run.
7. It fills the sites of removed cells that no new cell took. The start
   database's fillers are put back afterwards by ``eco/fill.tcl``, as in
   release 1.1 (run record of release 1.1, section 1.1), which then writes
   ``final.odb``, ``final.def`` and ``final.v``.

The script takes these settings from the environment:

===============  ================================  =================================================
Variable         Default                           Contents
===============  ================================  =================================================
``FLOW_BUILD``   ``build/flow``                    build folder of the round (``build/eco2/round1``)
``ECO_START``    ``build/eco1/final.odb``          release 1.1's final database
``ECO_SIGNOFF``  ``build/signoff/dpd_eco1``        sign-off's run folder on it, for its parasitics
``ECO_DIFF``     ``build/eco2/diff/diff.json``     the netlist difference
``ECO_CHAINS``   ``build/eco1/reports``            folder of the start database's stitch order
``ECO_NAME``     ``eco2``                          prefix of the new cells and nets
===============  ================================  =================================================

It writes these files into the round's build folder:

====================================  ==========================================================
File                                  Contents
====================================  ==========================================================
``routed.odb``                        routed database, without the start database's fillers
``reports/functional_eco.txt``        the session's figures
``reports/functional_cells.tsv``      the new cells (also as ``hold_margin_cells.tsv``)
``reports/functional_removed.tsv``    the removed cells
``reports/fillers_start.tsv``         the start database's fillers, for ``eco/fill.tcl``
``reports/clock_leaves.tsv``          each new flop's leaf, distance and insertion
``reports/scan_order.txt``            stitch order with the new flops
``reports/scan_chains.txt``           chain report of that order
``reports/functional_paths.txt``      worst setup paths through the new nets, before routing
====================================  ==========================================================

Round 2 runs release 1.1's ``eco/hold_margin.tcl`` with the prefix
``eco2_hold``, a sibling guard of 6 ps and at most eight buffers at an
endpoint.

``make eco2-record`` writes the two comparisons of this record into
``build/eco2/reports``. ``scripts/compare_slack.py`` reads ``report.json``
of two sign-off runs (``--before``, ``--after``) and writes a
reStructuredText table (``--out``) with a row for each item of the slack
check by kind, mode and corner. Each row gives both figures in ps and their
difference, under the column heads ``--before-name`` and ``--after-name``.
An item that one run lacks, or a figure that cannot be read, fails the
script. ``scripts/eco_new_paths.py`` reads sign-off's endpoint slacks
(``timing/MODE/CORNER/sta.tsv``) of the ECO's run (``--after``) and of the
run on the release before (``--before``), and the netlist difference
(``--diff``). A path is new when it ends at a changed or new register or
starts at a new one. For each mode, corner and side the report (``--out``)
gives the count of such endpoints and the worst five (``--worst``), each
with the slack that the same endpoint had before the ECO, or ``-`` where
the endpoint is new. A missing file, a line that cannot be read, or a mode
and corner without such rows fails the script.

2 Runs
======

eco2-r1 tied the new flops' scan enable to the ``scan_en`` port net, and
sign-off failed only the slew limit at their SE pins (0.330 ns, limit
0.32 ns, ``runs/signoff-eco2-r1.txt``). eco2-r2 takes each new flop's
enable from the leaf of the enable tree that serves the flop before it in
the chain. Its whole sign-off run with ``--record`` ended in SIGNOFF PASS
(``runs/signoff-eco2-r2.txt``), and ``--release`` on the same database in
SIGNOFF PASS (``runs/signoff-eco2-release.txt``).

=========================  ===================  ===================
Figure                     Release 1.1          eco2-r2
=========================  ===================  ===================
Hold, func and shift, FF   +11.31 ps            +12.01 ps
Hold, TT / SS              +19.1 / +32.9 ps     +19.1 / +32.9 ps
Setup, func, SS            +100.4 ps            +100.35 ps
Cells added / removed      -                    420 / 33
Cells resized / moved      -                    0 / 0
Nets rerouted              -                    637
Cell area                  8,051.9 um2          8,090.4 um2
Power                      48.68 mW             48.74 mW
IR drop                    1.01%                1.01%
=========================  ===================  ===================

Round 1 of eco2-r2 routed clean (0 violations) and round 2 added 21
buffers, eight of them at the request synchronizer's first stage, whose
shift hold was -62.5 ps after round 1. The new flops were put on leaves whose registers' mean insertion at SS
lay within 3 ps of their domain means (``build/eco2/round1/reports/clock_leaves.tsv``);
section 4 gives the insertion they got.

Every slack item of sign-off, release 1.1 against release 1.2 (eco2-r2),
from ``make eco2-record`` (``runs/eco2-slack.rst``): in func the items
moved by -0.25 to +0.70 ps; in shift the output setup to ``scan_out`` lost
9.6 to 15.6 ps of its 7.4 ns, since the chain that ends there now holds a
new flop. The hold gain of +0.70 ps at FF is round 2's buffers.

3 Own checks of release 1.2
===========================

``make eco2-own-checks`` on the eco2-r2 database: all twelve targets pass,
and each check fails on its bad input.

=====================  ==========================================================
Check                  Result on release 1.2
=====================  ==========================================================
Floorplan              pass; 8 chains hold all 6,237 scan flops, a lockup latch
                       at each change of tree, longest chain 0.30% over the mean
                       (779.6); the misplaced case fails with 48 misses
Clock report           pass at SS and FF (section 4); the tight-target case fails
                       with 21 misses, the new flops among them
SLVT share             4.2% of 61,369 cells (limit 28%); the swapped case fails
Scan flush             pass against release 1.2's stitch order (the new flops
                       stitched in), 52 s; the swapped-order case fails
Hand-off SDC check     every port group within 0.13 ps of sign-off (limit
                       0.5 ps) in func and shift at both corners; the shifted
                       budget case fails by 30.7 ps
Liberty check          every judged port within 4.79 ps of flat timing (limit
                       5 ps, ``s_axi_araddr[9]`` setup at SS; 4.87 ps in 1.1);
                       the shifted-arc case fails by 28.8 ps
=====================  ==========================================================

4 Clock report against release 1.1
==================================

The clock report (``scripts/clock_report_modes.tcl``, ``runs/eco2-clock-slow.txt``,
``runs/eco2-clock-fast.txt``, release 1.1: ``runs/eco1-clock-slow.txt``) now
gives each new flop on a line of its own. At SS:

==================================  ===================  ===================
Figure (SS)                         Release 1.1          Release 1.2
==================================  ===================  ===================
clk_f mean / spread                 362.3 / 65.0 ps      362.9 / 65.1 ps
clk_h mean / spread                 430.4 / 46.5 ps      431.4 / 47.3 ps
clk_q mean / spread                 422.9 / 36.5 ps      423.7 / 36.4 ps
aclk mean / spread                  441.3 / 7.9 ps       441.8 / 17.2 ps
Crossing skew f/h, f/q, h/q         70.5 / 30.7 / 35.8   70.8 / 31.1 / 35.9
RAM clock pins, spread with regs    51.3 ps              51.4 ps
==================================  ===================  ===================

=====================================================  =======  =================  ===============
New flop                                               Clock    Insertion          Farthest sink
=====================================================  =======  =================  ===============
``u_output_stage.saturation``                          clk_f    364.0 ps           50.7 ps
``u_output_stage.saturation_pending``                  clk_f    369.3 ps           45.4 ps
``u_output_stage.saturation_request``                  clk_f    369.0 ps           45.6 ps
``u_output_stage.u_sync_saturation_ack.stage1`` / q    clk_f    370.0 / 369.7 ps   44.7 / 45.0 ps
``u_axi_regs.u_sync_saturation.stage1`` / q            aclk     454.0 / 454.5 ps   16.6 / 17.1 ps
``u_axi_regs.saturation_ack``                          aclk     454.6 ps           17.2 ps
``u_axi_regs.saturated``                               aclk     443.7 ps           11.0 ps
=====================================================  =======  =================  ===============

All stay within 80 ps of every sink of their domain. None has a crossing
pair with another of ``clk_f``, ``clk_h`` and ``clk_q``: the mark is made
from the output add, on ``clk_f`` alone, and the flag goes to ``aclk``, an
asynchronous crossing that sign-off's crossings check judges. So no new
``clk_f``/``clk_h`` pair exists to start 68 ps apart. Three ``aclk`` flops
joined a leaf that had two sinks, and the added load made them 10 ps later
than that leaf's mean before the ECO (444.5 ps): the leaf choice reads the
insertion before the new load, which raised the ``aclk`` spread from 7.9 to
17.2 ps. The domain means moved by 0.3 to 1.0 ps, with the new leaf loads
and the rerouted neighbours of the trees; this was not traced further.

5 Worst paths of the changed logic
==================================

``runs/eco2-new-paths.txt`` (``scripts/eco_new_paths.py``, from sign-off's
endpoint slacks of eco2-r2 and of release 1.1) lists, for each mode, corner
and side, the endpoints of paths that end at a changed or new register or
start at a new one (29 in func setup). The worst:

- Setup, func, SS: +591.1 ps, ``u_clock_reset.u_rst_f.u_stage2`` to
  ``u_output_stage.saturation`` (the synchronous reset); the request into
  ``aclk``'s first synchronizer stage +602.1 ps.
- Hold, FF: +15.9 ps, scan input of ``u_output_stage.saturation_pending``
  (func and shift), then +20.6 ps at ``u_axi_regs.saturated``'s scan input.
- The copied cone of ``ii_low[23]`` of engine 0: setup in func at SS
  +905.7 ps (+646.9 ps before, on the old cone), hold at FF +149.3 ps
  (+133.0 ps before).

The output registers' setup to ``dout[30]`` stays +100.35 ps (+100.43 ps
in release 1.1), above the goal of +90 ps.

6 Rebuild
=========

Run release-r5: one ``make release NUM_CORES=8 SIGNOFF_JOBS=8`` from an
empty build folder in a fresh clone of ae23be5, with the locked limits
beside it, on a 15-core machine. It took 2 h 55 min (15:58 to 18:53 UTC)
and passed 50 of 50 targets (``runs/release-r5-times.tsv``,
``runs/signoff-release-r5.txt``):

===========  ========  ================================================================
Step         Time      Targets, side by side
===========  ========  ================================================================
route        82.4 min  ``flow-route`` (release 1.0 to GDS, 82.4 min) beside the 1.2
                       synthesis (1.5 min)
eco-1.1      36.2 min  the ECO of release 1.1 (36.2 min) beside release 1.0's whole
                       sign-off run (19.1 min), its views (4.7 min) and its own checks
eco-1.2      38.0 min  the ECO of release 1.2 (38.0 min) beside release 1.1's sign-off
                       run (21.1 min), views (3.8 min) and own checks
signoff-1.2  15.8 min  release 1.2's sign-off run (15.8 min) beside its views (4.0
                       min) and its first eight own-check targets
checks-1.2   2.3 min   release 1.2's hand-off SDC and Liberty checks
===========  ========  ================================================================

``make release`` hands these steps to ``scripts/run_releases.sh``. A step
holds lanes that run side by side, and it starts once the step before has
ended. The targets of a lane run in order, and each runs even after a
failure, as far as its inputs exist. The log of each target goes to
``build/checks/TARGET.log`` and its time and result to
``build/checks/times.tsv``, of which ``runs/release-r5-times.tsv`` is this
run's copy. The script exits non-zero if any target failed.

- Sign-off under the release bars: SIGNOFF PASS for release 1.0
  (``signoff/dpd.toml``, 29 passed), 1.1 (``signoff/dpd_eco1.toml``, 30
  passed) and 1.2 (``signoff/dpd_eco2.toml``, 31 passed), each with its lock
  and record checks passed.
- Each run's figures equal the recorded rows of ``runs/signoff.csv`` to the
  row's six digits: 19 of 19 for release 1.0, 19 of 19 for 1.1, 20 of 20 for
  1.2. The 1.2 figures line equals eco2-r2's release run.
- ``make eco2-record`` on this build gives the slack items against 1.1 and
  the worst new paths line for line as ``runs/eco2-slack.rst`` and
  ``runs/eco2-new-paths.txt``; the clock reports of 1.1 and 1.2 at SS and FF
  equal ``runs/eco1-clock-slow.txt``, ``runs/eco2-clock-slow.txt`` and
  ``runs/eco2-clock-fast.txt`` below their headers.
- All own checks of the three releases pass and each fails on its bad
  input (16 targets of 1.0, 12 of 1.1, 12 of 1.2); the 1.2 hand-off SDC
  and Liberty checks give the figures of section 3.

The whole run took less than the 4 h 58 min that one serial
``make eco-release`` of 1.1 alone took earlier on a machine of the same size; the ECO of each
release waits only for the sign-off's parasitics and slack of the release
before it, not for its whole run.
