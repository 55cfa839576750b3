.. ----------------------------------------------------------------------------
.. specification.rst : DPD actuator block specification
.. ----------------------------------------------------------------------------

=====================================
DPD actuator ``dpd``: specification
=====================================

1 Design
========

The ``dpd`` block is the digital predistortion actuator of one transmit chain.
It takes one complex sample per ``clk_f`` cycle from crest-factor reduction on
the west edge, adds a predistortion correction and passes the result to the DAC
framer on the east edge. The correction is computed at a quarter of the sample
rate from the envelope of the decimated signal and is returned to full rate by
interpolation, so the expensive arithmetic runs on ``clk_h`` and ``clk_q``.

The block is implemented flat in ASAP7. The number of basis branches is set by
the parameter ``BRANCHES`` (4 by default, 6 accepted), and ``ENGINES`` is
``BRANCHES/2``. Every figure below is for four branches unless stated.

1.1 Notation
------------

All samples are complex, with 16-bit two's complement I and Q parts. A 32-bit
bus carries I in bits [31:16] and Q in bits [15:0]. The following integer
operations are used throughout, on each of I and Q separately.

=================  ===========================================================
Operation          Definition
=================  ===========================================================
``rnd(v, s)``      ``floor((v + 2**(s-1)) / 2**s)``, rounding half up
``sat16(v)``       ``v`` clamped to [-32768, 32767]
``a (x) b``        complex product ``(ai*bi - aq*bq, ai*bq + aq*bi)``, exact
``conj(b)``        ``(bi, -bq)``
=================  ===========================================================

Sample indices count ``clk_f`` cycles. ``x[n]`` is the sample on ``din`` in
cycle ``n``. A quarter-rate index ``m`` covers the four samples ``4m`` to
``4m+3``, and a half-rate index ``k`` covers ``2k`` and ``2k+1``. The phase of
the quarter-rate grid is set by ``sync_in`` (section 3.2): a sync sample is
always the first sample of a quarter-rate group.

2 Data path
===========

The data path is defined below as a sequence of sample-indexed signals. The
reference model computes exactly these integers, and the RTL must reproduce
them bit for bit at every output sample that is not blanked.

2.1 Down NCO and mixer
----------------------

The down NCO holds a 32-bit phase ``p[n]``. In the cycle of a sync sample
``p[n] = 0`` and the active frequency word ``F`` becomes the last value
transferred to the datapath by a write of ``NCO_FREQ``. Otherwise
``p[n] = (p[n-1] + F) mod 2**32``. Before the first sync after ``rst_n``,
``F = 0``.

The sine table has 256 entries,
``T[a] = round(32767 * sin(2*pi*(a + 0.5)/1024))`` for ``a`` = 0 to 255. With
``k = p[31:22]``, quadrant ``q = k[9:8]`` and address ``a = k[7:0]``:

=====  ===============
``q``  ``sin(k)``
=====  ===============
0      ``T[a]``
1      ``T[255 - a]``
2      ``-T[a]``
3      ``-T[255 - a]``
=====  ===============

``cos(k) = sin((k + 256) mod 1024)``, and the NCO output is
``e[n] = (cos(k), sin(k))``. The baseband sample is
``xb[n] = sat16(rnd(x[n] (x) conj(e[n]), 15))``.

2.2 Decimation
--------------

HB1 has the coefficients ``c7 = [-1, 0, 9, 16, 9, 0, -1]`` and HB2 the
coefficients ``c11 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]``.

* ``h1[k] = sat16(rnd(sum(c7[i] * xb[2k+1-i], i = 0..6), 5))``
* ``h2[m] = sat16(rnd(sum(c11[i] * h1[2m+1-i], i = 0..10), 9))``

2.3 Envelope
------------

With ``a = |h2i[m]|`` and ``b = |h2q[m]|`` (17-bit unsigned),
``v = 2*max(a, b) + min(a, b)``, limited to 65535. The table index is
``idx[m] = v[15:8]`` and the fraction ``frac[m] = v[7:0]``.

2.4 Basis engines
-----------------

Each engine ``e`` (0 to ``ENGINES-1``) serves two branches and has its own
sample delay ``d = e`` quarter-rate samples. Each engine owns a table of 256
words in two banks. Word ``i`` holds two complex gains in Q1.15: the aligned
gain ``A[i]`` in bits [31:0] and the lagging gain ``G[i]`` in bits [63:32],
each as I in the upper and Q in the lower 16 bits.

A lookup of envelope sample ``j`` reads words ``i = idx[j]`` and
``i1 = min(idx[j] + 1, 255)`` of the bank active for ``j`` (section 2.7) and
interpolates each gain ``W`` as
``g = sat16(W[i] + rnd((W[i1] - W[i]) * frac[j], 8))``.
This gives the aligned gain ``ga[e][j]`` and the lagging gain ``gl[e][j]``.

The branches of engine ``e`` at quarter-rate sample ``m`` are, with
``s = h2[m - e]``:

