.. ----------------------------------------------------------------------
.. specification.rst  Motion field unit, functional specification
.. ----------------------------------------------------------------------

===========================================
Tubingen-MFMV motion field unit
===========================================

1 Design
========

The unit stores the motion of each decoded frame in compressed form and
projects the saved motion of up to three earlier frames onto the current frame,
one superblock row (64 luma rows, called a band here) at a time, as the motion
field estimation process of the AV1 Bitstream and Decoding Process
Specification (section 7.9) requires. It serves four tile-column pipes over
frames up to 4,096 pixels wide and 2,176 pixels tall.

Four identical slices (``mfmv_slice``, instances ``u_slice0`` to ``u_slice3``
from west to east) each own a 1,024-pixel column of the frame, which is 128
columns of 8x8 positions. A slice compresses the motion records that the pipes
save, decompresses source motion that the DMA engine streams in, projects it
with ``LANES`` projection lanes and keeps the projected field of one band of
its column for the pipes to read. The top level (``mfmv_top``) holds the
AXI4-Lite register block, the sequencer, the DMA read router, the write-back
path with its two buffers, the read crossbar between pipes and slices, and the
registers of the edge exchange between neighbouring slices.

The port-level behaviour, the register map and the ordering rules are in the
interface specification (doc/interface.rst). This document fixes the data
formats, the algorithms, the units and their budgets.

1.1 Names
---------

The following names are used by the RTL, the constraints, the flow and the
sign-off configuration.

============================  ===========================================================
Item                          Name
============================  ===========================================================
Levels                        ``mfmv_slice`` (hardened, four instances), ``mfmv_top``
Clocks                        ``clk`` (1.125 GHz), ``axil_clk`` (562.5 MHz)
Resets                        ``rst_n`` (core), ``axil_rst_n`` (register block)
Modes                         ``func``, ``shift``
Test ports                    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
Sizing parameter              ``LANES``, projection lanes per slice (1 to 4)
Bench figures                 ``FIGURE sbrow_cycles``, ``FIGURE lanes``,
                              ``FIGURE idle_read_latency``
============================  ===========================================================

1.2 Scope
---------

The field holds one band of 8 x 128 positions per slice, so the unit serves
streams with 64x64 superblocks. A stream with 128x128 superblocks needs two
bands at once and is outside the unit's scope. The choice of source frames
(which references are projected, in which order and in which direction) is made
by software, which programs up to three source slots. The unit derives each
source's scale table from the order hints and performs the projection.

2 Data formats
==============

2.1 Saved record
----------------

A saved record holds the motion of one 8x8 position. It is 29 bits wide.

=========  ==========  ========================================================
Bits       Field       Description
=========  ==========  ========================================================
[12:0]     ``mv_col``  horizontal vector component, two's complement, 1/8 pel
[25:13]    ``mv_row``  vertical vector component, two's complement, 1/8 pel
[28:26]    ``ref``     reference frame, 1 (LAST) to 7 (ALTREF); 0 for none
=========  ==========  ========================================================

A record whose ``ref`` is 0 is saved with both components zero, whatever the
pipe wrote, so that it codes in the shortest format. Every other record is
saved exactly as written. AV1 saves only vectors whose components lie within
+-4,095, which 13 bits hold.

2.2 Groups and compressed formats
---------------------------------

Eight records along one row of a band, at columns ``8g`` to ``8g+7`` of a
slice, form group ``g`` (0 to 15) of that row. The compressor codes each group
into one to four 64-bit words. The group's bits are numbered from bit 0 of its
first word upward, so bit ``k`` is bit ``k mod 64`` of word ``k / 64``. Unused
bits are zero.

Every format starts with the same 38 bits.

=========  ===========  ===================================================
Bits       Field        Description
=========  ===========  ===================================================
[1:0]      ``words``    word count minus 1 (0 to 3)
[4:2]      ``row``      row of the band (0 to 7)
[8:5]      ``group``    group within the slice (0 to 15)
[37:9]     record 0     the first record in full
=========  ===========  ===================================================

Records 1 to 7 follow from bit 38, each in a field of ``F`` bits, record ``i``
at bits ``38 + F(i-1)`` upward. A delta is the record's component minus the
same component of record ``i-1``, as a two's complement number of ``W`` bits,
and fits when it lies in ``-2^(W-1)`` to ``2^(W-1)-1``.

=======  =====  ====  ====  ======================================================  ====
Format   Words  F     W     Record field, from its lowest bit                       Bits
=======  =====  ====  ====  ======================================================  ====
1        1      0     --    none: all eight records equal record 0                  38
2        2      12    6     ``dcol`` [5:0], ``drow`` [11:6]                         122
3        3      21    9     ``dcol`` [8:0], ``drow`` [17:9], ``ref`` [20:18]        185
4        4      29    --    the record in full, as in 2.1                           241
=======  =====  ====  ====  ======================================================  ====

