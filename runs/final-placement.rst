.. ----------------------------------------------------------------------
.. final-placement.rst  Placement of both levels at the landed RTL
.. ----------------------------------------------------------------------

===========================================
Runs slice-p6 and top-p3
===========================================

1 What was run
==============

``make slice-dpl slice-abstract slice-image NUM_CORES=4`` and then
``make top-dpl NUM_CORES=8``, on the RTL with 16 scan chains a slice and 12
in the top, the slice's own reset register, and the abstract without the
clock pin's tree arcs. The stages are those of the earlier runs.

2 Results
=========

The slice::

    place: 6_gpl WNS 61.3 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 13.8 ps (ideal clock); 51482 cells, 7397.0 um2, SLVT 22.7%
    place: 7_dpl WNS 58.0 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 14.2 ps (ideal clock); 51482 cells, 7397.0 um2, SLVT 22.7%
    check: utilization 54.1% of the core less macros, density 59.1% of the placeable rows
    check: all floorplan checks passed

.. image:: slice-p6.png

The top::

    place: 6_gpl WNS -36.3 ps, TNS -36.3 ps, 1 failing endpoints, hold WNS 14.0 ps (ideal clock); 53754 cells, 7132.5 um2, SLVT 18.1%
    place: 7_dpl WNS -3.9 ps, TNS -10.8 ps, 5 failing endpoints, hold WNS 14.2 ps (ideal clock); 53750 cells, 7131.7 um2, SLVT 18.1%
    check: core 529.31 x 233.55 um (123620 um2), macros 82355 um2, cells and taps 7405.3 um2, rows 36098 um2
    check: all floorplan checks passed

.. image:: top-p3.png

3 Diagnosis
===========

With the clock tree arcs gone from the slice's view, the top now times the
paths out of the slices; it still fits, within the target of -45 ps but not
met. The five failing endpoints all run from the crossbar's held scan
responses in the south strip to pipe 0's response queue at the north-west
corner (-3.9 ps, 18 levels), and from the band opening to the sequencer's
drain counter (-1.3 ps, 19 levels). After global placement a pipe 0 motion
write input missed by 36.3 ps into its write buffer's ready register; detailed
placement's repair closed it. The next fix is one more register on the scan
response path to the north ports, whose latency budget has no cycle left
(9.2 of the specification), so the response queue's select logic must shrink
instead.

4 Not done
==========

Clock trees, routing and scan stitching were not run. The top's abstract of
the slice is written before the slice's clock tree, so the latencies at the
slice edges are estimates.
