.. ----------------------------------------------------------------------
.. top-l28.rst  The top's repair after routing mended, top-l28
.. ----------------------------------------------------------------------

==============================================
Top-l28: the top's repair after routing mended
==============================================

Top-l28 is top-l27 (on slice-l19's views) with a new patch stage: the
stages up to the detailed route are top-l27's and were kept, since their
inputs did not change. The runs below were made on the routed database of
top-l27 (build/mfmv_top/11_drt.odb), at commit 1d35fbf and after.

1 Cause of RSZ-0074
===================

Top-l27's setup repair after routing had stopped on::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_read_crossbar/_13665_/Y' and net 'u_read_crossbar/_02935_' at grid (298395, 32775): found route to 1 pins, expected 4

The net's guides in the routed database join the driver and three loads;
the fourth load, ``_13668_/B`` at (298.651, 33.329) um, lies in a grid cell
that none of its 15 guides covers. Scripts outside the flow loaded the
routed database and the SPEF of its extraction as flow/eco_route.tcl does,
started the incremental global route and ran
``repair_timing -setup -skip_buffer_removal``:

=====================================================  =========  ===========  ==============================
Script                                                 Threads    RSZ-0075     End of the setup repair
=====================================================  =========  ===========  ==============================
own loader, ``grt::have_routes`` printed after start   1, 7, 8,   none         +0.02 ps by estimate,
                                                       12                      12 buffers, 271 resized
flow/eco_route.tcl, as committed                       8, 12      221          RSZ-0074 (the retry then held
                                                                               the net: -30.06 ps, no buffer)
flow/eco_route.tcl without the timing summary, the     3 or 8     221          RSZ-0074, -30.06 ps
netlist snapshot, or the extraction run; or with the
loader's pin and guide reads
flow/eco_route.tcl with ``grt::have_routes`` after     8          none         +0.02 ps, 12 buffers
the start
=====================================================  =========  ===========  ==============================

RSZ-0075 is the resizer's warning "makeBufferedNet failed for driver",
on which it skips the move. The loader differed from the stage in one call
that changes state: ``grt::have_routes``, which reads the stored guides into
the global router when it holds no route. On a database with detailed
routes, ``global_route -start_incremental`` sets the global router up afresh
and holds no route, so the resizer found no tree for any net that it
would buffer (RSZ-0075), and on ``_02935_``, whose route held only part of
its pins, it stopped (RSZ-0074). The threads were not the cause.

flow/eco_route.tcl now calls ``grt::have_routes`` after the start and
stops if it finds no route. The same stage serves the slice, whose patch
makes no change on slice-l19 (its DEF and views came out byte for byte
equal, so the top's inputs did not change).

2 A slew repair ahead of the setup repair
==========================================

The first attempt of the new stage (at commit 1d35fbf, before the mend of
section 1) ran ``repair_design`` at the level's 20% slew margin ahead of
the setup and hold repairs. It inserted 1,820 buffers on 1,805 nets and
resized 448 cells in 18 s; the legalisation then left 5,126 nets to route
again, and the incremental global route's end was still in its maze
routing on one thread 22 minutes later, when the run was stopped. The
top's patch stage runs the setup and hold repairs only.

3 Top-l28
=========

The patch stage (``make top-final`` at commit 9f45e8d; the Makefile's
``top_PATCH_ARGS``: setup and hold repair, every signal net routed again,
12 threads) read the routed database's extraction (-124.3 ps on 208
endpoints, hold -22.0 ps at FF, 1,205 slew misses at SS) and:

* setup repair: +0.02 ps by its estimate, 271 cells resized (194 of them
  to another threshold), 12 buffers;
* hold repair: +10.0 ps at the 10 ps margin, 358 hold buffers;
* 424 cells new or moved, 1,201 nets without their wires after the
  incremental global route; then every one of the 65,599 signal nets was
  routed again from its guides.

The detailed route ended with no violation (iterations 0 to 3: 40,167,
14,466, 12,879 and 1,709 violations, as in top-l27's own route; the stage
took 5,761 s beside other runs). On its extracted parasitics setup missed by
57.5 ps on 127 endpoints, most of them in pipe 0's scan response buffer
(``u_scan_responses/spill[0]``), and 1,250 pins were over the slew limit at
SS; hold was +6.6 ps at FF. The repair's estimate of +0.02 ps did not hold
on the new wires. The threshold swaps then moved 900 cells to SLVT for
setup and 430 slew drivers, and the final database reads::

    place: 12_final WNS -9.3 ps, TNS -21.6 ps, 4 failing endpoints, hold WNS 4.8 ps (ideal clock); 63477 cells, 8477.9 um2, SLVT 19.3%
    eco: after the swaps, 841 slew misses

runs/top-l28.png is the final database (cells and pins, M5 and above
hidden).

==============================  ==============================  ==============================
Stage                           top-l27                         top-l28
==============================  ==============================  ==============================
extracted route                 -124.3 ps on 208, hold -22.0    the same database
repair after routing            none                            +0.02 ps and hold +10.0 ps by
                                                                estimate, 12 + 358 buffers
rerouted                        --                              -57.5 ps on 127, hold +6.6 ps,
                                                                1,250 slew misses, no violation
final                           -78.5 ps on 14, hold -24.8 ps,  -9.3 ps on 4, hold +4.8 ps,
                                851 slew misses, 63,107 cells   841 slew misses, 63,477 cells
==============================  ==============================  ==============================

4 Own checks on top-l28
=======================

``make -k check-scan-top check-scan-in check-physical check-flat`` beside
the sign-off run::

    scan_shift: PASS 76 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 591, 1245 cycles (630 s)
    scan_in_cone: PASS, 76 top scan inputs reach only SI pins (28 flip-flops, top and one slice), each enabled from scan_en without inversion
    physical_targets: PASS mfmv_top 12_final.odb: channels 9.40 to 9.72 um (at most 10 um), utilization 18.2% (not a target here), SLVT 19.3% of 63,477 cells (at most 28%), hold buffers 7.04% of cell area, 6,064 cells (under 10%)
    flat_timing func/SS: setup WNS -39.1 ps, TNS -1408.2 ps, 143 failing endpoints; hold WNS -2.6 ps, TNS -2.6 ps, 1 failing endpoints
    flat_timing func/SS: boundary registers: 6124 setup and 6124 hold paths, mean clock arrival top 634.8 to 702.7 ps, slices 383.6 to 604.8 ps, worst skew -292.8 ps (capture less launch), u_sequencer/src_valid[2]$_SDFFE_PP0P_/QN to u_slice2/u_decompressor/g_half[1].u_half_gate/u_icg/ENA
    flat_timing func/TT: setup WNS 99.9 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 7.2 ps, TNS 0.0 ps, 0 failing endpoints
    flat_timing func/FF: setup WNS 157.1 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 1.7 ps, TNS 0.0 ps, 0 failing endpoints

The flat hold miss at SS is slice 0's compressor output ``cw_data[31]``
into the write-back input register, 2.6 ps short; sign-off, which times
the slice by its Liberty view, finds it met. The boundary skew is that of
top-l27's clock tree, which this layout keeps.

The slice's own checks on its final database (``make -k check-four-state
check-scan-slice``, and ``check-physical`` above)::

    four_state: PASS 32 control outputs known in every one of 64 idle cycles after 24 reset cycles (25 X before reset, 41 s)
    scan_shift: PASS 16 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 526, 1115 cycles (133 s)
    physical_targets: PASS mfmv_slice 12_final.odb: utilization 60.4% (at least 56%), SLVT 21.4% of 61,222 cells (at most 28%), hold buffers 4.89% of cell area, 5,549 cells (under 10%)

