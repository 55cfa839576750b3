.. ----------------------------------------------------------------------------
.. g1228.rst : releases 2.0 and 2.1, the 1228.8 MHz grade
.. ----------------------------------------------------------------------------

=======================================================================
g1228-r0 to g1228-r2: the layouts of releases 1.2 and 1.3 at 1228.8 MHz
=======================================================================

1 Grade and method
==================

Release 2.0 is release 1.2 at a ``clk_f`` of 1228.8 MHz (specification,
section 9). Its constraints are ``constraints/func_1228.sdc`` and
``constraints/shift_1228.sdc``, release 1.0's files with the ``clk_f``,
``clk_h`` and ``clk_q`` periods and setup uncertainties of the grade and
every bound of one ``clk_f`` period at 813.802 ps. Its limits
(``signoff/dpd_1228.limits.toml``) are the specification's limits with nine
figures changed, each under a comment that gives its reason, and
``make grade-limits-diff`` holds the rest equal to the locked file
(``runs/g1228-limits.txt``):

=====================================  ============  =============
Figure                                 Locked        Grade
=====================================  ============  =============
``clk_f`` period                       0.904224 ns   0.813802 ns
``clk_f`` setup uncertainty            27 ps         24.5 ps
``clk_h`` period                       1.808449 ns   1.627604 ns
``clk_h`` setup uncertainty            54 ps         48.9 ps
``clk_q`` period                       3.616898 ns   3.255208 ns
``clk_q`` setup uncertainty            108 ps        97.7 ps
RAM power, ``fakeram_256x64``          2.5 mW        2.78 mW
RAM power, ``fakeregfile_64x64``       3.0 mW        3.34 mW
Throughput goal                        1105.92 MSPS  1228.8 MSPS
=====================================  ============  =============

The sign-off configuration ``signoff/dpd_1228.toml`` includes that file and
the settings that every configuration of the block shares, names the grade's
modes, repeats release 1.2's crossing entry for the saturation hand-over,
and adds goals of its own: hold at least +10 ps and latency exactly 82
cycles. It cannot include the locked limits, whose clock entries would bind
first, and sign-off's lock check notes that its limits are its own. The
modes of releases 1.0 to 1.2 moved from the shared settings into
``signoff/dpd.modes.toml`` for this, with no other change.

``grade/grade.mk`` writes the grade's design description from release 1.2's
patched copy, with ``clk_f`` at 0.812 ns for the bench and 0.813802 ns as
its target, and copies release 1.2's database, netlist, DEF, GDS and scan
chain reports into ``build/g1228/``. The flow's scripts take the grade's
constraints by the suffix ``_1228`` (``SDC_SUFFIX``), which is empty for
the earlier releases.

2 Runs
======

2.1 g1228-r0: release 1.2's database under the grade
----------------------------------------------------

The cheapest attempt was sign-off of release 1.2's final database
(``build/eco2``) under the grade's configuration, timing groups first
(``runs/signoff-g1228-r0.txt``). Every timing check passed: setup +12.42 ps
at ``dout[30]`` (SS), hold +12.01 ps at an SI pin (FF) in both modes, the
clocks check's port-register window, the SDC, the constraints and the
exceptions. Each slack item moved by its own window and no other
(``runs/g1228-slack.rst``, written by ``make grade-record``):

=======================  ===========  ===========  ==========
Item (kind/mode/corner)  Release 1.2  Release 2.0  Difference
=======================  ===========  ===========  ==========
setup/func/SS            +126.63 ps   +38.71 ps    -87.92 ps
output_setup/func/SS     +100.35 ps   +12.42 ps    -87.93 ps
recovery/func/SS         +891.55 ps   +801.13 ps   -90.42 ps
hold/func/FF             +12.01 ps    +12.01 ps    +0.00 ps
output_hold/func/FF      +29.65 ps    +29.65 ps    +0.00 ps
hold/shift/FF            +12.01 ps    +12.01 ps    +0.00 ps
=======================  ===========  ===========  ==========

