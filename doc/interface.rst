.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and transfer rules of dpd
.. ----------------------------------------------------------------------------

==================================
DPD actuator ``dpd``: interface
==================================

1 Ports
=======

The ports are grouped by the edge of the block on which they are placed.

====================  =====  ======  ============  ====================================================
Port                  Dir    Width   Clock         Function
====================  =====  ======  ============  ====================================================
``din``               in     32      clk_f         input sample, I in [31:16], Q in [15:0]
``sync_in``           in     1       clk_f         sync strobe, one cycle per sync sample
``dout``              out    32      clk_f         output sample, same format
``sync_out``          out    1       clk_f         ``sync_in`` delayed by the latency
``s_axi_awaddr``      in     16      aclk          write address (byte address)
``s_axi_awvalid``     in     1       aclk
``s_axi_awready``     out    1       aclk
``s_axi_wdata``       in     32      aclk
``s_axi_wstrb``       in     4       aclk          must be 4'hF
``s_axi_wvalid``      in     1       aclk
``s_axi_wready``      out    1       aclk
``s_axi_bresp``       out    2       aclk          OKAY (0) or SLVERR (2)
``s_axi_bvalid``      out    1       aclk
``s_axi_bready``      in     1       aclk
``s_axi_araddr``      in     16      aclk          read address (byte address)
``s_axi_arvalid``     in     1       aclk
``s_axi_arready``     out    1       aclk
``s_axi_rdata``       out    32      aclk
``s_axi_rresp``       out    2       aclk          OKAY (0) or SLVERR (2)
``s_axi_rvalid``      out    1       aclk
``s_axi_rready``      in     1       aclk
``clk_f``             in     1                     sample clock, 1105.92 MHz
``aclk``              in     1                     register clock, 552.96 MHz
``scan_clk``          in     1                     scan shift clock, 100 MHz
``rst_n``             in     1       async         datapath reset, active low
``aresetn``           in     1       async         register interface reset, active low
``scan_mode``         in     1       static        0 in functional mode
``scan_en``           in     1       static        0 in functional mode
``scan_in``           in     8       scan_clk      scan chain inputs
``scan_out``          out    8       scan_clk      scan chain outputs
====================  =====  ======  ============  ====================================================

2 Register map
==============

The slave decodes a 16-bit byte address, and bits [1:0] are ignored. Any
address not listed, the table window of an engine that is not built, a write
with ``s_axi_wstrb`` other than 4'hF and a write to a read-only register are
answered with SLVERR and have no effect. Reads of write-only locations return
0 with SLVERR. Bits that a register does not name read 0 and ignore writes.
``CONTROL`` and ``NCO_FREQ`` read back the value last accepted on the ``aclk``
side, which can differ from the datapath copy after ``rst_n`` alone.

==============  ==============  ======  ==========  ================================================
Offset          Name            Access  Reset       Description
==============  ==============  ======  ==========  ================================================
0x0000          ID              RO      0x44504401  block identifier and version
0x0004          CONTROL         RW      0           bit 0 ENABLE: correction enable, acts at a sync
0x0008          NCO_FREQ        RW      0           32-bit frequency word, acts at a sync
0x000C          COMMAND         WO                  bit 0 SWAP: request a bank swap at the next sync;
                                                    bit 1 CAPTURE: arm a capture at the next sync
0x0010          STATUS          RO/W1C  see below   status bits, see below
0x0014          LATENCY         RO      ``L``       latency in clk_f cycles
0x0018          CONFIG          RO                  bits [3:0] BRANCHES, bits [7:4] ENGINES
0x1000-0x27FF   TABLE           WO                  gain tables, section 3
0x4000-0x47FF   CAPTURE_IN      RO                  input record, sample k at 0x4000 + 4k
0x4800-0x4FFF   CAPTURE_OUT     RO                  output record, sample k at 0x4800 + 4k
==============  ==============  ======  ==========  ================================================

``STATUS`` holds the following bits.

=====  ================  =====================================================
Bit    Name              Meaning
=====  ================  =====================================================
0      SWAP_PENDING      a swap request waits for a sync
1      CAPTURE_PENDING   a capture is armed or running
2      CAPTURE_DONE      a capture has completed since the last arm
3      REPHASED          a sync changed the divider phase (write 1 to clear,
                         kept through ``rst_n``)
