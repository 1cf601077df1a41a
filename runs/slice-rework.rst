.. ----------------------------------------------------------------------
.. slice-rework.rst  Slice placement after the timing rework
.. ----------------------------------------------------------------------

===========================================
Slice runs slice-p4 and slice-p5
===========================================

1 What was run
==============

The reworked slice RTL (one lane, registered boundary, stall register, product
sum in two stages, decompressor table select from a register) went through the
same stages as the trial runs, then detailed placement. slice-p5 also has the
slice's own reset register.

2 Results
=========

Both runs meet the clock after detailed placement, with the ideal clock::

    place: 7_dpl WNS 21.0 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 14.2 ps (ideal clock); 51491 cells, 7401.8 um2, SLVT 22.1%
    place: 7_dpl WNS 66.7 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 14.2 ps (ideal clock); 51480 cells, 7397.6 um2, SLVT 22.7%

The following table compares the synthesised units at one lane before and
after the rework.

======================  ===============  ===============
Unit                    Before (cells)   After (cells)
======================  ===============  ===============
whole slice             57,499           49,649
compressor              6,869            2,718
group coder             5,040            3,265
decompressor            10,690           7,727
resolver with queues    8,655            10,862
window writer           7,620            7,511
field                   5,533            5,525
lane                    4,438            4,162
======================  ===============  ===============

The worst paths of slice-p5 are the window writer's beat register behind
``win_valid`` (+66.7 ps, 8 levels), the decompressor's pending walk (+110 ps,
18 levels) and the stall register into the rank flip-flops (+160 ps, 17
levels, 600 endpoints).

The floorplan check of slice-p5 passed every item: die 120.3 x 168.2 um, core
aspect 1.40, utilization 54.1% (cells and taps over the core less the
macros), density 59.1% in the placeable rows, macros facing channels of
30.1 um, every register a scan flip-flop (8,238).

3 Not done
==========

The clock tree, routing and scan stitching were not run. The resolver grew by
about 170 um2 through the exchange vectors' own rank register. The cell count
stays about twice the plan's estimate.
