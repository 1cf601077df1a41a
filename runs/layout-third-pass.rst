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
