.. ----------------------------------------------------------------------
.. layout-third-pass.rst  Slice pins by logic, clock gates, exchange nets
.. ----------------------------------------------------------------------

=====================================================
Runs slice-l5 to slice-l8 and top-l3: third layout pass
=====================================================

1 What was run
==============

Every stage was rebuilt from a clean checkout on a new machine, so no
database of the earlier passes was reused. The slice went from synthesis
through the clock tree four times (slice-l5 to slice-l8), each time with one
change from the previous run's reports, and slice-l8 was then routed. The
stages ran on 4 threads (slice) and 8 (top), detailed routing on 12. Figures
below are copied from the stage logs named.

2 Exchange ports joined to their drivers
========================================

In run slice-l4 the final netlist joined ``east_out_valid`` and
``west_out_valid`` to an internal net with a second driver. The databases
were correct: after ``buffer_ports`` the port has a new net, and the old net,
still named after the port, stays on the driver's side of the buffer
(``6_gpl.odb`` of slice-l5):

::

   port west_out_valid net west_out_valid15338
    net west_out_valid iterms 3 bterms 0
        u_proj/u_west_out/_0704_ Y OUTPUT

The netlist writer then prints that internal net under the port's own name,
which joins both. The stitching stage now renames every net that carries a
port's name without reaching the port, before any netlist is written:

::

   stitch: net east_out_valid, which does not reach its port, is now east_out_valid_inner
   stitch: net west_in_ready, which does not reach its port, is now west_in_ready_inner
   stitch: net west_out_valid, which does not reach its port, is now west_out_valid_inner

In ``8_stitch.v`` the port is now driven only through its buffer
(``assign west_out_valid = west_out_valid15338;``).

3 South pins
============

Slice-l5 spread the 743 south pins evenly between 8 um from either corner,
in the pin placer's order, M3 and M5 in turn (about 71 pins in every 10 um).
Setup was +60.1 ps after stitching but -36.2 ps after the tree, on
``src_valid`` into the clock gate of ``u_decompressor/g_half[0]``: the pin
had moved to x = 98 um while its logic sat at x = 38 um, y = 90 um.

Slice-l6 places each south pin as near to the mean x of its cells as a
minimum pitch of 0.115 um allows, in the cells' order (a pool of adjacent
violators on the targets, clipped to the range). The pins now form two groups
over the two logic columns, about 87 pins in every 10 um between x = 10 and
50 um and between 70 and 110 um, against about 150 in every 10 um in the
clusters of slice-l4. Its global route had no overflow, and a trial detailed
route of it (8 threads, stopped in iteration 2) went 17,768 and 4,977
violations after iterations 0 and 1, against 23,955 and 7,163 in slice-l3.

4 Clock gates
=============

After the tree the two clock gates of the decompressor's half buffers still
missed, -13.8 ps in slice-l6. The gates' enables come from ``src_valid`` and
``src_half``, whose budget counts from the mean clock arrival at the
registers, while the tree clocks the gates about 160 ps earlier:

::

                      349.2  349.2   clock network delay (propagated)
                      444.0  793.2 v input external delay
   ...
                      185.1 1074.0   clock network delay (propagated)
                            1049.0 ^ u_decompressor/g_half[0].u_half_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -69.0  980.0   library setup time
                             -13.8   slack (VIOLATED)

Before the tree, with ideal clocks, the same path had 122.0 ps to spare, so
placement did not treat it as critical. From slice-l7 on, the stages before
the tree give every clock gate's clock pin a latency of -150 ps (and its
output 0, so that the gated registers keep none); on the placed slice of
slice-l6 that alone moved the path's slack from +122.0 to -28.0 ps. In
slice-l7 placement then put the enable logic beside the gate (+0.9 ps after
detailed placement), but the tree still missed: on 28 endpoints behind
``mw_valid`` (-20.8 ps), through five hold buffers that the hold repair had
put on the input, and on the two gates again (-19.6 ps). Slice-l8 repairs
setup once more after hold, without removing buffers, and then hold again:
the ``mw_valid`` paths pass and the gates remain.

