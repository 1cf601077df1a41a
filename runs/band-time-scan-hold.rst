.. ----------------------------------------------------------------------
.. band-time-scan-hold.rst  Band time and scan hold mends, slice-l19, top-l27
.. ----------------------------------------------------------------------

===========================================
Band time and scan hold mends
===========================================

1 Faults
========

The RTL change for the save path (commit f7b8a85 to 213e4bf, see
:doc:`save-path-mends`) broke two rules, which two new directed tests show.
Both are extra phases of existing runs, so the bench keeps its twelve runs.

=========================  ==========================  ==================================================
Run                        Test                        Rule
=========================  ==========================  ==================================================
``+test=comp4``            ``band_time``               every band of a three-band frame within the goal,
                                                       3,200 cycles at ``LANES`` = 1 (specification 9.1)
``+test=narrow``           ``scan_hold``               a scan read waits only for context writes of its
                                                       column accepted up to it (interface 3.2)
=========================  ==========================  ==================================================

On commit 213e4bf both failed with the fault's symptom::

    BENCH FAIL: band_time: band 0 takes 3583 cycles, over the goal of 3200 cycles a band with LANES = 1
    BENCH FAIL: band_time: band 2 takes 3617 cycles, over the goal of 3200 cycles a band with LANES = 1
    BENCH FAIL: scan_hold at cycle 18198: pipe 0's scan read of column 293 accepted at edge 17988 answered after 210 cycles, over 18, with 99 writes of the column accepted after it by then
    BENCH FAIL: scan_hold at cycle 18560: pipe 1's scan read of column 293 accepted at edge 18350 answered after 210 cycles, over 18, with 99 writes of the column accepted after it by then

2 Causes and mends
==================

**Slow band.** The decompressor counts the index entries queued for each
window half, so that a half is released only once its last entry has left.
The count took the half from bit 20 of a queue entry. Since the index word
gained ``second_start`` and ``split``, an entry is the half followed by the
33-bit word, so the half is bit 33 and bit 20 is the low bit of
``second_start``. Every unsplit entry counted as one of half 0, which then
stayed busy while half 1 was walked. A band whose first source lay in half 0
could load its third source only after the second source's walk, about 500
cycles late. Sources alternate between the halves, so every second band was
slow. Both terms now read bit 33. No other use of the entry's fields has the
old layout: the window writer's merge and the decompressor's head fields take
the word as a whole.

**Held scan read.** The crossbar held a scan read while any context write of
its column stood at a port or in the slice's write register, so a stream of
later writes kept it waiting. It now notes, in the cycle of the read's first
request, the context writes of its column at the ports (from copies of the
cycle in which the read reached its port, less those already granted) and in
the slice's write register, and follows each from its grant into the register
until the slice takes it. A write that the slice takes in a cycle still holds
the read in that cycle, so the read reaches the slice at least two cycles
later, as before.

3 Results
=========

On commit 4a781f6 both tests pass, and the full bench passes at both levels.

==========================  ==============  ==============
Figure                      213e4bf         4a781f6
==========================  ==============  ==============
band 0 (first source in     3,583           3,108
half 0)
band 1 (half 1)             3,118           3,118
band 2 (half 0)             3,617           3,118
scan read from pipe 0       210 cycles      10 cycles
scan read from pipe 1       210 cycles      10 cycles
==========================  ==============  ==============

The bound of 18 cycles for the scan read is the 8-cycle read latency and two
cycles for each of the at most five writes that it waits for. Both reads
returned the entry of a pipe 1 write accepted a cycle after the read, which
the rule allows.

``FIGURE sbrow_cycles`` is now the longest band of the workload's frame, and
the bench fails when it exceeds the scaled goal. The workload has two bands,
of 2,881 and 2,887 cycles, so the figure stays 2,887 on both commits. Only
``band_time`` sees the fault. Why the workload's second band escaped it (its
groups include empty ones, which the decompressor skips) was not examined. The band times of
specification 9.1 were measured again with ``band_time`` at two and four
lanes (on a copy of the RTL with ``LANES`` changed, not committed): two lanes
take 1,592 to 1,616 cycles on 2:1 data and four lanes 950 to 965 on 4:1 data
coded in format 1, where the old table gave 1,700 to 1,800 and 940 to 980.

======================  =============  =============  ==================
Run                     Lines          Branches       Mutants (all,
                                                      control)
======================  =============  =============  ==================
top, before             98.8%          96.6%          26 of 30, 18 of 20
top, after              99.0%          97.0%          26 of 30, 19 of 20
slice, after            99.8%          99.7%          26 of 30, 19 of 20
======================  =============  =============  ==================

The RTL change redraws the mutants. The top's survivors are among those of
runs/bench.rst. At the slice a new control mutant survives, bit 33 of the
second index queue entry stuck at 1 in the term for half 0 of
``queue_holds`` (``index_queue[1][33] == h[0]``), so that half 0 ignores the
second entry. Entries are queued in walk order and sources are walked in the
order they were accepted, so an entry of half 1 ahead of one of half 0
belongs to the older source, and only the oldest source may finish: half 0
cannot be released at that moment in any case. A temporary check bound into
every decompressor (not committed) saw the case for 2 to 42 cycles a slice
over the twelve runs, never with half 0 walked and otherwise free. The
survivor is judged to change no output; no proof of equivalence was run.

