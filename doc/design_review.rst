.. ----------------------------------------------------------------------
.. design_review.rst  Design review findings and their coverage
.. ----------------------------------------------------------------------

===========================================
Tubingen-MFMV design review
===========================================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below states the failing case,
its severity, the fix now in the specification and the test or run that covers
it. Bench runs are named by their ``+test=`` argument, or by the case of
their second frame (``+then=``) where a run plays two frames: ``raw`` follows
``comp4``, ``d9`` follows ``tiles960`` and ``edges`` follows ``d1``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two own records of one source and row project to one edge position.
       With "write when higher" the earlier record stayed, where AV1's raster
       order keeps the later one. Two vectors of one neighbour fail alike.
     - serious
     - Write when the rank is higher or equal. Each origin delivers in scan
       order (specification 4.4).
     - bench runs ``d1`` and ``edges``
   * - D2
     - The field holds one band. A read in flight when the next band started
       read an invalid or lower-ranked vector. 128x128 superblocks need two
       bands at once.
     - serious
     - Each field read names its band and waits until it is open. Pipes mark
       their last write of a band, and the next band starts when every active
       pipe has passed the mark. The unit serves 64x64 superblocks only.
     - bench run ``d2``
   * - D3
     - ``axil_rst_n`` alone in mid-frame zeroed the base addresses used by the
       next descriptors. A 64-bit base written in two halves during a frame
       gave a torn address.
     - serious
     - Registers hold the next frame's parameters, copied as a set at frame
       start. ``axil_rst_n`` alone leaves the running frame untouched.
     - bench run ``rst_axil``
   * - D4
     - ``rst_n`` in mid-burst left beats in the DMA engine, which the router
       then gave to the next descriptor's slice, and a cut write burst was
       completed by the next burst's beats.
     - serious
     - Tag and last flag on every beat, stale read beats dropped, and the DMA
       engine reset with ``rst_n`` (integration notes 4).
     - bench run ``d4``
   * - D5
     - Single-port window banks against a fully used DMA stream cost about 290
       cycles a band.
     - serious
     - The window writer holds two beats and writes into free banks. Bursts
       are rotated over the slices.
     - bench run ``workload`` (``sbrow_cycles`` against the goal), ``raw``,
       ``comp4``
   * - D6
     - Whole-segment bursts oversubscribed the single-port index (128 writes
       against 32 reads) and delayed slice 3's first source.
     - serious
     - Bursts of up to eight beats rotated over the slices, and a 16-entry
       index write queue behind the reads.
     - as D5
   * - D7
     - Seven macro pin edges faced 3.7 um channels in the slice's north band,
       with no rows for the hold buffers of 673 pin nets.
     - serious
     - Three macro columns with two logic channels of about 20 um, faced by
       every pin edge. The floorplan check reports the density in placeable
       rows.
     - floorplan check in CI, slice global route without overflow
   * - D8
     - Three or four lanes cannot meet the scaled goal at 2:1, because the DMA
       stream caps a source at 512 cycles.
     - minor
     - Lanes above two are measured on data compressed at 3:1 or 4:1.
     - bench run ``comp4`` with ``FIGURE lanes``
   * - D9
     - A 19-bit scale overflowed at a frame distance of 16 with a reference
       offset of 1.
     - minor
     - 13 x 20 bit products (specification 4.3).
     - bench run ``d9`` (distance +31 and -31, offset 1)
   * - D10
     - Gated valid and rank flip-flops kept their power-up state through a
       synchronous reset.
     - minor
     - The clock-gate wrapper opens the gate while its domain's reset is
       asserted.
     - gate-level simulation from random starts, four-state simulation after
       reset
   * - D11
     - The ``axil_*`` budget binds ``axil_rst_n`` against ``axil_clk``, where
       the plan gave it the DMA figure.
     - minor
     - ``axil_rst_n`` takes the AXI4-Lite budget, and the interrupt is named
       ``irq``.
     - ``signoff run --early`` at the top
   * - D12
     - The bank address depends on the index word, which the macro outputs
       late, so index read to bank address did not fit one stage.
     - minor
     - An index register stage between the index read and the bank address
       (specification 5.3).
     - placed timing of the slice

2 Second review
===============

A second review of the plan gave the following cases, found by reading only.
Each held for the plan as it stood, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a 3,840-pixel frame slice 0 serves pipe 0 and the first 64 pixels of
       pipe 1. Pipe 0's field read of the next band waited inside slice 0 and
       blocked pipe 1's traffic on the same path, so pipe 1 never sent its
       mark and the unit hung.
     - serious
     - The top keeps each slice's open band, and a field read of a band that
       is not open waits at its pipe port with ``fr_ready`` low. Only reads
       that can be served enter the crossbar (interface 3.2).
     - bench runs ``tiles960``, ``d2``, ``contend``
   * - R2
     - A slice opened its band while its neighbour, 100 cycles behind, still
       sent edge vectors, so a pipe read a source 1 vector that a source 3
       vector later replaced.
     - serious
     - A slice opens a band only when it and both neighbours have finished
       every source and the exchange between them is empty (specification
       4.5).
     - bench run ``late`` (slice 2's bursts held so that it finishes about
       1,500 cycles after its neighbours) and its second frame ``late0``
       (slice 0 slow); every run checks that no read is served before the
       last source beat of the slice and both neighbours
   * - R3
     - Motion writes did not wait at the band barrier, so a fast pipe's next
       band records mixed into the slower pipe's band in a shared slice.
     - serious
     - A pipe's motion writes after its mark are held at its port until every
       active pipe has marked the band and its save has ended (specification
       4.6).
     - bench runs ``tiles960``, ``d2``
   * - R4
     - The skew between the ``clk`` and ``axil_clk`` pins was in no
       constraint. A 30 ps skew broke hold on paths between the clocks.
     - serious
     - The integration notes bound the skew at 30 ps, and the constraints add
       it to the setup and hold uncertainty between the clocks in both
       directions.
     - top SDC, ``signoff run --early`` at the top
   * - R5
     - After ``rst_n`` in mid-burst, a drained DMA engine waited for write beats
       that the reset had discarded, or the next frame's beats completed the
       old burst.
     - serious
     - The drain option is removed. The DMA engine must be reset with
       ``rst_n``, and the unit issues no descriptor until its reset has ended
       (integration notes 4).
     - bench run ``d4``

