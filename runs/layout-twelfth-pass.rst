.. ----------------------------------------------------------------------
.. layout-twelfth-pass.rst  Pipe wires routed first, delay cells for hold
.. ----------------------------------------------------------------------

==============================================================
Runs top-l22, top-l23 and slice-l17: twelfth pass
==============================================================

1 What was run
==============

The pass wrote the slice's views again with the abstract that obstructs
its whole outline (section 2), found why the pipe wires still left their
M7 columns in the full global route and routed them first (section 3),
let the top's hold repair use the delay cells and gave it a wider
margin between the two clocks (section 4), bounded the scan inputs
instead of cutting them (section 5), built the top again from
synthesis on the new abstract (top-l22, sections 6 and 7), took the
slice through its repair after routing with port buffers (slice-l17,
section 7), and repaired top-l22's routed database for setup and hold
(top-l23, section 8). The slice's
layout is slice-l16's. Placement and the tree ran on 8 threads at the
top, the probes on 4, detailed routing on 12. Figures are copied from
the stage logs, the router's reports, the sign-off logs and the probes
named; the probes ran on copies of top-l21's tree stage database in a
scratch folder, with the flow's own scripts where this record says so,
and are not part of the flow.

2 The slice's views on the new abstract
=======================================

``flow/abstract.tcl`` obstructs M1 to M6 and the threshold implants over
the slice's whole outline since the eleventh pass, but slice-l16's
placed abstract and routed views had been written before that change,
and top-l21 had been floorplanned on the placed one (its ``macros``
check failed on 12 differences). Both were written again from
slice-l16's databases, one corner a session: the placed LEF and the
routed views' LEF are now the same file (``make top-slice-lef``
compares them), with every obstruction at 0 0 120.312 168.21 um. The
Liberty views' timing is unchanged. The slice's ``signoff run`` on the
rewritten views ended as slice-l16's did: SIGNOFF OPEN, 26 checks
passed, ``electrical`` open on the same 4 slew pins at SS.

3 Pipe wires routed first
=========================