The bench, with every run at 812 ps, failed one run::

    FAIL  bench        16 of 17 items passed, 79 s
        fail run/test=saturation: BENCH FAIL set and clear pairs did not span the setting (cycle 70439, 57196468)

The run places a read and a clear at the same distance after two
saturations 160 samples apart, and judges a pair only when the two places
agree within 0.1 ns. The ``aclk`` edges must therefore fall alike after
both saturations, which needs 160 ``clk_f`` periods within 0.1 ns of a whole
number of ``aclk`` periods (1.809 ns in the bench). At 904 ps they miss by
0.08 ns and at 814 ps by 0.008 ns, at 812 ps by 0.33 ns, so no pair was
judged and the run stopped on its own precondition. No check of the flag
failed. The grade's saturation run therefore takes 814 ps, the
whole-picosecond period nearest the grade's, by a ``+period_ns`` ahead of
sign-off's own, which the bench reads first. With it every run passed,
the workload measuring 1231.5 MSPS and every run 82 cycles of latency.
The run at 812 ps stays as a listed miss (``make
grade-bench-saturation-812``, which passes only while that run fails in
that way and every other run passes).

2.2 Path classes at both rates
------------------------------

``make grade-path-classes`` times the database at both rates, one session
a rate and corner, and gives each class its worst functional path, with
scan-only paths apart (``runs/g1228-path-classes.txt``; the worst paths
stage by stage in ``runs/g1228-paths.txt``). Every class moved by its own
window within 0.1 ps of the estimate, and none went below zero. Some of its
rows for release 1.2's layout follow (slack in ps, setup at SS). Both files
now hold the table of release 1.3's layout (section 6), where the same
holds: every class within 0.1 ps of its estimate, none below zero, and the
output class at +12.2 ps.

=========================  ==========  =========  =======  ========  ======
Class                      Kind        1105.92    Shrink   Estimate  1228.8
=========================  ==========  =========  =======  ========  ======
``dout``, ``sync_out``     functional  +100.3     87.9     +12.4     +12.4
``clk_f`` to ``clk_f``     functional  +126.6     87.9     +38.7     +38.7
Recombination, up-mix      functional  +149.5     87.9     +61.6     +61.6
``clk_f`` to ``clk_q``     functional  +193.1     80.1     +113.0    +112.9
``clk_f`` to ``clk_h``     functional  +230.0     85.3     +144.7    +144.7
``din``, ``sync_in``       functional  +344.0     87.9     +256.1    +256.1
``clk_h`` to ``clk_f``     functional  +405.5     87.9     +317.6    +317.6
Root ICG enables           functional  +413.1     87.9     +325.2    +325.1
``clk_h`` to ``clk_q``     functional  +1367.4    170.5    +1196.9   +1196.8
``clk_q`` to ``clk_q``     functional  +2324.8    351.4    +1973.4   +1973.4
``clk_h`` to ``clk_f``     scan-only   +179.0     42.7     +136.3    +136.3
``clk_q`` to ``clk_q``     scan-only   +299.2     34.9     +264.3    +264.3
=========================  ==========  =========  =======  ========  ======

Release 1.0's class table mixed scan paths into two rows: its ``clk_q`` to
``clk_q`` figure (299.5 ps) and its ``clk_h`` to ``clk_f`` figure
(176.7 ps) are paths through the lockup latches of chains 3 and 6, which
launch on the falling edge and lose only half a period. The functional
``clk_q`` paths keep more than 1.9 ns, and the worst functional ``clk_h``
to ``clk_f`` path is a RAM read into the delay line's unpacking registers.
Functional hold is the same at both rates. Only the two paths out of the
lockup latches moved in hold, by 45.2 ps, half the period's change.

2.3 The output ports
--------------------

The output ports are the thinnest class. ``dout[30]`` keeps +12.42 ps
against sign-off's reference, the clock pin of ``u_nco_up.freq_middle[7]``
at 389.1 ps late arrival at SS, where the clock report's mean is 362.9 ps
(specification, section 9.3). The fix planned for a miss was to move the
``dout`` registers' clock taps (up to 417.9 ps) toward that reference
within the port-register window and to judge the output hold buffers again
against the 20 ps output hold. It was not needed, and no cell was changed.
The ``dout[30]`` path carries six hold buffers of release 1.0's hold ECO,
about 128 ps at SS (``runs/g1228-paths.txt``), which keep its output hold
at +29.65 ps at FF.

