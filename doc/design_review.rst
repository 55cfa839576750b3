.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their tests
.. ----------------------------------------------------------------------------

=================================
DPD actuator ``dpd``: plan review
=================================

1 Findings
==========

The plan of the block was reviewed against the requirements by working
concrete cases through it. The table below keeps each fault that was shown
with a failing case, its severity, the fix now in the specification and the
test or run that covers it. Bench runs are named as the testbench names them
(``+test=NAME``). Rows R12 and R13 come from a second review of the plan, R14 from the
testbench, R15 from the mutant check of sign-off, R16 to R19 from a
reading of the signed-off block as an integrator takes it, and R20 from a
one-line fault of the RTL that no test caught.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A divider register inside the ``clk_f`` window puts the ``clk_h`` root
       about 90 ps behind ``clk_f`` before any tree, so crossing register
       pairs land about 150 ps apart against the 80 ps limit.
     - high
     - ``clk_h`` and ``clk_q`` are ICG-gated copies of ``clk_f`` at the root,
       declared as generated clocks with edges, one ICG of extra insertion.
     - Skew at every crossing register pair on the routed and extracted
       database (own clock report, both corners): 70.7 ps clk_f/clk_h,
       43.2 ps clk_f/clk_q and 35.9 ps clk_h/clk_q at the slow corner,
       40.9, 24.9 and 23.3 ps at the fast corner (run flow-r10).
   * - R2
     - Scan multiplexers behind the divider take 120 to 165 ps out of the
       ``clk_h`` and ``clk_q`` trees in shift mode only, breaking the crossing
       skew and costing hold buffers on the recombination path.
     - medium
     - One multiplexer at the ``clk_f`` root; the root ICGs are held open by
       ``scan_mode``, so both modes keep the same tree offsets.
     - Sign-off timing in shift mode at the slow, typical and fast corners:
       hold met but for one RAM input shared with func, 0.5 ps short at the
       fast corner before the hold ECO (run flow-r7). The shift-mode skew
       is that of the functional trees, which scan_clk enters at the same
       root multiplexers, and the sign-off port skew in shift was 51.9 ps
       against 500 ps.
   * - R3
     - With synchronous resets only, a divider held in reset stops ``clk_h``
       and ``clk_q`` so their registers never reset; a divider without reset
       stays unknown in four-state simulation.
     - high
     - The root ICGs are held open while ``rst_n`` is applied and the phase
       counter is cleared.
     - Bench run ``reset``; four-state simulation after reset (``make
       xprop``, passes, and fails when the resets are left out).
   * - R4
     - After power-up or ``rst_n`` the active table is uninitialised RAM, so
       ``dout`` carries random gains until a swap.
     - high
     - The correction is inactive after ``rst_n`` until it is enabled at a sync
       and a swap has acted.
     - Bench run ``bypass``.
   * - R5
     - The first sync after reset re-phases three chains in four, and a blanked
       ``sync_out`` reaches some framers and not others.
     - high
     - ``sync_out`` is ``sync_in`` delayed on ``clk_f`` registers and never
       blanked; only ``dout`` is blanked, for a fixed count.
     - Bench run ``phases``; bench run ``bypass`` gives latency 82 at four
       reset-to-sync timings on the synthesized and on the final netlist
       (sign-off gatesim of run flow-r7).
   * - R6
     - The up NCO takes the frequency word at the same sync as the down NCO,
       so the correction is up-mixed with the phase of a later sample.
     - high
     - The up NCO repeats the down NCO's phase sequence, delayed by exactly the
       delay between the mixers.
     - Bench run ``offset``.
   * - R7
     - With ``aresetn`` synchronized on the clock only, AXI ready and valid
       stay high for two to three cycles after it falls, and a table write
       accepted then is lost.
     - medium
     - Reset synchronizers assert at once; AXI ready and valid are forced low
       by the synchronizer output.
     - Bench run ``reset``.
   * - R8
     - The centre third of the core cannot hold four bank macros plus pin
       channels and the AXI gap.
     - medium
     - The six 256x64 RAMs stand in one north row sized from the macros,
       channels and AXI gap.
     - Floorplan check script (passes on flow-r7); routing of flow-r7
       without overflow or router violations, and sign-off drc clean.
   * - R9
     - The 256x64 RAM has no write mask, so writing one 32-bit half of a table
       word overwrites the other half.
     - medium
     - A 64-bit staging register; the RAM is written when the matching upper
       half arrives.
     - Bench run ``tables``.
   * - R10
     - Partial edits after a swap go into the bank with the older table and
       revert the rest after the next swap.
     - low
     - Every swap needs a full load of every engine's table; the interface
       specification states it.
     - Documentation only.
   * - R11
     - With an odd latency the output capture pairs straddle ``clk_h`` words,
       so the output record is one sample off the input record.
     - low
     - The latency is even, and entry ``k`` of both records holds the same
       sample.
     - Bench run ``capture``.
   * - R12
     - Both engines' aligned branches multiply the same sample by a gain of
       the same envelope sample, so four branches give at most three distinct
       terms and the adaptation sees a singular fit.
     - high
     - Engine ``e`` has its own sample delay of ``e`` quarter-rate samples,
       applied to the sample and its aligned gain; the specification lists the
       terms of four and six branches.
     - Bench run ``workload`` against the reference model, which forms the
       terms of the specification.
   * - R13
     - A lower half rejected while a swap is pending, followed by the swap and
       the upper half, writes the new upper half with a stale lower half; the
       retried lower half then only reaches staging, and every write returned
       OKAY.
     - medium
     - The staging register is valid only after an accepted lower half and is
       tagged with its engine and entry; an upper half without a matching
       staged lower half is answered with SLVERR and writes nothing.
     - Bench run ``tables``.
   * - R14
     - The interface required SLVERR for every transfer in flight when
       ``rst_n`` falls. The ``aclk`` side learns of the reset through its
       synchronizer, so a write that the datapath side had already taken is
       answered OKAY in the two to three ``aclk`` cycles before it knows.
     - low
     - The interface specification states the outcome: OKAY if the datapath
       side took the transfer before the reset, otherwise SLVERR.
     - Bench run ``reset_sweep``: every word answered OKAY although ``rst_n``
       fell during its handshake is read back through ``dout`` after a swap,
       against the reference model (26 of 46 steps OKAY, 8 of them taken by
       the datapath side before the reset).
   * - R15
     - Three mutants of the sign-off draw survived every bench run: bit 1 of
       the INT2 sum cleared ahead of the rounding constant, ``tag_stage[2]``
       loaded while ``rst_n`` is applied, and ``scan_clk`` lost at the
       ``clk_f`` root multiplexer. No run set ``scan_mode``, so the root
       multiplexers were not tested.
     - medium
     - The specification states what holds with ``scan_mode`` at 1 and
       ``scan_en`` at 0. The other two change no output: the rounding
       constant 8 has no bits below bit 3, and every reader of
       ``tag_stage[2]`` is reset with it for at least four ``clk_q`` edges.
     - Bench run ``registers`` catches the scan clock mutant (``sync_out``
       after 82 ``scan_clk`` cycles, transfers to the datapath and a swap on
       ``scan_clk``). ``make formal`` proves the other two equal to the RTL,
       INT2 for every input and state and the tag registers at the minimum
       reset length, and ``make formal-fails`` shows each proof failing with
       bit 3 cleared and with a reset of one ``clk_q`` edge.
   * - R16
     - The die was 211.68 x 108.00 um (1.96:1) around a 2:1 core, while the
       parent places the die, and the floorplan check judged the core alone.
     - medium
     - Die margins of 2.16 um south, 0.54 um north and 2.70 um east and
       west give a 2:1 die of 212.76 x 106.38 um (22,633 um2) with the same
       core and rows. The floorplan check judges the die's aspect too.
     - ``flow-check`` on flow-r10 (die aspect 2.000), and
       ``flow-check-case`` with a die grown 3.24 um east, which it fails.
       Sign-off's die area goal (at most 22,900 um2).
   * - R17
     - Scan chains followed the clock domains, so their lengths ran from
       314 to 964 flops against a mean of 778.5, and shift time followed the
       longest. The scan flush did not check the order of the flops.
     - low
     - The domains are laid end to end and cut into eight chains of 778 or
       779 flops, with a lockup latch on the launching tree at each of the
       three changes of tree (specification, scan chains). The flow writes
       the order of every chain, and the flush traces the netlist against
       it.
     - ``flow-check`` (longest chain 0.06% over the mean, a latch at every
       change of tree) and ``scan-flush`` on flow-r10; ``scan-flush-fails``
       with two exchanged flops. Shift hold through the latches in sign-off.
   * - R18
     - After the hold ECO, shift hold at the fast corner was +1.2 ps against
       the ECO's 5 ps margin: the ECO repaired func only, and the shift paths
       were last repaired on placement estimates.
     - medium
     - A shift round follows the func round of the ECO, on parasitics
       extracted in a session of its own, with the shift SDC read with
       ``scan_mode`` free so that its port budgets count from sign-off's
       reference.
     - Sign-off of flow-r10: hold +5.05 ps in func and in shift at the fast
       corner (a RAM write data pin, an estimate on the RAM model), 146 and
       162 endpoints under +10 ps.
   * - R19
     - With hold met in both modes (flow-r9), setup at ``dout[13]`` fell to
       +44.2 ps: the hold buffers of the paths from the ``dout`` register to
       its own, ``clk_h`` and scan loads sat ahead of the port (ten, 200 ps
       at the slow corner), while the port had 145 ps of hold.
     - medium
     - The func ECO round drives each ``dout`` or ``sync_out`` port with less
       than 100 ps of setup from its register through a cell of its own.
     - Sign-off of flow-r10: setup +99.9 ps in func at the slow corner.
   * - R20
     - ``CAPTURE_DONE`` set in every cycle of a running capture, instead of
       once its output record is complete, passed every bench run: run
       ``capture`` reads ``STATUS`` once while the capture runs, 8 samples
       after its sync, before the bit could show there, and next after the
       capture has completed.
     - low
     - No change to the RTL, which sets the bit once the output record is
       complete. The bench is a locked file, so the test is the project's
       own: ``STATUS`` read back to back through two captures at the ports
       (``CAPTURE_PENDING`` set until the last output sample leaves ``dout``,
       ``CAPTURE_DONE`` clear from the bound after the sync until then, never
       both clear, ``CAPTURE_DONE`` alone from the bound after the last
       sample).
     - ``make capture-status`` on release 1.0's RTL and
       ``make eco3-capture-status`` on the 1.3 copy (61 reads while each
       capture runs); fault ``capture_done_early`` in
       ``signoff/dpd.toml``, which fails it (``make faults``, 100 misses).

