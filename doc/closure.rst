.. ----------------------------------------------------------------------------
.. closure.rst : timing closure of dpd against its known risks
.. ----------------------------------------------------------------------------

========================================
DPD actuator ``dpd``: timing closure
========================================

1 Closure run
=============

The block closes at 1105.92 MHz at the slow corner (SS, 0.63 V, 100 C) with
the specification's uncertainty and 5% derates. Every figure below comes
from run flow-r10 (commit 439d332, RTL 7bea935): sign-off's timing and power,
and the project's path report (``runs/path_classes.txt``,
``runs/paths_func_SS.txt``, ``runs/paths_func_FF.txt``,
``runs/paths_shift_FF.txt``), clock report and power breakdown
(``runs/power_breakdown.txt``). Figures at the RAM pins rest on the RAMs'
typical-only models and are estimates.

The worst slack of each path class is given below, setup in func at the slow
corner and hold in func at the fast corner, in ps. A class of registers
counts paths between registers, latches and RAMs, so scan paths through the
lockup latches are included where they are the worst.

==============================  ========  =======  ==================================
Class                           Setup SS  Hold FF  Worst setup path
==============================  ========  =======  ==================================
``clk_f`` to ``clk_f``          127.0     7.8      down NCO sine sign into the down
                                                   mixer's carry-save row
``clk_h`` to ``clk_f``          176.7     20.8     lockup latch of chain 6 (shift
                                                   path)
``clk_f`` to ``clk_h``          246.2     64.6     ``clk_f`` reset synchronizer into
                                                   the capture control
``clk_h`` to ``clk_h``          365.8     5.0      hold: capture-in RAM write data
                                                   (estimate)
``clk_q`` to ``clk_q``          299.5     9.6
``clk_f``, ``clk_h`` to         183.0     56.4     lockup latch of chain 0 (shift
``clk_q``                                          path)
``clk_q`` to ``clk_f``,         713.8     58.0
``clk_h``
Recombination, up-mix, add      150.3     8.3      up NCO sine sign into the up
                                                   mixer's carry-save row
``aclk`` to ``aclk``            893.9     9.0
``din``, ``sync_in``            343.8     48.3
``dout``, ``sync_out``          99.9      29.8     ``dout[30]`` output budget
AXI inputs / outputs            524.0 /   52.8 /
                                703.4     47.6
==============================  ========  =======  ==================================

2 Full rate through recombination, up-mix and saturating add
============================================================

The interpolated correction is recombined from its two ``clk_h`` phases by a
multiplexer on ``clk_f``, multiplied by the up NCO's sine and cosine and added
to the delayed input with saturation. Each of these runs at the full rate.
The design gives each its own ``clk_f`` stage: the recombination multiplexer
takes one cycle, the up mixer five (two carry-save stages and a three-part
final add), and the add, saturation, blanking and ``dout`` register three.

The worst setup path of the class is +150.3 ps: the sign of the up NCO's
sine, fanned out to the partial products of the first carry-save row
(``u_nco_up.sine_negative`` to ``u_mix_up.middle[0][79]``). The same
structure limits the down mixer at +127.0 ps, the worst register-to-register
path of the block, where a placement buffer drives 45 fF of the sign's
fan-out. Hold in the class is +8.3 ps. If the margin were lost, the sign
would be registered in several copies, one for each group of partial
products, which shortens the fan-out net at the cost of a few flops and no
latency.

3 ``clk_h`` to ``clk_f`` crossings
==================================

``clk_h`` and ``clk_q`` are ``clk_f`` pulses passed by the root ICGs, so their
trees start behind an extra gate and are built to a later insertion target
(420 ps against 350 ps for ``clk_f``). A ``clk_h`` register launches late, and
a ``clk_f`` register captures a ``clk_f`` period later without that extra
insertion, so every such crossing loses the difference. The measured
insertions at the slow corner are 362.2 ps (``clk_f``), 430.7 ps (``clk_h``)
and 423.0 ps (``clk_q``), and the worst crossing pair of ``clk_f`` and
``clk_h`` is 70.7 ps apart, within the 80 ps limit.

The design keeps logic off these crossings: the recombination stage holds
only a multiplexer ahead of its ``clk_f`` register. The worst setup slack
into ``clk_f`` from ``clk_h`` is +176.7 ps, on a scan path through the lockup
latch of chain 6, and the functional crossings have more. If the margin were
lost, the ``clk_h`` crossing registers would be pulled early in the tree (the
tree already allows a ``clk_f`` crossing register 55 ps late), or a
``clk_f`` retiming register would take the phase before the multiplexer.