In top-l21, 293 of the 1,228 pipe wires left their M7 column in the full
global route, though all kept it when routed alone (in a probe without
the detailed router's pin access). Three probes on top-l21's tree stage
database, with the flow's ``flow/global_route.tcl``:

===========================================  ============  =============  ================
First route: the pipe wires alone            wires off     second route   global route
                                             their column  (all others)   WNS / TNS (ps)
===========================================  ============  =============  ================
after pin access, 50 congestion iterations   268           no overflow    -124.7 / -12,924
before pin access, 50 iterations             0             stopped (1)    --
after pin access, no iterations              0             no overflow    -84.0 / -9,426
(top-l21, one route of every net)            293           no overflow    -173.6 / -16,054
===========================================  ============  =============  ================

(1) GRT-0263: the segments, read back after pin access, no longer
covered the port buffer's output ``input344/Y``, whose access point lay
in the routing cell beside the one that the first route had used.

After pin access the global router takes each pin at its access point,
which can lie one routing cell beside the wire's column, and it counts
the column's cells next to the grid's via landings as without M7
capacity where the detailed router finds a free track. Routed alone
with congestion iterations, the wires then overflowed M7 and took 12
iterations, and 268 left their column. Without iterations they overflowed
M7 by one track on 124 edges on top-l21's tree, and none moved.

``flow/pipe_routes.tcl`` now does that in the global route stage:

- pin access, then the pipe wires alone with no congestion iterations;
- each wire special (the global router skips special nets) and an
  obstruction one M7 wire wide (32 nm) on its column over the slices,
  then every other net with up to 30 iterations;
- the obstructions removed, the wires' guides kept as the first route
  saved them, and both route sets read back as segments, so that the
  estimates see every net.

In top-l22 the obstructions took 538,240 of M7's 2,343,624 resources in
the global router's count, against the wires' demand of 374,061 in the
first route (which overflowed M7 by one track on 155 edges): a 32 nm
obstruction between two tracks takes both. The second route used 0.85%
of M7.

4 Hold repair: delay cells and the clock crossing
=================================================

The platform bars every ``*xp*`` cell, the delay cells HB1xp67 to
HB4xp67 among them, and the hold repair picks the one buffer with the
most delay per area among those allowed. It took BUFx2 throughout:
top-l21's final database holds 12,919 BUFx2 and 5 BUFx6f hold buffers,
11.41% of its cell area against the specification's limit of under 10%.
By their final sinks, 4,131 ended at D pins, 3,838 at scan inputs and 984
in logic (of 8,953 named at the top level). ``HOLD_BUFFER_CELLS`` in the
top's ``layout.mk`` frees ``HB*xp67_ASAP7_75t_R`` for the hold repair
alone (``flow/clock_tree.tcl`` bars them again after it). In a probe the
repair then put HB4xp67 on the delay and BUFx2 where it isolated a load.

Top-l21 missed hold by 57.6 ps at FF at sign-off on up to 414 endpoints
from the register block (axil_clk) into the sequencer (clk). Its worst
path, ``u_register_block/irq_enable`` to ``u_sequencer/irq``, launched at
345.3 ps and captured at 460.1 ps: the tree stage had moved the
sequencer's register onto the write buffer's SRAM branch as its nearest
leaf. ``CROSSING_HOLD_UNCERTAINTY`` gives the repair 95 ps between
axil_clk and clk in place of the SDC's 35 ps
(``flow/mfmv_top/cts_repair.tcl``).

5 Scan inputs bounded
=====================

Sign-off's ``constrained`` check failed since top-l10 on the functional
mode's path from a scan input to ``u_register_reset/stages[0]`` SI, a
register on axil_clk at the head of one of the top's chains: the SDC cut
the scan inputs for setup, and a cut path between the clocks has no
bound. The SDC now bounds them with ``set_max_delay -ignore_clock_latency
1777.8`` (one axil_clk period) instead; hold stays checked. The early
run on the synthesised top passed ``sdc``, ``constrained`` and
``exceptions`` with it.

6 Top-l22
=========

Top-l22 was built from synthesis on the slice's new placed abstract,
with slice-l16's rewritten routed views from the tree on. Synthesis and
placement repeat top-l21's (the same netlist; global placement -16.5 ps,
-528.8 ps).

=====================================  ==================  ==================
Figure                                 top-l21             top-l22
=====================================  ==================  ==================
tree WNS / TNS (ps)                    +9.2 / 0            +10.0 / 0
hold WNS after the tree (ps)           +9.8                +9.6
cells / cell area after the tree       66,624 / 8,258.4    59,263 / 7,874.2
pipe wires off their column            293                 0
global route WNS / TNS (ps)            -173.6 / -16,054    -83.3 / -9,240
endpoints failing at global route      405                 211
detailed route violations (9 passes)   206                 166
detailed route time (12 threads)       4,765 s             5,461 s
final WNS / TNS (ps)                   -234.1 / -17,864    -95.0 / -213 (1)
hold buffers in the final database     12,924 (11.41%)     5,564 (7.09%)
SLVT share (final)                     23.3%               25.5%
=====================================  ==================  ==================

(1) The final stage ran with the scan inputs bounded by one axil_clk
period (section 5), and its worst path was ``scan_in[64]`` through the
hold repair's delay cells to ``u_register_reset/stages[0]`` SI (-95.0 ps);
the bound is two periods since. Without that path the worst was -35.8 ps
at ``u_slice0/win_data[119]``, 10 endpoints failing in all.

The hold repair after the tree found 3,446 endpoints, as in top-l21, and
left 5,243 HB4xp67, 320 BUFx2 and one BUFx4 in the final database, 558.5
um2 or 7.09% of the cell area (``checks/physical_targets.tcl``, which
passed on top-l22: channels 9.40 to 9.72 um, SLVT 25.5%). An HB4xp67 adds
about 110 ps at SS.

