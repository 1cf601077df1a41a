.. ----------------------------------------------------------------------
.. layout-sixth-pass.rst  Exchange registers between the slices
.. ----------------------------------------------------------------------

=====================================================
Runs top-l9 and slice-l11: sixth pass
=====================================================

1 What was run
==============

The overflow left by top-l7's global route was located in its
``10_grt_overflow.odb``, two ways of holding the edge exchange registers
between the slices were tried at global placement, and top-l9 was built
from synthesis with the channels between the slices opened beside the
slices' exchange pins, to its detailed route, GDS and a full sign-off run.
The slice was built again from synthesis on the same inputs as slice-l10,
so that the top's stages after placement read its views. Its figures came
out equal to slice-l10's (-18.9 ps after the tree, 2,765 violations after
its detailed route, -5.6 ps after the final stage), as did its sign-off
run (SIGNOFF OPEN with 20 checks passed, the same figures in
``runs/signoff.csv``). Trial slice-l11 spread the slice's south pins.
Placement and the tree ran on 8 threads, the slice on 4 and detailed
routing on 12. Figures are copied from the stage logs, the router's
reports and the probes named.

2 Where top-l7 overflowed
=========================

All 404 overflows left after the 30 extra iterations of top-l7's global
route lie in the channels between the slices, in the route grid's cells at
x = 240 to 280 um and 380 to 420 um, y = 60 to 90 um, beside the slices'
east and west pins. Those pins stand
on M4 from 4.5 to 29.6 um above each slice's south edge (73.6 to 98.7 um on
the die) at a 0.288 um step. The registers of the edge exchange
(``u_edge_exchange/g_boundary[i].u_eastward`` and ``u_westward``, 378 cells
after synthesis at each boundary) were placed in the strip below, at
y = 58 to 69 um, since the blockages over the channels kept them out. Each
channel's 176 exchange nets therefore ran from the pins down the 9.72 um
channel into the strip and back up to the neighbour's pins.

A detailed route of that overflowed database on 6 threads, as a probe, had
reached 80% of its first iteration with 47,705 violations after 41 minutes
of router time (19.5 GB), and was stopped.

3 Holding the exchange registers between the slices
====================================================

An exclusive region (``odb::dbRegion_create``, ``setRegionType
EXCLUSIVE``) over each channel's lower part, with the boundary's cells in
its group, stopped the global placer at once with GPL-0304: it gave the
regions a negative target utilization, counting the channel's blockage and
tap cells against their area. An inclusive region and a region beside a
moved blockage stopped the same way. Fences were not pursued.

Top-l9 instead ends the blockages over the three inner channels 34.56 um
above the slices' south edge (``EDGE_WINDOW`` in the top's settings), so
that the channels are open beside the exchange pins and the placer may put
any cell there. The outer channels and the band along the north edge keep
their blockages.

4 Top-l9: placement and tree
============================

The placer put 988 of the 1,200 exchange cells in the three windows, and
also 1,793 cells of the read crossbar and 724 repair buffers (a probe over
``7_dpl.odb`` that counts the cells standing in the windows). Timing after
each stage, against top-l7:

==========  ======================  ======================
Stage       top-l7                  top-l9
==========  ======================  ======================
gpl         -61.8 ps (411)          -80.6 ps (258)
dpl         -3.0 ps (9)             -11.6 ps (34)
stitch      -95.9 ps (580)          -87.8 ps (401)
tree        -52.4 ps (683)          -56.6 ps (12)
hold        +9.5 ps                 +10.0 ps
cells       63,926                  62,745
==========  ======================  ======================

The total negative slack after the tree fell from -7,829 ps to -358.1 ps.
The 12 endpoints left are the known ones, ``src_valid`` and ``src_half``
into the four slices, whose views give them setup times of 381 to 414 ps
(run top-l4), and one ``pipe0_frr_valid`` output by
1.6 ps:

::

   slack    depth startpoint                endpoint
   -56.6    26    delaybuf_0_clk/A          u_slice2/src_valid
   -55.8    28    delaybuf_0_clk/A          u_slice2/src_half
   -54.2    26    delaybuf_0_clk/A          u_slice3/src_valid
   -51.6    30    delaybuf_0_clk/A          u_slice3/src_half
   -45.2    30    delaybuf_0_clk/A          u_slice0/src_half

5 Top-l9: global route
======================

A trial global route of the stitched database without its tree, on the
same spare tracks, ended at 0 overflows after 14 extra iterations. The
global route stage on the tree database ended at 0 after 13:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1536501        452775           29.47%             0 /  0 /  0
   M3             1992588        583037           29.26%             0 /  0 /  0
   M4             1606808        482916           30.05%             0 /  0 /  0
   M5             1555428        341475           21.95%             0 /  0 /  0
   M6             1173532        221708           18.89%             0 /  0 /  0
   M7             1208685         70827            5.86%             0 /  0 /  0
   Total          9073542       2152738           23.73%             0 /  0 /  0

