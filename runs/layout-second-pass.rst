.. ----------------------------------------------------------------------
.. layout-second-pass.rst  Slice pins, detailed route and GDS; top re-placed
.. ----------------------------------------------------------------------

=====================================================
Runs slice-l2 to slice-l4 and top-l2: second layout pass
=====================================================

1 What was run
==============

``make slice-drt`` from the global route of run slice-l1 (slice-l2), then
from the floorplan with new slice pins (slice-l3, slice-l4), and ``make
top-stitch`` with the new slice's placed abstract (top-l2). Detailed routing
ran on 12 threads, the other stages on 4 (slice) and 8 (top). A scratch copy
of the stitched top was also taken through one round of setup repair on 3
threads, to judge the top's timing before its tree. Figures below are copied
from the stage logs named.

2 Slice-l2: detailed route from slice-l1
========================================

The router's violations after each iteration (``11_drt.log``) were 28,161,
11,820, 11,661, 8,744, 8,495, 8,452, 8,338, 8,326, 8,240 and 8,239: no
progress after iteration 3, so the run was stopped. A second run of the same
route wrote the markers after iteration 1; ``flow/drc_map.py`` on that report
counts them on a 10 um grid (x to the right, y upwards; the first row is y 0
to 10 um, the first column x 0 to 10 um):

::

   11820 violations, 1274 with a supply net
      10    12   253   108     7    25    31    40    36    10    41    37     1
       0  2913  3717  1459    19     8    53    25    12    48   125   171    58

About 8,100 of the 11,820 lie within 30 um of the south-west corner. There
the 86 west exchange pins stood on every second M4 track from 1 um above the
core's edge, beside the cluster of about 300 south pins between x 15 and
30 um; the same corner had overflowed in the first global routes (run
slice-l1).

3 Slice-l3 and slice-l4: pins spread
====================================

``flow/mfmv_slice/pins.tcl`` now places the exchange pins on every sixth M4
track from 4 um above the core's south edge (4 to 28.8 um), and keeps the
south pins 12 um from both corners with four tracks between pins on a layer.
This changes the slice's LEF, so both levels were placed again; the RTL is
unchanged.

::

   place: 8_stitch WNS 51.8 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 14.4 ps (ideal clock); 53792 cells, 7596.1 um2, SLVT 22.5%
   place: 9_cts WNS 6.7 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 9.9 ps (ideal clock); 60048 cells, 8142.1 um2, SLVT 20.2%
   place: 10_grt WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 2.0 ps (ideal clock); 60057 cells, 8143.3 um2, SLVT 20.2%
   Total          2350679        628863           26.75%             0 /  0 /  0

(The tree and route stages time a propagated clock; the words "ideal clock"
in these lines are a fixed label of flow/report_timing.tcl.)

Detailed routing (slice-l3, 64 iterations allowed) then went 23,955, 7,163,
6,274, 3,499, 3,193, 3,104, 2,976 and 2,899: less than half the count of
slice-l2 at each step, but still about 4% fewer an iteration. It was cut to
eight iterations, and its database was then lost because the stage script
called a counting command that this OpenROAD does not have; the script now
counts the router's report. Slice-l4 is the same route stopped after
iteration 3, so that the GDS and sign-off could be reached in the session:

::

   route: 3499 detailed routing violations
   3499 violations, 200 with a supply net
      10     0     0     3     0     0     1     0     2     0     0     0     0
       0    13  2248   618     0     0     0     0     0     0     4   525    31
     621  Lef58EolKeepOut on M4
     366  Lef58EolKeepOut on M2
     332  Short on M2

``flow/drc_map.py`` on the router's report shows that 3,404 of the 3,499
violations are still in the bottom 10 um, between x 10 and 30 um and between
x 100 and 120 um: the south pins, now kept 12 um from the corners, still
gather at both ends of their range, and the four-track distance did not
spread them. The exchange pins, now above 4 um, are clear of it. The rest of
the slice has 95. The next step is to spread the south pins over the whole
edge in the order of the logic that they serve, and judge that at global
route before routing again.

Fill, extraction, the GDS (92 MB, the SRAM stand-ins empty) and the three
timing views, one corner a session, followed from this route
(``make slice-views``). The views' LEF equals the placed abstract's.

5 Slice-l4: full sign-off run
=============================