3 Save path review
==================

The change to the save path and context writes was reviewed in the same way,
against the requirements and the plan, and gave the following cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - A pipe that saves each 32x32 quadrant of a superblock as it decodes it
       sends rows 0 to 3 of a group's first half before any second half, so
       every half is coded alone. Each group then takes four words whatever
       its motion, a slice's segment 512 words and a source 1,024 DMA cycles
       for the four slices, so a band of three sources takes at least 3,072
       cycles at two lanes against 1,592 to 1,616 in specification 9.1. The
       interface lets a pipe send a group's halves in any order.
     - moderate
     - Open. Specification 9.1 now states the DMA bound for halves sent apart
       (four words a group, about 1,024 cycles a source); half groups are
       not compressed.
     - not covered
   * - R7
     - Slice 1's flush of band ``b-1`` waits on the write-back path. In one
       case band ``b`` brings a single motion write to slice 1, which waits at
       the compressor, and then band ``b``'s end arrives. In the other, band
       ``b`` brings none, its end arrives and a write of band ``b+1`` follows.
       A count of pending ends shows one end and one waiting write in both
       cases, but the write must be taken before the end in the first and
       after it in the second, or its records land in the other band's
       segment (specification 4.7).
     - moderate
     - The compressor keeps the ends that arrived behind a waiting write apart
       from those ahead of it, takes the write after the ends ahead and
       before those behind, as specification 4.7 now states.
     - bench run ``rst_core`` (``band_end``) for ends
       with no write waiting; the write-behind case is argued in the
       compressor, not directed
   * - R8
     - Pipe 0's context write of column ``c`` and a scan read of ``c`` are
       accepted in one cycle, a cycle after pipe 1's motion write to the same
       slice. Interface 3.4 requires the new entry, but the crossbar holds a
       read only behind writes accepted before it (interface 3.2,
       specification 5.2). The read reaches the context memory while the
       write still waits for the slice's motion write port, so it returns the
       old entry.
     - moderate
     - The crossbar holds a read behind context writes of its column accepted
       in the same cycle or before, as interface 3.2 and specification 5.2
       now state.
     - bench run ``narrow`` (``context``) for reads 16
       or more cycles later; the same-cycle case is not directed
   * - R9
     - Scan reads, which have priority, take a slice's context port every
       cycle, so a context write of column ``a`` waits at the port. If the
       slice then accepts a context write of column ``c``, the crossbar
       releases a scan read of ``c`` accepted after it, and the read finds
       only the write of ``a`` at the port and returns the old entry. The
       slice boundary (specification 5.4) has no output by which the
       crossbar sees a write reach the context port.
     - moderate
     - No fault. The slice's one motion write register is the context port's
       write slot, and the slice takes no other write while a context write
       waits there (its ready follows that register), so a context write that
       has left the crossbar is at the port, where a read of its column
       returns its entry, or in the memory.
     - bench run ``narrow`` (``context``)
   * - R10
     - A two-word coding whose first word is the last word of an eight-beat
       burst has its second word in the slice's next burst. Format 2 and a
       half group share ``words`` 1, and bit 127, which tells them apart, is
       in the second word. A window writer that parses first words only
       (specification 5.1) writes a half group as a format 2 entry and loses
       the other half's source.
     - minor
     - The window writer recognises a half group at its second word, across
       beats, as specification 5.1 now states.
     - bench runs that load saved sources (``tiles960``,
       ``narrow``); a second word in the next burst is not directed
   * - R11
     - A pipe sends again the same half of the group that it has staged.
       Specification 4.7 codes a group when its second half arrives and codes
       the staged half alone when a half of another group arrives, and
       neither rule covers this case.
     - minor
     - A half of the staged side codes the staged half alone, so the later
       write is kept for two more words (specification 4.7).
     - the saved sources of ``tiles960`` and ``narrow``
       (a half rewritten at once)
   * - R12
     - Pipes 0 and 1 write half 0 of one group in a shared slice, pipe 0
       first. Pipe 0's half stays staged until the band ends while pipe 1's
       is coded when pipe 1 moves on to another group, so pipe 0's earlier
       write is coded later and kept. Interface 3.4 has no row for two pipes
       writing one position.
     - minor
     - Interface 3.4 has the row "Two pipes write one position in a band",
       with either write kept.
     - not covered