2 Findings on release 1.2
=========================

The plan of the release 1.2 change (``STATUS.SATURATED`` as an ECO on the
release 1.1 layout) was reviewed the same way. Rows E1 to E5 are its
findings, E6 to E8 were found while the ECO was made. The bench cases named
below are parts of run ``saturation`` of the 1.2 copy's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A copy of the ``REPHASED`` hand-over, in which a new event holds off
       the release, never reports clipping on every sample and loses it
       after a clear.
     - high
     - A saturation that finds a hand-over running is kept pending and
       starts the next hand-over as soon as that one ends (specification,
       section 8.2).
     - Bench cases "clipping on every sample" (set again after each of 8
       clears) and "saturations closer than one hand-over"; fault
       ``saturation_pending_dropped`` fails them.
   * - E2
     - A one-cycle ``clk_f`` bit is lost by ``clk_h`` when no ``clk_h``
       edge falls in its cycle, and a re-phasing sync stretches ``clk_h``;
       sign-off's crossings check does not see this step.
     - high
     - The hand-over runs from ``clk_f`` straight to ``aclk`` through the
       project's two-flop synchronizers; no ``clk_h`` or ``clk_q`` register
       is on the way, so there is no such step (section 8.2).
     - Bench case "divider phases and a re-phasing sync" (a saturation in
       each ``clk_f`` phase and ten in the cycles after a re-phasing sync,
       each seen within the bound); sign-off's crossings check on the 1.2
       layout with the two new synchronizer entries.
   * - E3
     - The shared settings' design key ties every configuration to release
       1.0's RTL and bench, so the 1.2 bench, mutants and RTL check would
       judge the wrong design.
     - high
     - The design key left the shared settings: releases 1.0 and 1.1 name
       ``design.json``, release 1.2 the description of its patched copy.
     - Sign-off of the 1.2 layout (bench, mutants, coverage, RTL check and
       faults on the copy); ``eco2-function`` in CI.
   * - E4
     - Rerouting moves untouched RAM write data wires, so hold at +11.31 ps
       can fall under +10 ps unless a round after routing repairs every
       endpoint.
     - medium
     - A hold round on sign-off's timing of the routed logic change buffers
       every endpoint under +12 ps in either mode, new or old.
     - Sign-off of the 1.2 layout (``runs/eco2.rst``).
   * - E5
     - ``rst_n`` soon after a clipped sample can clear the flag's hand-over
       before ``aclk`` takes it, and an ``aresetn`` during a hand-over can
       leave a stale flag that reads as a new saturation.
     - medium
     - The loss window after ``rst_n`` is stated (14 ``aclk`` cycles). The
       ``aclk`` side's synchronizer and acknowledge have no reset and keep
       following the request through ``aresetn``, so a hand-over that ran
       before the reset is used up while the flag is held at 0 (section 8.4).
     - Bench cases "``rst_n`` sweep" (0 to 36 cycles, flag kept from the
       2nd cycle on) and "``aresetn`` sweep" (-6 to +34 cycles, never a
       stale flag); faults ``saturation_stale_after_aresetn`` and
       ``saturation_cleared_by_rst_n`` fail them.
   * - E6
     - Release 1.2's synthesis restructures logic that its RTL change does
       not touch (the netlist has 83 more cells), and sign-off's
       equivalence check cannot prove some of it against the release 1.1
       layout: 16 bits of the second interpolator with the patch as first
       written, one multiplier bit of engine 0 with the new code at the end
       of each module.
     - high
     - The ECO reads sign-off's equivalence check of the release 1.1 layout
       against the 1.2 netlist, and copies the cone of every register that
       it leaves undecided, as for a changed one (``ii_low[23]`` of engine
       0, 243 cells).
     - Sign-off's equivalence check of the 1.2 layout.
   * - E7
     - The new synchronizers' first stages are timed in shift, where every
       root takes ``scan_clk`` and the ``aclk`` tree is about 80 ps later
       than ``clk_f``'s: after the logic change, hold missed by 64 ps there.
     - medium
     - The hold round allows up to eight buffers at one endpoint.
     - Sign-off of the 1.2 layout, hold in shift at every corner.
   * - E8
     - A sign-off configuration that is edited is a prerequisite of the
       equivalence run that the ECO reads, so an edit ran the ECO rounds
       again, at another thread count.
     - low
     - The equivalence run no longer depends on the configuration, and a
       netlist difference equal to the last keeps its date.
     - ``make -n eco2`` after an edit of the configuration.