``signoff run signoff/mfmv_slice.toml -j 8`` on the slice's GDS, both modes
(func and shift). Lines copied from its log (17 minutes):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 39 s
   FAIL  structure    3 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 82 s
   FAIL  equiv        4 of 7 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 120 s
   FAIL  electrical   7 of 13 items passed, 121 s
   FAIL  slack        34 of 36 items passed, 123 s
   PASS  corners      11 of 11 items passed, 130 s
   PASS  crossings    2 of 2 items passed, 152 s
   FAIL  lvs          6 of 7 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 412 s
   FAIL  clocks       8 of 10 items passed, 412 s
   PASS  constrained  19 of 19 items passed, 412 s
   PASS  sdc          22 of 22 items passed, 414 s
   ERROR power        0 of 1 items passed, 422 s
   ERROR ir           0 of 1 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 441 s
   FAIL  rtl          4 of 7 items passed, 521 s
   PASS  macros       15 of 15 items passed, 610 s
   FAIL  routing      4 of 33 items passed, 683 s
   PASS  bench        15 of 15 items passed, 752 s
   FAIL  drc          3 of 12 items passed, 759 s
   FAIL  gatesim      12 of 24 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_sbrow_cycles=2887 bench_idle_read_latency=8 bench_lanes=1 synth_cells=49643 die_area_um2=20238 core_area_um2=19927 cell_area_um2=8143.5 wire_length_um=3.6849e+05 period_ns=0.8889 setup_
   SIGNOFF FAIL mfmv_slice (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, 

The functional misses have one cause in common: the final netlist joins
``east_out_valid`` and ``west_out_valid`` to an internal net of the same name
with a second driver, which gives two loops and fighting drivers
(``structure``), changes the exchange registers' next states (``equiv``,
``rtl``), and stops every gate-level run and the workload that ``power`` and
``ir`` need. The stitched netlists of run slice-l1 already had this net; it
comes from the flow after synthesis and has not been traced yet. The
``lvs`` shorts, ``routing`` and ``drc`` misses lie at the south pin
clusters, where the detailed route was stopped. Slew (502 pins at SS, worst
204 ps) and clock slew (28 pins at TT, worst 124.7 ps) follow from the
missing repair after routing. Setup passes (+3.7 ps); hold misses by 1.2 ps
on 2 scan links. ``record`` fails since runs/signoff.csv has no row yet.

6 Top-l2: clock tree
====================

``make top-cts`` on the routed slice's views (8 threads, 455 s):

::

   place: 9_cts WNS -91.2 ps, TNS -2466.3 ps, 181 failing endpoints, hold WNS -38.2 ps (ideal clock); 62984 cells, 7909.6 um2, SLVT 17.2%

Setup is -91.2 ps on 181 endpoints and hold -38.2 ps after the tree's repair
at both corners; the paths were not read in this pass. The top's global and
detailed routes, GDS and sign-off were not run.

4 Top-l2: placed again on the new slice pins
============================================

::

   place: 6_gpl WNS -65.6 ps, TNS -79.2 ps, 3 failing endpoints, hold WNS 14.3 ps (ideal clock); 53313 cells, 7041.4 um2, SLVT 18.3%
   place: 7_dpl WNS -3.2 ps, TNS -3.2 ps, 1 failing endpoints, hold WNS 14.4 ps (ideal clock); 53311 cells, 7041.0 um2, SLVT 18.3%
   place: 8_stitch WNS -87.9 ps, TNS -384.3 ps, 15 failing endpoints, hold WNS -6.5 ps (ideal clock); 55869 cells, 7297.6 um2, SLVT 18.1%

Chains: 64 on ``axil_clk`` with 478 flip-flops, 65 to 75 on ``clk`` with 580
or 581. The misses are again the scan response registers of pipe 0's port,
fed from the crossbar's held requests (19 to 25 levels). On a scratch copy of
the stitched top (slow and fast corners, placement parasitics, ideal clock),
one ``repair_timing -setup -setup_margin 10`` moved the worst slack from
-88.6 ps (stitched database of top-l1) to +10.3 ps, with 142 cells resized
(101 of them by threshold voltage), 9 buffers removed and 1 inserted. The
top's tree stage runs the same repair; it has not been run on the routed
slice's views.

.. image:: slice-l4.png