* aligned: ``ta = rnd(ga[e][m - e] (x) s, 15)``
* lagging: ``tl = rnd(gl[e][m - e - 1] (x) s, 15)``

The lagging branch therefore uses the gain looked up one quarter-rate sample
earlier than the sample it multiplies. With four branches the four basis terms
are ``g(|x[m]|) x[m]``, ``g(|x[m-1]|) x[m]``, ``g(|x[m-1]|) x[m-1]`` and
``g(|x[m-2]|) x[m-1]``, all distinct. Six branches add
``g(|x[m-2]|) x[m-2]`` and ``g(|x[m-3]|) x[m-2]``.

2.5 Correction sum
------------------

``corr[m] = sat16(sum of ta and tl over all engines)`` when the correction is
active for ``m`` (section 2.7), else 0. The terms are summed at full width
before the single saturation.

2.6 Interpolation, up-mix and output
------------------------------------

The interpolators use the same coefficients with twice the gain. With
``z[2m] = corr[m]`` and ``z[2m+1] = 0``,
``u1[j] = sat16(rnd(sum(c11[i] * z[j-i], i = 0..10), 8))``. With
``z2[2j] = u1[j]`` and ``z2[2j+1] = 0``,
``u2[n] = sat16(rnd(sum(c7[i] * z2[n-i], i = 0..6), 4))``. One phase of each
interpolator is a pure delay (``u1[2m+1] = corr[m-2]``,
``u2[2j+1] = u1[j-1]``).

The correction path has a group delay of 23 samples in this indexing, so the
correction that belongs to ``x[n]`` is ``u2[n + 23]``. The up NCO repeats the
down NCO's phase sequence, with the frequency word and phase clear delayed by
exactly the delay between the two mixers, so that sample ``n`` is up-mixed with
``e[n]``:

* ``w[n] = sat16(rnd(u2[n + 23] (x) e[n], 15))``
* ``y[n] = sat16(x[n] + w[n])``

2.7 Swap, enable and bank state
-------------------------------

The datapath holds a copy of ``CONTROL.ENABLE`` and of ``NCO_FREQ`` and a swap
request, each written over AXI (section 5). All three act at a sync sample
``n_s = 4*m_s``:

* ``F`` and the phase clear act at sample ``n_s`` (section 2.1).
* A pending swap exchanges the active and shadow bank of every engine for every
  lookup of envelope sample ``j >= m_s``. Lookups of ``j < m_s`` keep the old
  bank, so a lagging gain looked up before the swap is still used once after
  it.
* The correction is active for ``m >= m_s`` when the enable copy is 1 at the
  sync and every gain that ``corr[m]`` uses was looked up after the first swap
  since ``rst_n``. With the first swap at ``m_f``, this holds for
  ``m >= m_f + ENGINES``, because the lagging gain of the last engine comes
  from envelope sample ``m - ENGINES``. A sync with the enable copy at 0 makes
  the correction inactive from ``m_s``.

A transfer acts at the first sync sample that enters ``din`` after its AXI
write response. It is in flight from the cycle in which the master presents
its address and data. A sync that enters ``din`` while the transfer is in
flight may or may not see it, and a sync that enters before then never sees
it.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The following clocks are used.

============  ===============================  ===========  ======================
Clock         Source                           Period (ns)  Uncertainty setup/hold
============  ===============================  ===========  ======================
``clk_f``     port ``clk_f``                   0.904224     27 ps / 10 ps
``clk_h``     root ICG, every 2nd clk_f pulse  1.808449     54 ps / 10 ps
``clk_q``     root ICG, every 4th clk_f pulse  3.616898     108 ps / 10 ps
``aclk``      port ``aclk``, asynchronous      1.808449     54 ps / 10 ps
``scan_clk``  port ``scan_clk``, shift only    10.0         300 ps / 10 ps
============  ===============================  ===========  ======================

``clk_h`` and ``clk_q`` are copies of ``clk_f`` passed by two ICGs at the clock
root. The enables come from a two-bit phase counter on ``clk_f``: the ``clk_h``
ICG passes the pulses that start phases 0 and 2, the ``clk_q`` ICG the pulse
that starts phase 0. Rising edges of all three clocks therefore coincide.

The clock trees are built from the clock root at the south edge to the
insertion targets below, measured at the slow corner on the routed and
extracted database. The RAMs hang on the register trees of their clocks.

============  ===================  ==========================================
Tree          Mean insertion       Limit
============  ===================  ==========================================
``clk_f``     350 ps               within 20 ps of the target
``clk_h``     420 ps               within 20 ps of the target
``clk_q``     420 ps               within 20 ps of the target
``aclk``      near ``clk_h``       none in func
============  ===================  ==========================================