The repair after it first ran on global-route parasitics, as the slice's
does. Each buffer it added made the estimator route the changed nets
again over the whole die, and it had not finished its first pass over
65,094 nets after 45 minutes, so it was stopped. On placement parasitics
the repair took a few minutes (1,800 slew misses, 2,601 buffers in 1,636
nets, 239 cells resized), but the legalisation after it crashed in the
global router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``),
since the router had not been told of the new nets. The top's repair now
reads placement parasitics (``GRT_REPAIR_PARASITICS``, set for the top in
the Makefile) and starts the incremental route ahead of the repair. The
stage then took 771 s, with no overflow after the incremental route.

On global-route parasitics the top misses setup by 175.6 ps on 1,395
endpoints (TNS -48,646 ps), against -56.6 ps after the tree. The worst
paths are the crossbar's long nets into the slices' south pins
(``src_table``, ``win_data``) and the pipe responses to the north edge.
Hold at the slow corner misses by 36.8 ps on the slices' ``frr_data``
outputs into the crossbar's held registers, whose clock arrives at 650.9
ps against 221.8 ps at the slice's clock pin and the view's 402 ps from
clock to output.

6 Top-l9: detailed route, repair and GDS
========================================

The detailed route on 12 threads took 74 minutes (peak 25.2 GB) and
stopped after iteration 3, as the stage is set to:

==========  ==========
Iteration   Violations
==========  ==========
0           65,175
1           32,268
2           30,790
3           11,294
==========  ==========

Of the 11,294 left, 11,097 lie in the upper band of the strip (y = 40 to
70 um) and 7,981 in its middle (x = 200 to 340 um), where the read
crossbar's cells stand closest together under the slices' south pins
(``flow/drc_map.py`` on ``11_drt_drc.rpt``). Most are on the cells' pin
layers:

::

   1995  Lef58EolKeepOut on M2
   1494  Short on M2
   1214  Lef58EolKeepOut on M3
   1172  Lef58EolKeepOut on M4
    823  Short on M3
    817  Metal Spacing on M3
    592  Short on M4
    497  Lef58SpacingEndOfLine on M2

The global router had room there (no overflow), so the cause is the
local pin density of the crossbar at a placement density of 0.60 and not
the strip's height.

The repair stage first swapped 6,516 cells to SLVT, which left setup at
-172.9 ps (the worst path is ``src_valid`` into a slice, which no swap in
the top reaches) and took the SLVT share to 28.9%, over the limit of 28%.
The swaps now stop 1 point under the limit (``flow/eco.tcl``), and the
stage was run again.

.. figure:: top-l9.png

   Top-l9 after detailed routing: the slices' exchange registers and part
   of the crossbar in the open lower ends of the channels, the crossbar's
   dense wiring under the slices in the middle of the strip.

7 Slice-l11: the south pins spread
==================================

Of slice-l10's 2,765 router violations, 2,306 lie in the bottom 10 um at
x = 10 to 30 um and 245 at x = 100 to 110 um. 1,994 of the first and all
of the second are on a south port's net or on the net after its first
buffer, at y = 3 to 6 um. The 743 south pins (372 on M3, 371 on M5) stood
in two groups at x = 8 to 50 um and 69 to 112 um, 8.5 to 9 pins per um,
5 to 9 um on average from their port and hold buffers, with 16 pins in the
19 um between the groups. About 800 hold buffers, for the inputs' zero
minimum delay, stood in the bottom 4.3 um, and the lowest 16 rows at x = 5
to 45 um were 92 to 103% full, against 55 to 75% at x = 50 to 70 um. The
edge's tracks were not the limit (one pin to 6.4 M3 tracks), but the
sideways escapes on M2 and M4 were: a count of the stored route guides in
the bottom 4 um at x = 10 to 40 um put M4 at 0.9 to 1.05 of its capacity.
The global router's cells of 0.57 um reported no overflow.

Slice-l11 places the pins 0.135 um apart (at most 7.5 pins per um, over
x = 8 to 112.3 um, 0.5 to 2 um from their buffers in most places) and
keeps the lowest ten rows under the south pins to 30% fill in global
placement (a partial placement blockage in ``flow/mfmv_slice/pins.tcl``).
The trial was built to global routing in a scratch folder on 4 threads
and routed there on 4 threads, by a copy of ``flow/detail_route.tcl`` that
also wrote a report after each iteration:

==========================================  ========================  ==================
Figure                                      slice-l10                 slice-l11 (trial)
==========================================  ========================  ==================
violations after iterations 0 / 1 / 2 / 3   24,524 / 7,331 / 6,507 /  18,327 / 3,052 /
                                            2,765                     2,471 / 142
bottom 10 um                                2,655                     9
setup at global route                       -23.4 ps (103 failing)    -4.6 ps (3 failing)
hold at global route                        +7.8 ps                   +7.5 ps
cells                                       61,544 (final)            60,489 (global
                                                                      route)
==========================================  ========================  ==================

