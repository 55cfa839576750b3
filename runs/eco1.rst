.. ----------------------------------------------------------------------------
.. eco1.rst : release 1.1, the hold-margin ECO on the release 1.0 database
.. ----------------------------------------------------------------------------

=============================================================
eco1-r1 to eco1-r6: hold-margin ECO on the release 1.0 layout
=============================================================

1 Cause and fix
===============

Release 1.0 (layout of flow-r10) met hold with +5.05 ps at the fast corner
in both modes, and 146 func and 162 shift endpoints lay under +10 ps. Flat
timing of a block inside its top reads hold inside the block 4 to 6 ps worse
than the block alone, so a top would see about 0 ps. The flow's own hold
ECO (``flow/eco.tcl``) aimed 2 ps above sign-off's 5 ps, and the routed
block kept that margin and no more: 840 endpoints lay under +12 ps.

The ECO of release 1.1 (``eco/hold_margin.tcl``) starts from release 1.0's
final database and from sign-off's run on it: the worst path of every
endpoint in each mode at FF and SS, and sign-off's extracted parasitics. It
reads the fast corner alone, as sign-off times hold. Every endpoint under
+12 ps in func or in shift gets a BUFx2 at its own pin, placed at the pin,
so that no other load of the net and no output port sees it; a second or
third where this session's estimate stays under +12 ps. An endpoint whose
setup at SS could not pay 25 ps a buffer and keep 100 ps would be left
alone and listed; none was. The release 1.0 cells are locked while the new
ones are legalized, the nets of the new cells lose their wires and are
routed again incrementally, and ``eco/fill.tcl`` puts every filler of the
start database back where no new cell lies.

The ECO runs in two rounds (``make eco``). Round 1 on release 1.0 is run
eco1-r1. Sign-off of eco1-r1 found every buffered endpoint at +17.2 ps or
more, but five RAM write data pins that it had not buffered (+12.0 to
+14.1 ps in release 1.0) fell to +7.66 to +9.84 ps: their long wires were
routed again, by the router making room for the new cells or because a
sibling load on the same net was buffered, and the RAM's hold check follows
the slew at its pin (one wire went from 25.5 fF to 20.7 fF, its RAM pin from
+12.8 to +7.8 ps). Registers left alone moved by 2.9 ps at most.

Buffering every RAM input under +18 ps in round 1 as well (eco1-r3 to
eco1-r5, 1,067 buffers) crowded the flops beside the capture-out RAM, and
detailed routing stopped with DRT-1231 (an SI pin of
``u_capture.output_pair[3]``, then ``[7]``, without an access point), even
with one free site kept beside every new cell (eco1-r4). The script now
destroys the wires of such a cell's nets and routes again, at most three
times; eco1-r5 reached the end of its third attempt but stopped on a
misquoted report path. Instead of that crowded round, round 2 (eco1-r6)
starts from eco1-r1's database and sign-off's timing of it
(``signoff run --only parasitics,slack``), buffers the 14 endpoints under
+12 ps there (9 RAM pins, 3 scan and 2 data inputs) and one RAM pin beside
them on the same net (under +18 ps), 20 buffers, and reroutes 34 nets.

1.1 Scripts of the ECO
----------------------

``make eco`` (``eco/eco.mk``) starts from release 1.0's final database and
from a run of sign-off's parasitics and slack checks on it
(``build/signoff/dpd_start``), and writes a build folder of its own
(``build/eco1``, with round 1 in ``build/eco1/round1``). Release 1.0's flow
and its sign-off configuration are not touched, so ``make signoff`` still
rebuilds release 1.0. Each round runs ``eco/hold_margin.tcl`` and then
``eco/fill.tcl``.

``eco/hold_margin.tcl`` takes these steps:

1. It reads sign-off's worst path of every endpoint
   (``timing/MODE/CORNER/sta.tsv``), hold in func and shift at FF and setup
   in func at SS. A file without its end record fails the run, because
   sign-off did not finish.