The sink spread within each domain and the skew of every register pair that
crosses between ``clk_f``, ``clk_h`` and ``clk_q`` must stay within 80 ps.
``aclk`` is asynchronous in func, but in shift every tree hangs on
``scan_clk``, so its tree is built to the ``clk_h`` mean. That keeps the
shift-mode hold paths from the ``aclk`` registers into the ``clk_h``
synchronizers short of hold buffers.

3.2 Sync and phase
------------------

A sample with ``sync_in`` high is a sync sample. If it falls in phase 0 of the
counter the divider is unchanged. Otherwise the counter holds, with both
enables off, until the phase matches, so that the sync sample becomes the
first sample of a quarter-rate group. ``clk_h`` and ``clk_q`` cycles are only
ever stretched, by at most three ``clk_f`` cycles, and never shortened. A sync
that changes the phase, other than the first sync after ``rst_n``, sets
``STATUS.REPHASED``.

``dout`` is held at zero from ``rst_n`` until ``K`` cycles after the first
sync, and a sync that changes the phase blanks it again for the same count
(section 4). ``sync_out`` is ``sync_in`` delayed by exactly the latency on
``clk_f`` registers and is never blanked.

Sync samples must be at least 8 cycles apart. A sync in the first four
``clk_f`` cycles after ``rst_n`` is released may be ignored, by ``sync_out``
and the divider alike.

3.3 Resets
----------

``rst_n`` resets the ``clk_f``, ``clk_h`` and ``clk_q`` logic and ``aresetn``
the ``aclk`` logic. Each passes through a synchronizer of two flip-flops that
asserts at once and releases on the clock. While ``rst_n`` is applied both root
ICGs are held open, so that every synchronous reset reaches its registers, and
the phase counter is cleared.

============  =====================================================================
Reset         Effect of the reset alone
============  =====================================================================
``rst_n``     Clears the datapath, the divider, the datapath's copies of
              ``CONTROL`` and ``NCO_FREQ``, the swap request, the active bank
              (bank 0), the capture state (``CAPTURE_PENDING`` and
              ``CAPTURE_DONE``) and the correction (inactive until re-enabled
              and swapped). ``dout`` and ``sync_out`` are 0.
              RAM contents are kept. AXI stays available: register reads and
              writes that stay in the ``aclk`` domain complete normally, and
              every transfer to the datapath is answered with SLVERR. The
              outcome of one in flight when ``rst_n`` falls is given in the
              interface specification, section 5.
``aresetn``   Clears the AXI slave, the ``aclk`` registers and the table staging
              register. The AXI ready and valid outputs are low from the moment
              ``aresetn`` falls. The datapath keeps streaming with the values it
              holds. A transfer in flight either completes in the datapath or
              has no effect, and its response is not given.
============  =====================================================================

The minimum length of each reset is 32 ``clk_f`` cycles (16 ``aclk`` cycles,
28.9 ns). It covers the two-stage synchronizer, the datapath pipeline flush of
at least four ``clk_q`` cycles (which run at full rate while the ICGs are held
open) and the transfer handshake, which needs the other side to see the reset
through its own two-stage synchronizer and to finish an abandoned request.
Both resets may be applied in any order and overlap.

3.4 Modes
---------

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the scan shift
mode both are 1, the functional clock gates are held open by ``scan_en``, and
eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.

Whenever ``scan_mode`` is 1, every clock root takes ``scan_clk``. The
multiplexers at the ``clk_f`` and ``aclk`` roots select it, and the root ICGs
are held open by ``scan_mode`` on their test enable, so ``clk_h`` and ``clk_q``
are not divided. Every register outside the functional clock gates then
takes one edge per ``scan_clk`` cycle. ``scan_mode`` must change only while ``clk_f``, ``aclk``
and ``scan_clk`` are low, because the root multiplexers are not glitch-free.

With ``scan_mode`` at 1 and ``scan_en`` at 0, as in the capture cycles of a
scan test, the registers load their functional inputs. The following can then
be relied on:

* ``rst_n`` and ``aresetn`` act as in the functional mode and are released by
  ``scan_clk``.
* A sync on ``sync_in`` reaches ``sync_out`` after exactly ``L`` ``scan_clk``
  cycles, because the sync chain holds only ``clk_f`` registers.
* Register reads and writes complete, transfers to the datapath included, and
  a swap requested by ``COMMAND.SWAP`` changes ``STATUS.ACTIVE_BANK`` at the
  next sync.

``dout``, the correction, the capture records and the other ``STATUS`` bits
are not defined in this state, because the ``clk_h`` and ``clk_q`` stages run
at the ``clk_f`` rate. It is not one of the two timed modes.

3.5 Scan chains
---------------

