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