Format 2 requires every record to have the ``ref`` of record 0 and every delta
to fit in 6 bits. Format 3 requires every delta to fit in 9 bits. Format 4, the
raw fallback, holds any group, so decoding is always exact. The compressor
chooses the format with the fewest words that holds the group.

A half group holds one half of a group (records 0 to 3 or 4 to 7) that the
compressor codes alone (4.7). It takes two words, laid out as follows. Format
2 leaves bit 127 clear, which tells the two apart.

=========  ===========  ===================================================
Bits       Field        Description
=========  ===========  ===================================================
[37:0]                  the common bits, with ``words`` 1 and the half's
                        first record as record 0
[124:38]                the half's other three records in full, as in
                        format 4
[125]                   zero
[126]      ``side``     0 for records 0 to 3, 1 for records 4 to 7
[127]                   1
=========  ===========  ===================================================

A group in formats 1 to 4 gives all eight records. A half group gives the four
records of its side, and zero for the other four.

2.3 Group index word
--------------------

The window writer keeps one index word per group of each window half, in the
256x34 index memory at address ``128h + 16row + group``, where ``h`` is the
window half. A group's records come from one coding, or from two when its
halves were coded apart.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
[9:0]      ``start``         window address of the coding that gives records
                             0 to 3
[11:10]    ``words``         its word count minus 1
[19:12]    ``mask``          bit ``i`` set when record ``i`` has a nonzero ``ref``
[29:20]    ``second_start``  window address of the coding that gives records
                             4 to 7 when ``split`` is set
[31:30]    ``second_words``  its word count minus 1
[32]       ``split``         records 4 to 7 come from the second coding
[33]                         zero
=========  ================  ===================================================

The window writer updates the entry as it parses each coding, in segment
order. A group in formats 1 to 4, or a half group of a group without an entry,
becomes the entry's only coding, with ``split`` clear. A half group of a group
that has an entry replaces only its own side's source: with side 0 it becomes
the start, and the old start moves to the second coding unless ``split`` was
already set; with side 1 it becomes the second coding. ``split`` is then set,
and the mask takes the new coding's four bits on its side. Of two codings of
one half, the later one is therefore used. Without ``split`` a group's records
are those that the coding at ``start`` gives. With ``split``, records 0 to 3
come from the coding at ``start`` and records 4 to 7 from the coding at
``second_start``.

A present bit for each of the 256 index entries is held in flip-flops and is
cleared when a window half is loaded afresh. A group that is absent, or whose
mask is zero, is skipped by the decompressor.

2.4 Field position
------------------

The projected field holds one position per word of the four 256x34 field
banks. Position (row ``r``, column ``c``) of the slice is in bank ``c mod 4`` at
address ``32r + c/4``.

=========  ==============  ===================================================
Bits       Field           Description
=========  ==============  ===================================================
[12:0]     ``mv_col``      the source record's horizontal component
[25:13]    ``mv_row``      the source record's vertical component
[31:26]    ``ref_offset``  the distance from the source to the record's reference
                           (1 to 31)
[33:32]                    zero
=========  ==============  ===================================================

As in the AV1 process, the field keeps the source vector and its reference
offset, not the projected vector. A valid bit for each of the 1,024 positions
is held in flip-flops and cleared at the start of every band. A field read
returns a 33-bit position, the 32 bits above with the valid bit at [32], or
zero when the position is not valid.

2.5 Motion context entry
------------------------

The above-row context memory (256x128) holds one 76-bit entry per 4x4 column,
at address ``column mod 256`` of the slice that owns the column, in bits
[75:0] of the word. The unit stores the entry as the pipe wrote it and returns
it unchanged on a scan read. Its contents are the pipe's own.

3 Saved motion in memory
========================

Each frame's saved motion occupies one buffer at a 4 KiB aligned base address.
The buffer holds a length table and one segment for each band and slice.

==================================  =========  ==========================================
Offset from the base (bytes)        Size       Contents
==================================  =========  ==========================================
``16b``                             16         lengths of band ``b``: bits [16s+15:16s]
                                               hold slice ``s``'s segment length in words,
                                               bits [127:64] are zero
``0x400 + 0x1000 (4b + s)``         4,096      segment of band ``b``, slice ``s``
==================================  =========  ==========================================

A segment holds the compressed groups of one band and slice, each group's words
in order and the groups one after the other, at most 512 words. A band whose
positions are each written once gives at most 128 groups of up to four words,
since a group whose halves were coded apart takes two half groups of two
words. The compressor drops a group or half group that would take the segment
past 512 words, which happens only when a position is written more than once.
Each group carries its own row and group number, and the order of groups in a
segment is the order in which the compressor coded them.
A segment of odd length is padded to a whole 16-byte beat with a zero word. A
band whose slice holds no column of the frame has a segment of length zero.
A frame of ``B`` bands therefore needs ``0x400 + 0x4000 B`` bytes, 558 KiB at
34 bands.