The same fault in both terms (half 1 held by entries of half 0) is caught by
a further directed test, ``half_swap`` (``+test=comp4 +also=band_time,half_swap``).
Over seven bands, three pairs of bands carry alike sources from opposite
window halves and must take the same time within 16 cycles. A stall at
slice 1's exchange port holds slice 0's lanes for about 130 cycles with the
next source's first groups queued. On the RTL the pairs take 695/694,
697/698 and 698/700 cycles. With the source line changed to ``1'b1 == h[0]``
band 3 takes 836 cycles against band 4's 698 and the run fails. Which pair
catches the fault depends on the pipeline to the cycle, so a later pipeline
change can make the test stop catching it.

4 Slice static drop
===================

Slice-l18's drop peaked at one rail segment 41.31 um above the south edge,
from x 104 to 108.8 um, where the rows end at field bank 3's halo::

    u_proj/u_east_out/head_data\[23\]$_DFFE_PP_,VDD,M1,108.0270,41.3100,0.695875
    clkbuf_4_5__f_clk_regs,VDD,M1,106.0020,41.3100,0.695943

The M5 strap pair at x 108.8 um lies in the halo, so the grid cuts it there,
and those rows were fed from the pair at x 103.4 um alone, 5.4 um from their
end, with a leaf clock buffer of the register tree near the end. Inside a
row a point is at most 2.7 um from a pair, fed from both sides. The slice's
grid now adds an M5 pair at every row end more than half a pitch from its
last pair. Five ends qualify, at x 19.5, 52.6, 100.6, 108.2 and 119.0 um,
each pair kept 0.3 um clear of the regular pairs::

    Extra M5 pair at x 19.538
    Extra M5 pair at x 52.630
    Extra M5 pair at x 100.582
    Extra M5 pair at x 108.228
    Extra M5 pair at x 119.028

==================  =============  =============  =============
Rail                slice-l17      slice-l18      slice-l19
==================  =============  =============  =============
VDD                 0.279%         0.589%         0.28%
VSS                 0.497%         0.530%         0.30%
==================  =============  =============  =============

5 Layout
========

Slice-l19 went through the whole flow on the new RTL and grid: 50,894 cells
after synthesis by signoff's count, no overflow at global route (setup
-4.4 ps on 16 endpoints), no violation after the detailed route (2,552 s on
12 threads, beside the top's placement). The repair after routing changed no
net, and the threshold swaps moved 132 cells to SLVT.

==================================  ==============  ==============
Figure                              slice-l18       slice-l19
==================================  ==============  ==============
cells after synthesis (signoff)     50,930          50,894
cells in the final database         61,337          61,222
setup WNS after the final stage     +11.6 ps        +22.6 ps
hold WNS after the final stage      +1.1 ps         +4.4 ps
utilization                         60.5%           60.4%
SLVT share                          21.8%           21.4%
hold buffers                        4.87% (5,537)   4.89% (5,549)
scan chains, longest                16, 526         16, 526
==================================  ==============  ==============

Its first ``signoff run`` ended SIGNOFF FAIL with 27 checks passed, setup
+22.6 ps, hold +4.4 ps and 55.96 mW, on one item::

    FAIL  ir           2 of 3 items passed, 1416 s
            fail pending/*: nothing fails under the pending row mfmv_slice:ir: remove the row

The row left signoff/pending, and the figures went to runs/signoff.csv. The
second ``signoff run`` on the same database ended SIGNOFF PASS with 28
checks passed (drop 0.28% on VDD and 0.30% on VSS), and so did a third
at commit 8f8edca, whose bench holds ``half_swap``. The scan shift (checks/scan_shift.sh, 16 chains, 1,115 cycles) and the
physical targets pass on the final database.

Top-l27 is the top of the current RTL on slice-l19's views: 37,929 cells in
the synthesis report, setup -44.8 ps after global placement and -3.2 ps
after detailed placement, -28.3 ps on 212 endpoints after the tree (top-l26:
-32.2 ps on 278). Global routing had no overflow, and its repairs left
setup at -80.7 ps::

    global_route: setup WNS -180.7 ps after the electrical repair
    global_route: setup WNS -80.7 ps after the setup repair
    global_route: 1409 pins over the slew limit on the first route, 246 on the second after the repair

The stage's report read -87.0 ps on 20 endpoints and hold -16.7 ps. Thirteen
of the endpoints are the DMA read router's window and source table data
into the slices, on which a 53.6 fF wire from a BUFx12f takes 245 ps::

    2   53.6   15.0   36.3  915.1 v load_slew43549/Y (BUFx12f_ASAP7_75t_SL)
    2   15.0   41.8  245.3 1160.5 v place39314/Y (BUFx12f_ASAP7_75t_SL)

The detailed route ended with no violation after 1 h 55 min on 12 threads.
On its extracted parasitics setup missed by 124.3 ps on 208 endpoints, hold
by 22.0 ps, and 1,205 pins were over the slew limit. The repair after
routing then stopped in the setup repair's rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_read_crossbar/_13665_/Y' and net 'u_read_crossbar/_02935_' at grid (298395, 32775): found route to 1 pins, expected 4
    Error: eco_route.tcl, 219 RSZ-0074

The incremental global route that the repair starts from had a route to
one of the net's four pins. The cause was not examined further. The top's
patch stage now passes the routed database on unchanged (Makefile
``top_PATCH_ARGS``), so no repair after routing was made. The threshold
swaps moved 1,806 cells to SLVT, 415 of them slew drivers, and left setup at
-78.5 ps on 14 endpoints, hold at -24.8 ps and 851 slew misses on extracted
parasitics. The physical targets pass on the final database (channels 9.40
to 9.72 um, SLVT 19.9% of 63,107 cells, hold buffers 6.76% of cell area).