Every flip-flop outside the reset synchronizers is a scan flop (SDFHx1, which
has an inverting output, so each chain inverts once per flop). The flops are
stitched after global placement into eight chains of nearly equal length,
because shift time follows the longest chain. The longest chain must stay
within 1% of the mean length. The clock domains are laid end to end,
``clk_h``, ``clk_f``, ``clk_q`` and ``aclk``, each running back against the
one before in x, and the sequence is cut into the eight chains. An ECO
stitches each new flop into the nearest chain of its own clock tree, within
the same limit. Release 1.3 holds 6,246 scan flops (``clk_h`` 2,891,
``clk_f`` 2,562, ``clk_q`` 475, ``aclk`` 318) in chains of 778 to 788 flops,
the longest 0.93% over the mean (run eco3-r3). A chain that
passes from one clock tree to the next does so through a lockup latch
(DLLx1), clocked by the launching tree and open while that clock is low, so
that the next tree captures a bit that left half a ``scan_clk`` cycle before.
Three chains hold one lockup latch each. Within a chain each segment of one
clock runs north in its west half and back south in its east half, and no
segment ends on the first stage of a synchronizer. The flow writes the order
of every chain to its stitch report, and the scan flush checks the final
netlist against it.

4 Latency
=========

The latency ``L`` is the number of ``clk_f`` cycles from a sample on ``din`` to
its result on ``dout``: ``y[n]`` is on ``dout`` in cycle ``n + L``. ``L`` is
even, so that both capture records pair the same samples, and is the same
after every reset and sync.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Latency ``L``                          82
Blank length ``K``                     118
Blank start ``B``                      10
=====================================  ==============

The latency follows from the pipeline as below. The correction path is timed
so that the correction of ``x[n]`` (``u2[n + 23]``) reaches the up-mixer
together with ``x[n]``, and the delay line gives the main path the same
length.

=========================================================  ===========  ==================
Segment                                                    Clock        clk_f cycles
=========================================================  ===========  ==================
Input register                                             clk_f        1
Down NCO (phase in three 11-bit parts, sine table)         clk_f        4
Down mixer (two carry-save stages, three-part final add)   clk_f        5
Correction path, baseband pair to interpolated pair        clk_h        40 (20 clk_h)
Phase recombination multiplexer                            clk_f        1
Group delay of the correction path                                      23
Up mixer                                                   clk_f        5
Add, saturate, blank, ``dout`` register                    clk_f        3
Total ``L``                                                             82
=========================================================  ===========  ==================

The group delay appears in the latency because the main path must wait for
the 23 later samples that the interpolated correction of ``x[n]`` depends on.
The correction path itself holds HB1 (2 clk_h cycles), HB2 (4), the envelope
(2), the table reads, interpolation and branch products (7), the engine and
correction sums (2), INT1 (2) and INT2 (1), 20 ``clk_h`` cycles in all.

After a sync that changes the phase, ``y[n]`` depends only on samples taken
after the divider has settled once ``n >= n_s + 32`` with four branches and
``n >= n_s + 36`` with six, so ``K = L + 36 = 118`` serves both. The first
output that the stretched ``clk_h`` cycle can reach is in cycle ``n_s + 10``,
which sets ``B``.

For a sync in cycle ``n_s`` that starts a blank, ``dout`` is 0 in cycles
``n_s + B`` to ``n_s + K - 1`` and carries ``y[c - L]`` from cycle
``n_s + K``. Before ``n_s + B`` it carries the results of samples that entered
before the sync.

5 Registers and transfers
=========================

The AXI4-Lite slave, its address map and the outcome of every pair of requests
that can meet on one address or resource are given in the interface
specification. The datapath side receives these transfers over a handshake
from ``aclk`` to ``clk_h``: ``CONTROL``, ``NCO_FREQ``, the swap request, the
capture request and table writes. The write response of each is returned only
after the datapath side has taken it.

6 Floorplan
===========

The core is twice as wide as tall and is sized for 53% utilization at the
start of placement. The die, which is the outline that the parent places, is
twice as wide as tall as well. The data flows west to east along the long
axis, with the RAMs in one row along the north edge and the data path in the
band below them.

6.1 Size
--------

The core is sized from the synthesized netlist (run ``flow-r3``).

=====================================  ============  =======================================
Figure                                 Value         Derivation
=====================================  ============  =======================================
Standard cell area                     6,816 um2     synthesized netlist, macros apart
Macro area                             4,448 um2     6 x (16.72 x 42.0) + 8.36 x 28.0 um
Core area at 53%                       21,252 um2    (6,816 + 4,448) / 0.53
Core height                            103.68 um     sqrt(area / 2), rounded up to 2.16 um
Core width                             207.36 um     twice the height
North row                              140.32 um     6 x 16.72 um of RAM and four 10 um channels
AXI gap                                67.04 um      width less the north row
Logic band under the row               60.6 um       height less 42 um of RAM and the halo
Die margins                            2.16 / 0.54   south / north, in um
                                       2.70 um       east and west, the sum of south and north
Die                                    212.76 x      core and margins, 2:1
                                       106.38 um
Die area                               22,633 um2    under the 22,900 um2 goal
=====================================  ============  =======================================