Word ``k`` of a segment lies at byte ``8k`` of the segment. In a 128-bit beat,
the lower address is in bits [63:0].

4 Operation
===========

4.1 Frame
---------

Software writes the next frame's parameters (frame size, order hints, the
three source slots, the save buffer's base, the active pipes, ``CTRL.save``)
and then sets ``CTRL.start``. At that moment the sequencer copies the complete
parameter set into its own registers in the ``clk`` domain. It derives each source's
table (4.2) from that copy just before the source is commanded. Writes to the registers while the frame runs change only the next
frame's copy.

The frame is processed band by band. For band ``b`` the sequencer:

1. starts the band in every slice, which clears the valid bits and edge ranks;
2. streams each enabled source's segment of band ``b`` into the window of each
   slice, and starts its projection (4.3), one source after the other in slot
   order, loading the next source while the current one is projected;
3. opens the band for field reads in each slice when the slice and both its
   neighbours have finished every source, and the edge exchange between them
   is empty (4.5);
4. waits until every active pipe has sent its band mark for band ``b`` (4.6);
5. ends the band's save: each slice's compressor codes its staged halves and
   ends its segment, and the write-back path writes the segments and then the
   band's length entry.

Step 2 of band ``b+1`` starts after step 4 of band ``b``. The first source of
band ``b+1`` is prefetched into the free window half while band ``b`` is open
for reads. When every band is done and all write-back beats are accepted, the
frame is done: ``STATUS.done`` is set and ``irq`` rises if enabled.

4.2 Source table
----------------

For each enabled source slot ``k`` the sequencer computes, with the AV1
function ``get_relative_dist`` over ``ORDER.hint_bits`` bits:

* ``num = get_relative_dist(src_hint, cur_hint)``, negated when the slot's
  ``backward`` bit is set;
* for each reference ``j`` from 1 to 7, ``den = get_relative_dist(src_hint,
  saved_hint[j])``;
* entry ``j`` is valid when ``0 < den <= 31`` and ``|num| <= 31``;
* ``scale = num * div_mult[den]``, where ``div_mult`` is the 32-entry
  reciprocal table of the AV1 specification (16,384 / ``den``, rounded as
  listed there);
* ``ref_offset = den``.

``backward`` is set for sources before the current frame in display order
(LAST and LAST2), which the AV1 process projects with a negative sign. A table
entry is 26 bits: valid [25], ``ref_offset`` [24:20], ``scale`` [19:0] as a
two's complement number. ``scale`` lies within +-31 x 16,384 = +-507,904,
which needs 20 bits.

4.3 Projection
--------------

A slice projects the records of its band in scan order: row 0 to 7, and in
each row group 0 to 15, record 0 to 7. For the record at row ``r`` and column
``c = 8g + i`` with a nonzero ``ref`` whose table entry is valid:

1. each component ``v`` gives ``p = v x scale``, rounded as
   ``Round2Signed(p, 14)`` and clipped to +-16,383;
2. each projected component ``q`` gives the offset ``q >> 6`` when ``q >= 0``,
   else ``-((-q) >> 6)``, in 8x8 positions;
3. the target is ``(r + dr, c + dc)``, or ``(r - dr, c - dc)`` for a backward
   source;
4. the target is dropped unless its row lies in 0 to 7 and below the frame's
   last row, and its column lies in ``8g - 8`` to ``8g + 15`` and within the
   frame;
5. otherwise the target position receives the record's vector and the entry's
   ``ref_offset``.

Source segments are expected to hold records inside the frame only, which is
what the unit saves from pipes that write the frame's positions. A record in a
source segment at a column or row outside the frame is projected like any
other, where the AV1 process would not visit it; software must not enable a
source whose frame size differs from the current frame's.

A target column below 0 lies in the west neighbour's last group, and one above
127 in the east neighbour's first group. Such targets leave the slice through
its exchange ports (4.4). Targets outside the frame's west or east edge are
dropped at the top.

With ``LANES`` lanes a slice projects ``LANES`` records a cycle. The product
``p`` fits in 33 bits: 13 x 20 bits signed.

4.4 Collision rule
------------------

Where several records project to one position, the AV1 process keeps the last
one written, which is the latest source slot and, within a source, the latest
record in the frame's raster scan. Interior positions (columns 8 to 119)
receive only the slice's own records, which arrive in scan order, so every
write there replaces the old contents without a read.

Positions in columns 0 to 7 and 120 to 127 (the edge groups, 128 positions)
also receive records of a neighbour. For these the slice keeps a rank of 7
bits in flip-flops: source slot [6:5], source row [4:2], origin [1:0] (0 west
neighbour, 1 own, 2 east neighbour). A vector is written when its rank is
higher than or equal to the stored rank, or the position is not valid. Equal
ranks come from one origin, which delivers its records in scan order, so the
later one is kept. In raster order a row's west neighbour comes before the
slice itself and the east neighbour after it, which the origin encodes.