4 ``clk_f`` to ``clk_h`` crossings for hold
===========================================

The same insertion difference makes every ``clk_f`` to ``clk_h`` or ``clk_q``
crossing short for hold: a ``clk_f`` register launches about 70 ps before the
``clk_h`` register captures on the same edge. The tree builder delays the
``clk_f`` crossing registers by up to 55 ps within their window, and hold
repair covers the rest.

The worst hold slack at the fast corner is +64.6 ps from ``clk_f`` to
``clk_h`` and +56.4 ps into ``clk_q``, with the worst crossing skew 40.9 ps at
that corner. The thinnest hold in the block is elsewhere: +5.0 ps at a
write data pin of the capture-in RAM (an estimate on the RAM model), and
+7.8 ps between ``clk_f`` registers. If these crossings lost their margin,
the ECO would add hold buffers at the capture pins, which have 246 ps or
more of setup.

5 Latency cap
=============

The specification allows at most 96 ``clk_f`` cycles from ``din`` to ``dout``,
and the block takes 82 in every bench run and every reset-to-sync timing
(sign-off's bench and gatesim). The derivation by segment is in the
specification. Fourteen cycles are spare. Each segment in section 2 already
holds one carry-save row or add part per stage, so one extra stage each in
the down mixer, the up mixer and the output stage would cost 3 of them and
change no other figure than ``L``, ``K`` and ``B``.

6 Paths across the block
========================

The main path enters on the west edge and leaves on the east edge, 212.76 um
apart, and the correction path runs under the RAM row between them. The
units fall in data-flow order (the specification's placement of the units):
the input stage and down mixer at x 5 to 38 um, the correction path at 58 to
139 um, the up mixer and output stage at 159 to 206 um (middle 80% of each
unit's cells). The ``din`` pins reach their input registers with +343.8 ps
of setup, and the ``dout`` pins are driven from the output registers with
+99.9 ps. The delay line's RAM stands at the centre of the south edge and
splits the main path.
Global routing left no gcell over capacity (70 of 55,649 at 90% or more),
and detailed routing ended with no violation.

If a transfer across the block ran short, a register stage would be added
at the boundary of the units it joins, which the spare latency allows.

7 Power
=======

Sign-off's power at the workload is 48.6 mW at the typical corner, and the
static drop is 1.01% (7.1 mV) with the grid fed at its M7 pins. The RAMs
have no power model of the kit, so sign-off adds 2.5 mW for each 256x64 RAM
and 3 mW for the 64x64 register file, 18.0 mW in all. Every RAM figure is
therefore an estimate.

The table below gives the power by clock domain. Synthesized logic goes with
the clocks of the registers it drives, as ``runs/power_breakdown.txt``
states.

=========================  =========  ==========  =========  =========
Domain                     Total      Of which    Share      Method
                                      clock tree
=========================  =========  ==========  =========  =========
``clk_f``                  13.24 mW   3.63 mW     27.3%      cells
``clk_h``                  8.80 mW    2.10 mW     18.1%      cells
``clk_q``                  1.10 mW    0.19 mW     2.3%       cells
``aclk``                   0.48 mW    0.23 mW     1.0%       cells
RAMs (``clk_h``)           24.94 mW   none        51.4%      estimate
Total                      48.55 mW   6.14 mW     100%
=========================  =========  ==========  =========  =========

The table below gives the power by unit, RAMs included.

=========================  =========  =========
Unit                       Total      Share
=========================  =========  =========
``u_correction_path``      21.68 mW   44.7%
``u_delay_line``           7.12 mW    14.7%
``u_capture``              5.42 mW    11.2%
``u_mix_down``             4.51 mW    9.3%
``u_mix_up``               3.23 mW    6.7%
``u_input_stage``          1.65 mW    3.4%
``u_output_stage``         1.60 mW    3.3%
``u_sync_delay``           0.96 mW    2.0%
``u_nco_down``             0.71 mW    1.5%
``u_nco_up``               0.68 mW    1.4%
``u_axi_regs``             0.52 mW    1.1%
``u_control``              0.24 mW    0.5%
``u_recombiner``           0.16 mW    0.3%
``u_clock_reset``          0.09 mW    0.2%
=========================  =========  =========

The correction path, delay line and capture hold the seven RAMs (13.6, 6.1
and 5.3 mW of RAM estimate). Of the logic, the two ``clk_f`` mixers draw the
most, at 7.7 mW together.