4      ACTIVE_BANK       bank that the engines read
5      DATAPATH_RESET    the datapath is held in reset by ``rst_n``
6      STAGED            the table staging register holds a lower half
7      CORRECTION        the correction is active
=====  ================  =====================================================

``aresetn`` clears REPHASED, STAGED and SATURATED (section 6), and the other
bits show the datapath.

A bit shows a datapath event at most 80 ``clk_f`` cycles plus 4 ``aclk``
cycles after the sync sample that causes it enters ``din``. For the end of
CAPTURE_PENDING and for CAPTURE_DONE the bound counts instead from the
capture's last output sample leaving ``dout``. SWAP_PENDING and
CAPTURE_PENDING read 1 from the write response of their command.

A re-phase whose sync enters ``din`` 8 ``aclk`` cycles or more after the write
response of a write that clears REPHASED sets REPHASED again. A re-phase whose
sync enters ``din`` while ``aresetn`` is applied, or in the 8 ``aclk`` cycles
before it falls, may or may not set REPHASED after the release. A re-phase
whose sync enters ``din`` in the 14 ``aclk`` cycles before ``rst_n`` falls can
be lost.

Writes of ``CONTROL``, ``NCO_FREQ`` and ``COMMAND`` and table writes are
transfers to the datapath. Their write response is returned after the datapath
side has taken them, and they act as the data path specification describes
(section 2.7 of the specification). While the datapath is in reset each of them
is answered with SLVERR and changes nothing, and a register keeps its old value.
The ``aclk`` side sees ``rst_n`` through a synchronizer, so a transfer that the
datapath side took just before ``rst_n`` fell is still answered OKAY.

3 Table writes
==============

Table word ``i`` of engine ``e`` is written at
``0x1000 + 0x800*e + 8*i`` (lower half, bits [31:0], the aligned gain) and
``+4`` (upper half, bits [63:32], the lagging gain). Writes always go to the
shadow bank. The RAM has no write mask, so a word is written whole:

* A lower-half write is held in a 64-bit staging register together with its
  engine and entry, and STAGED is set. A later lower-half write replaces it.
* An upper-half write whose engine and entry match the staged lower half writes
  the whole word to the shadow bank and clears STAGED. An upper-half write
  without a matching staged lower half is answered with SLVERR and writes
  nothing.
* While a swap is pending every table write, of either half, is answered with
  SLVERR and leaves the staging register unchanged. A rejected pair must be
  repeated whole, lower half first.

Every swap needs a full load of every engine's table (2 x 256 writes per
engine), because the active bank is read in every ``clk_h`` cycle and cannot be
copied into the shadow bank.

4 Capture
=========

Writing ``COMMAND.CAPTURE`` arms a capture. At the next sync sample ``n_s`` the
input record takes ``x[n_s]`` to ``x[n_s + 511]`` as received on ``din``, and
the output record takes the ``dout`` values of the same samples, in cycles
``n_s + L`` to ``n_s + L + 511``. Entry ``k`` of both records holds sample
``n_s + k``. CAPTURE_PENDING is set from the arm until the output record is
complete, and CAPTURE_DONE then.

A read of either record while CAPTURE_PENDING is set is answered with SLVERR.
The records are undefined before the first capture after power-up. A sync that
changes the phase in cycle ``n`` during a capture leaves undefined the input
entries of samples from ``n - 8`` on and the output entries of ``dout`` cycles
from ``n`` on. A capture cut by ``rst_n`` keeps the entries taken 16 or more
``clk_f`` cycles before ``rst_n`` fell, and the others are undefined.

5 Request ordering
==================

The slave takes one request at a time. The outcome wherever requests can meet
on one address or resource is given below.

==========================================================================================  ==================================================
Case                                                                                        Outcome
==========================================================================================  ==================================================
read and write presented in the same cycle                                                  the write is taken first, also when the read has
                                                                                            waited, so a read waits while writes follow back
                                                                                            to back
two table halves                                                                            lower then matching upper writes the word; any
                                                                                            other order answers the upper half with SLVERR
table write while a swap is pending                                                         SLVERR, nothing written, staging unchanged
COMMAND.SWAP while a swap is pending                                                        OKAY, no further swap; pending lasts from the
                                                                                            command until every engine reads the new bank
