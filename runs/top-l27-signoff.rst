.. ----------------------------------------------------------------------
.. top-l27-signoff.rst  Slice-l19 and top-l27 rebuilt, the top's sign-off
.. ----------------------------------------------------------------------

===========================================
Slice-l19 and top-l27 rebuilt, the top's sign-off
===========================================

1 Rebuild
=========

The build folder that held slice-l19 and top-l27 was lost with its
machine. Both levels were built again from the committed files at commit
8e165f2 (``make -j2 top-final``, the slice on 4 threads, the top on 8,
detailed routing on 12). Commit 1ae6013 added ``ECO_SETUP_ARGS`` to
flow/eco_route.tcl before the slice's patch stage ran; it is empty at both
levels, so no stage changed. Every stage gave the figures of the first
build:

==============================  ==============================  ==============================
Stage                           slice-l19                       top-l27
==============================  ==============================  ==============================
global placement                --                              -44.8 ps, 141 endpoints
tree                            +10.5 ps, hold +14.9 ps         -28.3 ps on 212, hold +7.7 ps
global route                    -4.4 ps on 16, no overflow      -87.0 ps on 20, no overflow,
                                                                246 slew misses by estimate
detailed route                  no violation (2,015 s)          no violation (5,893 s)
extracted route                 --                              -124.3 ps on 208, hold -24.8 ps
final                           +22.6 ps, hold +4.4 ps,         -78.5 ps on 14, hold -24.8 ps,
                                61,222 cells                    63,107 cells, SLVT 19.9%
==============================  ==============================  ==============================

The top's patch stage passed the routed database on unchanged, as the
Makefile's ``top_PATCH_ARGS`` sets since top-l27's first build stopped in
its setup repair (RSZ-0074). The pictures of the first build,
runs/slice-l19.png and runs/top-l27.png, show these layouts.

2 Slice sign-off
================

``make signoff-slice`` ended SIGNOFF PASS with 28 checks passed: setup
+22.6 ps, hold +4.4 ps, 55.96 mW, 50,894 cells after synthesis. The own
checks on the final database pass::

    scan_shift: PASS 16 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 526, 1115 cycles (121 s)
    four_state: PASS 32 control outputs known in every one of 64 idle cycles after 24 reset cycles (25 X before reset, 40 s)
    physical_targets: PASS mfmv_slice 12_final.odb: utilization 60.4% (at least 56%), SLVT 21.4% of 61,222 cells (at most 28%), hold buffers 4.89% of cell area, 5,549 cells (under 10%)

3 Top sign-off
==============

This is the first top sign-off on the corrected locked ``[power]`` entry,
and the first of the current RTL. ``make signoff-top`` (``-j 8``, 4,074 s
in ``drc``) ended::

    SIGNOFF FAIL mfmv_top (not signed off): 22 passed; failed: routing, power, ir, drc, lvs, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``routing``, ``power``, ``ir``, ``drc`` and ``lvs`` failed only on their
pending rows, under which nothing failed any more; ``record`` on the figures
of top-l24b in runs/signoff.csv. The narrowed constant-output allowance
passed ``structure`` (7 of 7 items). The figures:

==========================  ==================================================
Figure                      top-l27 at sign-off
==========================  ==================================================
setup, func/SS              -78.5 ps on 13 endpoints, TNS -398.5 ps: 9 into
                            u_slice0/win_data and u_slice1/win_data from the
                            DMA read router's window registers, 3 from
                            pipe1_srr_ready into pipe 1's scan response
                            buffer (-20.1 ps), 1 from the sequencer's
                            src_half into slice 3 (-5.2 ps)