The 2.16 um height step holds whole rows (0.27 um) and puts the north edge on
the M4 track grid, so the RAMs sit flush with it. The south margin of 2.16 um
starts the rows and the M4 tracks on one grid at the die's origin, which the
flush RAMs need at both edges. The north margin of two rows then sets the
side margins at 2.70 um, so that the die is exactly 2:1. The starting
utilization is 52.4%. Scan flops, repair and placement buffers bring it to 54.7% after
detailed placement, and 58.3% at the end (run flow-r10). A six-branch build adds one
bank pair of 43.44 um to the row, which still fits the width that its larger
cell area gives.

6.2 Placement of macros and pins
--------------------------------

The RAMs are found by their place in the data flow and placed west to east:
capture-in, the engine 0 bank pair, the AXI gap, the engine 1 bank pair and
capture-out. The banks of a pair are mirrored so that their pins (left edge,
M4) face a shared 10 um channel, and each capture RAM faces a channel of its
own. The delay RAM stands on the south edge east of the centre, its pins
facing the clock root. A halo of 1.08 um keeps rows away from every macro, and
soft blockages over the channels keep room for the hold buffers that the RAM
inputs need (about five per pin).

======  ===================================================================
Edge    Pins
======  ===================================================================
West    ``din``, ``sync_in``
East    ``dout``, ``sync_out``
North   ``s_axi_*``, in the AXI gap
South   ``clk_f``, ``aclk``, ``scan_clk``, ``rst_n``, ``aresetn``,
        ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
======  ===================================================================

6.3 Power grid
--------------

Signals use M1 to M7. The grid has M1 and M2 rails on every row, M5 straps
(0.12 um on a 5.4 um pitch) and M6 straps (0.288 um on 5.4 um), and M7 straps
(0.544 um on 10.8 um) that are the block's supply pins. The RAM rails on M4
are joined by M5 straps on a 2.7 um pitch. The vias between M6 and M7 use a
cut pitch of 0.34 um, since the default array breaks the V6 spacing rule.

The static IR drop limit is 2% per rail, with the grid fed at its M7 pins.
The RAMs are taken at 2.5 mW each (256x64) and 3 mW (64x64), 18 mW in all.
On the workload the block draws 48.6 mW at the typical corner, and the worst
static drop is 1.01% (7.1 mV), both from the sign-off run of flow-r10. The
RAMs' share of both is an estimate, since the RAMs have no power model.

6.4 Placement of the units
--------------------------

The units are placed by the tools without regions or fences, and they fall
into the order of the data flow from west to east. The placement picture of
run flow-r10 (``runs/placement_units.png``) shows each top-level instance in
its own colour. Synthesized logic, which keeps no hierarchical name, is drawn
with the unit of the registers that it drives.

The table below gives where the cells of each unit lie, as the middle 80% of
their x and y positions in um from the south-west corner of the die, from
west to east by their mean.

=======================  ==============  =============  ==========================================
Unit                     x (um)          y (um)         Place
=======================  ==============  =============  ==========================================
``u_mix_down``           10 to 38        12 to 46       west end, whole height of the band
``u_input_stage``        5 to 138        23 to 56       west end; its frequency and sync
                                                        registers lie beside the down NCO
``u_delay_line``         30 to 155       7 to 53        packing in the west, RAM and unpacking
                                                        at the south edge in the centre
``u_correction_path``    58 to 139       10 to 79       centre, below and between the engine
                                                        bank pairs
``u_nco_down``           44 to 148       30 to 47       sine stages by the down mixer, phase
                                                        accumulator in the centre
``u_capture``            23 to 198       43 to 101      beside the two capture RAMs and in the
                                                        north centre
``u_control``            107 to 137      66 to 101      north centre, below the AXI pins
``u_axi_regs``           114 to 133      86 to 104      north centre, in the AXI gap
``u_clock_reset``        106 to 140      26 to 38       south centre, beside the delay RAM and
                                                        the clock pins
``u_sync_delay``         141 to 164      39 to 59       east of the correction path
``u_nco_up``             150 to 174      40 to 55       east, beside the up mixer
``u_recombiner``         159 to 173      8 to 31        south edge, west of the up mixer
``u_mix_up``             169 to 198      13 to 45       east end, south half of the band
``u_output_stage``       160 to 206      17 to 60       east end, ``dout`` registers near the
                                                        east pins
=======================  ==============  =============  ==========================================

The main path runs along the south half of the band, from the input
registers and the down mixer in the west through the decimators, the delay
RAM and the interpolators to the up mixer and the output registers in the
east. The correction path leaves it for the north half of the band under the
RAM row, where the envelope and both engines lie between the two bank pairs
on either side of the AXI gap, and it returns to the south edge at the
correction sum. The engines therefore lie beside their banks, toward the
centre of the block, and not below them.

Global routing of flow-r10 left no gcell over capacity. Outside the RAMs the
highest usage is 100% on the horizontal layers and 94% on the vertical ones,
and 70 of 55,649 gcells are at 90% or more, most of them at the AXI pins in
the north centre and below the engine 0 bank pair (``runs/congestion.png``).