COMMAND.CAPTURE while a capture is pending                                                  OKAY, no effect on the running capture
capture read while CAPTURE_PENDING                                                          SLVERR
CONTROL or NCO_FREQ written twice before a sync                                             the last value acts
transfer to the datapath while ``rst_n`` is applied                                         SLVERR, no effect
transfer in flight when ``rst_n`` falls                                                     OKAY if the datapath side took it before the reset
                                                                                            (a table word is written, a register copy is then
                                                                                            cleared); otherwise SLVERR, and a table word may
                                                                                            or may not have been written
capture read while ``rst_n`` is applied, or in flight when it falls                         as a transfer to the datapath (SLVERR and 0, or
                                                                                            the record data if the datapath side took it
                                                                                            before the reset)
transfer in flight when ``aresetn`` falls                                                   completes in the datapath or has no effect; no
                                                                                            response
access in the first cycle after ``aresetn`` ends                                            waits for ready, then completes normally
transfer to the datapath within 8 ``aclk`` cycles after ``rst_n`` ends                      SLVERR with no effect, or completes normally; from
                                                                                            the 8th cycle on it completes normally
capture read within 8 ``aclk`` cycles after ``rst_n`` ends                                  SLVERR and 0, or completes normally; from the 8th
                                                                                            cycle on it completes normally
register access that stays in the ``aclk`` domain, in the first cycle after ``rst_n`` ends  completes normally
==========================================================================================  ==================================================

6 Release 1.2
=============

Release 1.2 changes two registers and nothing else in the register map, the
transfers or the request ordering of sections 2 to 5.

==============  ==============  ======  ==========  ================================================
Offset          Name            Access  Reset       Description
==============  ==============  ======  ==========  ================================================
0x0000          ID              RO      0x44504402  block identifier and version (02: release 1.2)
0x0010          STATUS          RO/W1C  section 2   bits 0 to 7 as in section 2; bit 8 below
==============  ==============  ======  ==========  ================================================

=====  ================  =====================================================
Bit    Name              Meaning
=====  ================  =====================================================
8      SATURATED         the output add's saturation changed a value that
                         ``dout`` carried, in I or in Q, since the bit was
                         last cleared (write 1 to clear, kept through
                         ``rst_n``; a setting in the same ``aclk`` cycle as
                         a write-one-to-clear wins)
=====  ================  =====================================================

A blanked output sample does not set ``SATURATED``, nor does a sum of
exactly +32767 or -32768. The bit reads 1 at most 16 ``aclk`` cycles after
``dout`` carries a saturated sample (5 when no earlier saturation is being
handed over), in any divider phase and across a re-phasing sync. Every
saturation sets it, so with clipping that goes on it reads 1 again after a
write-one-to-clear. A saturation followed by ``rst_n`` within 14 ``aclk``
cycles can be lost; after ``aresetn`` the bit reads 1 only for a saturation
that ``dout`` carried after ``aresetn`` fell. Section 8 of the specification
gives the hand-over and the derivation of these figures.

A write of 1 to bit 8 clears ``SATURATED`` exactly as a write of 1 to bit 3
clears ``REPHASED``; a write of 0 leaves it. Other bits of ``STATUS`` are
unchanged by release 1.2.

7 Release 2.1
=============

Release 2.1 is release 1.3 at a ``clk_f`` of 1228.8 MHz, with the same
ports, pins and LEF, as release 2.0 was release 1.2. For the integrator only
the clock frequencies change, as the following table gives.

============  ===============  ===============
Clock         Release 1.3      Release 2.1
============  ===============  ===============
``clk_f``     1105.92 MHz      1228.8 MHz
``clk_h``     552.96 MHz       614.4 MHz
``clk_q``     276.48 MHz       307.2 MHz
``aclk``      552.96 MHz       552.96 MHz
``scan_clk``  100 MHz          100 MHz
============  ===============  ===============

The port budgets keep their values in picoseconds. ``din`` and ``sync_in``
are valid 320 ps after ``clk_f`` and held 40 ps, ``dout`` and ``sync_out``
have an output delay of 450 ps and a hold of 20 ps, and the AXI ports have
810 ps on ``aclk``. They count from the reference that section 9.3 of the
specification gives. The east side thus keeps 339 ps of the 814 ps
``clk_f`` period, against 427 ps of 904 ps in release 1.3.

The register map, the transfers and the request ordering are those of
release 1.3, so the grade is not visible to software. ``ID`` reads
``0x44504402`` and ``LATENCY`` reads 82. The bounds of sections 2 to 6 are
given in cycles of the clock that they name and hold unchanged in those
cycles.