The detailed route's violations left the 20 um square at x 200 to 220
um, y 40 to 60 um (127 in top-l21, 22 now), and gather at the strip's
top rows below the slices, 51 of them at x 320 to 340 um, y 40 to 60 um;
77 are on M2 (end-of-line keep-out 57, shorts 53, spacing 35).


7 Sign-off
==========

Top-l22's ``signoff run`` (the SDC with the scan inputs' bound of two
axil_clk periods) ended SIGNOFF FAIL with 18 checks passed.

=====================  =================================  ==================================
Check                  top-l21                            top-l22
=====================  =================================  ==================================
slack: setup at SS     -234.1 ps on 314 endpoints         -35.8 ps on 9 endpoints
slack: hold            -57.6 ps at FF on up to 414        -12.9 ps at FF on up to 13
slack: output hold     -29.9 ps at FF (scan_out[64])      -15.9 ps at SS on up to 7
electrical (SS)        4,700 pins over 100 ps             4,114 pins over 100 ps
clocks                 fail (stale row); 48.3 ps          fail: 64.2 ps at TT on 10 pins
macros                 fail (12 LEF differences)          pass (stale row left)
constrained            open (scan input to axil_clk)      pass (stale row left)
routing                207 violations                     166 violations, 49 shorts
drc                    20 markers on 4 rules              16 markers on 5 rules
lvs                    37 shorts                          30 shorts
power, ir              stop on the locked [power] entry   stop on the locked [power] entry
levels                 open (slice-l16 OPEN)              open (slice-l16 OPEN)
=====================  =================================  ==================================

The setup misses are paths from the DMA read router and the register
block into the slices' inputs (``u_dma_read_router/win_data[119]`` to
``u_slice0/win_data[119]``). The hold misses are pipe inputs into the
write buffers (``pipe2_mw_data[73]``), whose wires are now straight and
faster, and scan outputs fed from the slices (``u_slice2/scan_out[8]`` to
``scan_out[40]``). The clock slew misses lie on one leaf,
``clkbuf_leaf_93_clk_regs`` (BUFx8), which drives 22 registers spread over
51 um of the strip's top rows. The worst slews are at
``u_read_crossbar/_13610_/A1`` (290.4 ps at SS) and at the strip buffers'
inputs, where a BUFx12f drives 168 um of unbuffered M7 over a slice
(``pipe_wire_pipe0_mw_data_87_/A``, 272.4 ps): a held wire cannot meet
100 ps over that length, and the top has no repair after its global
route. One of the router's shorts is a top net against slice 3's
obstruction on M5 and M6 at its east edge (520.19, 85.73 um).

Slice-l17 is slice-l16's routed database (slice-l15's route) through the
repair stage with ``ECO_ROUTE_REPAIRS = ports``: a BUFx12f beside
``scan_out[15]`` and one beside ``clk``, 4 nets rerouted, the tree's rule
taken off the 41 kept clock nets. The router's first pass over the die
found 19 violations, its second 1, its third none (1,460 s on 4
threads); before the threshold swaps setup read -0.2 ps on one endpoint
and hold +5.0 ps, and 5 swaps took setup to +5.2 ps. Its first ``signoff
run`` failed only on the stale pending row of ``electrical``, whose
items all passed; with the row removed, the run ended SIGNOFF PASS with 27 checks passed.
Figures at sign-off: setup +3.6 ps, hold +5.0 ps, no slew over 100 ps,
power 55.65 mW, a static drop of 0.497% on VSS and 0.279% on VDD
against the slice's bar of 0.5%, 58,925 cells placed.
``checks/physical_targets.tcl`` passed on it (utilization 58.7%, SLVT
19.2%, hold buffers 4.88%), and ``checks/scan_shift.sh`` shifted its 16
chains (longest 515, 1,093 cycles). Both sign-off runs of slice-l17 ran
from a second checkout of the same commit whose build folder held
slice-l17, since the main build folder held slice-l16 for top-l22's
run; the project's lock was compared in both.