2. It loads the start database with sign-off's parasitics at the fast
   corner alone, as sign-off times hold.
3. It selects every endpoint under the target in func or in shift. RAM
   inputs under the target plus the RAM guard are added, and so are the
   other loads of a buffered net under the target plus the sibling guard.
   An endpoint whose setup at SS would fall under 100 ps, at 25 ps a
   buffer, is left alone and listed.
4. It takes out the fillers and inserts a BUFx2 at each selected pin, then
   further buffers, up to the limit, where the session's estimate stays
   under the target.
5. It locks every start cell while the new cells are legalized, and fails
   if any start cell moves.
6. It destroys the wires of the new cells' nets and routes them
   incrementally. Router violations or unrouted nets fail the run.

The script takes its settings from the environment, which the make rules
set:

=====================  ========================  ==================================================
Variable               Default                   Contents
=====================  ========================  ==================================================
``FLOW_BUILD``         ``build/flow``            build folder of the round
``ECO_START``          ``build/flow/final.odb``  start database
``ECO_SIGNOFF``        ``build/signoff/dpd``     sign-off's run folder on the start database
``ECO_HOLD_TARGET``    12.0                      hold slack to reach (ps)
``ECO_NAME``           ``eco1_hold``             prefix of the new cells and nets
``ECO_MACRO_GUARD``    0                         extra hold margin of a RAM input (ps)
``ECO_SIBLING_GUARD``  0                         extra hold margin of another load on a buffered net (ps)
``ECO_MAX_BUFFERS``    3                         hold buffers at one endpoint at most
=====================  ========================  ==================================================

Round 1 runs with the prefix ``eco1_hold`` and both guards at 0. Round 2
runs with the prefix ``eco1_hold2`` and a sibling guard of 6 ps. The script
writes these files into the round's build folder:

===================================  ======================================================
File                                 Contents
===================================  ======================================================
``routed.odb``                       routed database, without fillers
``reports/hold_margin.txt``          the session's figures
``reports/hold_margin_buffers.tsv``  each endpoint with its buffers, gain and estimate
``reports/hold_margin_cells.tsv``    the new cells, for ``eco/fill.tcl``
``reports/fillers_start.tsv``        the start database's fillers, for ``eco/fill.tcl``
``reports/hold_margin.drc.rpt``      the router's violations
===================================  ======================================================

``eco/fill.tcl`` reads ``routed.odb`` and the two lists. Every filler of
the start database goes back under its own name wherever no new cell lies.
The sites of a filler that a new cell took are filled again, beside the new
cell, with the widest fillers of the same threshold voltage that fit. Their
names take the prefix in ``ECO_FILL_PREFIX`` (``ECO1_FILLER_`` unless set,
``ECO1_FILLER2_`` in round 2). After the placement, macro and supply checks
the script writes ``final.odb``, ``final.def`` and ``final.v`` (without
filler, decap and tap cells). The views are written before any extraction,
which would drop the router's patches.

Two further scripts give figures of this record.
``scripts/hold_path_excerpt.py SIGNOFF_OUT RUN OUT`` copies the worst hold
path of each mode at one corner (``--corner``, FF unless given) out of a
sign-off run's ``timing/MODE/CORNER/hold.rpt`` into one excerpt, which is
``runs/paths_eco1_hold_FF.txt`` here. It fails when a report is missing or
holds no path with a slack. ``scripts/compare_liberty.py OLD NEW`` compares
two timing models that ``write_timing_model`` wrote for the block, one
release against another. Each arc is keyed by pin, related pin, timing type
and table, and every value of its tables is compared. The script prints the
largest change of each timing type and the largest of all (``--label``
heads each line). It fails when an arc or a table is in one model only, or
when a file cannot be read, so that a missing arc is never read as no
change. Its figures for release 1.1 against 1.0 are given in the
integration notes, section 10.

2 Runs
======

