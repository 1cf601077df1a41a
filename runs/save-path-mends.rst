.. ----------------------------------------------------------------------
.. save-path-mends.rst  Save path and context write mends
.. ----------------------------------------------------------------------

===========================================
Save path and context write mends
===========================================

1 Faults
========

Four rules of the specification were broken by the frozen RTL (commit
f7b8a85 and earlier). Each now has a directed test in the bench, added as an
extra phase of an existing run with ``+also=`` so that the bench keeps its
twelve runs.

=========================  ==========================  ==================================================
Run                        Test                        Rule
=========================  ==========================  ==================================================
``+test=rst_core``         ``band_end``                every band's save ends and the frame ends
                                                       (interface 3.1, specification 4.7)
``+test=rst_axil``         ``apart``                   a group's halves sent apart are both saved
                                                       (specification 2.2, 4.7)
``+test=d2``               ``overrun``                 no write outside a slice's own segment
                                                       (specification 3, interface 1.4)
``+test=narrow``           ``context``                 a scan read 16 or more cycles after a context
                                                       write of its column returns the new entry
                                                       (interface 3.4)
=========================  ==========================  ==================================================

On the frozen RTL each test failed with the fault's symptom::

    BENCH FAIL: band_end at cycle 15714: STATUS.busy 1 and done 0 4000 cycles after every pipe's last write; length beats written for bands 0 1 of 3, last write descriptor at edge 12412
    BENCH FAIL: apart at cycle 23648: band 0 row 0 column 0 decodes ref 0 mv_col 0 mv_row 0, the pipe wrote ref 3 mv_col -481 mv_row 626
    BENCH FAIL: overrun at cycle 26040: write descriptor 0007000004201400 with tag 0 lands in band 0 slice 1's segment, outside slice 0's segments
    BENCH FAIL: context at cycle 15760: pipe 0 scan read of column 246, accepted at edge 15753, returned the entry that preceded pipe 3's write of column 246, accepted at edge 15736, 17 cycles earlier

2 Causes and mends
==================

**Band ends.** The compressor kept one flag for a pending save end, and the
sequencer sends an end for every band without waiting for the slices. An end
that arrived while the previous band's flush still waited for the write-back
path was merged into it, so the later band's segment never ended and the
frame hung. The flush also started only in a cycle without a motion write, so
a later band's write could be coded into the earlier segment. The compressor
now counts pending ends in two parts, those ahead of a write waiting at its
input and those that arrived behind it, and takes no write while an end is
ahead of it. The ordering argument is in the compressor and in specification
4.7.

**Halves sent apart.** A staged half whose partner did not follow was coded as
a full group with four zero records, and the window writer's one index entry
per group let the later coding replace the earlier. A lone half is now coded
as a two-word half group, and the group index holds a second coding with a
``split`` bit, so that the window writer joins a group's halves and the
decompressor fetches a split group in two bank reads (specification 2.2,
2.3).

**Segment overrun.** With each lone half coded in four words, a band of one
slice could reach 1,024 words, and the write-back path added the word count
to the segment base without a bound, so bursts ran into the next segment and
wrapped over the length table. Half groups keep a band whose positions are
each written once within 512 words. The group coder also drops a group that
would pass 512 words, and the write-back path now forms the burst address by
concatenating the band, slice and a 9-bit word offset.

**Context writes.** A context write shares the crossbar's slice write register
and the slice's motion register with saved-record writes, and the context
port gives every cycle with a scan read to the read, so its path to the
memory has no bound under load (26 cycles in the fault's load, 340 behind a
stalled write-back). The crossbar now holds a scan read back while a context
write of its column, accepted before it, is at a pipe port or in the slice's
write register, and the slice's context port returns a write that waits at
it. A read accepted in the cycle of the write, or later, returns the new
entry.

3 Results
=========

After the mends, ``signoff run signoff/mfmv_top.toml --only design,bench``
passes all twelve runs (82 s for the bench check). ``sbrow_cycles`` stays
2,887 at one lane and ``idle_read_latency`` 8. The bench's shared read bound
(8 cycles plus one for each rival pipe) no longer applies to a scan read
within 32 cycles of a context write of its column, or queued behind one;
616 and 600 reads were exempted in the two runs with such traffic.

The reference model codes and decodes half groups, bounds segments and ends
each band's segments by the pipes' band marks (43 tests). The ``edges`` case,
in which two pipes write the two halves of groups 12 and 24, now expects half
groups: its band-0 segment lengths fell from 0x126, 0x115 and 0x18 words to
0x115, 0x104 and 0x10.

Mutants showed two gaps, each closed by a test:

* No bench run loaded a source that holds half groups, so the
  decompressor's second fetch of a split group (``head_second`` stuck at 1)
  survived. The generator now saves the sources of the ``tiles960`` and
  ``narrow`` cases through the model's save path from a write order with
  halves sent apart, rewritten halves and full groups before and after half
  groups; six runs load them. A copy of the RTL with the second fetch
  skipped hangs all six (watchdog), and one with the side-0 merge rule broken
  fails ``tiles960`` with 46 field mismatches. Both pass with the old data.
