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

The first mutant run on the merged RTL passed both bars at both levels, with
coverage above 90%. Among its survivors were the decompressor's second fetch
of a split group and one bit of the window writer's parsed entry: no bench
case loaded a source that holds half groups.