3 Findings on release 2.0
=========================

Rows G1 to G5 are the faults found in the plan of the 1228.8 MHz grade
(release 2.0, release 1.2's function in the same outline and pins).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The estimate of +12 ps at ``dout`` holds only against sign-off's
       derated mean (release 1.0's late mean 388.3 ps at the slow corner).
       Counted from the clock report's nominal mean (362.9 ps) the same path
       misses by 13 ps.
     - medium
     - The specification states the reference of every port budget and
       relates it to the clock report's mean (section 9.3). Moving the
       ``dout`` registers' clock taps toward the mean within sign-off's
       port-register window, with the output hold buffers judged again
       against the 20 ps output hold, was planned and was not needed,
       because release 1.2's layout met +12.4 ps at ``dout[30]``.
     - Sign-off of the grade (runs g1228-r0 and g1228-r1): output setup
       and output hold items and the port-register window of the clocks
       check; ``make grade-handoff-sdc-check``.
   * - G2
     - Shortening every path class by one ``clk_f`` window hides the
       ``clk_h`` and ``clk_q`` windows (175 and 351 ps). The ``clk_q`` row
       of release 1.0's class table is a lockup-latch scan path, so the
       table gives no bound for the functional ``clk_q`` paths.
     - medium
     - The grade's path class table shortens each class by its own window
       and gives scan-only paths apart.
     - ``make grade-path-classes`` (``runs/g1228-path-classes.txt``) and
       the setup slack of the grade's sign-off.
   * - G3
     - A pipeline stage added for timing makes the latency 83, which
       breaks the drop-in, the pairing of the capture records and the
       locked bench.
     - medium
     - No stage is added. The grade's goals hold the latency at exactly 82
       (bench minimum and maximum).
     - The bench and goals of the grade's sign-off. Netlist simulation of
       the latency across three reset-to-sync timings at the grade's clock
       (``make grade-latency-sim``).
   * - G4
     - The bench rounds its clock to whole picoseconds, so at the grade's
       period it measures 1228.5 MSPS, short of the goal.
     - low
     - The bench runs at 812 ps (1231.5 MSPS). Run ``saturation`` runs at
       814 ps, because its set-and-clear pairing fails at 812 ps, and its
       run at 812 ps is listed as an open item (specification, section 9.6).
     - The bench and throughput goal of the grade's sign-off; the run at
       812 ps by ``make grade-bench-saturation-812``.
   * - G5
     - Uncertainties rounded down (24.4 and 48.8 ps) are smaller than 3%
       of their periods, and a limits file outside the lock can drift from
       the locked one unseen.
     - low
     - Every setup uncertainty is rounded up to 0.1 ps. The grade's limits
       file differs from the locked one only in its marked lines, which a
       check compares.
     - ``make grade-limits-diff``, which fails on any other difference, and
       its failing case.

4 Findings on release 1.2, mended in release 1.3
================================================

Rows H1 and H2 are faults of release 1.2's RTL, each shown by a failing
case against the specification. Release 1.3 mends both, as a functional ECO
on release 1.2's layout. The bench cases named below are parts of runs
``phases`` and ``registers`` of the 1.3 copy's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A re-phasing sync 109, 110 or 111 cycles after another re-phasing
       sync falls in phase 1, 2 or 3 of the grid that the first one set.
       ``dout`` stays 0 from the first sync's cycle 10 to the second's
       cycle 117, so the one to three results between the two blanks
       (section 4) are lost. The blank flag carried a running blank into
       the count that the second sync reloads.
     - high
     - The running window keeps its own remaining count beside the
       reloaded one, and the blank is the union of the windows, which join
       only where they overlap or touch.
     - Bench case "syncs N cycles apart" (N = 109, 110, 111, 107, 108, 112
       and 113, every ``dout`` cycle from the first blank to the end of the
       second judged); fault ``blank_windows_joined`` fails it.
   * - H2
     - With ``scan_mode`` 1 and ``scan_en`` 0, where ``clk_h`` and
       ``clk_q`` take every ``scan_clk`` edge, a swap changes
       ``ACTIVE_BANK`` but ``SWAP_PENDING`` never ends: table writes are
       answered with SLVERR, a second swap is ignored, and only ``rst_n``
       clears the state (section 3.4 promises that register transfers
       complete). The end of the swap needed ``second`` high while
       ``clk_q`` held the swap tag, which happens only with divided clocks.
     - high
     - The ``clk_q`` edge that changes the bank toggles a flag, and the
       ``clk_h`` logic ends the pending state when it sees the new level,
       at any ratio of the two clocks. No other logic that the
       specification promises in that state reads a ``clk_q`` value
       through ``second``.
     - Bench case "swaps on ``scan_clk``" (two swaps, each with its own
       sync, ``STATUS`` read and a table write after each); fault
       ``swap_done_on_second`` fails it; the functional swap cases of runs
       ``tables`` and ``workload`` still pass.