4.5 Band opening
----------------

Slice ``s`` opens band ``b`` for field reads when slices ``s-1``, ``s`` and
``s+1`` (those that exist) have finished every source of band ``b``, every
exchange register between them is empty, and each of those slices reports that
its lanes, exchange inputs and bank write queues are empty. A field read of a
band that is not open waits at its pipe port (see the interface
specification), so it never blocks other traffic on the crossbar.

4.6 Band barrier
----------------

Each pipe marks its last motion write of a band with the write's ``last``
bit. A pipe that has sent its mark has its further motion writes held at its
port until every active pipe has sent the mark and the band's save has ended.
Pipes that are not active are not waited for. This keeps each band's saved
records in that band's segments, whatever the pipes' relative progress, and
frees the field for the next band's projection.

4.7 Compression and save
------------------------

Each motion write of kind 0 carries half a group: four records at row ``r``
and columns ``4h`` to ``4h+3`` of the frame. The slice that owns the columns
keeps one staged half per pipe. A group is coded when its second half arrives
from the same pipe. A staged half that is not completed, because the pipe sent
a half of another group or the band's save ended, is coded alone as a half
group (2.2), and so is its partner when it arrives. When the segment is loaded
as a source, the window writer joins the two (2.3), so a pipe may send a
group's halves in any order within the band. A half of the staged half's own
side counts as a half of another group, so the staged half is coded alone and
the later write is kept. The coded words go to the write-back path in order.

Each save end closes exactly its own band's segment. The sequencer sends it
once every write of the band has left the pipe ports and the crossbar, and
the ports take the next band's writes only after it, so a write that waits at
the compressor when the end arrives belongs to that band. The compressor
counts the ends that wait behind an earlier band's flush, up to one for each
band of a frame, in two parts: those that arrived before the write now
waiting at its input, which are flushed before the write is taken, and those
that arrived while it waited, which are flushed after it.

The write-back path writes each slice's words of band ``b`` to its segment in
bursts of up to eight beats, with one descriptor each, and, when all four
slices' segments of the band are written, one beat with the band's lengths
(section 3). Saving is skipped when ``CTRL.save`` is clear.

4.8 Reads
---------

A scan read returns the context entry of one 4x4 column. A field read returns
two adjacent positions, columns ``2p`` and ``2p+1`` of row ``r`` of a band,
which lie in two different field banks and are read in one cycle. Without
contention both return within 8 cycles of the request at the block's ports
(9.2).

5 Slice
=======

5.1 Units
---------

The slice contains the following units, in data-flow order.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
window writer          takes DMA beats, writes the window banks, parses each
                       coding (a half group at its second word, which may come in
                       the next beat) and writes the group index
decompressor           reads a group's words from the four banks in one cycle (two
                       for a group whose halves were coded apart) and unpacks
                       eight records
projection lanes       per record: table look-up, two 13 x 20 bit products, rounding,
                       clipping, target and range check
collision resolver     merges the lanes' targets, ranks edge positions, queues one
                       write per field bank
exchange ports         send targets in a neighbour's edge group, take the neighbour's
read ports             scan reads from the context memory, field reads from the banks
compressor             per-pipe half-group staging, format choice, word output
=====================  ==============================================================

5.2 Memories
------------

The slice contains ten macros of the ASAP7 platform. They have typical views
only, so their timing carries a 10% derate and every figure that rests on them
is an estimate.

=================  ===================  =====  ============  ===================================
Instance group     Macro                Count  Size (um)     Contents
=================  ===================  =====  ============  ===================================
window banks       ``fakeram_256x64``   4      16.72 x 42    two window halves of 512 words,
                                                             word ``a`` in bank ``a mod 4`` at
                                                             address ``a / 4``
group index        ``fakeram7_256x34``  1      8.93 x 42     index words (2.3)
field banks        ``fakeram7_256x34``  4      8.93 x 42     field positions (2.4)
above-row context  ``fakeram_256x128``  1      16.72 x 84    context entries (2.5)
=================  ===================  =====  ============  ===================================

Window address ``a`` is 10 bits: the half in bit 9 and the word within the
half below. A group's up to four words are consecutive, so they lie in four
different banks and are read in one cycle. A group whose halves were coded
apart is read in two cycles, one for each coding, and its output holds records
0 to 3 of the first and 4 to 7 of the second. Every macro is reached through one
wrapper module, which also holds its enable and write enable low during scan
shift (``scan_en`` high).

