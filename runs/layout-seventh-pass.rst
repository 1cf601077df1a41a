.. ----------------------------------------------------------------------
.. layout-seventh-pass.rst  Slice pins spread, top spread out
.. ----------------------------------------------------------------------

=====================================================
Runs slice-l11 and top-l10: seventh pass
=====================================================

1 What was run
==============

The slice was built from synthesis on the south pins of trial slice-l11
(0.135 um apart, the lowest ten rows held to 30% fill) to its GDS, views
and a full sign-off run, with two flow changes: tie cells split to one a
load after the first global placement, and detailed routing run to
iteration 20. The top was then built from synthesis on that slice
(top-l10) with its cells spread (placement density 0.50 in place of 0.60,
one free site beside each cell) and a larger hold uncertainty for the
tree stage's repair on the registers that capture the slices' outputs.
Placement and the tree ran on 8 threads at the top, the slice on 4 and
detailed routing on 12. Figures are copied from the stage logs, the
router's reports and the sign-off logs named.

2 Slice-l11
===========

Timing after each stage (``flow/report_timing.tcl``):

==========  ======================  ======================
Stage       slice-l10               slice-l11
==========  ======================  ======================
gpl         --                      +12.6 ps
cts         -18.9 ps                +12.3 ps
grt         -23.4 ps                -2.3 ps (9 endpoints)
drt         --                      -6.6 ps (extracted)
final       -5.6 ps                 +8.4 ps
hold        +4.2 ps (sign-off)      +5.5 ps
cells       61,544                  60,829
==========  ======================  ======================

The global placement split the slice's tie cells into 96 TIELO and 2
TIEHI cells. The global route ended without overflow. The detailed route
on 12 threads took 1,944 s and left these violations after each of its 20
iterations::

   18623 3110 2711 92 6 5 5 4 4 4 4 4 4 4 4 4 4 4 4 4

The trial's route, on a placement without the tie split, had 142 left
after iteration 3. The four left are M4 spacing
between a net and an SRAM's pin, at the upper pin of ``u_window1`` and
``u_window2`` (x = 17.248 um) and of two field bank SRAMs (x = 72.969
um), at y = 83.688 and 125.688 um; iterations 7 to 19 did not move them.

.. figure:: slice-l11.png

   Slice-l11 after the final stage: the south pins spread over the whole
   south edge, the sparse band of rows under them.

Its full sign-off run (``signoff run signoff/mfmv_slice.toml -j 4
--record``) ends SIGNOFF OPEN with 24 checks passed. ``drc`` (on 45 of
the 221 windows that the command draws), ``lvs``, ``slack`` (setup +7.8
ps, hold +5.5 ps), ``clocks`` (port skew) and ``mutants`` now pass. Open:

::

   fail slew/func/SS: 357 pins over; worst u_proj/u_resolver/_17634_/A 0.1654 ns (at most 0.1)
   fail slew/func/TT: 50 pins over; worst u_proj/u_resolver/_18411_/B 0.1303 ns (at most 0.1)
   fail drop/VDD: 0.52929 % (at most 0.5), 3.7 mV at clkbuf_sram_u_proj_u_field_g_bank_3_.u_bank_u_macro
   fail drop/VSS: 0.851 % (at most 0.5), 5.96 mV at clkbuf_sram_u_index_u_macro (51.462, 123.66)
   fail rules/Metal_Spacing/M4: 4 in routing/violations.txt

The run wrote its figures to ``runs/signoff.csv`` (wire length 355,387
um against slice-l10's 377,579). The project's checks on the final
database: ``checks/physical_targets.tcl`` passes (utilization 59.9%,
density 65.4% of the rows, SLVT 20.0%, hold buffers 5.44% of cell area),
and the scan shift passes on the slice's 16 chains (longest 515, 1,093
cycles).