=========  ===============================  ==========================================================
Run        Start                            Result
=========  ===============================  ==========================================================
eco1-r1    release 1.0 (flow-r10 layout)    879 buffers at 840 endpoints, routed clean; sign-off:
                                            hold +7.66 ps, 5 RAM pins under +10 ps; every other
                                            check passed, frozen 7 of 7. Round 1 of eco1-r6.
eco1-r2    release 1.0                      the sibling rule alone found 1 load; stopped before routing
eco1-r3    release 1.0                      RAM inputs under +18 ps buffered too (1,067 buffers);
                                            detailed routing stopped with DRT-1231
eco1-r4    release 1.0                      as eco1-r3 with one free site beside each new cell;
                                            DRT-1231 at the same pin
eco1-r5    release 1.0                      as eco1-r3 with the routing retry; third attempt ran to its
                                            end, then the run stopped on a report path
eco1-r6    eco1-r1 and its sign-off timing  round 2: 20 buffers at 15 endpoints, routed clean;
                                            whole sign-off SIGNOFF PASS (recorded)
=========  ===============================  ==========================================================

eco1-r6 is the release 1.1 database (commit b948c7b for the ECO scripts;
round 1 is eco1-r1's database, made by the same script with both guards at
0, which is how ``eco/eco.mk`` runs round 1; a rerun of round 1 gave the
same databases bit for bit).

3 Before and after
==================

Sign-off figures of release 1.0 (flow-r10, rebuilt bit for bit on this
machine) and of release 1.1 (eco1-r6), ``signoff run signoff/dpd_eco1.toml``.

============================================  ===============  ===============  ==========================
Figure                                        1.0              eco1-r1          1.1 (r6)
============================================  ===============  ===============  ==========================
Hold, func, FF                                +5.05 ps         +7.66 ps         +11.31 ps
Hold, shift, FF                               +5.05 ps         +7.66 ps         +11.31 ps
Hold, func, TT / SS                           +15.8 / +28.7    +19.0 / +32.8    +19.1 / +32.9
Endpoints under +10 ps, func / shift          146 / 162        5 / 5            0 / 0
Setup, func, SS                               +99.9 ps         +100.4 ps        +100.4 ps
Setup, shift, SS                              +891 ps          +891 ps          +891 ps
Hold buffers added                            --               879              899
cells_added / cells_removed                   --               879 / 0          899 / 0
cells_resized / cells_moved                   --               0 / 0            0 / 0
nets_rerouted                                 --               1,770            1,803
Placed cells                                  60,083           60,962           60,982
Cell area                                     7,986.4 um2      8,050.5 um2      8,051.9 um2 (+0.82%)
Power at the workload (TT)                    48.55 mW         48.68 mW         48.68 mW (+0.26%)
Static IR drop                                1.01%            1.01%            1.01% (7.1 mV)
Router violations                             0                0                0
DRC (judged rules)                            0                0                0
============================================  ===============  ===============  ==========================