2.4 g1228-r1: whole sign-off with the record
--------------------------------------------

``make grade-signoff-run SIGNOFF_RECORD=--record`` ran every check on the
grade's folder (``runs/signoff-g1228-r1.txt``) and ended in **SIGNOFF
PASS**, 28 passed. Frozen, antenna, rebuilt, levels, faults and record were
not applicable. A first start with a ``[frozen]`` table against release
1.2 stopped at once (``frozen.start is the final layout itself``), since
the grade's database is release 1.2's byte for byte, and the table was
taken out. The run wrote the ``dpd_1228`` rows of ``runs/signoff.csv``.

=================================  ===============  ===============
Figure                             Release 1.2      Release 2.0
=================================  ===============  ===============
Setup, func, SS                    +100.35 ps       +12.42 ps
Hold, both modes, FF               +12.01 ps        +12.01 ps
Throughput (bench)                 1106.2 MSPS      1231.5 MSPS
Latency, every run                 82               82
Power at the workload              48.74 mW         54.08 mW
RAM power (est.)                   24.94 mW         27.64 mW
Static IR drop                     1.01%            1.13% (7.9 mV)
Mutants caught                     28 of 30         28 of 30
=================================  ===============  ===============

The mutant check draws the same 30 mutants as for release 1.2, and the same
two survive: mutant 4 (bit 1 of the second interpolator's rounding sum) and
mutant 5 (``tag_stage[2]`` stuck at 1). Both are proved equal to the RTL at
the specified minimum reset by ``make formal``, whose modules the release
1.2 patch does not touch.

``signoff run signoff/dpd_1228.toml --release`` on the same folder then
ended in **SIGNOFF PASS** with ``signoff/pending`` empty, 29 passed, its
record check finding all 22 figures within their tolerance of the recorded
rows (``runs/signoff-g1228-release.txt``).

3 Own checks of the grade
=========================

Each own check ran on the grade's database and passed, and each failed on
its bad input. The following table gives them.

==============================  ==============================================
Target                          Result
==============================  ==============================================
``grade-flow-check``            2:1 core and die, RAMs and pins in place, 8
                                chains, longest 0.30% over the mean
``grade-clock-report``          equal to release 1.2's report at both corners
``grade-vt-check``              SLVT 4.2% of cells
``grade-scan-flush``            all eight chains in release 1.2's stitch
                                order
``grade-handoff-sdc-check``     every port group within 0.13 ps of sign-off
``grade-liberty-check``         every judged port within 4.79 ps of flat
                                timing
``grade-lef-check``             outline, 205 pins, pin order and 11
                                obstruction shapes equal to release 1.2's
``grade-limits-diff``           nine figures changed, 48 equal
``grade-xprop``                 no control output unknown after reset, at
                                812 ps
``grade-latency-sim``           82 cycles on the final netlist at 812 ps,
                                syncs 13, 46 and 303 cycles after ``rst_n``
                                (divider stretched by 3, 0 and 1 cycles)
==============================  ==============================================

The latency simulation runs the netlist without delays, so it shows the
cycle latency and not the timing. Its three timings stretch the divider by
three of the four possible counts. The check of the limits file reads the
nine changed figures against their rules (3% rounded up, the clock ratio,
the power scaled by the clock) and fails on any other difference.

4 Views
=======

``make grade-views`` writes the grade's views into ``build/g1228/views/``.
The GDS, LEF, netlist, SPEF and both Liberty models equal release 1.2's
(``scripts/compare_liberty.py``: no arc changes). The hand-off SDCs differ
from release 1.2's only in the clock periods, setup uncertainties and the
bounds of one ``clk_f`` period, and count their budgets from the same
reference pins.

5 Rebuild
=========

Run release-r6: one ``make release NUM_CORES=8 SIGNOFF_JOBS=8`` from an
empty build folder in a fresh clone of afc98de, with the locked limits
beside it, on a 15-core machine. It took 3 h 24 min (23:13 to 02:37 UTC)
and passed 73 of 73 targets (``runs/release-r6-times.tsv``,
``runs/signoff-release-r6.txt``). CI ran from another clean clone of the
same commit during its first step and passed in 19.4 min.

===========  ========  ================================================================
Step         Time      Targets, side by side
===========  ========  ================================================================
route        82.9 min  ``flow-route`` (release 1.0 to GDS) beside the 1.2 synthesis
                       (1.1 min)
eco-1.1      37.8 min  the ECO of release 1.1 beside release 1.0's whole sign-off run
                       (21.3 min), its views and its own checks
eco-1.2      40.6 min  the ECO of release 1.2 beside release 1.1's sign-off run
                       (22.0 min), views and own checks
signoff-1.2  18.4 min  release 1.2's sign-off run beside its views, the grade's copy
                       of its database and its first eight own-check targets
grade        21.9 min  the grade's sign-off run (14.9 min) beside release 1.2's
                       hand-off SDC and Liberty checks, the grade's views (4.7 min)
                       and its first fourteen own-check targets
checks-2.0   2.4 min   the grade's LEF, hand-off SDC and Liberty checks
===========  ========  ================================================================

- Sign-off under the release bars: SIGNOFF PASS for release 1.0 (29
  passed), 1.1 (30), 1.2 (31) and 2.0 (``signoff/dpd_1228.toml``, 29), each
  with its lock and record checks passed.
- Each run's figures equal the recorded rows of ``runs/signoff.csv`` to the
  row's six digits: 19 of 19 for release 1.0, 19 of 19 for 1.1, 20 of 20
  for 1.2 and 20 of 20 for 2.0.
- All 42 slack items of each of the four sign-off runs equal those of run
  release-r5 (releases 1.0 to 1.2) and of g1228-r1 (the grade), and the
  clock reports of releases 1.2 and 2.0 at both corners equal the earlier
  ones line for line. The moved modes, the constraint suffix and the
  comment-only script changes therefore left releases 1.0 to 1.2 as they
  were.
- The grade's database, DEF and netlist equal g1228-r1's bit for bit. Its
  views equal g1228-r1's (LEF, both Liberty models, the three hand-off
  SDCs, netlist), and its hand-off SDC check tables are the same. The GDS
  differs only in its time stamps, and KLayout's layout comparison finds
  the two layouts equal.

