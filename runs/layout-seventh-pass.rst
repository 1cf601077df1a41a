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

3 Top-l10: placement and tree
=============================

The top was built from synthesis on slice-l11's placed abstract, and from
its tree on on slice-l11's routed views. Its placement density went from
0.60 to 0.50, with one free site on each side of every cell in global
placement and legalisation (``PLACE_PAD``). Its tie cells were split into
128 TIELO and 12 TIEHI cells. The tree stage's repair gave the 1,410
registers that capture a slice output through at most eight cells a hold
uncertainty of 45 ps (``flow/mfmv_top/cts_repair.tcl``). Timing after
each stage, against top-l9:

==========  ======================  ======================
Stage       top-l9                  top-l10
==========  ======================  ======================
gpl         -80.6 ps (258)          -440.4 ps (482)
dpl         -11.6 ps (34)           -94.6 ps (69)
stitch      -87.8 ps (401)          -65.2 ps (191)
tree        -56.6 ps (12)           -40.9 ps (16)
hold        +10.0 ps                +9.7 ps
grt         -175.6 ps (1,395)       -304.5 ps (1,244)
grt hold    -36.8 ps                -36.5 ps
final       -172.9 ps               -248.6 ps (657)
cells       65,346                  69,996
==========  ======================  ======================

The worst paths after placement ran from the write-back pointers to the
write-back SRAMs' ``we_in`` and ``ce_in``; the legaliser's repair took
them to -94.6 ps, and the tree stage's repair cleared them. After the tree
the 16 endpoints left are ``src_half`` and ``src_valid`` into the slices
(the slices' views give them setup times of 381 to 414 ps) and pipe
inputs. The tree stage took 599 s and added hold buffers: the top's hold
buffers are 4.90% of its cell area (6,069 cells), against 1.57% in top-l9.

4 Top-l10: global route
=======================

The global route ended without overflow. On global-route parasitics the
worst path is the output ``pipe1_srr_data[19]`` at -304.5 ps: the net
from the strip to the north edge crosses slice 1 on M7, where one wire
buffer drives 60.1 fF and the next one sees a slew of 741 ps and 247.5 ps
of wire delay (a report of that path, at -331.5 ps, on a first global
route of the same top made on the views of slice-l11's first route, which
stopped after iteration 3). Then come the
sequencer's source table into the slices' ``src_table`` pins (-165.9 ps)
and the DMA read router's ``win_data`` registers (-148.1 ps). The
frr_data paths that missed hold in top-l9 now meet it; the worst hold at
the fast corner is at the ``scan_in`` ports into the slices' scan inputs
(-36.5 ps).

5 Top-l10: detailed route, repair and GDS
=========================================

The detailed route on 12 threads took 5,565 s (peak 24.8 GB) and stopped
after its last iteration, as the stage is now set to (8):

::

   56222 25475 22964 5844 3171 1883 1302 964 801

against 65,175, 32,268, 30,790 and 11,294 in top-l9's four iterations.
All 801 left lie at y = 40 to 70 um (524 at y = 50 to 60 um), 153 of them
on a supply net; by kind, 176 shorts and 150 end-of-line keep-outs on M2,
71 keep-outs on M4, 66 spacing and 44 shorts on M3. The repair stage's
threshold swaps took setup from -325.5 ps (extracted) to -248.6 ps and
the SLVT share to 27.0%.

.. figure:: top-l10.png

   Top-l10 after the final stage: the slices, the crossbar spread over
   the middle of the strip, the write-back SRAMs at the south edge.

A trial of ``make slice-eco-route`` on slice-l11 ran beside the top's
route: before its repair the extracted slice had 447 slew misses at the
slow corner. It added or moved 86 cells and rerouted 180 nets; its first
detailed route left 1,311 violations after its first iteration and 130
after its last (1,818 s on 4 threads). It then stopped on a pin without
an access point (``u_proj/g_lane[0].u_lane/p6_ref_offset[0]``), began a
second route and was stopped to free memory for the top's sign-off run.

6 Top-l10: sign-off
===================

``signoff run signoff/mfmv_top.toml -j 10 --record`` ran alone on the
machine this time; its drc ended 3,014 s in, and its own process held
about 10 GB whenever it was sampled. It ends SIGNOFF OPEN with 19 checks
passed: lock, size, placement,
structure, design, crossings, grid, equiv, bench, parasitics, corners,
coverage, macros, gatesim, exceptions, sdc, rtl, mutants and goals. Open,
each under its row in ``signoff/pending``:

::

   fail setup/func/SS: -0.14254 ns, u_sequencer/u_source_table/table_entries[74]$_DFFE_PP_/QN
        to u_slice3/src_table[74]; 658 of 16088 endpoints miss
   fail output_setup/func/SS: -0.24786 ns, ... out_data[19]$_DFFE_PP_/QN to pipe1_srr_data[19]; 22 of 941
   fail hold/func/FF: -0.034831 ns, u_register_block/src_saved[15]$_SDFFE_PN0P_/QN to
        u_sequencer/saved_copy[15]$_DFFE_PP_/D; 447 of 16164 endpoints miss
   fail slew/func/SS: 5167 pins over; worst u_slice3/test_mode 1.246 ns (at most 0.1)
   fail slew/func/TT: 145.64 ps (at most 60), u_register_block/write_data[28]$_DFFE_PP_/CLK; 15 of 6863 pins over
   fail crossings/func: clk to axil_clk: no bound on the paths to u_register_reset/stages[0]$_DFF_P_/SI
   fail shorts: 131 shorts
   fail rule/M6.W.2: 1013 of 'Max. vertical width of M6 : 640nm'
   fail rule/M7.W.2: 223 of 'Max. horizontal width of M7 : 640nm'

Routing fails 27 of its 31 items, from the 801 violations left by the
detailed route. ``drc`` ran on 270 of the die's 1,350 windows and 12
rules fail there (the two width rules above, M4 bends and spacing on 94
markers, M6 on 22, V3, V4, M5 and M7 spacing on 12). ``lvs`` now has a
result: 131 shorts, VDD and VSS to signal nets among them. Power and ir
stop again on the locked ``[power] macro_mw`` entry, and levels is open
since the slice's run is open. The run wrote the top's figures to
``runs/signoff.csv``.

The clock slew miss comes from one leaf of the ``axil_clk`` tree:
``clknet_leaf_23_axil_clk`` (a BUFx8) drives 19 registers at x = 1.8 to
21 um and ``u_register_block/write_data[28]`` at x = 149.7 um, about 148
um of wire (a probe of ``12_final.odb``). The worst slew is the
``test_mode`` input into the four slices, which the flow's port
buffering skips since it is under case analysis.

The project's checks on top-l10: ``checks/physical_targets.tcl`` passes
(channels 9.40 to 9.72 um, SLVT 27.0%, hold buffers 4.90% of cell area,
6,069 cells), the scan shift passes on all 76 chains (longest 581, 1,225
cycles), the scan input cone and the four-state reset pass, and
``checks/flat_timing.tcl`` fails (setup -246.1 ps and hold -9.2 ps at
func/SS, hold -38.3 ps at func/FF; boundary registers' mean arrivals up
to 132.9 ps apart).

7 Not done
==========

* The top's routing, DRC and LVS fail on the 801 violations left in the
  crossbar's band; spreading the cells halved them but did not clear
  them. The wide M6 and M7 shapes that the deck reports were not traced
  to their cause.
* The top misses setup by 142.5 ps into the slices and by 247.9 ps at a
  pipe output whose net crosses its slice on M7; its repair after routing
  swaps thresholds only.
* The ``axil_clk`` leaf with one register 130 um from the others, and the
  unbuffered ``test_mode`` net, have no fix in the flow yet.
* The slice's four M4 spacing violations beside SRAM pins, its slew on
  357 pins and its drop stay open; the trial repair with buffers and an
  incremental reroute was stopped before its second route ended.

8 Flow changes after top-l10
============================

Two changes to the flow were tried on a copy of top-l10's scan database,
from global placement through the tree stage, and are not yet built
through routing or signed off:

* Inputs that the SDC holds by case analysis (``CASE_HELD_INPUTS``,
  ``test_mode`` at the top) are freed for the port buffering and the
  electrical repair after global placement, then held again. The placed
  top had 57,475 cells against 57,468.
* After the tree is built, a register farther than
  ``CTS_CLUSTER_DIAMETER`` (40 um) from its leaf's driver moves to the
  leaf of the same clock whose driver is nearest. The tree stage moved 19
  registers, ``u_register_block/write_data[28]`` to
  ``clknet_leaf_22_axil_clk`` 8.7 um from its driver, and ended at the
  same slack as top-l10's (-40.9 ps, TNS -166.9 ps, hold +9.7 ps).
