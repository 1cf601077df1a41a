.. ----------------------------------------------------------------------
.. top-placement.rst  First placements of the top level
.. ----------------------------------------------------------------------

===========================================
Top runs top-p1 and top-p2
===========================================

1 What was run
==============

The top level went through ORFS synthesis with the slices as black boxes, then
the project's floorplan (four slices from the placed slice's abstract, south
strip of 56 um), taps, power grid up to M9, scan flop swap, timing-driven
global placement and detailed placement, on 4 threads.

2 Results
=========

top-p1 used the first top RTL::

    place: 6_gpl WNS -230.5 ps, TNS -14634.4 ps, 259 failing endpoints, hold WNS 14.8 ps (ideal clock); 58046 cells, 7738.2 um2, SLVT 15.9%

A check before placement put the causes in the window steering behind the
slices' ``win_ready`` (-155 ps, 13 levels), the sequencer's load request to
the read router (-137 ps), the write-back path's burst pick (-134 ps), the
DMA write output's enables behind ``dma_wr_ready`` (-83 ps) and the crossbar,
which arbitrated and multiplexed requests from the north pipe ports in the
same cycle that carried them across the die. Each long wire now has a
register at both ends, arbitration is local to each slice, and one source
table is derived just before each source is commanded.

top-p2 used the reworked RTL::

    place: 7_dpl WNS 0.5 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 14.5 ps (ideal clock); 53845 cells, 7157.7 um2, SLVT 18.1%

Its worst paths run from the crossbar's held scan responses into the pipe
ports' response queues (+0.5 ps, 19 and 20 levels) and from the band opening
into the sequencer's drain counter (+2.8 ps).

3 Caveats
=========

top-p2 used an abstract of an earlier slice placement, whose Liberty view
gave the slice's clock pin a clock tree path of 3,030 ps: the delay of one
unbuffered clock net before the tree is built. The top's timing therefore
took every slice output about 2.3 ns early and did not time the paths out of
the slices. The abstract now drops those arcs (flow/abstract.tcl), and the
top's figures above do not cover the slice edges. The top holds 53,845 cells
after placement against a planned 15,000; its synthesis has 38,059.
