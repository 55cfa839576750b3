.. ----------------------------------------------------------------------------
.. eco2.rst : release 1.2, the functional ECO on the release 1.1 database
.. ----------------------------------------------------------------------------

===========================================================
eco2-r1 and eco2-r2: STATUS.SATURATED on the release 1.1 layout
===========================================================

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
shift hold was -62.5 ps after round 1. The new flops sit on leaves within
3 ps of their domain means at SS (``build/eco2/round1/reports/clock_leaves.tsv``).
Not yet run: the own checks of release 1.2 (started, not ended), the clock
report against release 1.1's, and one ``make release`` in a fresh clone.
