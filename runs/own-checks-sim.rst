.. ----------------------------------------------------------------------
.. own-checks-sim.rst  Four-state reset and scan shift checks
.. ----------------------------------------------------------------------

===========================================
Four-state reset and scan shift checks
===========================================

1 The checks
============

Both checks live in ``checks/``, exit with 0 on a pass and 1 on a failure,
and end with one line that starts with the check's name. A check that cannot
run (a missing tool or file, a parse error, a time-out) fails.

* ``checks/four_state.sh`` simulates ``mfmv_top`` in Icarus from the RTL in
  design.json, every register and SRAM word starting at X. Both resets are
  held for 24 ``clk`` cycles and released; 32 control outputs are then
  sampled in each of 64 idle cycles and must never be X or Z.
* ``checks/scan_shift.sh NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS ...]``
  traces every chain of a stitched netlist against its chain file, then
  shifts a pattern through all chains in Icarus with ``scan_en`` and
  ``test_mode`` high and both clocks pulsing at 200 MHz. Each ``scan_out``
  bit must equal the ``scan_in`` bit of exactly one chain length earlier,
  inverted when the length is odd.

The control outputs are each pipe's ``mw_ready``, ``sr_ready``, ``srr_valid``,
``fr_ready`` and ``frr_valid``, ``dma_rd_desc_valid``, ``dma_rd_ready``,
``dma_wr_desc_valid``, ``dma_wr_valid``, the AXI4-Lite ``awready``,
``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid`` and ``rresp``, and
``irq``. Data inputs are held at X throughout, so a control output that
depends on a payload whose valid is low also fails.

Icarus does not elaborate the RTL directly (it rejects the loop-indexed part
select of ``src_saved`` in mfmv_register_block.sv and then aborts), so the
reset check first turns the RTL into one flat plain-Verilog module with
Yosys (``read_slang``, ``proc``, ``pmuxtree``, ``bwmuxmap``), which gives no
register an initial value; the script fails if one has. ``pmuxtree`` is
there because Yosys prints a parallel mux as a ``casez`` whose default arm
would hide an unknown select. checks/macro_models.v holds the four-state
models of the three SRAM macros and the latch-based clock gate.

The scan check reads the kit's typical liberty files of every threshold with
Yosys to get the cell models, whose flops update with nonblocking
assignments, so that the zero-delay clock network cannot race the data.
Other clock gate sizes are mapped onto the same latch model. The netlist is
written out again before simulation: OpenROAD writes an output port whose
net has another name as an ``assign``, and an internal net can keep the
port's name (``east_out_valid`` and ``west_out_valid`` in the slice). Read
as Verilog, the two nets short through their buffers, latch at X in four
states, and stop Verilator; the check renames the internal net.

2 Tool versions
===============

Icarus Verilog 13.0 (stable), Yosys 0.69+post with the built-in
``read_slang``, Python 3.11.7, and for the comparison in section 4,
Verilator 5.046.

3 Four-state reset check
========================

On the RTL of the tree::

    $ checks/four_state.sh
    four_state: PASS 32 control outputs known in every one of 64 idle cycles after 24 reset cycles (25 X before reset, 19 s)

Before the resets act, 25 of the 32 outputs are X, which shows that the
registers start unknown. In the first cycle after the release every control
output reads 0. At the end of the idle cycles ``mw_ready``, ``sr_ready``,
``dma_rd_ready``, ``awready``, ``wready`` and ``arready`` read 1, while
``fr_ready``, every valid, ``irq`` and both responses read 0. The run takes
15 to 24 s: about 6 s in Yosys, 13 s compiling in Icarus and 2 s
simulating.

For the failing case, a copy of mfmv_register_block.sv outside the tree lost
the line that resets ``axil_bvalid``::

    $ checks/four_state.sh /var/cache/mfmv-build/h_sim/bad_rtl/mfmv_register_block.sv
      axil_bvalid          first x  last 0  unknown in 4 of 64 cycles
    four_state: FAIL 1 of 32 control outputs X or Z after reset (24 reset cycles, 64 idle, 24 s)

The X clears after four cycles only because ``bready`` is held high, so the
check samples from the first cycle after the release.

4 Scan shift check
==================

4.1 Slice
---------

On the stitched slice (build/mfmv_slice/8_stitch.v and scan_chains.txt of
06:19, 53,787 cells, 8,238 scan flops on 16 chains of 514 or 515)::

    $ checks/scan_shift.sh build/mfmv_slice/8_stitch.v build/mfmv_slice/scan_chains.txt
    flops mfmv_slice 8238 scan flops, 8238 of them on the listed chains
    structure 0 problems, 16 chains at mfmv_slice, longest 515, 1093 shift cycles
    scan_shift: PASS 16 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 515, 1093 cycles (80 s)

