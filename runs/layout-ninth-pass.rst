.. ----------------------------------------------------------------------
.. layout-ninth-pass.rst  Views' clock gate latency, constant trees
.. ----------------------------------------------------------------------

==========================================================
Runs top-l16, slice-l13, slice-l14 and top-l17: ninth pass
==========================================================

1 What was run
==============

Three findings decided this pass:

* the routed slice's views carried the clock gates' pre-tree latency
  (section 2), which made the top's tree miss setup at the slices'
  ``src_half`` and ``src_valid`` pins in top-l15;
* 321 of slice-l12's 383 pins over the slew limit at SS lay on buffer
  trees behind tie cells, which no repair touches (section 4);
* the top's global route on top-l16 did not end (section 3).

The slice's views were written again from slice-l12's routed database
with the fix, and the top built on them (top-l16) to its global route,
where the stage was stopped. The slice was then built again with the two
slice fixes (slice-l13), signed off, and the top started on it
(top-l17); slice-l14 then moved the SRAM clock buffers onto a ground
strap (section 5). No top was routed in this pass. Placement and the tree ran on
8 threads at the top, the slice on 4 and detailed routing on 12. Figures
are copied from the stage logs, the router's reports, the sign-off log
and the probes named.

2 The views' clock gate latency
===============================

``flow/load.tcl`` gives the clock gates' ``CLK`` pins -150 ps of latency
and their ``GCLK`` pins 0 ps, so that the stages before the tree see the
gates clocked ahead of the registers. ``flow/abstract.tcl`` sources it
and then propagates the clock for a routed block; OpenSTA keeps a pin's
set latency as an ideal value even on a propagated clock. A probe on
slice-l12's final database and SPEF at the slow corner showed it on the
decompressor's half-buffer gate
(``u_decompressor/g_half[0].u_half_gate/u_icg``): its ``CLK`` read
-150.0 ps (ideal) where the tree gives it 179.7 ps, and the path from
``src_half`` to its enable went from +38.1 ps to +367.8 ps slack once the
pin latencies were removed.

The views now remove those latencies before the clock is propagated.
Slice-l12's slow view before and after (``write_timing_model``, one corner
a session as before):

==========================  ======================  ======================
Pin, check                  before                  after
==========================  ======================  ======================
``src_valid`` setup         377.9 to 378.8 ps       89.2 to 90.2 ps
``src_half`` setup          374.3 to 375.2 ps       85.7 to 86.6 ps
``src_table`` hold          -105 to -72 ps          156 to 189 ps
inputs moved over 5 ps      --                      193 setup, 191 hold
==========================  ======================  ======================

The ``src_table`` inputs feed gated registers, whose clock had been read
from the gate's ``GCLK`` at 0 ps. At the fast corner the same inputs
moved from about -52 to -32 ps to 105 to 127 ps of hold time. The tree
insertion arcs of the clock pin were unchanged. The top's sign-off runs
so far (top-l9 and top-l10) read such views: their figures at the
slices' inputs fed by clock-gated registers or gate enables (the
sequencer's source table into ``src_table``, -142.5 ps in top-l10) were
judged on these wrong setup and hold times.

3 Top-l16: slice-l12 with the corrected views
=============================================

Synthesis to scan stitching equalled top-l10 and top-l15 (-440.4, -94.6
and -65.2 ps). After the tree:

==========  ======================  ======================
Stage       top-l15 (old views)     top-l16 (new views)
==========  ======================  ======================
tree        -154.8 ps (149)         -40.7 ps (135)
TNS         -6,771 ps               -1,477 ps
hold        +9.9 ps                 +9.9 ps
cells       73,045                  72,919
hold buf.   11,940 inserted         11,682 inserted
==========  ======================  ======================

The ``src_half`` and ``src_valid`` paths no longer appear among the
worst; the worst endpoints are now pipe inputs into the read crossbar
(``pipe0_frr_ready`` into ``u_read_crossbar/g_pipe[0].u_pipe_port``,
-40.7 ps, and ``pipe2_mw_valid`` into its write buffer, -27.0 ps).

Its global route ended without overflow after 16 min 30 s (1,323,388 um
of wire). The repair on placement parasitics then found 1,799 slew
violations, resized 245 cells and inserted 2,568 buffers on 1,615 nets.
The incremental route after it printed one message (``GRT-0273``, the
non-default rule taken off ``clknet_0_clk`` to reduce congestion) and
had not ended 1 h 50 min later, on one thread; the stage was stopped
after 8,120 s. Top-l10's stage on the same flow had ended. Why the
incremental route no longer converges was not traced.

