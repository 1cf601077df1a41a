.. ----------------------------------------------------------------------
.. layout-fifth-pass.rst  Top strip height and routing resources
.. ----------------------------------------------------------------------

=====================================================
Runs top-l6, top-l7 and top-l8: fifth pass
=====================================================

1 What was run
==============

Top-l6 (pipe pins spread over their slices, strip 56 um) was taken from
its global placement through its tree and a global route that was stopped.
Top-l7 (strip 70 um) and top-l8 (strip 100 um) were placed from the
floorplan with the strip height given on make's command line, in scratch
folders, and top-l7 was globally routed with fewer spare tracks. Trial
global routes ran on copies of the tree databases. The repair after
routing with buffers and an incremental reroute (``flow/eco_route.tcl``)
was tried on slice-l10's routed database. Placement and the tree ran on 8
threads, the trials and the slice repair on 4. Figures are copied from
the stage logs and the router's reports.

2 Top-l6: the strip at 56 um
============================

With the pipe pins spread, top-l6 met the tree with -83.0 ps on 29
endpoints, again the sequencer's ``src_valid`` into the slices. Its global
route ran 30 extra iterations, took the non-default rule off the clock
root (GRT-0273) and started 30 more. It was stopped after 2 hours 20
minutes. A trial on a copy of its tree database, without extra iterations,
gave more overflow than top-l5, nearly all of it on the horizontal layers:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1070263        409219           38.24%            20 /  1 / 39500
   M3             1488734        505977           33.99%             1 / 10 / 7148
   M4             1260502        480646           38.13%            10 /  1 / 27663
   M5             1225358        273143           22.29%             1 /  7 / 2528
   M6             1010561        299664           29.65%            14 /  0 / 23781
   M7             1040097         61280            5.89%             0 /  4 / 124
   Total          7095515       2029929           28.61%            46 / 23 / 100744

The horizontal overflow lies at x = 200 to 320 um, from y = 25 um up to
30 um into the slices, where the top has no horizontal track. Of the
overflow in the report, about half is in cells of the route grid with no
horizontal capacity at all, inside slices 1 and 2 just above their south
edges, on the pipe ports' write-buffer nets and ``test_mode``. In the
placed top-l7, 2,136 nets span the middle of the strip (x = 265 um), 1,668
and 1,567 the cuts at x = 200 and 330 um. The strip was too low for the
crossbar's horizontal wires together with the turns from the slices' south
pins.

3 Top-l7 and top-l8: a higher strip
===================================

Top-l7 raises the strip to 70 um, so the die grows from 234.630 to
247.590 um in height. The placer then spread the pipe ports under their
slices, with the crossbar, sequencer and DMA router in the middle.

==========  ======================  ======================
Stage       top-l6 (56 um)          top-l7 (70 um)
==========  ======================  ======================
gpl         -378.0 ps (52)          -61.8 ps (411)
dpl         -114.3 ps (18)          -3.0 ps (9)
stitch      -72.6 ps (417)          -95.9 ps (580)
tree        -83.0 ps (29)           -52.4 ps (683)
hold        +10.0 ps                +9.5 ps
cells       63,356                  63,926
==========  ======================  ======================

Top-l7's trial global route without extra iterations had 62,341 overflows
with the spare tracks of top-l6 (30% on M2, 20% on M3, 10% above), and
33,528 with half of them (15%, 10% and 5%). The top's cells fill 18.8%
of its rows, so its pins need fewer spare tracks than the slice's. With
15 extra iterations the second trial ended at 848 overflows:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1536513        461519           30.04%             1 /  0 / 18
   M3             1992588        619286           31.08%             0 /  2 / 208
   M4             1606808        490296           30.51%             1 /  0 / 435
   M5             1555428        356139           22.90%             0 /  2 / 102
   M6             1173532        217232           18.51%             1 /  0 / 30
   M7             1208685         69231            5.73%             0 /  2 / 55
   Total          9073554       2213703           24.40%             3 /  6 / 848

The global route stage on top-l7's tree database, with half the spare
tracks, ran its 30 extra iterations in 87 minutes and ended with 404
overflows, so the stage stopped before its repair (``10_grt_overflow.odb``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1536513        467804           30.45%             1 /  0 / 61
   M3             1992588        630909           31.66%             0 /  2 / 195
   M4             1606808        496913           30.93%             1 /  0 / 36
   M5             1555428        367991           23.66%             0 /  1 / 61
   M6             1173532        218505           18.62%             1 /  0 / 7
   M7             1208685         73622            6.09%             0 /  1 / 44
   Total          9073554       2255744           24.86%             3 /  4 / 404

The top's settings now hold the 70 um strip and the halved spare tracks.
Top-l8 (strip 100 um, die 277.830 um high) was placed to its tree to see
whether more height would pay. Its pipe port paths grew with the longer
wires from the north edge: -192.9 ps after global placement (802
endpoints), -29.8 ps after legalisation and -61.5 ps after its tree, with
TNS -44,601 ps on 1,927 endpoints against top-l7's -7,829 ps on 683. It was
not routed.

.. figure:: top-l7.png

   Top-l7 after its tree: cells along the top of the strip under the
   slices, the crossbar in the middle.

4 Repair after routing with buffers
===================================

The earlier incremental reroute (slice-l9) failed for two reasons, found
in the router's behaviour on a test database. Extraction rewrites every
wire and drops the router's patches, so it must not run in the session
that routes again. The router also lays every global route stored in the
database as new wires, even on a routed net. ``flow/eco_route.tcl`` reads
the SPEF of a separate extraction, starts the incremental global route
before the edits, repairs slew and setup, legalises only new and resized
cells, destroys the wires of the nets whose pins or cells changed, ends
the incremental global route and clears the stored routes of every other
net. Kept nets without a stored route are never ripped up.

On slice-l10's routed database (442 slew misses, setup -31.5 ps on 119
endpoints) repair_design buffered 109 nets with 120 buffers and resized 24
cells, and repair_timing made 10 changes. 153 cells moved or changed and
320 nets were routed again. The router's first iteration reached 90% with
4,132 violations (2,765 before), then stopped with DRT-1231 on
``u_decompressor/g_half[1].table_held[98]$_DFF_P_/SI``, a scan input next to
a changed cell, on a net that had not changed. The script then routed that
net again from the saved global route, and the router's first iteration
ended with 9,176 violations. The run was stopped in the second iteration
at 9,407, so the repair has no extracted result. An earlier trial that
also routed the nets of every neighbouring cell (1,549 nets) reached
17,040 violations. ``make slice-eco-route`` runs the script; the flow's
repair stage still swaps thresholds only.

5 Not done
==========

* The top has no global route without overflow yet (404 left on top-l7),
  so no detailed route, GDS or sign-off run of its layout, and flat timing,
  the IR sum, port skew and the top's own checks could not run.
* The repair with buffers ends with more router violations than it
  started with, and was not extracted or signed off.
* After its tree top-l7 misses setup by 52.4 ps, on the sequencer's
  ``src_valid`` into the slices (setup times of 381 to 414 ps in their
  views) and on the pipe ports' response outputs to the north edge, which
  the higher strip made longer.
* The slice's south pin violations, port skew, slew and IR misses are as
  in slice-l10.