Two runs took 73 and 80 s: 6 s for the trace, 10 s compiling, the rest
simulating. Each chain carries 64 bits of ``0011`` followed by 515 bits
drawn from a fixed seed, different for every chain, so a swapped pair of
chains, a chain longer or shorter by any count, and a wrong polarity all
show.

Two failing cases, both made in the build folder:

* One link cut: the ``SI`` of the 200th flop of chain 5
  (``u_decompressor/field_slot[8]``, behind a clock gate) tied to 0 in a
  copy of the netlist::

      problem mfmv_slice chain 5: after 199 flops the link reaches 0 scan ends (none)
      shift chain  5  length  515  inverted  294 wrong, 0 unknown of 579 bits
      scan_shift: FAIL 1 of 16 chains shift wrong, 1 netlist problems, longest 515, 1093 cycles (79 s)

* A chain file with two flops of chain 3 swapped. The shift still passes,
  as the length is unchanged, but the trace does not::

      problem mfmv_slice chain 3: netlist order differs from the file at position 6 (515 flops traced, 515 listed)
      scan_shift: FAIL 0 of 16 chains shift wrong, 1 netlist problems, longest 515, 1093 cycles (72 s)

4.2 Top level
-------------

On the stitched top (build/mfmv_top/8_stitch.v and scan_chains.txt of 06:44,
56,677 cells, 6,863 scan flops on chains 64 to 75, one of 478 on
``axil_clk`` and eleven of 580 or 581 on ``clk``), with the slice's files of
section 4.1 for the four slice instances::

    $ checks/scan_shift.sh build/mfmv_top/8_stitch.v build/mfmv_top/scan_chains.txt \
        build/mfmv_slice/8_stitch.v build/mfmv_slice/scan_chains.txt
    flops mfmv_slice 8238 scan flops, 8238 of them on the listed chains
    flops mfmv_top 6863 scan flops, 6863 of them on the listed chains
    structure 0 problems, 76 chains at mfmv_top, longest 581, 1225 shift cycles
    scan_shift: PASS 76 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 581, 1225 cycles (681 s)

The trace and the Icarus compile take about 2 minutes together; the rest
is simulation of about 272,000 cells over 1,225 cycles.

4.3 Hand-made netlists
----------------------

Before the top was stitched, the route through the slices was tested on a
hand-made ``mfmv_top`` with four instances of an earlier stitched slice,
chains 0 to 63 written as ``@u_sliceK:J`` and 12 chains of three top flops
on ``clk`` and ``axil_clk``::

    scan_shift: PASS 76 chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest 515, 1093 cycles (324 s)

A chain file naming ``@u_slice2:6`` where the netlist runs through
``@u_slice2:5`` fails the trace (``runs through @u_slice2:5, the file names
@u_slice2:6``). A small netlist of nine SDFH flops, buffers, an inverter
pair, a tie cell and an ICGx2 on ``axil_clk`` passes in 2 s; with one
inverter left in a link, with one ``SI`` tied to 0, or with a flop left out
of the chain file, it fails.

The simulator is Icarus. Verilator built the slice in 115 s on 4 threads
and the hand-made four-slice top in 294 s (12 minutes of processor time)
and ran each in under a second; Icarus took 73 to 80 s and 324 to 355 s on
one thread, keeps X, and needs no rewrite of the bench for two states.
Verilator was not tried on the real top, where Icarus took 681 s.

5 Not covered
=============

* Reset check: one idle sequence only. No transfer is made after the reset,
  so registers that are X until their first use are not looked at. Data
  outputs are not checked, nor is ``dma_wr_last``, which qualifies a beat.
  The two resets are released together, never one at a time. An SRAM write
  with an X address leaves the array as it was in Icarus instead of
  corrupting it. The check runs on the Yosys form of the RTL, which is more
  pessimistic than RTL semantics for an X condition; it has not been run on
  a gate-level netlist.
* Scan check: zero-delay shift only, so it says nothing about hold or
  lockup timing between clock domains. Capture and ATPG are not covered.
  ``scan_en`` and ``test_mode`` reach the flops as the simulation shows but
  are not traced. Flops outside every chain are counted, not failed.
  Inverters inside a link fail the trace even where the polarity would
  still be right. The top's run uses the slice netlist at 8_stitch, not
  the routed slice.