.. figure:: top-l16.png

   Top-l16 after its tree stage.

4 Slice-l13
===========

Two changes to the flow:

* ``flow/global_place.tcl`` removes buffers and inverters on constant
  nets before the tie cells are split, their loads joining the tie cell's
  net (an inverter's loads get a new tie cell of the other kind); a
  buffer that drives a port stays. The slice is synthesised module by
  module, so the first projection lane's constant rank bits
  (``u_proj/g_lane[0].u_lane``, ``out_rank[0]`` tied high and
  ``out_rank[1]`` tied low) reach the resolver as inputs, and synthesis
  buffered them there into trees of BUFx2 with ten loads each
  (``u_proj/u_resolver/_13024_`` to ``_13027_`` and on). The repair does
  not touch a constant net; a probe on slice-l12's final database traced
  211 of its over-limit pins to the first tie and 110 to the second. On
  slice-l13 the stage removed 111 buffers and inverters and added 2 tie
  cells.
* ``flow/scan_stitch.tcl`` drives each scan output port with a BUFx6f in
  place of a BUFx2 (six ports over the slew limit in slice-l12).

Timing after each stage (``flow/report_timing.tcl``):

==========  ======================  ======================
Stage       slice-l12               slice-l13
==========  ======================  ======================
gpl         +12.6 ps                +7.2 ps
dpl         --                      +5.8 ps
stitch      --                      +5.8 ps
cts         -0.6 ps (2 endpoints)   +0.8 ps
grt         -8.1 ps (6 endpoints)   -7.4 ps (21 endpoints)
final       +16.9 ps                +8.1 ps
cells       60,406                  60,136
==========  ======================  ======================

The detailed route on 12 threads took 1,715 s and left after its
iterations::

   18517 2870 2429 100 8 5 5 4 4 4 4 4 4 4 4 4 4 4 4 4

the same four M4 spacing violations at the upper pins of ``u_window1``,
``u_window2`` and two field bank SRAMs as in slice-l11 and slice-l12.

.. figure:: slice-l13.png

   Slice-l13 after the final stage.

Its full sign-off run (``signoff run signoff/mfmv_slice.toml -j 8
--record``) ends SIGNOFF OPEN with 24 checks passed; ``slack`` passes at
+5.1 ps setup and +5.5 ps hold. Open::

   fail slew/func/SS: 44 pins over; worst u_proj/u_resolver/_19259_/B 0.1696 ns (at most 0.1)
   fail slew/func/TT: 14 pins over; worst u_proj/u_resolver/_19259_/B 0.1557 ns (at most 0.1)
   fail slew/func/FF: 14 pins over; worst u_proj/u_resolver/_19259_/B 0.1546 ns (at most 0.1)
   fail rules/Metal_Spacing/M4: 4 (the SRAM pins above)
   fail drop/VSS: 0.80471 % (at most 0.5), 5.63 mV at clkbuf_sram_u_index_u_macro (51.462, 123.66)

Slew misses at SS fell from 386 to 44 pins, at TT from 68 to 14 and at
FF from 32 to 14. Of the 44 at SS, 38 are in ``u_proj/u_resolver``, 4 are
scan outputs (``scan_out[11]``, ``[13]`` to ``[15]``) and 3 are on the
clock's entry (the ``clk`` port and the inputs of ``clkbuf_0_clk`` and
``delaybuf_8_clk``). A probe on slice-l13's final database found the worst
resolver net (``_02728_``, a BUFx3 with ten MAJx2 loads) also untimed:
no path runs through it, since the gate ahead of it
(``u_proj/u_resolver/_18089_``) has a constant output computed from the
lane's constant rank bits. Only buffers and inverters are removed so
far. A wider removal of every cell with a constant output was tried in
a probe on slice-l13's scan database (226 cells replaced by tie cells,
18 cells left without loads swept); it left 66 SRAM write-data inputs
driven by tie cells, which the placement stage's setup check reports as
unconstrained endpoints, and it was not taken into the flow.

The drop on VSS rose from 0.690% to 0.805%, at the same SRAM clock buffer
(``clkbuf_sram_u_index_u_macro``); VDD passes at 3.41 mV (0.487%). The
project's own checks on slice-l13: ``checks/physical_targets.tcl`` PASS
(utilization 59.6%, SLVT 20.1% of 60,136 cells, hold buffers 5.00% of
cell area) and ``checks/scan_shift.sh`` PASS (16 chains shift back on the
final netlist, longest 515, 1,093 cycles).

