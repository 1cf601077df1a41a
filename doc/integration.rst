.. ----------------------------------------------------------------------
.. integration.rst  Motion field unit, integration notes
.. ----------------------------------------------------------------------

===========================================
Tubingen-MFMV integration notes
===========================================

1 Block
=======

``mfmv_top`` is delivered as a hard block for the SoC's AV1 decoder, with its
four ``mfmv_slice`` instances placed inside it. The views handed over are the
GDS, the LEF abstract, Liberty views at the slow, typical and fast corners,
the netlist, the SPEF of each level and the SDC of each mode. The block's
outline is fixed at RTL freeze and is stated in the README with the run that
produced it.

2 Pins
======

The pins are placed by side, as the following table gives.

==========  ============================================================
Side        Pins
==========  ============================================================
North       ``pipe0_*`` to ``pipe3_*``, in pipe order from west to east, each
            pipe's pins above its slice
South       ``dma_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
            ``scan_in``, ``scan_out``
West        ``axil_*``, ``axil_clk``, ``axil_rst_n``, ``irq``
East        none
==========  ============================================================

The block uses M1 to M7 for signals. M8 and M9 carry its supply mesh, and the
SoC's bumps feed that mesh directly.

3 Clocks
========

``clk`` runs at 1.125 GHz and ``axil_clk`` at 562.5 MHz. ``axil_clk`` must be
``clk`` divided by two in the SoC's clock generator, with rising edges
coincident at the block's pins. Paths between the two clocks are timed as
synchronous inside the block, so the skew between the two clock pins must not
exceed 30 ps in either direction at any corner. The block's constraints add
these 30 ps to the setup and hold uncertainty of every path between the two
clocks. A larger skew, or clocks that are not of one source, breaks these
paths in silicon although the block's sign-off passes.

In scan shift both clocks run at 200 MHz from the tester, with ``scan_en``
and ``test_mode`` high.

4 Resets and DMA
================

``rst_n`` and ``axil_rst_n`` are active low and are sampled on their own
clocks. Either can be asserted alone. The interface specification states what
each port shows during each reset.

The SoC must reset the DMA engine's read channel, write channel and descriptor
queues together with ``rst_n``. A burst that was cut by ``rst_n`` is not
completed by the block, and draining the engine instead of resetting it would
leave the engine waiting for write beats that the block no longer owes. The
block issues no descriptor until its reset has ended, and drops any returned
read beat whose tag no descriptor of its own owns.

5 Supply
========

The block is fed on M9 from an assumed array of bumps at a pitch of 50 um for
each rail, with 16 um pads, centred on the block. The sign-off configuration
of the top level gives these points as its supply sources. The static drop
budget of 2.5% a rail is shared: 2.0% from the bumps to the slices' pins and
0.5% inside each slice.

6 Software
==========

Software writes the next frame's parameters, then ``CTRL.start``, and waits
for ``STATUS.done`` or the interrupt. The saved motion of each frame needs a
buffer of ``0x400 + 0x4000`` bytes a band at a 4 KiB aligned address. Source
slots are chosen by software from the AV1 motion field rules (which
references are projected, in which order and direction). A frame whose
superblocks are 128x128 must not enable projection, since the field holds one
64-row band.