The window banks and the index are single-port. Decompressor reads have
priority. The window writer holds up to two DMA beats and writes a beat's two
words in a cycle in which the decompressor leaves their banks free. Index
writes wait in a queue of 16 entries behind the decompressor's index reads.
A half group's index write first reads the entry, registers it and then writes
the merged word (2.3), so it takes three cycles of the index port.
The context memory is shared by scan reads, which have priority, and context
writes. A scan read that finds a context write of its column waiting at the
port returns that write's entry. The crossbar holds a scan read back while a
context write of the same column, accepted at a pipe port in the same cycle
as the read or before it, has not reached the slice's context port, so a read
returns every context write of its column accepted up to its own cycle. In
the cycle of the read's first request the crossbar notes those writes, at
most one at each port and one in the slice's write register, and follows each
until the slice takes it. Writes accepted after the read are not followed.

5.3 Projection pipeline
-----------------------

The following table gives the stages as built. ``LANES`` records enter the
lanes each cycle.

=============  ===============================================================
Stages         Work
=============  ===============================================================
D1             index read, one position a cycle, groups with a zero mask dropped
D2             index word register, bank addresses
D3             window bank read from a register, all four banks in one cycle
D4             bank data register
D5 to D7       unpack: fields, partial sums of the deltas, record 0 added
D8             group register toward the lanes
L1             record select, reference check, table entry of the source's half
L2             magnitudes of the components and the scale
L3             partial products in carry-save form
L4, L5         the 33-bit sum in two halves, range limits of the offset
L6             target row and column, reach check
L7             frame check, lane output register
R1             edge rank compare and update, bank write queue
R2             field bank write
=============  ===============================================================

The macros' read data arrives late in the cycle (about 220 ps typical, some
300 ps at the slow corner with the derate), so every macro output is
registered before any logic, except two selects in front of response
registers: the field read port's AND-OR select of a position by its valid bit,
and the scan read port's choice between the context memory's entry and that of
a context write waiting at the port.

The lanes advance together on a gated clock, whose enable is a register
computed a cycle ahead from the fill of the bank and exchange queues, so the
stall never crosses logic before its fanout.

5.4 Slice boundary
------------------

The slice's ports toward the top are listed below; they are internal to the
unit. All are synchronous to ``clk``. Streams use valid and ready.

=====================  ====  =====  ===============================================
Port                   Dir   Width  Description
=====================  ====  =====  ===============================================
``clk``, ``rst_n``     in    1      clock, synchronous reset (registered in the top)
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
``cfg_cols``           in    8      columns of the frame in this slice (0 to 128)
``cfg_rows``           in    4      rows of the frame in the current band (0 to 8)
``band_start``         in    1      pulse: clear valid bits and edge ranks
``win_*``              in    --     DMA beat: ``data`` 128, ``words`` 2 (valid
                                    words), ``half`` 1, ``end`` 1 (segment end)
``src_*``              in    --     projection start: ``half`` 1, ``slot`` 2,
                                    ``backward`` 1, ``table`` 182 (7 entries, 4.2)
``src_done``           out   1      pulse: a source's projection has finished
``idle``               out   1      lanes, exchange inputs and bank queues empty
``west_out_*``,        out   42     exchange vector to a neighbour (5.5)
``east_out_*``
``west_in_*``,         in    42     exchange vector from a neighbour
``east_in_*``
``mw_*``               in    --     motion write: ``data`` 128, ``pipe`` 2
``save_end``           in    1      pulse: end the band's save
``cw_*``               out   --     compressed words: ``data`` 64, ``end`` 1
``fr_*``               in    --     field read: ``row`` 3, ``pair`` 6, ``tag`` 2
``frr_*``              out   --     field response: ``data`` 66, ``tag`` 2
``sr_*``               in    --     scan read: ``col`` 8, ``tag`` 2
``srr_*``              out   --     scan response: ``data`` 76, ``tag`` 2
=====================  ====  =====  ===============================================

The read ports have no ready: a request presented with ``fr_valid`` or
``sr_valid`` returns its response exactly three cycles later, one each a cycle.
The top sends a read only when it has room for the response.

Every input is registered at the slice's edge and every output comes from a
register, so each slice port has about half a period of wire on the top's
side. ``rst_n`` is registered once in the slice, and the top drives it from
its own first reset stage, so the slice enters reset two cycles after the
block's reset input, as the top's logic does. ``band_start``, ``cfg_cols``
and ``cfg_rows`` act a cycle after they arrive. The slice takes a motion
write at most every second cycle.

5.5 Exchange vector
-------------------

=========  ==============  ===========================================
Bits       Field           Description
=========  ==============  ===========================================
[25:0]     ``mv``          source vector, ``mv_row`` [25:13], ``mv_col`` [12:0]
[30:26]    ``ref_offset``  reference offset
[33:31]    ``col``         column within the receiver's edge group
[36:34]    ``row``         target row
[39:37]    ``src_row``     source row, for the rank
[41:40]    ``slot``        source slot, for the rank
=========  ==============  ===========================================