The worst setup path stays the ``dout[30]`` port (+100.4 ps, against
+99.9 ps in release 1.0); no hold buffer lies between an output register and
its port, as every buffer sits at a register or RAM pin.
The worst hold path of each mode after the ECO ends at a RAM write data pin
(``u_delay_line.u_ram.u_macro/wdata_in[55]``, +11.31 ps in both modes, an
estimate on the RAM's typical-only model) and is kept in
``runs/paths_eco1_hold_FF.txt``.

4 Clock trees
=============

The clock report (``scripts/clock_report_modes.tcl``, extracted, one
corner a session) of the release 1.1 database against release 1.0's, both
with functional crossing pairs apart from the shift-only pairs through scan
inputs and lockup latches. The frozen check keeps the trees' cells, places
and sinks; the figures below move only with the extracted wires.

=========================================  ===================  ===================
Figure                                     1.0, SS / FF         1.1, SS / FF
=========================================  ===================  ===================
Mean insertion clk_f / clk_h / clk_q       362.2 / 430.7 /      362.3 / 430.4 /
(SS)                                       423.0 ps             422.9 ps
Mean insertion clk_f / clk_h / clk_q       210.5 / 251.7 /      210.6 / 251.4 /
(FF)                                       245.7 ps             245.6 ps
Largest register spread (clk_f)            65.1 / 39.2 ps       65.0 / 39.1 ps
clk_h spread with the RAMs                 55.7 / 33.5 ps       51.3 / 31.4 ps
Crossing skew f/h, functional              70.7 / 40.9 ps       70.5 / 40.9 ps
Crossing skew f/q, functional              32.4 / 15.0 ps       30.7 / 13.6 ps
Crossing skew h/q, functional              35.9 / 23.3 ps       35.8 / 23.3 ps
Shift-only f/h, f/q (lockup latches)       58.8, 43.2 /         56.3, 43.0 /
                                           36.1, 24.9 ps        34.8, 24.8 ps
=========================================  ===================  ===================

The largest change is at the RAMs: the latest RAM clock pin of ``clk_h``
arrives 3.9 ps earlier at SS (456.4 to 452.5 ps) and 2.6 ps at FF, so the
``clk_h`` spread with the RAMs falls by 4.4 ps. Among the registers no mean
moves by more than 0.3 ps and no spread by more than 1.1 ps; the functional
crossing skews move by 1.7 ps at most. The likely cause is the router taking
clock wires near the new cells another way, which the frozen check does not
judge; it was not traced wire by wire.

4.1 Clock report script
-----------------------

The clock report is ``scripts/clock_report_modes.tcl``
(``make clock-report`` and ``make eco-clock-report``, one corner a
session). It uses the procedures of ``scripts/clock_report.tcl``, which
measure insertion, spread and crossing skew. The clock tree stage steers
the trees with those procedures, so they stay as release 1.0 built its
trees. That file's own report counts every register pair with a timed path
between two clock trees, and the scan chains add pairs that only shift
uses. A lockup latch, clocked by the tree that launches into it, hands the
chain on to the first flop of the next tree through its scan input. This
report judges the functional pairs and the shift-only pairs separately
against the 80 ps skew limit and prints them on lines of their own, so that
the crossing figure of a functional path is never that of a scan hop. A
pair is shift-only when its path ends at a scan input (SI) or starts at a
lockup latch.

Where ``CLOCK_NEW_FLOPS`` lists an ECO's new flops, each gets a line with
its clock, its insertion, the mean of its domain, the farthest other sink
of its domain and its crossing pairs. A listed name that is no clock sink,
a flop more than 80 ps from a sink of its domain, or a crossing skew above
80 ps is a miss. The report ends with ``CLOCK REPORT PASS`` or
``CLOCK REPORT FAIL``, and the script exits with 1 on any miss. It takes
these settings from the environment:

===================  =========================  =========================================================
Variable             Default                    Contents
===================  =========================  =========================================================
``CLOCK_ODB``        ``FLOW_BUILD/final.odb``   database to report
``CLOCK_CORNER``     ``slow``                   ``slow`` or ``fast``
``CLOCK_REPORT``     none                       file for a copy of the report
``CLOCK_SPEF``       none                       parasitics to read, in place of an extraction of a routed
                                                database or the placement estimate of a placed one
``CLOCK_TARGETS``    none                       Tcl file with other targets, window and skew limit (a test
                                                case)
``CLOCK_NEW_FLOPS``  none                       file that lists an ECO's new flops, one name a line
===================  =========================  =========================================================

5 What failed or went unchecked
===============================

- Five RAM pins missed the target in round 1 (eco1-r1); round 2 took them to
  +11.3 ps and more. The lowest endpoints of release 1.1 are RAM write data
  pins, on the RAM's typical-only timing view; their hold is an estimate.
- The ECO session's own estimate of a buffer's gain at a RAM pin was wrong
  by up to 20 ps before routing (the slew at the pin changes the RAM's hold
  requirement, which the estimate of the new nets does not capture): the
  figures of record are sign-off's, on extracted parasitics.
- Round 1 of eco1-r6 in this build is eco1-r1's database, made by the
  round-1 settings of the committed script. The release rebuild (section 6)
  ran round 1 again from release 1.0 in a clone of commit b948c7b, and its
  routed and final databases and netlist came out bit for bit equal to
  eco1-r1's.
- The buffering of all RAM inputs in round 1 (eco1-r3 to eco1-r5) did not
  route; its DRT-1231 retry was not seen to end in a clean database.
- The hand-off SDC writer could not name one reference pin for the shift
  budgets of the ECO layout (best 0.68 ps against a 0.25 ps limit). Split
  reference pins for the -max and the -min budgets failed the hand-off SDC
  check by 11.3 ps, since OpenSTA keeps one reference pin for a port's
  delays; the shift SDC is now one file for each corner, and the check
  passes (0.00 ps).

Own checks on eco1-r6, each with its bad input: ``eco-flow-check`` and
``eco-flow-check-case``, ``eco-clock-report`` and ``-fails``,
``eco-vt-check`` and ``-fails``, ``eco-scan-flush`` and ``-fails`` (release
1.0's stitch order), ``eco-handoff-sdc-check`` (0.14 ps func, 0.00 ps shift)
and ``-fails``, ``eco-liberty-check`` (4.87 ps at SS, 2.33 ps at FF) and
``-fails``: all twelve pass. The ECO changes no RTL, so the RTL-level own
checks (four-state, formal) were not run again.

6 Release
=========

``signoff run signoff/dpd_eco1.toml --record`` on eco1-r6 ended in SIGNOFF
PASS (29 passed; antenna, rebuilt, levels and faults not applicable; the
record check wrote the ``dpd_eco1`` rows of ``runs/signoff.csv``), and
``signoff run signoff/dpd_eco1.toml --release`` on the same database ended
in SIGNOFF PASS (30 passed, the record compared), with ``signoff/pending``
empty (``runs/signoff-eco1-r6.txt``, ``runs/signoff-eco1-release.txt``).

Release rebuild (release-r4), in a clone outside the working tree, built
step by step as the commits landed on this machine:

- At commit 4f27e28, ``make flow-route NUM_CORES=8``: every release 1.0
  stage database, the final database and netlist bit for bit equal to this
  build's (flow-r10's layout); release 1.0's sign-off under the release bars
  (``signoff-run SIGNOFF_RELEASE=--release``, as ``make eco-start-signoff``
  runs it): SIGNOFF PASS, its figures line character for character that of
  release-r3, record 21 of 21.
- At commit b948c7b, ``make eco``: both rounds, with sign-off's timing of
  round 1 between them. Round 1's routed and final databases and netlist are
  bit for bit eco1-r1's, and round 2's routed and final databases and
  netlist bit for bit eco1-r6's.
- At the release commit a639a57 (after removing the ECO's copy of the chain
  report, whose rule now copies the stitch order too), ``make eco-release
  NUM_CORES=8 SIGNOFF_JOBS=8``: 17 of 17 targets passed: ``flow-route``,
  release 1.0's sign-off (up to date), the ECO (up to date), the views,
  ``signoff run signoff/dpd_eco1.toml --release`` (SIGNOFF PASS, 29 passed,
  record 21 of 21, lock N/A outside the working tree) and all twelve own-check
  targets on the ECO database (``runs/signoff-release-r4.txt``).
- Its sign-off figures line equals eco1-r6's character for character, its
  clock report equals this build's but for folder names, and its LEF,
  Liberty models, netlist and hand-off SDCs are byte for byte this build's.

The rebuild was not one clean ``make eco-release`` from an empty folder:
its stages ran at three commits whose inputs to each stage are the same
files, which is how make reused them.