* No run reached the 512-word bound, so the group coder's word count stuck
  at zero survived. The ``bound`` test (``+test=d4 +also=bound``) fills each
  slice's band-0 segment to 508 words with raw groups and then sends nine
  codings that each meet one edge of the bound. A coder whose count never
  grows gives a 525-word segment, and one with the one-word bound off by one
  word a 511 or 513-word segment; both fail. The test first filled slice 2
  alone, and the same mutants in slices 1 and 3 survived, so it now fills
  all four.

The slice's design file had kept its twelve runs without the directed
tests, so its own mutant run missed the bound test too; it now has the
same runs as the top's.

=========================  =============  =============  ==================
Run (figure)               Lines          Branches       Mutants (all,
                                                         control)
=========================  =============  =============  ==================
top, before the mends      98.8%          95.5%          26 of 30, 18 of 20
top, after                 98.8%          96.6%          26 of 30, 18 of 20
slice, after               99.8%          99.7%          26 of 30, 20 of 20
=========================  =============  =============  ==================

The survivors left at the top are those of runs/bench.rst (a bank queue's
deeper entries, the lanes' table busy flag, a window bank written on every
access, the field's valid-bit set on an empty queue, the write-back band
counter with saving off, the decompressor's drain of its second half). At
the slice, besides those of runs/bench.rst, bit 19 of a parsed index entry
(mask bit 7 of a group parsed from a beat's high word) stuck at 1 survives:
the decompressor rebuilds the mask from the decoded records, so the stuck
bit only stops an all-empty group from being skipped, which costs cycles
and changes no output.

4 Layout
========

Both levels are laid out again from synthesis at the new RTL.

Slice-l18 went through the whole flow. Synthesis gave 50,930 cells by signoff's
count (48,610 before the change). Global routing had no overflow and missed setup by
2.8 ps on 2 endpoints; the detailed route ended with no violation after
1,921 s on 12 threads. The repair after routing first stopped::

    [ERROR DRT-0626] Guide loading failed.
    Error: eco_route.tcl, 365 detailed_route failed: DRT-0626

Its port repair had changed no net, since the route's 5 slew misses lay on
the context memory's write data (``u_context/u_macro/wd_in[55]`` and
others), not on port nets, and the router had no guide to read. The stage
now skips the router when no net changed, and the slice's patch stage also
runs the resizer's electrical repair with no slew margin: 5 cells, 10 nets
routed again, no violation, no slew miss. The threshold swap stage then
stopped on an unset swap list when no cell needed a swap, which is also
mended.

==================================  ==============  ==============
Figure                              slice-l17       slice-l18
==================================  ==============  ==============
cells after synthesis (signoff)     48,610          50,930
cells in the final database         58,925 (1)      61,337
setup WNS after the final stage     --              +11.6 ps
hold WNS after the final stage      --              +1.1 ps
utilization                         58.7%           60.5%
SLVT share                          19.2%           21.8%
hold buffers                        4.88%           4.87% (5,537)
scan chains, longest                16, 515         16, 526
==================================  ==============  ==============

(1) at sign-off.

Its ``signoff run`` ended SIGNOFF FAIL with 26 checks passed: setup
+7.2 ps and hold +1.1 ps, no slew over 100 ps, DRC, LVS, equivalence, gate
simulation and the RTL comparison clean, 56.0 mW. Two checks failed::

    FAIL  ir           0 of 2 items passed, 1116 s
            fail drop/VDD: 0.58929 % (at most 0.5), 4.12 mV at u_proj/u_east_out/head_data[23]$_DFFE_PP_ (108.027, 41.31)
            fail drop/VSS: 0.53029 % (at most 0.5), 3.71 mV at clkbuf_4_5__f_clk_regs (106.002, 41.58)
    FAIL  record       13 of 17 items passed, 0 s

slice-l17 read 0.279% on VDD and 0.497% on VSS at 55.7 mW, so the drop on
VDD doubled for 0.4 mW more. The cause has not been found and the item is
pending. The ``record`` items were the new figures (cells, area, endpoints,
wire length), which runs/signoff.csv now holds.

Top-l26 is the top of the new RTL on slice-l18's placed abstract: 38,616
cells after synthesis (38,063 before), setup -77.8 ps after global
placement and +0.7 ps after detailed placement. ``signoff run --early``
passes at both levels.

Its tree and global route then ran on slice-l18's routed views. After the
tree, setup missed by 32.2 ps on 278 endpoints, on pipe 0's motion write
input into its port's write buffer (``pipe0_mw_valid`` to
``u_write_buffer/out_data``), where top-l24 had met it by 10.0 ps. The
global route stage's repairs took that back::

    global_route: setup WNS -160.2 ps after the electrical repair
    global_route: setup WNS 9.9 ps after the setup repair
    global_route: 1460 pins over the slew limit on the first route, 251 on the second after the repair

==============================  ==============  ==============
Figure (global route)           top-l24         top-l26
==============================  ==============  ==============
overflow                        0               0
setup WNS                       -47.2 ps, 24    -22.6 ps, 14
                                endpoints       endpoints
slew misses (estimate)          299             251
hold WNS                        --              -9.5 ps
cells                           --              63,768
==============================  ==============  ==============

The worst paths run from the clock's delay buffer into pipe 0's scan
response queue and into slice 0's window data, the west end of the die as
before. The detailed route, the repairs after it and the top's sign-off
have not been run on the new RTL, so the top's ``structure`` check, which
judges the narrowed constant-output allowance on the final netlist, has not
run either.