A vector sent west lands in the receiver's columns 120 to 127 and gets origin
2 (east neighbour) there; one sent east lands in columns 0 to 7 with origin 0.
The receiver drops a vector whose column lies beyond its ``cfg_cols``.

6 Top
=====

The top contains these units.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
register block         AXI4-Lite slave on ``axil_clk``: next frame's parameters,
                       control, status, interrupt enable
sequencer              on ``clk``: copies the parameters at frame start, derives
                       the source tables, runs the band sequence (4.1)
DMA read router        issues read descriptors, lengths first and then bursts of up
                       to eight beats rotated over the slices; steers each returned
                       beat by its tag and drops beats that no descriptor owns
write-back path        collects the slices' words in two ``fakeram_256x64`` buffers
                       and writes them in bursts, then the length beats
read crossbar          routes each pipe's motion writes, scan reads and field reads to
                       the slice that owns the column, and the responses back
edge exchange          one register stage each way between neighbouring slices,
                       dropping vectors at the frame's west and east edges
reset and test         reset registers for each domain, scan port distribution
=====================  ==============================================================

The read crossbar arbitrates each slice's read ports and motion write port
round robin over the pipes. The write-back path's buffers are single-port and
hold slices 0 and 1 (buffer 0) and slices 2 and 3 (buffer 1), 128 words each.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

``clk`` runs at 1.125 GHz (888.9 ps). ``axil_clk`` runs at 562.5 MHz and is
``clk`` divided by two in the SoC's clock generator, with coincident rising
edges. Every input is synchronous to one of them, so the unit has no
asynchronous crossing. Paths between the two clocks are timed as synchronous,
with the skew between the two clock pins (at most 30 ps, as the integration
notes state) added to their setup and hold uncertainty in both directions.

7.2 Resets
----------

Both resets are active low and synchronous to their clocks, because no ASAP7
scan flip-flop has an asynchronous reset. Each is registered in the top before
it is distributed. A reset of one domain alone returns that domain to its
reset state, and the ports of that domain accept no transfer until the reset
has ended. The interface specification states what each port shows and what
the other domain sees.

7.3 Modes, scan and clock gating
--------------------------------

In ``func`` ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 200 MHz from the tester. Every flip-flop is scanned, in
chains of at most 600 flip-flops, each chain in one clock domain: 16 chains in
each slice, whose first synthesis has 8,238 flip-flops, and 12 in the top (11
on ``clk``, 1 on ``axil_clk``) for its 6,863, so the top has 76 scan inputs
and outputs. Scan is inserted after synthesis; the RTL declares the
scan ports and ties the outputs low.

Clock gates are ASAP7 ICG cells behind a wrapper, with their test enable on
``scan_en``. The wrapper also opens the gate while its domain's reset is
asserted, so that a synchronous reset reaches the gated registers.

The chains are stitched after detailed placement. Each chain takes a vertical
stripe of its domain's flip-flops, runs up the west half of the stripe and
down the east half, and so starts and ends near the south edge where the scan
ports are. In the top, where the flip-flops are sparse, each half is walked in
5 um bands, east and west in turn, and the top's own scan ports are placed on
the south edge below their chains' ends. The SDFH scan flip-flop has only an
inverted output, so every link inverts the shifted data, and a chain of odd
length returns its input inverted. Chains 0 to 63 run through the slices,
chain ``16k + j`` through chain ``j`` of slice ``k``; chain 64 holds the top's
``axil_clk`` flip-flops and chains 65 to 75 its ``clk`` flip-flops. The flow
writes the order of every chain to ``scan_chains.txt`` in each level's build
folder.

In ``func`` the top's scan inputs have no setup check against a clock, and
their paths are bounded instead by a maximum delay of two ``axil_clk`` periods
(3,555.6 ps). Every load that they reach through buffers and inverters, in the
top and in the slices, is the SI pin of a scan flip-flop whose SE pin follows
``scan_en`` without inversion, so the held enable deselects them all.
``checks/scan_in_cone.py`` shows this on the final netlists of both levels.
The paths are bounded rather than cut because chain 64 starts at a register
on ``axil_clk``, and a cut path between the clocks would have no bound. Two
periods leave room for the hold repair's delay cells on these inputs
(1,872.8 ps on ``scan_in[64]`` in run top-l22). Their hold check stays, and
``shift`` times them at 200 MHz. With a setup check a slice's scan input
would need its 203 ps setup time after the 445 ps port budget and a clock
378 ps later than the top's mean arrival.

7.4 Clock trees
---------------