7 Design freeze
===============

The RTL is frozen at commit 7bea935, the last commit that changed ``rtl/``.
Every later change to the RTL must be justified by a report, a review
finding or a failing test, which its commit message names.

8 Release 1.2: output saturation flag
=====================================

Release 1.2 adds one requirement to this specification and changes nothing
else: ports, latency (``L`` = 82), throughput, the other registers and their
outcomes stay as sections 1 to 7 give them. The register interface is
given in the interface specification, section 6. Release 1.2 is made as an
ECO on the release 1.1 layout; its RTL is release 1.0's with the release 1.2
patch applied (``eco/release_1_2.patch``).

8.1 What sets the flag
----------------------

The output add ``y[n] = sat16(x[n] + w[n])`` (section 2.6) saturates when
its 17-bit sum lies outside -32768 to +32767. ``STATUS.SATURATED`` is set
when such a saturation changes a value that ``dout`` carries, in I or in Q:

* a sum of exactly +32767 or -32768 is not changed, and sets nothing;
* a blanked output cycle (section 3.2) carries no result, and sets nothing,
  whatever the sum;
* every saturated result sets the flag, including one in every cycle.

The ``clk_f`` side marks each cycle in which ``dout`` carries a saturated
result (register ``saturation`` in the output stage, loaded on the same
edge as ``dout``).

8.2 Hand-over to ``aclk``
-------------------------

The mark crosses from ``clk_f`` straight to ``aclk`` by a four-phase
handshake; it never passes a ``clk_h`` or ``clk_q`` register, so neither the
divider phase nor a sync that stretches ``clk_h`` and ``clk_q`` (section 3.2)
changes it.

* ``clk_f`` side: a mark that finds no hand-over running (request low, and
  acknowledge seen low) raises the request level in the next cycle. A mark
  that finds one running is kept pending, and the pending mark raises the
  request as soon as that hand-over has ended. Marks that arrive while one is
  pending join it. The request falls when the acknowledge is seen high.
* ``aclk`` side: the request passes a two-flop synchronizer; the
  acknowledge is its output one ``aclk`` cycle later, and returns through a
  two-flop synchronizer on ``clk_f``. Each rising edge of the synchronized
  request sets ``SATURATED`` once.

So no saturation is dropped: every one is followed by a setting of the flag
no earlier than the cycle in which ``dout`` carries it. A saturation that
arrives while an earlier one is being handed over sets the flag again after
that hand-over, so clipping that goes on sets the flag again after every
write-one-to-clear.

8.3 Visibility bound
--------------------

Each synchronizer passes a level change in two or three edges of its clock
(three when its first stage resolves late), so one hand-over takes at most
4 ``aclk`` cycles up and 2 (4 ``clk_f`` cycles) back each way. With
``T_a`` the ``aclk`` period (twice the ``clk_f`` period):

===============================================  ========================
Case                                             ``SATURATED`` reads 1 at
                                                 most this long after
                                                 ``dout`` carries the
                                                 saturated sample
===============================================  ========================
no hand-over running                             ``4.5 T_a`` (5 ``aclk``
                                                 cycles)
a hand-over started in the same cycle (worst)    ``16 T_a`` (16 ``aclk``
                                                 cycles, 28.9 ns)
===============================================  ========================

The worst case adds the running hand-over (acknowledge up 4, request down 2,
acknowledge down 4, request up again 2 ``aclk`` cycles) to the pending
mark's own 4. Without late resolution the figures are 3.5 and 12 ``aclk``
cycles. The bound holds in every ``clk_f`` phase of the divider and across a
re-phasing sync, because the path holds only ``clk_f`` and ``aclk``
registers.

8.4 Resets
----------

* ``aresetn`` clears ``SATURATED`` and holds it at 0 until the ``aclk``
  reset synchronizer releases. ``rst_n`` leaves it as it is.
* ``rst_n`` clears the ``clk_f`` side: the mark, the pending mark and the
  request. A saturation is in ``STATUS`` if ``rst_n`` falls 14 ``aclk``
  cycles (28 ``clk_f`` cycles, 25.3 ns) or more after ``dout`` carried it:
  its request has risen by ``12 T_a`` at the latest, and the first stage of
  the ``aclk`` synchronizer takes it within two more ``aclk`` edges.
  ``rst_n`` falling sooner can lose it (within ``1.5 T_a`` to ``2.5 T_a``
  when no hand-over was running). The request falling at ``rst_n`` never
  sets the flag, since only a rising edge does. After ``rst_n`` the
  ``clk_f`` side's synchronizer reads the acknowledge as low for two cycles
  even if it is still high; no mark can arrive then, because ``dout`` is
  blanked for at least ``K`` = 118 cycles after ``rst_n`` ends and the
  acknowledge falls within 4 ``aclk`` cycles of the request.
