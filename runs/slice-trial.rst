.. ----------------------------------------------------------------------
.. slice-trial.rst  First synthesis and placement of the slice
.. ----------------------------------------------------------------------

===========================================
Slice trial runs slice-p1 to slice-p3
===========================================

1 What was run
==============

The first full slice RTL went through ORFS synthesis (slow corner libraries,
LVT, RVT and SLVT, hierarchical, ``-noabc``, no adder map) and the project's
floorplan, taps, power grid, scan flop swap and timing-driven global placement
on 4 threads. slice-p1 ran while the projection unit was still incomplete,
slice-p2 on the complete RTL with two lanes, and slice-p3 with one lane.

2 Cell count and the lane count
===============================

The synthesis of slice-p2 gave 67,420 cells (14,481 um2 with 5,957 um2 of
macros) at two lanes, against the plan's estimate of 26,000 cells. The
following table gives the units as Yosys reported them.

=========================  ======  ==========
Unit                       Cells   Area (um2)
=========================  ======  ==========
resolver with bank queues  9,864   1,300
decompressor               10,690  1,377
window writer              7,776   927
compressor with coder      6,869   831
field                      5,567   749
lanes, each of two         4,438   571
projection control         1,921   285
context port               528     62
=========================  ======  ==========

``LANES`` = 1 comes nearest the estimate, so it was set to 1. At one lane the
goal (``sbrow_cycles`` scaled to two lanes, at most 1,600) is still met, since
the DMA stream rather than the lanes bound two lanes at 2:1 compression.

3 Timing
========

The placed slice missed the clock by far::

    place: 6_gpl WNS -264.2 ps, TNS -201122.9 ps, 934 failing endpoints, hold WNS 14.2 ps (ideal clock); 73604 cells, 9622.6 um2, SLVT 23.8%
    place: 6_gpl WNS -595.1 ps, TNS -879444.0 ps, 4043 failing endpoints, hold WNS 14.0 ps (ideal clock); 77323 cells, 9998.7 um2, SLVT 25.0%
    place: 7_dpl WNS -60.1 ps, TNS -46023.7 ps, 1078 failing endpoints, hold WNS 15.5 ps (ideal clock); 69825 cells, 9546.7 um2, SLVT 23.4%

The worst paths had three causes:

* ``cfg_cols`` went from the slice's input port, after its 444 ps of input
  delay, through 16 to 22 levels into the edge rank compare
  (``u_proj/u_resolver/stored_rank``);
* the lanes' global stall enable (``u_proj/east_full``, ``west_full``) was a
  queue's full flag that crossed 26 levels before fanning out to every
  pipeline register and rank flip-flop;
* the 33-bit sum of the lanes' product was estimated at -316 ps on its own.

The slice's ``idle`` output was also combinational.

4 Fix
=====

Every slice input is now registered at the edge and every output comes from a
register. The stall became a register computed a cycle ahead from the queue
fill, driving one clock gate for the lane pipeline. The product's sum runs
over two stages. The results are in the record :doc:`slice-rework`.