The 142 left are spread over the die, mostly M2 end-of-line spacing. The
trial had no repair stage, GDS or sign-off run, the top was not placed on
the new pins, and it does not tell how much of the gain comes from the
step and how much from the sparse band. The pins of ``scan_out`` still
stand at x = 8 um, about 48 um from their flip-flops, since they have no
cells when the pins are placed.

8 Top-l9: sign-off run
======================

``signoff run signoff/mfmv_top.toml -j 14 --record`` ran on top-l9's final
database and GDS with the slices' routed views. The kernel's out-of-memory
killer stopped it 28 minutes in, during ``drc`` (96 of 270 windows done),
when signoff's own process held 40.5 GB of the machine's 48 GB; the
project's flat timing check (2.3 GB) ran beside it. The checks it had
finished:

===============  ======  ===============================================
Check            Result  Items
===============  ======  ===============================================
lock             PASS    2 of 2
size             PASS    2 of 2
placement        PASS    4 of 4
structure        FAIL    5 of 6 (30 constant outputs not under [[allow]])
grid             PASS    7 of 7
design           PASS    14 of 14
crossings        FAIL    1 of 2 (the 64 scan inputs into the slices)
equiv            PASS    6 of 6
bench            PASS    16 of 16
coverage         PASS    3 of 3
parasitics       PASS    3 of 3
electrical       FAIL    7 of 13 (5,770 slew misses at SS)
slack            FAIL    25 of 36
corners          PASS    11 of 11
macros           PASS    11 of 11
gatesim          PASS    24 of 24
exceptions       PASS    3 of 3
constrained      FAIL    18 of 19 (clk to axil_clk into a scan input)
clocks           FAIL    14 of 16 (clock slew at TT on axil_clk)
sdc              PASS    23 of 23
mutants          PASS    2 of 2
routing          FAIL    4 of 39
rtl              PASS    6 of 6
===============  ======  ===============================================

Lines from its log:

::

   fail setup/func/SS: -0.17293 ns (at least 0), u_sequencer/u_source_table/table_entries[44]$_DFFE_PP_/QN
        to u_slice3/src_table[44]; 1228 of 16088 endpoints miss, by 35.43 ns in all
   fail hold/func/SS: -0.019361 ns (at least 0), u_slice2/frr_data[60] to
        u_read_crossbar/field_held_data[192]$_DFF_P_/D; 74 of 16164 endpoints miss
   fail slew/func/SS: 5770 pins over; worst u_edge_exchange/_058_/A 1.572 ns (at most 0.1)
   fail slew/func/TT: 127.32 ps (at most 60), u_register_block/write_strobe[1]$_DFFE_PP_/CLK;
        26 of 6863 pins over

The worst slew is the net of one tie cell (``u_edge_exchange/_023_``) that
drives all 87 tied exchange inputs at the die's west and east edges
through buffers; the flow does not split tie fanout. The 30 constant
outputs are ``axil_bresp`` and ``axil_rresp``, descriptor bits 3 to 0
(2 to 0 of the write descriptor), 55 to 52 and 63 to 59, and
``dma_wr_tag[3]``, all of which the interface specification fixes. They
are now listed under ``[[allow]]`` in the top's configuration, and the
scan inputs' crossing as static in the functional mode, where
``scan_en`` is held low; ``signoff run --only structure,crossings`` then
passes both but for their pending rows, which were removed.

``signoff run --only power,ir,levels`` followed. Power and ir stop with
``power.macro_mw: fakeram7_256x34 must be a macro of the layout``: the
locked limits give macro powers for the slices' SRAMs too, and those are
not macros of the top's layout. Levels is open, since the slice's run is
open. The top's drc and lvs have no result.

The project's own checks on top-l9: ``checks/physical_targets.tcl``
passes (channels 9.40 to 9.72 um, SLVT 27.0%, hold buffers 1.57% of cell
area), the scan shift passes on all 76 chains of the final netlists (1,225
cycles), the scan input cone and the four-state reset pass, and
``checks/flat_timing.tcl`` fails all six sessions (setup -153.2 ps and
hold -30.6 ps at func/SS, boundary clock arrivals up to 173.8 ps apart).

9 Not done
==========

* The top's detailed route stopped with 11,294 violations in the strip's
  upper band, so routing, DRC and LVS of the top fail; the crossbar's
  placement density there is the cause to take on next.
* The top misses setup by 172.9 ps and hold by 32.1 ps after its repair
  stage, which only swaps thresholds. Its repair at global route now reads
  placement parasitics, so it no longer sees the routes' detours.
* After the changes to ``flow/global_route.tcl`` and ``flow/eco.tcl`` the
  slice's stages from global routing on were not run again. Their
  commands for the slice are unchanged (global-route parasitics, and an
  SLVT cap of 27% of the cells that its 19.8% does not reach), but the
  slice's stage stamps no longer match, so the next build routes it again.
* Slice-l11 was routed once, as a trial; the flow's build of it and the top
  on its pins have not been made.
