.. ----------------------------------------------------------------------
.. interface.rst  Motion field unit, ports and registers
.. ----------------------------------------------------------------------

===========================================
Tubingen-MFMV interface specification
===========================================

1 Ports
=======

Every port of ``mfmv_top`` is synchronous to ``clk`` except the AXI4-Lite
ports and ``axil_rst_n``, which are synchronous to ``axil_clk``. Every stream
uses valid and ready: a transfer takes place at a rising edge at which both
are high. Once valid is high, the payload holds and valid stays high until the
transfer. Formats are those of the functional specification
(doc/specification.rst).

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

==================  ====  =====  =====================================================
Port                Dir   Width  Description
==================  ====  =====  =====================================================
``clk``             in    1      core clock, 1.125 GHz
``rst_n``           in    1      core reset, active low, synchronous to ``clk``
``axil_clk``        in    1      register clock, ``clk`` divided by two
``axil_rst_n``      in    1      register block reset, active low, synchronous to
                                 ``axil_clk``
``irq``             out   1      interrupt, high while ``STATUS.done`` and
                                 ``CTRL.irq_en`` are set; from a ``clk`` register
``scan_en``         in    1      scan shift enable, 0 in ``func``
``test_mode``       in    1      test mode, 0 in ``func``
``scan_in``         in    76     scan chain inputs
``scan_out``        out   76     scan chain outputs
==================  ====  =====  =====================================================

1.2 Pipe ports
--------------

Each pipe ``p`` (0 to 3) has three request ports and two response ports, with
the prefix ``pipeP_``.

==================  ====  =====  =====================================================
Port                Dir   Width  Description
==================  ====  =====  =====================================================
``mw_valid``        in    1      motion write
``mw_ready``        out   1
``mw_data``         in    128    motion write word (1.3)
``sr_valid``        in    1      scan read request
``sr_ready``        out   1
``sr_col``          in    10     4x4 column of the frame, 0 to 1,023
``srr_valid``       out   1      scan read response
``srr_ready``       in    1
``srr_data``        out   76     context entry
``fr_valid``        in    1      field read request
``fr_ready``        out   1
``fr_band``         in    6      band, 0 to 33
``fr_row``          in    3      row within the band
``fr_pair``         in    8      column pair of the frame: columns ``2p`` and ``2p+1``
``frr_valid``       out   1      field read response
``frr_ready``       in    1
``frr_data``        out   66     position of column ``2p`` in [32:0], ``2p+1`` in
                                 [65:33]
==================  ====  =====  =====================================================

1.3 Motion write word
---------------------

Bit 127 selects the kind. Bit 126 is the band mark in both kinds.

===========  ======================================================================
Bits         Kind 0: saved records (bit 127 = 0)
===========  ======================================================================
[115:0]      four records, record ``j`` at [29j+28:29j], columns ``4h`` to ``4h+3``
[118:116]    row within the band
[125:119]    half group ``h``, 0 to 127 (columns ``4h`` to ``4h+3`` of the frame)
[126]        ``last``: the pipe's last motion write of its band
===========  ======================================================================

Records at columns from ``FRAME.cols`` on must have ``ref`` 0.

===========  ======================================================================
Bits         Kind 1: context entry (bit 127 = 1)
===========  ======================================================================
[75:0]       context entry
[85:76]      4x4 column of the frame, 0 to 1,023
[125:86]     zero
[126]        ``last``: the pipe's last motion write of its band
===========  ======================================================================

1.4 DMA ports
-------------

The unit issues read and write descriptors to the SoC's DMA engine and
exchanges 128-bit data beats with it.

=======================  ====  =====  ===============================================
Port                     Dir   Width  Description
=======================  ====  =====  ===============================================
``dma_rd_desc_valid``    out   1      read descriptor
``dma_rd_desc_ready``    in    1
``dma_rd_desc_data``     out   64     descriptor (below)
``dma_rd_valid``         in    1      read data beat
``dma_rd_ready``         out   1
``dma_rd_data``          in    128
``dma_rd_tag``           in    4      the descriptor's tag
``dma_rd_last``          in    1      the descriptor's final beat
``dma_wr_desc_valid``    out   1      write descriptor
``dma_wr_desc_ready``    in    1
``dma_wr_desc_data``     out   64
``dma_wr_valid``         out   1      write data beat
``dma_wr_ready``         in    1
``dma_wr_data``          out   128
``dma_wr_tag``           out   4
``dma_wr_last``          out   1
=======================  ====  =====  ===============================================

