.. ----------------------------------------------------------------------------
.. eco3.rst : release 1.3, the functional ECO on the release 1.2 database
.. ----------------------------------------------------------------------------

=======================================================================
eco3-r1 to eco3-r3: blank window and swap end on the release 1.2 layout
=======================================================================

1 Change and method
===================

Release 1.3 mends two faults of release 1.2's RTL (plan review, rows H1
and H2). In ``output_stage.sv`` the term ``blank && blank_count_next != 0``
kept the blank on while any count ran, so a second re-phasing sync that
reloads the count inside the first window carried the first blank into the
second. With the syncs 109 to 111 cycles apart the one to three results
between the windows were lost. The running window now keeps its remaining
count in a register of its own (``running_count``), and the blank is the
union of the windows. In ``correction_path.sv``, ``swap_done`` was
``second & tag_stage[2]``, which never rises when ``clk_h`` and ``clk_q``
take every ``scan_clk`` edge, so ``SWAP_PENDING`` stayed set in the scan
capture state. The ``clk_q`` edge that changes the bank now toggles
``swap_flag``, and ``clk_h`` ends the pending state when ``swap_flag_seen``
takes the new level. ``swap_done`` stays a register and rises one ``clk_h``
cycle later than in release 1.2.

The RTL and bench changes are ``eco/release_1_3.patch``, which make applies
after ``eco/release_1_2.patch`` to a copy in ``build/eco3/src``. The ECO
(``make eco3``) is release 1.2's: synthesis of the copy with release 1.0's
script, sign-off's equivalence check of the release 1.2 layout against the
new netlist, ``eco/netlist_diff.py`` against the 1.2 copy's netlist, the
logic round (``eco/functional_eco.tcl``) with sign-off's parasitics of
release 1.2, sign-off's parasitics and slack of round 1, and the hold round
(``eco/hold_margin.tcl``, every endpoint under +12 ps, up to eight buffers
an endpoint). Run record ``runs/eco2.rst`` describes each script.

The difference has three changed registers (``blank``, ``waiting_first``,
``swap_done``) and nine new flops (``running_count[6:0]`` on ``clk_f``,
``swap_flag`` on ``clk_q``, ``swap_flag_seen`` on ``clk_h``), 86 cone
cells in all. Sign-off's equivalence check of the release 1.2 layout
against the 1.3 netlist leaves ``ii_low[23]`` of engine 0 undecided again,
as it did against the 1.2 netlist, so its cone is copied as well (700
cells), and release 1.2's copy of it (243 cells) is swept.

2 Runs
======

=========  =======  ============================================================
Run        Commit   Result
=========  =======  ============================================================
eco3-r1    f359334  stopped in round 1: the difference names the clock of
                    ``swap_flag`` as the output of the ``clk_q`` root gate,
                    which the script took for no root
eco3-r2    f359334  stopped in round 1: all seven ``running_count`` flops went
                    into chain 2, 789 flops, 1.06% over the mean
eco3-r3    c0a0667  both rounds, 0 router violations; whole sign-off with
                    ``--record``: SIGNOFF PASS; ``--release``: SIGNOFF PASS
=========  =======  ============================================================

Commit c0a0667 lets a new flop on a root gate's output find its tree like
one on a root net, and caps each chain at 1% over the final mean length
(788 flops). In eco3-r3 chain 2 took six of the seven counter flops and the
last went to the nearest ``clk_f`` flop of chain 7, 27.1 um away. Release
1.2's nine new flops were all on root nets and within the cap, so its ECO
is unchanged by the script change.

Round 1 added 795 cells (786 cone cells and 9 flops) and removed 264 that
then drove nothing: release 1.2's 243-cell copy of the ``ii_low[23]`` cone,
16 gates of the old next-state logic and 5 of release 1.0's hold buffers on
the nets those gates fed. No release 1.2 cell moved. After round 1 one
endpoint missed hold, the scan input of ``running_count[0]`` behind
``u_delay_line.delayed[22]`` (-9.3 ps at FF), and four more were under
+12 ps. Round 2 put 7 buffers on those five endpoints (three rounds of the
script) and rerouted 12 nets, with 0 violations.

Sign-off of eco3-r3 (``runs/signoff-eco3-r3.txt``) against release 1.2's
parasitics and slack run, every slack item (``make eco3-record``):

=========================  ===========  ===========
Item                       Release 1.2  Release 1.3
=========================  ===========  ===========
setup, func, SS            +126.63 ps   +126.63 ps
output setup, func, SS     +100.35 ps   +100.11 ps
hold, func and shift, FF   +12.01 ps    +12.01 ps
hold, func, TT / SS        +19.06 /     +19.06 /
                           +32.95 ps    +32.95 ps
output hold, func, FF      +29.65 ps    +29.81 ps
pulse width, func, SS      +371.06 ps   +363.02 ps
setup, shift, SS           +4416.2 ps   +4413.7 ps
=========================  ===========  ===========

The worst new path in setup is ``running_count[0]`` to ``blank`` at +343.3
ps (SS), and the worst new hold path is the scan input of
``running_count[6]`` from chain 7 at +12.7 ps (FF). The worst pulse-width
endpoint is now ``u_output_stage.u_sync_saturation_ack.stage1`` (+363.0 ps
at SS, 8 ps less than release 1.2's worst), whose clock leaf
(``clknet_leaf_249_clk_f_root_regs``) took five of the new counter flops;
its clock slew of 47.6 ps at TT is the largest of the block (limit 60 ps).

3 Own checks of release 1.3
===========================

The ``eco3-`` targets ran on the eco3-r3 database, each with its bad
input: floorplan (8 chains, 6,246 flops, longest 788, 0.93% over the mean
of 780.8), clock report at both corners, SLVT share 4.2%, scan flush of the
final netlist against release 1.3's stitch order, hand-off SDC check and
Liberty check. The clock report gives the new flops at 373 to 376 ps
(``clk_f``, mean 363.5 ps), 432.8 ps (``clk_q``, mean 425.9 ps) and 434.0
ps (``clk_h``, mean 432.7 ps) at SS, and the functional crossing skew at
71.2 / 35.9 / 34.2 ps (f/h, f/q, h/q) at SS, limit 80 ps.

4 Not done or open
==================

* The log lines of both ECO scripts name the start database as release 1.1
  and release 1.0 ("release 1.1 cells moved 0"), whatever the start; the
  figures are release 1.2's.
* The whole release rebuild (``make release``) was not run on the release
  commit of 1.3. eco3-r3 ran in a build of releases 1.0 to 1.2 made by
  ``make eco2`` at eight threads in this checkout, which repeats the
  released databases, and was not compared with them bit for bit.
* ``make eco3`` after the script change needs make's
  ``-o build/eco2/round1/routed.odb`` in a build made before it, or release
  1.2's rounds run again, with the same result.