setup, TT and FF            +92.2 ps and +151.6 ps
hold                        -25.3 ps at SS (51 endpoints, 41 of them
                            pipe2_mw_data into pipe 2's write buffer), -20.9 ps
                            at TT, -21.6 ps at FF (70 endpoints)
output hold                 -20.3 ps at SS on 5 slice scan outputs
                            (u_slice2/scan_out[10] to scan_out[42])
slew over 100 ps            851 pins at SS, 613 at TT, 546 at FF; worst
                            place39314/A 593.3 ps, u_slice0/west_out_ready
                            576.0 ps
clock                       skew 75.0 ps, slew 43.6 ps, latency 662.4 ps at SS
power                       252.62 mW, 233.18 mW of it in the macros (four
                            slices at their own 55.96 mW, and the top's SRAM)
static IR drop              1.433% (10.0 mV) on VDD, 1.420% on VSS
routing, LVS, DRC           no open net, no short, no marker in the 270 windows
                            drawn (120,658 markers in 17 rules that stock
                            blocks break too, not judged)
cells                       37,923 after synthesis, 63,235 placed
wire                        1,102,924 um, 824,439 vias
==========================  ==================================================

signoff/pending lost its rows for ``routing``, ``power``, ``ir``,
``drc`` and ``lvs``, and the top's route row; the slack and electrical rows
give top-l27's figures; runs/signoff.csv holds the new top figures. The
second ``make signoff-top`` on the same database (3,965 s in ``drc``)
ended::

    SIGNOFF OPEN mfmv_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

4 Own checks on the top
=======================

::

    scan_shift: PASS 76 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 591, 1245 cycles (795 s)
    scan_in_cone: PASS, 76 top scan inputs reach only SI pins (28 flip-flops, top and one slice), each enabled from scan_en without inversion
    physical_targets: PASS mfmv_top 12_final.odb: channels 9.40 to 9.72 um (at most 10 um), utilization 18.2% (not a target here), SLVT 19.9% of 63,107 cells (at most 28%), hold buffers 6.76% of cell area, 5,706 cells (under 10%)
    ir_drop_sum: PASS slice and top drops added: VDD 1.712%, VSS 1.716%, limit 2.5% a rail
    flat_timing: FAIL func/SS, func/FF, func/TT, shift/SS, shift/FF, shift/TT of 6 sessions; setup/hold WNS in ps: func/SS -108.7/-25.3, func/FF 151.6/-21.6, func/TT 92.2/-20.9, shift/SS 2083.2/-25.3, shift/FF 2526.5/-21.6, shift/TT 2376.6/-20.9; boundary skew up to -291.9 ps (func/SS); 22.0 min

Flat timing reads setup 30.2 ps worse than sign-off at SS (126 endpoints),
worst from u_dma_read_router/win_data[83] into slice 0's window writer;
its hold misses are the pipe input and scan output paths that sign-off
reports.

5 Trial of the repair after routing
===================================

``make top-patch-trial`` runs the top's repair after routing on
top-l27's routed database with ``ECO_SETUP_ARGS=-skip_buffering``, so that
the setup repair makes no rebuffering move, which is where RSZ-0074 had
stopped it. It ran beside the top's first sign-off. Both repairs ran
through, on the extracted route's parasitics and before any reroute::

    eco_route: before repair, 1205 slew misses, WNS -124.3 ps, TNS -6326.7 ps, 208 failing endpoints, hold WNS -22.0 ps at fast
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove CloneMove
        final |       0 |     573 |        0 |      1 |     6 |    +0.0% |  -30.062 |    -1200.1 |      -45.8 |      3 | u_slice0/win_data[75]
    [INFO RSZ-0051] Resized 573 instances: 227 up, 0 up match, 0 down, 346 VT
    [INFO RSZ-0032] Inserted 362 hold buffers.
    eco_route: 504 cells new or moved, 1002 nets to route again
    eco_route: 427 more nets lost their wires in the global route and are routed again

The hold repair ended at +10.0 ps. The detailed route of the 1,429 nets
then stood at 4,652 violations 30% into its first iteration when the
kernel stopped the router for want of memory (23.7 GB resident beside the
sign-off's checks)::

    Out of memory: Killed process 22426 (openroad.bin) total-vm:24881676kB, anon-rss:23695108kB

A second attempt, with the trial's processes marked to be stopped first
for memory, ran beside the top's second sign-off and repeated the repairs
exactly. Its reroute ended the first iteration with 14,443 violations and
stood at 11,281, 30% into the second, when it was stopped to leave the
machine to the sign-off (about half an hour into the route)::

    [INFO DRT-0199]   Number of violations = 14443.
        Completing 30% with 11281 violations.

So the trial gives no routed database and no figure after routing. It
shows that the setup repair runs without its buffering moves, and what the
two repairs reach on the routed parasitics. The reroute of their 1,429 nets
starts far worse than top-l24b's (781 nets, 109 violations left after 8
iterations), and whether it ends clean is not known. The main flow still
leaves the repair out.

6 Continuous integration
========================

``.ci/run`` on a fresh clone of commit 8e165f2, with an empty HOME, at low
priority beside the slice's placement and tree, passed in 1,192 s.