Own checks on top-l22 (with slice-l16): ``checks/scan_shift.sh`` passed
(76 chains, longest 581, 1,225 cycles); ``checks/flat_timing.tcl``
failed, setup -52.6 ps at func/SS on 407 endpoints, hold -105.8 ps at SS,
-73.5 ps at TT and -54.4 ps at FF, boundary skew up to -280.9 ps (15
minutes; top-l21: setup -269.3 ps, hold -104.3 ps).


8 Top-l23: repair on the routed database
========================================

Top-l23 is top-l22's routed database through the repair stage with
``ECO_ROUTE_REPAIRS = setup hold`` (``make top-patch``), then top-l22's
threshold swaps and final stage. A first try stopped in the hold repair,
which tried to buffer the pipe port's own net (``insert_buffer failed on
drvr_pin pipe2_mw_data[73]``, RSZ-3009); ``flow/eco_route.tcl`` now holds
each port net whose only cell is a held buffer (1,228 nets).

On the extracted route, before its swaps, the top stood at -175.3 ps on
496 endpoints with hold at -13.0 ps at FF. The setup repair resized 1,155
cells (326 larger, 829 to a faster threshold flavour) and the hold repair
added 224 buffers on 212 endpoints, so that 1,036 cells were new or
changed and 1,963 nets were routed again, the tree's rule taken off the
49 kept nets that carried it. The router took 3,122 s on 8 threads:
30,740 violations after its first pass, 3,691, 2,383, 1,143, 654, 483,
409, 387 and 361 after the ninth, against 166 before the repair. They
lie at the strip's top rows as before (62 at x 320 to 340 um, y 40 to
60 um), 200 of them on M2, 174 shorts. Every threshold swap counts as a
changed cell in the stage, so that most of the rerouted nets belonged to
cells whose layout did not change.

=====================================  ==================  ==================
Figure                                 top-l22             top-l23
=====================================  ==================  ==================
WNS / TNS before the swaps (ps)        -175.3 / -29,029    -35.2 / -1,606
cells swapped to SLVT                  4,832               3,299
final WNS / hold WNS (ps)              -95.0 / -16.4       +0.4 / -3.0
SLVT share (final)                     25.5%               24.2%
hold buffers                           5,564 (7.09%)       5,788 (7.28%)
router violations                      166                 361
=====================================  ==================  ==================

Top-l23's ``signoff run`` ended SIGNOFF OPEN with 20 checks passed
(every failing item on a pending row). Setup is met at every corner
(+0.4 ps at SS), and one hold path misses by 3.0 ps at FF, a scan path
from ``u_read_crossbar/slice_mw_valid[2]`` to ``field_given[6]`` SI. But
the repair made the layout worse: ``routing`` found 347 nets on M8,
above the top routing layer M7. The stage's incremental global route
kept the global router's extra layer (``GRT_EMPTY_LAYER``, which the
full route leaves empty), put guides on M8 under congestion, and the
router followed them; ``flow/eco_route.tcl`` now keeps the repair to
M7. With 361 router violations, 166 shorts in the routing check, 121
in LVS, and 85 DRC markers (58 of them M8 spacing at those wires), the
repaired route is not one to build on; what it shows is that the top's
timing closes with setup and hold repair after routing. Slew misses:
4,058 at SS (4,114 in top-l22). ``checks/physical_targets.tcl`` passed
(hold buffers 7.28%, SLVT 24.2%) and ``checks/scan_shift.sh`` passed on
its netlists; flat timing was not run on top-l23.

9 What is left
==============

- Build the top again from its tree on slice-l17's views; its ``levels``
  check needs a top built on the slice that passed. Its repair after
  routing should then count a threshold swap as an unchanged cell, since
  most of top-l23's 1,963 rerouted nets belonged to such cells.
- The top's slew misses (4,114 at SS): a repair after the global route,
  and a way to drive the 168 um pipe wires within 100 ps.
- The router's violations at the strip's top rows, under the slices,
  which give the routing, DRC and LVS misses.
- The clock leaf that spreads over 51 um of the strip's top rows.
- Flat timing's port budgets, timed from a different reference latency
  than sign-off's.
- The locked ``[power]`` entry at the top.
