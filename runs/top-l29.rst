.. ----------------------------------------------------------------------
.. top-l29.rst  Named edits on the top's routed database, top-l29
.. ----------------------------------------------------------------------

==================================================
Top-l29: named edits on the top's routed database
==================================================

Top-l29 is top-l28 with a new stage after the top's patch: a short list of
named edits (flow/mfmv_top/eco_edits.tcl), applied by flow/eco_edit.tcl to
the patch stage's database, with only the changed nets routed again. The
stages up to the patch are top-l28's and were kept, since their inputs did
not change. The threshold swaps and the final stage now read the edited
database (``ECO_INPUT``); at the slice they read the patch stage's as
before, and its threshold swaps, final database, DEF, netlist, GDS and
views came out byte for byte equal (its SPEF differs only in its date).

1 What the edits are for
========================

Top-l28 left two figures of the table in section 6 of :doc:`top-l28` where
they were, and both lie at the slices' edge:

* flat hold at SS: -2.6 ps on slice 0's compressor output ``cw_data[31]``
  into the write-back input register ``out_data[31]``. Sign-off, which
  times the slice by its Liberty view, reads +8.9 ps at SS on the same
  path, so the view's clock-to-output is 11.5 ps shorter than the slice's
  own cells give. No other path across a slice's edge held less than 10
  ps in flat timing at SS;
* boundary clock skew at SS: -292.8 ps, against top-l24b's -256.6 ps. A
  probe of flat timing at func/SS (``checks/flat_timing.tcl`` with a
  listing of every register-to-register path across a slice's edge whose
  skew exceeded 240 ps) found four:

  ===================================  ===============================================  =========
  Launch (top)                         Capture (slice)                                  Skew (ps)
  ===================================  ===============================================  =========
  ``u_sequencer/src_valid[2]``         slice 2, ``g_half[1].u_half_gate/u_icg/ENA``     -292.8
  ``u_sequencer/src_valid[2]``         slice 2, ``g_half[0].u_half_gate/u_icg/ENA``     -282.9
  ``u_sequencer/src_half``             slice 1, ``g_half[1].u_half_gate/u_icg/ENA``     -269.3
  ``u_sequencer/src_valid[1]``         slice 1, ``g_half[0].u_half_gate/u_icg/ENA``     -258.9
  ===================================  ===============================================  =========

  A half-buffer clock gate sits near the root of its slice's tree, and the
  three sequencer registers hang on the top's leaf buffers
  ``clkbuf_leaf_268`` and ``_269`` (BUFx8, 21 registers each, 52 ps at SS),
  whose input net, ``clknet_5_4_0_clk_regs``, passes within 10 um of them.
  Moving their clock pins onto that net launches them about one leaf
  buffer earlier.

2 Top-l29a: the first edit
==========================

The first list moved the three clock pins and put an HB1xp67 delay cell
ahead of ``out_data[31]``. Five nets were routed again; the detailed route
took three iterations over the whole die (51, 13 and 0 violations; 25 and
27 minutes for the first two) and the stage 3,407 s on 8 threads. On its
extracted parasitics::

    place: 11_edit WNS -57.4 ps, TNS -2147.4 ps, 128 failing endpoints, hold WNS -8.1 ps (ideal clock); 63478 cells, 8478.0 um2, SLVT 17.2%

against the patch stage's -57.5 ps and hold +6.6 ps. Hold failed at FF on
at least 10 scan inputs in the read crossbar (-8.1 ps at worst, the 10
shown by ``report_checks``), and two causes showed:

* the global router had routed ``clknet_5_4_0_clk_regs`` again on the
  signal layers. A net that drives only clock buffers gets the clock
  layers (M4 and up); with registers on it, it counts as a leaf net. Its
  guides moved from M4 (73) and M5 (45) to M2 (47), M3 (39), M5 (46), M6
  (33) and M7 (12), and the slew at its buffers' inputs rose from 45 to
  50 ps to 48 to 82 ps at SS. The leaf ``clkbuf_leaf_24`` became 18 ps
  slower at FF (51.4 against 33.6 ps), and the scan input
  ``slice_mw_data[252]`` (SI) below it failed by 8.1 ps;
* the earlier launch took from the moved registers' scan successors on
  other leaves: ``src_valid[1]`` into pipe 1's ``out_data[43]`` (SI) went
  from +23.5 to -5.0 ps at FF, and ``src_half`` into the sequencer's
  ``command_active`` (SI) from +21.1 to +1.3 ps.