A descriptor holds the byte address in [47:0] (16-byte aligned), the beat
count minus 1 in [55:48] and the tag in [59:56]; [63:60] are zero. Tags 0 to 3
name the segment of slice 0 to 3, and tag 4 a length beat. Segment bursts are
at most eight beats and never cross a segment's 4 KiB.

The DMA engine must return the beats of each read descriptor in order, the
descriptors in the order they were issued, with the descriptor's tag on each
beat and ``last`` on its final beat. A write descriptor is presented no later
than its first data beat, and the data beats follow in descriptor order, each
with its descriptor's tag and ``last`` on the final one. The engine's read,
write and descriptor state must be reset together with ``rst_n``.

1.5 AXI4-Lite ports
-------------------

The register block is an AXI4-Lite slave with 12-bit addresses and 32-bit
data, on ``axil_clk``: ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
[11:0], ``axil_wvalid``, ``axil_wready``, ``axil_wdata`` [31:0], ``axil_wstrb``
[3:0], ``axil_bvalid``, ``axil_bready``, ``axil_bresp`` [1:0],
``axil_arvalid``, ``axil_arready``, ``axil_araddr`` [11:0], ``axil_rvalid``,
``axil_rready``, ``axil_rdata`` [31:0] and ``axil_rresp`` [1:0]. The
protection signals are not used. Every access responds OKAY. The write strobes
select bytes. An address that maps no register reads zero and ignores writes.

2 Registers
===========

The register block holds the next frame's parameters. Every register resets
to zero.

==========  ================  ====  =========================================================
Address     Register          Type  Fields
==========  ================  ====  =========================================================
0x000       ``CTRL``          RW    [0] ``start`` (write 1 to start a frame, reads 0),
                                    [1] ``irq_en``, [2] ``save`` (write the saved motion)
0x004       ``STATUS``        RO    [0] ``busy``, [1] ``done`` (write 1 to clear),
                                    [13:8] ``band``, the band now projected or open
0x008       ``FRAME``         RW    [9:0] ``cols``, frame width in 8x8 positions (1 to 512),
                                    [24:16] ``rows``, height in 8x8 positions (1 to 272)
0x00C       ``ORDER``         RW    [7:0] ``cur_hint``, order hint of the current frame,
                                    [11:8] ``hint_bits`` (1 to 8), [19:16] ``pipes``,
                                    the active pipes
0x010       ``SAVE_LO``       RW    [31:12] save buffer base, bits [31:12]
0x014       ``SAVE_HI``       RW    [15:0] save buffer base, bits [47:32]
0x020+32k   ``SRCk_CTRL``     RW    [0] ``enable``, [1] ``backward``, [15:8] ``src_hint``
0x024+32k   ``SRCk_HINTS0``   RW    saved order hints of references 1 to 4, 8 bits each,
                                    reference 1 in [7:0]
0x028+32k   ``SRCk_HINTS1``   RW    saved order hints of references 5 to 7, reference 5 in
                                    [7:0]
0x02C+32k   ``SRCk_BASE_LO``  RW    [31:12] source buffer base, bits [31:12]
0x030+32k   ``SRCk_BASE_HI``  RW    [15:0] source buffer base, bits [47:32]
==========  ================  ====  =========================================================

``k`` is the source slot, 0 to 2, and slots are projected in that order. Bits
not listed read zero. ``STATUS`` reads the ``clk`` domain's state as it stood
up to two ``axil_clk`` cycles before the read is accepted.

3 Operation at the ports
========================

3.1 Frame
---------

A frame starts when ``CTRL.start`` is written with 1. A start or a ``done``
clear acts two ``clk`` cycles after its write response. A start is ignored if
``busy`` is then set. ``busy`` rises within 8 ``clk`` cycles and ``done``
clears. The frame has ``ceil(rows / 8)`` bands. For each band and
each enabled source the unit reads the length beat (tag 4) and then the
band's segments, and projects them. When a slice's band is open, field reads
of that band are served. Each active pipe writes its motion for the band and
marks the last write. When every active pipe has marked the band, the band's
save ends and the next band starts, while the write-back of the band's
segments goes on. After the last band, once every write beat has been
accepted, ``busy`` clears, ``done`` is set and ``irq`` rises if ``irq_en`` is
set.