The slice's layout did not change; ``signoff run signoff/mfmv_slice.toml``
ran again on its final database (written again by the new patch stage;
its DEF, netlist and views came out byte for byte equal) and ended SIGNOFF PASS
with 28 checks passed, setup +22.6 ps, hold +4.4 ps, 55.96 mW.

CI (``.ci/run`` on a fresh clone of commit 9f45e8d with an empty HOME, at
low priority beside the top's reroute and the slice's sign-off) passed in
1,576 s.

5 Top sign-off
==============

``make signoff-top`` (``-j 8``, 4,327 s in ``drc``) ended::

    SIGNOFF FAIL mfmv_top (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` failed on top-l27's figures in runs/signoff.csv::

    fail hold_slack_ns: 0.004832, recorded as -0.025306 (within 0.0178)
    fail setup_slack_ns: -0.009042, recorded as -0.078515 (within 0.0178)

The file now holds top-l28's figures (setup, hold, cell area, wire length,
power). ``slack`` and ``electrical`` are open on their pending rows::

    fail setup/func/SS: -0.009042 ns (at least 0), pipe1_srr_ready to u_read_crossbar/g_pipe[1].u_pipe_port/u_scan_responses/out_data[34]$_DFFE_PP_/D; 4 of 16380 endpoints miss, by 0.02133 ns in all
    fail slew/func/SS: 833 pins over; worst u_slice0/west_out_ready 0.5576 ns (at most 0.1), place39480/A 0.4127 ns (at most 0.1)
    fail slew/func/TT: 580 pins over; worst u_slice0/west_out_ready 0.5522 ns (at most 0.1), place39480/A 0.3977 ns (at most 0.1)
    fail slew/func/FF: 527 pins over; worst u_slice0/west_out_ready 0.5506 ns (at most 0.1), place39480/A 0.3907 ns (at most 0.1)

The shift mode's slew items read the same counts. Hold passes in both modes
at every corner (``hold_slack_ns`` 0.004832). Routing, LVS, DRC, power
(252.62 mW), IR (1.43% on VDD, 1.42% on VSS) and structure (7 of 7) pass.
The four setup misses: ``pipe1_srr_ready`` into pipe 1's ``out_data[34]``
(-9.0 ps; the port budget counts from a reference register whose clock
arrives at 709.0 ps, the capture register's at 603.7 ps), the sequencer's
``src_half`` into slice 3 (-6.1 ps) and the DMA read router's
``win_data[99]`` and ``[91]`` into slice 0 (-4.6 and -1.6 ps).
``checks/ir_drop_sum.py`` on both reports: VDD 1.712%, VSS 1.716%, PASS.

6 Against top-l24b
==================

=============================================  ====================  ====================  ====================
Figure                                         top-l24b              top-l27               top-l28
=============================================  ====================  ====================  ====================
Setup, func/SS, at sign-off                    -28.1 ps on 7         -78.5 ps on 13        -9.0 ps on 4
Hold at sign-off                               -2.8 ps at FF on 1    -25.3 ps at SS on 51  +4.8 ps, met
Flat timing, setup and hold (SS)               -52.3 ps, -2.8 ps     -108.7 ps, -25.3 ps   -39.1 ps, -2.6 ps
Boundary clock skew (SS)                       -256.6 ps             -291.9 ps             -292.8 ps
Pins over 100 ps slew at TT                    601                   613                   580
Routing, LVS, DRC                              fail                  pass                  pass
=============================================  ====================  ====================  ====================

The boundary skew is the one figure worse than top-l24b's: it is set by
top-l27's clock tree (the sequencer's ``src_valid[2]`` launching at the
top's late arrival into a half-buffer clock gate of slice 2), which
top-l28 keeps, and the repair after routing does not touch the tree. Flat
hold misses by 2.6 ps on one path at SS (section 4).

With runs/signoff.csv updated, ``signoff run signoff/mfmv_top.toml -j 8
--only bench,size,placement,routing,parasitics,slack,power,record`` (its own
``--out``) ended::

    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF PARTIAL mfmv_top (not signed off): 7 passed; open: slack; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults

The full top run was not repeated with the updated file.