Each level's tree is built on M4 to M6 (M7 at the top) with LVT buffers and
estimated on M5. The SRAM clock pins are taken off the tree builder's macro
tree, and each SRAM is then driven by a buffer of its own, a copy of the
nearest leaf buffer on the same parent net, so that it is clocked with the
registers around it rather than well before them and the leaf's edges keep
their slew. The buffer stands in the channel that the SRAM's pins face, centred
on the nearest ground strap on M5 that crosses its row, about 4 to 12 um from
the pin, so that it does not sit on the loose end of its rails. The tree places each clock gate near the root of its branch, so a
gate is clocked about 160 ps before the registers. Until the tree is built,
the flow gives the gates' clock pins a latency of -150 ps, so that placement
and repair see the real slack of their enables. The routed block's timing views are
written without that latency, from the built tree's arrivals. The top's
tree balances the slices' clock pins by the insertion delay that their timing
views give, and ``axil_clk`` is delayed at its root by buffers until its
registers' mean arrival matches that of the ``clk`` registers at the slow
corner. Port budgets count from the mean clock arrival at each level's
registers. The top's repair after its tree gives the registers that capture
the slices' outputs a hold uncertainty of 45 ps in place of 5 ps, since the
routed clock reached them later than the tree's estimate (by up to 37 ps in
run top-l9), and the scan inputs 45 ps less minimum input delay (they missed
hold by 36.5 ps into the slices' scan inputs after the global route of run
top-l10); the SDC is not changed. After the tree is built, a register
farther from the driver of its leaf than the tree's cluster diameter (30 um at
the top, 40 um in the slice) moves to the leaf of the same clock whose driver
is nearest to it.

8 Floorplan
===========

8.1 Slice
---------

Utilization is the standard cells' area, taps included, over the core area
less the macros, measured after placement. The plan estimated 3,400 um2 of
cells. The first full synthesis gave 6,558 um2 and 8,238 flip-flops, so with
the scan flip-flops and an allowance for repair the outline is sized to a core
of 119.2 x 167.1 um (aspect 1.40), of which the macros take 6,089 um2. Placed,
the slice reaches 54.1% utilization and 59.1% density in the placeable rows.
The outline is fixed at RTL freeze.

The macros stand in three columns about 126 um tall along the north edge,
with two logic channels between them (30 um wide at this outline, against the
20 um planned) and a strip of about 41 um of logic along the south edge, and every pin edge faces a channel. The west
column, flush with the west edge and mirrored so that its pins face east, holds
window banks 0 to 2. The centre column stands back to back: its west part holds
window bank 3 and the index with their pins facing the first channel, where the
window writer and the decompressor sit, and its east part, mirrored, holds
field banks 0 to 2 facing the second channel, where the lanes, the resolver
and the read ports sit. The east column, flush with the east edge, holds the
context memory and field bank 3 with their pins facing the second channel.
Banks stacked in a column stand one M4 track (0.048 um) apart, since the wire
to the lowest pin of the upper bank must keep 0.072 um from the obstruction of
the bank below.

The ports toward the top (crossbar, DMA, write-back, sequencer and test) are on
the south edge, at least 8 um from the corners, the exchange ports on the west
and east edges at one height. Each south pin stands as near to the mean
position of its cells as a pitch of 0.135 um allows, in the cells' order and
on M3 and M5 in turn, so that pins on one layer are at least 0.27 um apart.
The lowest ten rows under the south pins are kept to 30% fill in global
placement, which leaves room there for the port and hold buffers and for the
pins' escapes. Signals use M1 to M6; the grid has M1 and M2 rails and M5 and
M6 straps, and its supply pins are the M6 straps.

8.2 Top
-------

The slices stand west to east in column order, with channels of at most 10 um
between them and at the north, west and east edges. The pipe ports are on the
north edge above their slices, in pipe order. The south strip holds the DMA
ports and the top logic along them, and the register block at its west end
beside the AXI4-Lite and interrupt pins on the west edge. The write-back
buffers stand on the south edge at both ends of the DMA pins, below the
channel between slices 0 and 1 (buffer 0, pins facing west) and the channel
between slices 2 and 3 (buffer 1, pins facing east), so that the crossbar
in the middle of the strip keeps its full height. The strip is 70 um high,
set by the crossbar's horizontal wires: about 2,100 nets cross its middle,
and the slices' south pins need room to turn toward their logic. Placement blockages over the channels beside the
slices and over the band along the north edge keep the logic in the strip;
only port and repair buffers may stand there. The three channels between
slices are open from the slices' south edge to 34.56 um above it, beside the
slices' east and west exchange pins, so that the edge exchange registers of
each boundary stand between the two slices that they join. The pipe ports' wires reach the
strip on M7 across their own slice. Each runs unbuffered between its port buffer
in the north band and a buffer at the top of the strip (BUFx12f at the
driving end), both fixed in the rows nearest the slice with their pins on
an M7 column of the wire's own, at least 0.5 um from the supply grid's via
landings on M7 over the slice and 0.19 um from the next wire; repair
buffers on those wires stood in the channels, where 521 nets left the strip
for the channel between slices 1 and 2 and the global route overflowed at
its foot (run top-l17). Signals use M1 to M7; M8 and M9 carry the supply
mesh. The global router is given M8 as a layer without tracks, since with
M7 as its top layer it counts M7 as blocked over the slices (run top-l20). The clock enters at the middle of the south strip. The top's cells are
placed at a density of 0.50 with one free site beside each cell, since at
0.60 and no spacing the detailed route of run top-l9 left most of its
violations on the pin layers among the read crossbar's cells (at 0.50, run
top-l10 left 801, at the foot of the channels). The power grid's
via stacks across M6 and M7 are at most two cuts long, so that their
landings stay under the 640 nm maximum width of those layers.