The grade step's side lane (22 min) outlasted the grade's sign-off run
(15 min), so the lane, not the sign-off run, set that step's time.

6 g1228-r2: release 1.3's layout (release 2.1)
==============================================

Release 2.1 is release 1.3 at the grade's clock. ``make grade`` now writes
the grade's design description from release 1.3's patched copy and copies
release 1.3's database, netlist, DEF, GDS and scan chain reports from
``build/eco3`` into ``build/g1228``, and ``signoff/dpd_1228.toml`` names
that copy and ``build/eco3`` as its start. The constraints, limits and the
rest of the configuration are release 2.0's. The run used commit c0a0667
with the uncommitted frozen list of release 1.3. Release 1.3's layout met
the grade without a change.

6.1 Sign-off
------------

``make grade-signoff-run SIGNOFF_RECORD=--record`` ran every check on the
grade's folder (``runs/signoff-g1228-r2.txt``) and rewrote the ``dpd_1228``
rows of ``runs/signoff.csv``. Some of its lines follow::

    PASS  slack        42 of 42 items passed, 122 s
    PASS  bench        17 of 17 items passed, 284 s
    PASS  power        4 of 4 items passed, 426 s
    PASS  ir           2 of 2 items passed, 545 s
    PASS  mutants      2 of 2 items passed, 603 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dpd_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench ran at 812 ps and measured 1231.5 MSPS, with 82 cycles of latency