The tree builder moves each clock gate toward the root of its branch, so
that its registers are clocked with the others. In slice-l8 the half-buffer
gate went from x = 48.2 um, y = 110.2 um, beside its enable logic, to
x = 29.8 um, y = 6.5 um, and its enable gained about 100 um of wire. A run
with the gates locked in place during the tree (slice-l9, stopped) began its
setup repair at -145.9 ps on 235 endpoints, since the gated registers were
then clocked late. A pass that moves an enable's own cells to its gate after
the tree was tried on the stitched database and moves only the last OR gate
here, since the inverter before it also drives other logic, so it was not
used. The two gates stay open items of slice-l8:

::

   place: 9_cts WNS -18.9 ps, TNS -36.3 ps, 3 failing endpoints, hold WNS 14.9 ps (ideal clock); 61434 cells, 8245.6 um2, SLVT 19.7%
   -18.9    8     src_valid                                                    u_decompressor/g_half[0].u_half_gate/u_icg/ENA
   -17.0    7     src_valid                                                    u_decompressor/g_half[1].u_half_gate/u_icg/ENA
   -0.4     9     win_valid                                                    u_window_writer/head_data[94]$_DFFE_PP_/D

5 SRAM clocks, slew and hold
============================

In slice-l4 the clock slew at 28 register clock pins reached 124.7 ps at the
typical corner, on leaves that also carried an SRAM clock pin. Each SRAM now
gets a buffer of its own, a copy of the nearest leaf's buffer on the same
parent net, placed beside its clock pin:

::

   cts: u_window2/u_macro clock from BUFx8_ASAP7_75t_L beside the leaf clknet_leaf_9_clk_regs, 6.7 um away

Slew is repaired at global route with a margin of 20 ps (502 pins were over
100 ps at the slow corner in slice-l4, worst 204 ps), and the slice's hold
margin is 15 ps (2 scan links missed by 1.2 ps at sign-off in slice-l4).

6 Slice-l8: detailed route, GDS and sign-off
============================================

Global routing of slice-l8 had no overflow and ended at -15.2 ps setup on 53
endpoints, all from input ports, and +7.8 ps hold. Detailed routing (12
threads, iterations 0 to 3) left 19,498, then about 10,900, 6,400 and 2,607
violations. ``flow/drc_map.py`` on the router's report:

::

   2607 violations, 175 with a supply net
      0    45  1307   770    60     1     0     0     0     0     4   316     1
   460  Lef58EolKeepOut on M4
   312  Lef58EolKeepOut on M2
   248  Lef58EolKeepOut on M3

2,498 of them lie in the bottom 10 um, between x 0 and 40 um and between
100 and 110 um. The south pins of the west logic column want to stand west
of the 8 um limit, so they pile up from there at the minimum pitch; the next
step is a wider pitch there, or pins of that column on the west edge. The
final stage's own report, on extracted parasitics, gave +48.9 ps setup and
-11.7 ps hold at the fast corner, into an SRAM's write data pin.