* ``aresetn`` does not reset the ``aclk`` side's synchronizer or its
  acknowledge register: they keep following the request through the reset,
  so a hand-over running when ``aresetn`` falls ends normally, and a rising
  request edge that reaches the synchronizer's output while the flag is
  held at 0 is used up. The edge of a saturation that ``dout`` carried at
  time ``t`` reaches it by ``t + 15 T_a`` (request up by ``12 T_a``, then
  three edges). An ``aresetn`` of at least the minimum length (16 ``aclk``
  cycles, section 3.3) that falls at or after ``t`` holds the flag past that
  time, so after ``aresetn`` the flag reads 1 only for a saturation that
  ``dout`` carried after ``aresetn`` fell.
* At power-up the ``aclk`` side's synchronizer starts unknown. It follows
  the request, which ``rst_n`` clears, within 3 ``aclk`` cycles: ``aresetn``
  must end at least 4 ``aclk`` cycles after ``rst_n`` is first applied
  (both resets applied together for the minimum length meet this).

8.5 Identification
------------------

``ID`` reads ``0x44504402`` (version 02) in release 1.2, so that software
can tell the release that has ``SATURATED`` apart from releases 1.0 and 1.1
(``0x44504401``).

9 Release 2.1: 1228.8 MHz grade
===============================

9.1 Design
----------

Release 2.1 is a speed grade of release 1.3, as release 2.0 was of
release 1.2. It runs release 1.3's function at a ``clk_f`` of 1228.8 MHz,
with the same registers (``ID`` reads ``0x44504402``), the same latency
(``L`` = 82), the same ports, pins and LEF, and release 1.3's layout
unchanged. Sections 1 to 8 apply to it except for the clocks, margins and
powers that this section gives. The grade is not visible to software.

9.2 Clocks
----------

The grade keeps the clocks, dividers and edges of section 3.1 and the modes
func and shift. Only the frequency of ``clk_f``, and with it those of
``clk_h`` and ``clk_q``, changes, as the following table gives.

============  ===============================  ===========  ======================  ===============
Clock         Source                           Period (ns)  Uncertainty setup/hold  Setup window
                                                                                    lost (ps)
============  ===============================  ===========  ======================  ===============
``clk_f``     port ``clk_f``, 1228.8 MHz       0.813802     24.5 ps / 10 ps         87.9
``clk_h``     root ICG, 614.4 MHz              1.627604     48.9 ps / 10 ps         175.7
``clk_q``     root ICG, 307.2 MHz              3.255208     97.7 ps / 10 ps         351.4
``aclk``      port ``aclk``, 552.96 MHz        1.808449     54 ps / 10 ps           0
``scan_clk``  port ``scan_clk``, 100 MHz       10.0         300 ps / 10 ps          0
============  ===============================  ===========  ======================  ===============

The setup uncertainty is 3% of the period, rounded up to 0.1 ps, so that it
is never less than 3%. For ``clk_f``, ``clk_h`` and ``clk_q`` 3% is
24.414, 48.828 and 97.656 ps. ``aclk`` keeps release 1.0's clock and its
uncertainty of 54 ps, which is 2.99% of its period (3% would round up to
54.3 ps). It is the one figure under 3%. The setup window lost is the
shortening of the period less that of the uncertainty, against release 1.3
(for ``clk_f`` 90.4 ps less 2.5 ps).

``aclk`` is no longer half of ``clk_f``, so a figure that the earlier
sections convert from one clock to the other follows the clock in which it
is given. ``rst_n`` must be held for at least 32 ``clk_f`` cycles (26.0 ns)
and ``aresetn`` for at least 16 ``aclk`` cycles (28.9 ns). The bounds of
sections 8.3 and 8.4 hold in ``aclk`` cycles, because the ``clk_f`` part of
each hand-over only becomes shorter.

9.3 Port budgets and their reference
------------------------------------

The port budgets are those of the neighbouring blocks and stay in
picoseconds, so the time left to the block shrinks with the period. The
table below gives the budgets and the time that remains in the block between
the port and the port register, less the setup uncertainty.

========================  =======  =====================  ================  ================
Ports                     Clock    Budget max / min       Left in the       Left in releases
                                                          block (ps)        1.0 to 1.3 (ps)
========================  =======  =====================  ================  ================
``din``, ``sync_in``      clk_f    valid 320 ps after     469               557
                                   the edge, held 40 ps
``dout``, ``sync_out``    clk_f    output delay 450 ps,   339               427
                                   hold 20 ps
``s_axi_*``               aclk     810 ps in and out,     944               944
                                   hold 0
========================  =======  =====================  ================  ================

Every budget counts from the mean clock arrival at the registers of its
clock, with the late derate applied, as sign-off takes it. Sign-off sets the
budgets against the register clock pin whose late arrival is nearest the
mean late arrival of the clock's registers. On release 1.3's layout at the
slow corner (run g1228-r2) the reference is the clock pin of
``u_mix_up.upper_sum_row[0][31]`` at 389.5 ps late arrival, where the clock
report's mean is 363.5 ps.