5 Slice-l14: SRAM clock buffers on a ground strap
=================================================

The drop map of slice-l13's sign-off run (``ir/VSS.voltage.csv``) rose
along the row from 2.4 mV at x = 47 um to 5.63 mV at the SRAM clock
buffer ``clkbuf_sram_u_index_u_macro`` (x = 51.462 um) and the row's end
cap (x = 53.028 um): the buffer sat on the loose end of its rails, 7.4 um
past the last M5 strap that crosses that row. The second peak (3.80 mV)
had the same shape at the field bank 3 buffer (x = 107.19 um). The tree
stage now centres each SRAM's clock buffer on the nearest VSS strap on M5
that crosses its row, away from the macro, within 10 um
(``flow/clock_tree.tcl``); the buffers moved 4 to 12 um, the one of
``u_index`` to x = 43.72 um. Slice-l14 reran the slice from its tree
stage on slice-l13's scan-stitched database (same content):

==========  ======================  ======================
Stage       slice-l13               slice-l14
==========  ======================  ======================
cts         +0.8 ps                 +0.7 ps
grt         -7.4 ps (21 endpoints)  -11.1 ps (42 endpoints)
final       +8.1 ps                 +7.4 ps
cells       60,136                  60,159
==========  ======================  ======================

The detailed route on 12 threads took 1,874 s and left the same four M4
spacing violations (18,801, 2,972, 2,315, 126, 13, then 4 from the sixth
iteration on).

.. figure:: slice-l14.png

   Slice-l14 after the final stage.

Its full sign-off run (``signoff run signoff/mfmv_slice.toml -j 8
--record``) passed 24 checks; ``slack`` passes at +3.6 ps setup and +4.0
ps hold. The static drop now passes on both rails: 2.06 mV (0.294%) on
VSS, worst at ``clkload15`` (20.385, 52.380) um, and 2.00 mV (0.286%) on
VDD (0.805% and 0.487% in slice-l13). The run ended SIGNOFF FAIL on
``ir`` alone, whose pending row no longer covered a miss::

   fail pending/*: nothing fails under the pending row mfmv_slice:ir: remove the row

The row has been removed; ``ir`` was not run again. Still open::

   fail slew/func/SS: 45 pins over; worst u_proj/u_resolver/_19259_/B 0.1573 ns (at most 0.1)
   fail slew/func/TT: 17 pins over; worst u_proj/u_resolver/_19259_/B 0.1426 ns (at most 0.1)
   fail slew/func/FF: 13 pins over; worst u_proj/u_resolver/_19259_/B 0.1408 ns (at most 0.1)
   fail rules/Metal_Spacing/M4: 4 (the SRAM pins above)

The project's own checks on slice-l14: ``checks/physical_targets.tcl``
PASS (utilization 59.7%, SLVT 20.1% of 60,159 cells, hold buffers 5.01%
of cell area, 5,603 cells) and ``checks/scan_shift.sh`` PASS (16 chains,
longest 515, 1,093 cycles).

6 Top-l17: the top on slice-l13
===============================

The top's synthesis ran again on slice-l13's placed abstract, and the top
inherited the removal of constant buffers (its placement is therefore not
comparable with top-l10's). After global placement it stood at -82.3 ps
(196 endpoints), after legalisation at -3.0 ps (17), after scan
stitching at -125.8 ps (676). A first tree stage stopped on a Tcl error
when ``flow/clock_tree.tcl`` was edited while it ran; the second, with
the SRAM buffer change, ended at -27.3 ps on 6 endpoints (TNS -72.9 ps),
hold +9.9 ps, 71,472 cells, the best tree result of any top run so far
(top-l10 -40.9 ps on 16). Its global route needed extra iterations
against overflow in its first pass and took the non-default rule off
``clknet_0_clk`` (``GRT-0273``); the first pass ended after 22 min 14 s with an overflow of 502 (3
horizontal and 5 vertical at the worst edges; 1,391,094 um of wire,
against 1,323,388 um and none in top-l16), and the stage stopped there
(``10_grt_overflow.odb``).

.. figure:: top-l17.png

   Top-l17 after its tree stage.

7 Next
======

* Trace why the top's global route no longer converges (top-l16's
  incremental route after the repair, top-l17's first route), with the
  congestion map, before any detailed route.
* Remove the resolver's logic with constant outputs without leaving SRAM
  inputs on tie cells that the setup check takes as unconstrained, or
  make the constant rank bits local to the resolver.
* The four M4 spacing violations at the SRAMs' upper pins.