``signoff run signoff/mfmv_slice.toml -j 8 --record`` then ran on the GDS in
both modes (24 minutes, on a machine also running the top's tree and CI):

::

   FAIL  structure    7 of 8 items passed, 77 s
           fail pending/*: nothing fails under the pending row mfmv_slice:structure: remove the row
   FAIL  equiv        6 of 7 items passed, 204 s
   OPEN  electrical   7 of 13 items passed, 220 s
           fail slew/func/SS: 443 pins over; worst u_proj/u_resolver/_13027_/A 0.1927 ns (at most 0.1)
   OPEN  slack        35 of 36 items passed, 226 s
           fail setup/func/SS: -0.026803 ns (at least 0), east_out_ready to u_proj/u_east_out/entry[46]$_DFFE_PP_/D; 84 of 17068 endpoints miss, by 1.103 ns in all
   OPEN  lvs          6 of 7 items passed, 342 s
           fail shorts: 106 shorts
   FAIL  power        3 of 4 items passed, 908 s
   FAIL  rtl          6 of 7 items passed, 908 s
   FAIL  clocks       10 of 11 items passed, 919 s
   OPEN  routing      4 of 33 items passed, 1168 s
   OPEN  ir           0 of 2 items passed, 1217 s
           fail drop/VDD: 0.55886 % (at most 0.5), 3.91 mV at clkbuf_sram_u_proj/u_field/g_bank[3].u_bank/u_macro (108.378, 81.27)
           fail drop/VSS: 0.78814 % (at most 0.5), 5.52 mV at clkbuf_sram_u_index/u_macro (52.65, 123.66)
   FAIL  gatesim      24 of 25 items passed, 1345 s
   OPEN  drc          3 of 11 items passed, 1419 s
   SIGNOFF FAIL mfmv_slice (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, power, clocks, record; open: routing, ir, drc, lvs, slack, electrical

The renamed port nets cleared the loops and double drivers of slice-l4:
structure, equiv, rtl, gatesim, power and clocks now fail only on their
stale pending rows, which have been removed, as has the row of ``record``,
since this run wrote runs/signoff.csv. The SRAM clock buffers cleared the
clock slew miss, but stand where the grid is weakest and carry the worst
static drop. The setup misses are input ports into registers clocked 42 ps
before the register that their budget counts from; hold passes at sign-off
(+4.2 ps). The scan shift check passes on the final netlist (16 chains,
longest 515, 1,093 cycles), and checks/physical_targets.tcl on the final
database gives 60.3% utilization, 19.7% SLVT and 5.99% hold buffers.

.. image:: slice-l8.png

7 Top-l3
========

The top was placed on the slice-l8 abstract and stitched:

::

   place: 6_gpl WNS -29.3 ps, TNS -54.0 ps, 2 failing endpoints, hold WNS 14.0 ps (ideal clock); 53285 cells, 7089.9 um2, SLVT 18.3%
   place: 7_dpl WNS -12.1 ps, TNS -13.3 ps, 2 failing endpoints, hold WNS 14.2 ps (ideal clock); 53274 cells, 7088.6 um2, SLVT 18.3%
   place: 8_stitch WNS -78.4 ps, TNS -1399.0 ps, 97 failing endpoints, hold WNS 1.3 ps (ideal clock); 55851 cells, 7349.5 um2, SLVT 18.1%

Timed in a scratch session, the path from the crossbar to pipe 0's scan
response register ``out_data[55]`` had +43.9 ps after detailed placement and
-78.4 ps after stitching: the stitching stage's ``repair_design``, run for the
scan enable, also split two long wires of that path with four more buffers.
Its tree on the slice-l8 views (19 minutes on 8 threads) then gave:

::

   cts: axil_clk mean arrival 565.1 ps against clk 551.9 ps, 16 buffers added
   place: 9_cts WNS -205.8 ps, TNS -14729.0 ps, 309 failing endpoints, hold WNS 10.0 ps (ideal clock); 62328 cells, 7926.6 um2, SLVT 18.5%
   -205.8   1     scan_in[37]                                                  u_slice2/scan_in[5]
   -145.3   15    dma_rd_data[41]                                              u_dma_read_router/u_beat_buffer/spare[41]$_DFFE_PP_/D

The worst endpoints are the slices' scan inputs, fed straight from the top's
scan ports, and the DMA read data into the beat buffer; both are input port
budgets, and their paths were not read in full. A trial tree on the placed
slice's abstract stopped in repair (``RSZ-0090``) on its unbuffered pins, as
in run top-l1.

Global routing of that tree (8 threads) found overflow after its first
pass and was still in its extra iterations to remove it (21 of 30, 50
minutes) when it was stopped at the end of the session; the overflow figure
and congestion report were not reached. It is judged again after the top's
setup misses are mended, since the repair buffers add to the crossbar's
wiring.

8 Not run
=========

The top's detailed route, GDS and full sign-off run, flat timing (it needs
the top's routed parasitics), the IR sum and port skew (both need the top's
sign-off), and any repair after detailed routing at either level.