The clock report's mean is the midpoint of the registers' early and late
arrivals, so the two figures differ by half the spread between early and
late arrival. Release 1.3 keeps release 1.2's clock trees, and the following
table relates the figures on release 1.2's layout (run g1228-r1), where that
half spread is 25.9 ps at the slow corner and the reference was the clock
pin of ``u_nco_up.freq_middle[7]``.

==========================================  ===========  ===========
Figure, ``clk_f`` registers, slow corner    Early (ps)   Late (ps)
==========================================  ===========  ===========
Mean arrival                                337.0        388.8
Clock report's mean (midpoint)              362.9        362.9
Sign-off's reference pin                    336.7        389.1
``dout`` registers                          --           390.1 to 417.9
==========================================  ===========  ===========

The east side therefore keeps 813.802 - 450 - 24.5 = 339 ps from the
reference for the ``dout`` register's clock-to-output and wire, against
904.224 - 450 - 27 = 427 ps in release 1.0. Each ``dout`` register loses
from this budget the time by which its clock arrives after the reference.
In run g1228-r2 the clock of ``dout[30]``, the worst output path, arrives
29.0 ps after it (418.5 ps). Counted from the clock report's mean instead,
the budget would be 26.0 ps shorter (389.5 - 363.5 ps), which is why the
reference is stated with the budgets.

9.4 Clock trees and implementation
----------------------------------

The targets of the clock trees and of the implementation are unchanged, as
the following table gives.

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Mean insertion at SS                   350 ps on ``clk_f``, 420 ps on ``clk_h``
                                       and ``clk_q``, each within 20 ps
Skew, both corners                     80 ps within each domain and at every
                                       crossing register pair
SLVT share                             at most 28% of cells
Signal layers                          M1 to M7
=====================================  ==========================================

9.5 Power and IR drop
---------------------

The static IR drop limit stays 2% per rail. The RAMs' power scales with the
clock, so the figures of section 6.3 are taken at 1228.8 / 1105.92 (1.1111)
of their value and rounded up to 10 uW, as the following table gives.

=======================  =====  ===============  ===============
Macro                    Count  Release 1.3      Release 2.1
=======================  =====  ===============  ===============
``fakeram_256x64``       6      2.5 mW           2.78 mW
``fakeregfile_64x64``    1      3.0 mW           3.34 mW
All RAMs                        18.0 mW          20.02 mW
=======================  =====  ===============  ===============

On the workload release 2.1 draws 54.21 mW at the typical corner, and the
worst static drop is 1.13% (VSS 7.89 mV), both from run g1228-r2. The RAMs'
share of both is an estimate.

9.6 Latency and throughput
--------------------------

The latency is exactly 82 ``clk_f`` cycles, as in release 1.3, and is the
same after every reset and sync. No pipeline stage is added, and ``K`` and
``B`` keep their values of section 4. The block takes and gives one sample
per ``clk_f`` cycle, 1228.8 MSPS.

The testbench rounds its half period to whole picoseconds, so a period of
813.802 ps would run as 814 ps and measure 1228.5 MSPS, under the goal. The
grade's bench therefore runs at 812 ps, the longest period with a
whole-picosecond half period that meets the goal. Timing uses 813.802 ps.
The clock of each use is given below.

===================================  ============  ============
Use                                  ``clk_f``     Sample rate
                                     period
===================================  ============  ============
Timing                               813.802 ps    1228.8 MSPS
Workload and every other bench run   812 ps        1231.5 MSPS
Bench run ``saturation``             814 ps        1228.5 MSPS
===================================  ============  ============

The saturation run's set-and-clear pairing places a read and a clear on two
saturations 160 samples apart. It needs 160 ``clk_f`` periods to lie within
0.1 ns of a whole number of ``aclk`` periods (1.809 ns in the bench). This
distance is 0.08 ns at 904 ps and 0.008 ns at 814 ps, but 0.33 ns at
812 ps, where the run cannot pair any read with a clear and stops. The run
therefore uses 814 ps, the whole-picosecond period nearest to 813.802 ps.
Its run at 812 ps is kept as a target of its own
(``make grade-bench-saturation-812``) and is listed as an open item.

9.7 Margins
-----------

Setup and hold must be met in func and shift at SS and FF with 5% on-chip
variation. Hold slack must be at least +10 ps in both modes at FF, as in
releases 1.1 to 1.3. Run g1228-r2 leaves +12.19 ps of setup at ``dout[30]``
and +38.71 ps on the worst register path at SS, and +12.01 ps of hold in
both modes at FF.

9.8 Outline
-----------

The outline and LEF are release 1.3's, which keeps release 1.2's outline
and pins. The die is 212.76 x 106.38 um (22,633 um2) around the core of
section 6.1, under the limit of 22,900 um2.