Setup into the moved registers kept at least 241 ps, and setup from them
into the slices widened: ``src_half`` into slice 3, one of sign-off's four
misses, went from -31.2 to +11.1 ps on these parasitics.

flow/eco_edit.tcl now keeps the stored guides of such a tree net and adds
guides on M1 to M4 over the gcells between each moved clock pin and the
input of the leaf buffer that drove it, and the list puts an HB3xp67 delay
cell (about 26 ps at FF) ahead of each of the two scan inputs.

3 Top-l29
=========

``make top-final`` at commit 5bb62ec (the edit stage on 8 threads) kept every
stage up to the patch and ran the edits::

    eco_edit: 1 tree nets keep their stored guides, 12 guides added
    eco_edit: 3 new cells, 9 nets to route again
    eco_edit: 0 detailed routing violations
    place: 11_edit WNS -57.5 ps, TNS -2131.5 ps, 127 failing endpoints, hold WNS 6.6 ps (ideal clock); 63480 cells, 8478.2 um2, SLVT 17.2%

The detailed route again swept the whole die: 41 violations after its
first iteration and none after its second; the stage took 3,317 s. The
tree net's guides are its stored ones (M4 85, M5 45 and 28 each on M1 to
M3, against 73 and 45 on M4 and M5 before), and the slew at its buffers'
inputs is 49 to 56 ps at SS (45 to 51 before; 48 to 82 in top-l29a). On
the edited parasitics, at FF, the moved registers' scan successors hold
with 37.6 ps (``src_valid[3]``), 35.7 ps (pipe 1's ``out_data[43]``) and
32.8 ps (``command_active``).

The threshold swaps then moved 900 cells to SLVT for setup and 430 slew
drivers, as on top-l28, and the final database reads::

    place: 12_final WNS -9.3 ps, TNS -15.6 ps, 3 failing endpoints, hold WNS 4.8 ps (ideal clock); 63480 cells, 8478.2 um2, SLVT 19.3%
    eco: after the swaps, 842 slew misses

runs/top-l29.png is the final database (cells and pins, M5 and above
hidden).

The slice's threshold swaps and final stage ran again, since their scripts
now take the database's name (``ECO_INPUT``), and wrote the same swap list,
final database, DEF, netlist, GDS and views as before, byte for byte; its
SPEF differs only in its date line. ``signoff run signoff/mfmv_slice.toml``
on it (``-j 6``) ended SIGNOFF PASS with 28 checks passed, setup +22.6 ps,
hold +4.4 ps, 55.96 mW.

4 Own checks on top-l29
=======================

``make check-flat`` on top-l29's sign-off outputs with slice-l19's
(24.6 minutes)::

    flat_timing func/SS: setup WNS -39.2 ps, TNS -1378.2 ps, 144 failing endpoints; hold WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints
    flat_timing func/SS: boundary setup WNS -39.2 ps (u_dma_read_router/win_data[87]$_DFFE_PP_/QN to u_slice1/u_window_writer/head_data[87]$_DFFE_PP_/D); hold WNS 11.7 ps (u_slice0/u_proj/u_field/frr_data[41]$_DFF_P_/QN to u_read_crossbar/field_held_data[41]$_DFF_P_/D)
    flat_timing func/SS: boundary registers: 6124 setup and 6124 hold paths, mean clock arrival top 632.2 to 702.7 ps, slices 383.6 to 604.8 ps, worst skew -250.9 ps (capture less launch), u_sequencer/src_valid[2]$_SDFFE_PP0P_/QN to u_slice2/u_decompressor/g_half[1].u_half_gate/u_icg/ENA
    flat_timing: FAIL func/SS of 6 sessions; setup/hold WNS in ps: func/SS -39.2/7.8, func/FF 156.9/1.7, func/TT 99.5/7.2, shift/SS 2084.5/7.8, shift/FF 2526.9/1.7, shift/TT 2377.1/7.2; boundary skew up to -250.9 ps (func/SS); 24.6 min, logs in /work/main/build/flat_timing

Flat hold is met at every corner in both modes. ``src_valid[2]`` launches
41.9 ps earlier than on top-l28 (the edit's estimate was about 52 ps; the
tree net's three new loads slowed it a little). The FF hold of 1.7 ps is
slice 2's last scan flop into the output ``scan_out[37]``, as on top-l28.

``make -k check-scan-top check-scan-in check-physical`` and
``make -k check-four-state check-scan-slice``::

    scan_shift: PASS 76 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 591, 1245 cycles (753 s)
    scan_in_cone: PASS, 76 top scan inputs reach only SI pins (28 flip-flops, top and one slice), each enabled from scan_en without inversion
    physical_targets: PASS mfmv_slice 12_final.odb: utilization 60.4% (at least 56%), SLVT 21.4% of 61,222 cells (at most 28%), hold buffers 4.89% of cell area, 5,549 cells (under 10%)
    physical_targets: PASS mfmv_top 12_final.odb: channels 9.40 to 9.72 um (at most 10 um), utilization 18.2% (not a target here), SLVT 19.3% of 63,480 cells (at most 28%), hold buffers 7.04% of cell area, 6,064 cells (under 10%)
    four_state: PASS 32 control outputs known in every one of 64 idle cycles after 24 reset cycles (25 X before reset, 55 s)
    scan_shift: PASS 16 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 526, 1115 cycles (161 s)

The scan shift runs through the two new delay cells on the top's chains.
The physical check counts hold buffers by the repair's names, so the three
delay cells of the edits (0.23 um2) are not among its 6,064.

5 Top sign-off
==============

``make signoff-top`` (``-j 8``, 4,674 s in ``drc``) ended::

    SIGNOFF OPEN mfmv_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 19 of 19 on top-l28's figures in runs/signoff.csv, each
within its tolerance; the file now holds top-l29's cell area, setup slack
and wire length. ``slack`` and ``electrical`` are open on their pending
rows::

    fail setup/func/SS: -0.009057 ns (at least 0), pipe1_srr_ready to u_read_crossbar/g_pipe[1].u_pipe_port/u_scan_responses/out_data[34]$_DFFE_PP_/D; 3 of 16380 endpoints miss, by 0.01532 ns in all
    fail slew/func/SS: 834 pins over; worst u_slice0/west_out_ready 0.5576 ns (at most 0.1), place39480/A 0.4127 ns (at most 0.1)
    fail slew/func/TT: 580 pins over; worst u_slice0/west_out_ready 0.5522 ns (at most 0.1), place39480/A 0.3977 ns (at most 0.1)
    fail slew/func/FF: 527 pins over; worst u_slice0/west_out_ready 0.5506 ns (at most 0.1), place39480/A 0.3907 ns (at most 0.1)

The three setup misses are ``pipe1_srr_ready`` into pipe 1's
``out_data[34]`` (-9.1 ps) and the DMA read router's ``win_data[99]`` and
``[91]`` into slice 0 (-4.7 and -1.6 ps); ``src_half`` into slice 3, the
fourth on top-l28, now meets. Hold passes in both modes at every corner
(``hold_slack_ns`` 0.004832). Routing, LVS, DRC, power (252.62 mW), IR
(1.43% on VDD, 1.42% on VSS), structure, clocks and levels pass; the
top's own register skew (``clock_skew_ns``) stays at 72.3 ps.
``checks/ir_drop_sum.py`` on both reports: VDD 1.712%, VSS 1.716%, PASS.

6 Against top-l24b
==================

=============================================  ====================  ====================  ====================
Figure                                         top-l24b              top-l28               top-l29
=============================================  ====================  ====================  ====================
Setup, func/SS, at sign-off                    -28.1 ps on 7         -9.0 ps on 4          -9.1 ps on 3
Hold at sign-off                               -2.8 ps at FF on 1    +4.8 ps, met          +4.8 ps, met
Flat timing, setup and hold (SS)               -52.3 ps, -2.8 ps     -39.1 ps, -2.6 ps     -39.2 ps, +7.8 ps
Boundary clock skew (SS)                       -256.6 ps             -292.8 ps             -250.9 ps
Pins over 100 ps slew at TT                    601                   580                   580
Routing, LVS, DRC                              fail                  pass                  pass
=============================================  ====================  ====================  ====================

No figure of top-l29 is worse than top-l24b's, and hold is met at sign-off
and in flat timing at every corner. Setup still misses, at sign-off and in
flat timing, and 834 pins at SS are over the slew limit; their causes stand
in the README's open items.