in every run, and the saturation run passed at 814 ps. The mutant check
caught 28 of 30 (20 of 20 in control). The survivors are mutants 4 and 5
of release 2.0. ``make formal`` proves mutant 4 as before, and
``make formal-1.3`` proves mutant 5 on release 1.3's copy.

``signoff run signoff/dpd_1228.toml --release`` on the same folder then
ended in **SIGNOFF PASS**, 29 passed, with ``signoff/pending`` empty and its
record check finding all 22 figures within their tolerance of the rows that
the first run wrote (``runs/signoff-g1228-r2-release.txt``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dpd_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst output path is still ``dout[30]``. Its clock arrives at 418.5 ps,
and sign-off's reference for the ``clk_f`` budgets at SS is now the clock
pin of ``u_mix_up.upper_sum_row[0][31]`` at 389.5 ps (389.1 ps at
``u_nco_up.freq_middle[7]`` in g1228-r1). The end of the path in sign-off's
setup report at SS::

                        0.0166    0.0002    0.4185 ^ u_output_stage.dout[30]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0674    0.0018    0.7166 ^ dout[30] (out)
                        0.0188    0.0006    1.2033 ^ u_mix_up.upper_sum_row[0][31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.4500    0.7288   output external delay
                                            0.0122   slack (MET)

The figures against release 2.0 are given below.

=================================  ===============  ===============
Figure                             g1228-r1         g1228-r2
                                   (release 2.0)    (release 2.1)
=================================  ===============  ===============
Setup at ``dout[30]``, func, SS    +12.42 ps        +12.19 ps
Worst register path, func, SS      +38.71 ps        +38.71 ps
Hold, both modes, FF               +12.01 ps        +12.01 ps
Power at the workload              54.08 mW         54.21 mW
Static IR drop                     1.13%            1.13% (VSS 7.89 mV)
=================================  ===============  ===============

The output setup moved by 0.23 ps, as release 1.3's own did at 1105.92 MHz
(+100.35 to +100.11 ps, ``runs/eco3.rst``). The power rose by 0.13 mW,
against 0.11 mW at 1105.92 MHz in eco3-r3. The die stays 22,633 um2.

6.2 Own checks of the grade
---------------------------

The own checks ran on the grade's copy of release 1.3's database. All 20
targets passed, so each check passed and failed on its bad input. The
following table gives them.

==============================  ==============================================
Target                          Result
==============================  ==============================================
``grade-flow-check``            2:1 core and die, RAMs and pins in place, 8
                                chains with all 6,246 scan flops, longest
                                788, 0.93% over the mean of 780.8
``grade-clock-report``          equal to release 1.3's report at both
                                corners, but for the lines of the new flops,
                                which the grade's report does not list
``grade-vt-check``              SLVT 4.2% of 61,907 cells
``grade-scan-flush``            all eight chains in release 1.3's stitch
                                order
``grade-handoff-sdc-check``     every port group within 0.05 ps of sign-off
``grade-liberty-check``         every judged port within 4.79 ps of flat
                                timing, output hold not judged
``grade-lef-check``             outline, 205 pins, pin order and 11
                                obstruction shapes equal to release 1.3's
``grade-limits-diff``           nine figures changed, 48 equal
``grade-xprop``                 no control output unknown after reset, at
                                812 ps
``grade-latency-sim``           82 cycles on the final netlist at 812 ps,
                                syncs 13, 46 and 303 cycles after ``rst_n``
                                (divider stretched by 3, 0 and 1 cycles)
==============================  ==============================================

``make grade-views`` wrote release 2.1's views into ``build/g1228/views/``
in place of release 2.0's, and the LEF, hand-off SDC and Liberty checks
above ran on them.

7 Not done and open
===================

- The saturation run at 812 ps still fails its pairing (section 2.1,
  ``make grade-bench-saturation-812``).
- The output ports keep +12.2 ps at the slow corner in release 2.1, the
  least of any class.
- The latency simulation does not reach the divider's third stretch count
  in its target (section 3).
- No whole ``make release`` from an empty build folder was run for release
  2.1. The last is release-r6 (section 5), of release 2.0.
