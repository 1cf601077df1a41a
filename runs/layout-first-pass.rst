.. ----------------------------------------------------------------------
.. layout-first-pass.rst  Scan, clock tree and global route, first pass
.. ----------------------------------------------------------------------

==========================================
Runs slice-l1 and top-l1: first layout pass
==========================================

1 What was run
==============

Both levels were taken from their landed placements (slice-p6, top-p3, same
RTL) through the new stages: ``make slice-grt`` (scan stitching, clock tree
with hold repair, global route) on 4 threads and ``make top-stitch`` on 8.
The slice's detailed route was started but stopped at once on a deprecated
option (``DRT-0509``, fixed in the script); it, the GDS, the slice views, the
top's tree and routing and every full ``signoff run`` were not reached.

2 Slice
=======

Stitching gave 16 chains of 514 to 515 flip-flops. The scan enable had never
been buffered, because the functional SDC holds it constant; the first tree
run with the enable free showed it driving 8,264 pins unbuffered (slack
-54 ns). Stitching now buffers it, which took 2,289 buffers (gain buffering
was tried and stopped with ``EST-0104``).

The first tree run also showed -210 ps at the output ports, because the port
budgets were still counted from an ideal clock. The SDC is now read again
after the tree with ``clock_tree_built`` set. After that the tree stage ends
at +4.0 ps setup and +9.8 ps hold, with 4,767 hold buffers (4.30% of cell
area), mostly on scan links. Insertion is about 377 ps at the slow corner,
and the gated branches arrive 164 ps early (238 ps of setup skew).

Global routing needed three attempts:

============================  ==========================  =================
Adjustments M2 / M3 / upper   Result                      Overflow
============================  ==========================  =================
0.5 / 0.35 / 0.15             stopped, not converging     not reported
0.3 / 0.2 / 0.1               ``GRT-0115``                208
0.15 / 0.1 / 0.05             converged                   0
============================  ==========================  =================

The overflow stood at x 8 to 15 um and y 0 to 6 um, beside the cluster of
about 300 south pins between x 15 and 30 um and under the west exchange pins.
A trial with edge-strip region adjustments gave 2,483 and was dropped. With
the converged route, hold repair added 156 buffers and the incremental route
then stopped on congestion (``GRT-0232``), so timing repair after routing is
left out.

::

   place: 10_grt WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 3.8 ps; 59333 cells, 8088.1 um2, SLVT 20.5%
   Total          2350694        631098           26.85%             0 /  0 /  0

.. image:: slice-l1.png

3 Top
=====

Stitching gave chain 64 on ``axil_clk`` (478 flip-flops) and chains 65 to 75
on ``clk`` (580 or 581). The top's own scan ports had been placed before any
chain existed, all at the south-west corner and the middle of the south edge;
the first stitch missed by 140.7 ps from ``scan_in[75]``. The ports are now
placed below their chains' ends and the chains walked in 5 um bands:

::

   before: place: 8_stitch WNS -140.7 ps, TNS -2327.2 ps, 73 failing endpoints
   after:  place: 8_stitch WNS -88.6 ps, TNS -1665.2 ps, 67 failing endpoints

What remains is the crossbar to pipe 0 scan response path (23 levels, about
600 ps of buffered wire from the south strip to the north edge), which was
-3.9 ps at placement. A trial tree on a scratch copy with the placed slice's
abstract balanced ``axil_clk`` to 709 ps against 716 ps for ``clk`` with 22
buffers, then stopped in repair (``RSZ-0090``) on the abstract's unbuffered
slice pins; the routed slice's views are needed.