3.2 Reads
---------

A read is routed to the slice that owns its column: scan reads by
``sr_col / 256``, field reads by ``fr_pair / 64``. Without contention its
response is presented at most 8 cycles after the request was accepted, counted
in clock edges from the edge that accepts the request to the edge at which the
response is valid, with the response's ready high. A scan read of a column
waits in the crossbar while a context write of that column, accepted in the
same cycle or before it, has not reached the slice's context port. Writes of
the column accepted after the read do not hold it.

A field read of band ``B`` is handled according to the band ``P`` that the
unit is projecting or has open:

* ``B = P`` and the owning slice has opened the band: the read is accepted and
  returns the two positions.
* ``B = P`` and the band is not yet open in that slice, or ``B = P + 1`` and
  band ``P + 1`` exists: the request waits with ``fr_ready`` low. Only that
  pipe's field reads wait.
* Any other band, or no frame running: the read is accepted and returns zero
  (both positions not valid).

3.3 Writes
----------

A motion write is routed to the slice that owns its columns. A write from a
pipe that is not active is accepted and discarded. While no frame runs no
pipe is active, so motion writes of both kinds are accepted and discarded.
Once a pipe has sent its band mark, ``mw_ready`` stays low for that pipe until
every active pipe has sent its mark for the band and the band's save has
ended. A motion write may take several cycles to be accepted.

3.4 Requests that meet
----------------------

The table gives the outcome wherever requests meet on one address or resource.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
Two pipes' reads of one slice in one cycle      served one a cycle, round robin over the
                                                pipes; the order between pipes is free
One pipe's reads of one kind                    responses in request order
Two pipes write one slice in one cycle          accepted one at a time, round robin; the order
                                                of their groups in the segment is free
Two pipes write the two halves of one group     each half is coded alone as a half group,
                                                and a projection uses both
A half not followed by its partner              coded alone as a half group; the pipe may
                                                send the partner later in the band, and a
                                                projection uses both halves
A pipe writes one position twice in a band      the later write is kept; a group or half
                                                group that would take the segment past 512
                                                words is dropped
Scan read and context write of one column       a read accepted in the cycle that the write
                                                was accepted, or later, returns the new
                                                entry; one accepted earlier returns the old
                                                or new entry
Two pipes' context writes of one column         either entry is kept
Two pipes write one position in a band          either write is kept
Field read of a band not yet open               waits at its port (3.2)
Field read of an older band                     returns zero
Register write during a frame                   changes only the next frame's parameters;
                                                ``irq_en`` acts at once
``CTRL.start`` while busy                       ignored if ``busy`` is still set when the
                                                start acts (3.1)
``STATUS.done`` cleared in the cycle it is set  a ``done`` set in the cycle that the clear
                                                acts stays set
==============================================  ==============================================

3.5 Resets
----------

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
and ``axil_rst_n`` are each registered in the top before they act, so a domain
enters reset up to two cycles after its reset input falls, and a transfer in
those cycles is lost with the rest of the domain's state. ``rst_n`` stays low
for at least three ``clk`` cycles, so that the DMA engine, reset with it, is
still in reset when the unit's outputs reach their reset state. After the reset
input rises, the ports accept transfers again within four cycles; a request
presented in the first cycle after the reset ends waits for ready and is then
served normally.

==================================  ==============================================
During ``rst_n`` alone              Outcome
==================================  ==============================================
Pipe and DMA ports                  ``ready`` and ``valid`` outputs low
Frame in progress                   abandoned; after the reset ``busy`` and ``done``
                                    read 0 and ``irq`` is low
Register block                      keeps its values and serves AXI4-Lite accesses;
                                    ``STATUS`` reads zero
``CTRL.start`` written              lost
DMA engine                          must be reset with ``rst_n``; the unit issues
                                    no descriptor until its reset has ended, and
                                    drops any read beat whose tag no new
                                    descriptor owns
==================================  ==============================================

==================================  ==============================================
During ``axil_rst_n`` alone         Outcome
==================================  ==============================================
AXI4-Lite ports                     ``ready`` and ``valid`` outputs low; an access
                                    in progress is lost
Register block                      returns to zero (next frame's parameters,
                                    ``irq_en``)
Frame in progress                   continues on its own copy of the parameters;
                                    ``irq`` is low while ``irq_en`` is zero
==================================  ==============================================