9 Budgets
=========

9.1 Throughput
--------------

One band holds 1,024 records of each source in each slice. The goal is 1,600
cycles a band scaled to two lanes (``sbrow_cycles`` x ``LANES`` / 2). At 2:1
compression a group averages two words, so a source is 256 words a slice and
1,024 words for the four slices, which the 128-bit DMA stream delivers in 512
cycles, the time that two lanes take for the source's records. The window
therefore holds the next source while the current one is projected. A group
whose halves a pipe sent apart is saved as two half groups of four words in
all, so a source saved that way takes 1,024 DMA cycles for the four slices,
which then sets the band time. With more
than two lanes the DMA stream binds unless the data compresses better, so four
lanes are measured on data compressed at 4:1.

The band time depends on the motion and on the order of the groups in the
segments, which follows the pipes' writes. The following table gives the band
time with three sources and every record projected, for each band of a
three-band frame, on 2:1 data (4:1 at four lanes, every group coded in format
1, one word). The first column is the data of the directed test ``band_time``
at commit 438c23d: vectors within 15, groups in raster order. The others were
taken on the same set-up with the motion and the group order changed, in runs
that are not part of the committed bench: small vectors (each component
within 6, consecutive records of a group 1 to 3 apart in the column) and large
vectors (up to 300, many of whose projections cross slice edges), with the
groups of each segment in raster or in random order. The last column is the
longest band of any of them, scaled to two lanes. The scaled goal is met at
``LANES`` = 1 only. Two lanes miss it by up to about 120 cycles. Three lanes
have not been measured.

=========  ===============  ===============  ===============  ===============  ===============
``LANES``  ``band_time``    Small, raster    Small, random    Large, random    Longest, scaled
=========  ===============  ===============  ===============  ===============  ===============
1          3,108 to 3,118   not measured     3,114 to 3,118   3,118 to 3,146   1,573
2          1,592 to 1,616   1,598 to 1,661   1,664 to 1,713   1,677 to 1,717   1,717
4          950 to 965       not measured     925 to 952       924 to 972       1,944
=========  ===============  ===============  ===============  ===============  ===============

Only the one-lane case of ``band_time`` is among the committed bench runs,
where the test checks each band against the scaled goal (the committed
workload gives 2,887 cycles at one lane, with about 8% of its groups empty
and skipped).

The bench prints ``FIGURE lanes`` and ``FIGURE sbrow_cycles``, the longest
band of the workload's frame, with a DMA model that never stalls, and fails
when that band exceeds the scaled goal. Each band is counted from the moment
its first source is in the window to the last slice's completion. For a later
band that moment is the previous band's barrier, since its first source is
prefetched, as in steady operation. Band 0 is counted from the last beat of its
first source. Sources fill the two window halves in turn, so with three sources
the bands start from either half.

9.2 Read latency
----------------

Scan and field reads return within 8 cycles at the ports without contention.
The pipe ports lie on the north edge and the crossbar in the south strip, so
the wire between them has a register at each end. The cycles are spent on the
pipe port's input register, the crossbar register, the slice's request
register, the macro read, the slice's response register, the register at the
slice's edge on the return path and the pipe port's output register, 8 cycles
with none in reserve. The bench prints ``FIGURE idle_read_latency``, the
longest latency that it saw for a read with no other request to that slice.

9.3 Timing
----------

The period is 888.9 ps. After 25 ps of setup uncertainty a pipe port path
inside the unit has 509 ps, a DMA port path 419 ps and an AXI4-Lite path
953 ps of its 1,778 ps period. ``rst_n`` and ``irq`` use the DMA budget,
``axil_rst_n`` the AXI4-Lite one. The slice's port budgets follow from the
top's: every slice input and output is registered at the slice boundary, and
the top's crossbar and exchange registers leave half a period on each side.

9.4 Power and IR drop
---------------------

The static drop budget of 2.5% a rail is shared: 0.5% inside a slice and 2.0%
from the top's supply points to the slices' pins. The macros count at full
activity (256x64 at 1.5 mW, 256x34 at 1.0 mW, 256x128 at 2.5 mW), so a slice's
ten macros draw 13.5 mW.
