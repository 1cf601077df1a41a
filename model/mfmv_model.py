# ----------------------------------------------------------------------
# mfmv_model.py  Reference model of the motion field unit
# ----------------------------------------------------------------------

from collections import namedtuple


# ----------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------

SLICES          = 4
SLICE_COLUMNS   = 128
GROUP_RECORDS   = 8
GROUPS_PER_ROW  = SLICE_COLUMNS // GROUP_RECORDS
BAND_ROWS       = 8
FRAME_COLUMNS   = SLICES * SLICE_COLUMNS
PIPES           = 4

COMPONENT_BITS  = 13
HEADER_BITS     = 38
WORD_MASK       = (1 << 64) - 1
HALF_RECORDS    = 4
SEGMENT_WORDS   = 512

LENGTH_TABLE    = 0x000
SEGMENT_OFFSET  = 0x400
SEGMENT_BYTES   = 0x1000
BEAT_BYTES      = 16

MAX_DISTANCE    = 31
PROJECTED_LIMIT = (1 << 14) - 1

# Reciprocal table of the AV1 motion field process, 16,384 / den
DIV_MULT = (
    0,     16384, 8192, 5461, 4096, 3276, 2730, 2340,
    2048,  1820,  1638, 1489, 1365, 1260, 1170, 1092,
    1024,  963,   910,  862,  819,  780,  744,  712,
    682,   655,   630,  606,  585,  564,  546,  528,
)

# Record field width F of formats 1 to 4
FORMAT_FIELD = {1: 0, 2: 12, 3: 21, 4: 29}

Record = namedtuple("Record", "ref mv_row mv_col")
TableEntry = namedtuple("TableEntry", "valid ref_offset scale")
Position = namedtuple("Position", "mv_row mv_col ref_offset")
IndexEntry = namedtuple("IndexEntry",
                        "start words mask second_start second_words split")

ZERO_RECORD = Record(0, 0, 0)
INVALID_ENTRY = TableEntry(False, 0, 0)


# ----------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def hex_digits(bits):
    return (bits + 3) // 4


# ----------------------------------------------------------------------
# Saved record
# ----------------------------------------------------------------------

def saved_record(record):
    if record.ref == 0:
        return ZERO_RECORD
    return record


def pack_record(record):
    value = to_unsigned(record.mv_col, COMPONENT_BITS)
    value |= to_unsigned(record.mv_row, COMPONENT_BITS) << 13
    value |= (record.ref & 7) << 26
    return value


def unpack_record(value):
    return Record(ref=(value >> 26) & 7,
                  mv_row=to_signed(value >> 13, COMPONENT_BITS),
                  mv_col=to_signed(value, COMPONENT_BITS))


# ----------------------------------------------------------------------
# Group coding
# ----------------------------------------------------------------------

def group_deltas(records):
    deltas = []
    for i in range(1, GROUP_RECORDS):
        deltas.append((records[i].mv_row - records[i - 1].mv_row,
                       records[i].mv_col - records[i - 1].mv_col))
    return deltas


def choose_format(records):
    records = [saved_record(record) for record in records]
    first = records[0]
    if all(record == first for record in records):
        return 1
    deltas = group_deltas(records)
    same_ref = all(record.ref == first.ref for record in records)
    if same_ref and all(fits(dr, 6) and fits(dc, 6) for dr, dc in deltas):
        return 2
    if all(fits(dr, 9) and fits(dc, 9) for dr, dc in deltas):
        return 3
    return 4


def encode_group(row, group, records):
    records = [saved_record(record) for record in records]
    form = choose_format(records)
    field = FORMAT_FIELD[form]

    bits = (form - 1) | (row << 2) | (group << 5)
    bits |= pack_record(records[0]) << 9

    deltas = group_deltas(records)
    for i in range(1, GROUP_RECORDS):
        position = HEADER_BITS + field * (i - 1)
        dr, dc = deltas[i - 1]
        if form == 2:
            value = to_unsigned(dc, 6) | to_unsigned(dr, 6) << 6
        elif form == 3:
            value = to_unsigned(dc, 9) | to_unsigned(dr, 9) << 9
            value |= records[i].ref << 18
        elif form == 4:
            value = pack_record(records[i])
        else:
            value = 0
        bits |= value << position

    return [(bits >> (64 * k)) & WORD_MASK for k in range(form)]


def encode_half_group(row, group, side, records):
    """Two words for a half that is coded alone: format 4's layout for
    records 0 to 3, the side in bit 126 and bit 127 set."""
    records = [saved_record(record) for record in records]
    bits = 1 | (row << 2) | (group << 5)
    bits |= pack_record(records[0]) << 9
    for i in range(1, HALF_RECORDS):
        bits |= pack_record(records[i]) << (HEADER_BITS + 29 * (i - 1))
    bits |= side << 126
    bits |= 1 << 127
    return [bits & WORD_MASK, bits >> 64]


def group_word_count(first_word):
    return (first_word & 3) + 1


def half_group_side(words):
    """0 or 1 for a half group, None for a full group."""
    if group_word_count(words[0]) != 2 or not (words[1] >> 63) & 1:
        return None
    return (words[1] >> 62) & 1


def decode_group(words):
    """(row, group, records) that a coding supplies. A half group supplies
    its four records at their places and zero for the other four."""
    count = group_word_count(words[0])
    bits = 0
    for k in range(count):
        bits |= (words[k] & WORD_MASK) << (64 * k)

    side = half_group_side(words)
    if side is not None:
        row = (bits >> 2) & 7
        group = (bits >> 5) & 15
        half = [unpack_record(bits >> 9)]
        for i in range(1, HALF_RECORDS):
            half.append(unpack_record(bits >> (HEADER_BITS + 29 * (i - 1))))
        records = [ZERO_RECORD] * GROUP_RECORDS
        records[HALF_RECORDS * side:HALF_RECORDS * (side + 1)] = half
        return row, group, records

    form = count
    field = FORMAT_FIELD[form]
    row = (bits >> 2) & 7
    group = (bits >> 5) & 15
    records = [unpack_record(bits >> 9)]

    # Components wrap at 13 bits, as an adder of that width would
    for i in range(1, GROUP_RECORDS):
        value = bits >> (HEADER_BITS + field * (i - 1))
        previous = records[-1]
        if form == 1:
            records.append(previous)
        elif form == 2:
            dc = to_signed(value, 6)
            dr = to_signed(value >> 6, 6)
            records.append(Record(records[0].ref,
                                  to_signed(previous.mv_row + dr, 13),
                                  to_signed(previous.mv_col + dc, 13)))
        elif form == 3:
            dc = to_signed(value, 9)
            dr = to_signed(value >> 9, 9)
            records.append(Record((value >> 18) & 7,
                                  to_signed(previous.mv_row + dr, 13),
                                  to_signed(previous.mv_col + dc, 13)))
        else:
            records.append(unpack_record(value))

    return row, group, records


def group_value(words):
    # Expected-group layout of the case files: words-1 above four words
    value = (len(words) - 1) << 256
    for k, word in enumerate(words):
        value |= word << (64 * k)
    return value


# ----------------------------------------------------------------------
# Saved motion in memory
# ----------------------------------------------------------------------

def length_address(base, band):
    return base + LENGTH_TABLE + BEAT_BYTES * band


def segment_address(base, band, slice_index):
    return base + SEGMENT_OFFSET + SEGMENT_BYTES * (4 * band + slice_index)


def memory_beats(base, segments, bands):
    """Beats of one saved frame: segments maps (band, slice) to its words."""
    beats = {}
    for band in range(bands):
        lengths = 0
        for slice_index in range(SLICES):
            words = segments.get((band, slice_index), [])
            if len(words) > SEGMENT_WORDS:
                raise ValueError("segment longer than 512 words")
            lengths |= len(words) << (16 * slice_index)
            padded = list(words) + [0] * (len(words) % 2)
            address = segment_address(base, band, slice_index)
            for k in range(0, len(padded), 2):
                beats[address + 8 * k] = padded[k] | padded[k + 1] << 64
        beats[length_address(base, band)] = lengths
    return beats


def segment_lengths(beats, base, band):
    value = beats.get(length_address(base, band), 0)
    return [(value >> (16 * s)) & 0xFFFF for s in range(SLICES)]


def segment_words(beats, base, band, slice_index, length):
    address = segment_address(base, band, slice_index)
    words = []
    for k in range(length):
        beat = beats.get(address + 8 * (k & ~1), 0)
        words.append((beat >> (64 * (k & 1))) & WORD_MASK)
    return words


def split_groups(words):
    groups = []
    k = 0
    while k < len(words):
        count = group_word_count(words[k])
        groups.append(words[k:k + count])
        k += count
    return groups


def record_mask(records):
    mask = 0
    for i, record in enumerate(records):
        if record.ref:
            mask |= 1 << i
    return mask


def index_segment(words):
    """Group index of one segment, {(row, group): IndexEntry}, as the
    window writer builds it while it parses the codings in segment order.
    Addresses count words from the segment's first."""
    index = {}
    address = 0
    for coding in split_groups(words):
        row, group, records = decode_group(coding)
        side = half_group_side(coding)
        mask = record_mask(records)
        count = len(coding)
        old = index.get((row, group))

        if side is None or old is None:
            entry = IndexEntry(address, count, mask, 0, 0, False)
        elif side == 0:
            if old.split:
                second = (old.second_start, old.second_words)
            else:
                second = (old.start, old.words)
            entry = IndexEntry(address, count, mask & 0x0F | old.mask & 0xF0,
                               second[0], second[1], True)
        else:
            entry = old._replace(mask=old.mask & 0x0F | mask & 0xF0,
                                 second_start=address, second_words=count,
                                 split=True)

        index[(row, group)] = entry
        address += count
    return index


def entry_records(entry, words):
    """Records of one group as the decompressor fetches them."""
    first = words[entry.start:entry.start + entry.words]
    records = decode_group(first)[2]
    if entry.split:
        second = words[entry.second_start:
                       entry.second_start + entry.second_words]
        later = decode_group(second)[2]
        records = records[:HALF_RECORDS] + later[HALF_RECORDS:]
    return records


def decode_segment(words):
    """{(row, group): records} of one segment; groups with a zero mask are
    skipped, as the decompressor skips them."""
    groups = {}
    for key, entry in index_segment(words).items():
        if entry.mask:
            groups[key] = entry_records(entry, words)
    return groups


def load_saved_frame(beats, base, bands):
    """Records of a saved frame, indexed [row8][col8] over whole bands.

    Each segment is decoded through the group index, so a group's halves
    coded apart are joined, and of two codings of one half the later one
    is used.
    """
    grid = [[ZERO_RECORD] * FRAME_COLUMNS for _ in range(bands * BAND_ROWS)]
    for band in range(bands):
        lengths = segment_lengths(beats, base, band)
        for slice_index in range(SLICES):
            words = segment_words(beats, base, band, slice_index,
                                  lengths[slice_index])
            for (row, group), records in decode_segment(words).items():
                row8 = band * BAND_ROWS + row
                col8 = slice_index * SLICE_COLUMNS + group * GROUP_RECORDS
                grid[row8][col8:col8 + GROUP_RECORDS] = records
    return grid


# ----------------------------------------------------------------------
# Source table
# ----------------------------------------------------------------------

def relative_dist(a, b, hint_bits):
    diff = a - b
    m = 1 << (hint_bits - 1)
    return (diff & (m - 1)) - (diff & m)


def source_table(cur_hint, hint_bits, src_hint, backward, saved_hints):
    """Entries 1 to 7 of one slot's table; entry 0 is never valid."""
    num = relative_dist(src_hint, cur_hint, hint_bits)
    if backward:
        num = -num
    table = [INVALID_ENTRY]
    for j in range(1, 8):
        den = relative_dist(src_hint, saved_hints[j - 1], hint_bits)
        if 0 < den <= MAX_DISTANCE and abs(num) <= MAX_DISTANCE:
            table.append(TableEntry(True, den, num * DIV_MULT[den]))
        else:
            table.append(INVALID_ENTRY)
    return table


def pack_table_entry(entry):
    if not entry.valid:
        return 0
    return 1 << 25 | entry.ref_offset << 20 | to_unsigned(entry.scale, 20)


# ----------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------

def round2signed(value, n):
    if value >= 0:
        return (value + (1 << (n - 1))) >> n
    return -((-value + (1 << (n - 1))) >> n)


def project_component(value, scale):
    projected = round2signed(value * scale, 14)
    return max(-PROJECTED_LIMIT, min(PROJECTED_LIMIT, projected))


def position_offset(projected):
    if projected >= 0:
        return projected >> 6
    return -((-projected) >> 6)


def project_record(record, entry, backward, row8, col8, rows, cols):
    """Target (row8, col8) of one record, or None when it is dropped."""
    if record.ref == 0 or not entry.valid:
        return None
    dr = position_offset(project_component(record.mv_row, entry.scale))
    dc = position_offset(project_component(record.mv_col, entry.scale))
    if backward:
        dr = -dr
        dc = -dc
    target_row = row8 + dr
    target_col = col8 + dc

    band_first = row8 - row8 % BAND_ROWS
    if not band_first <= target_row < band_first + BAND_ROWS:
        return None
    if target_row >= rows:
        return None

    group_first = col8 - col8 % GROUP_RECORDS
    if not group_first - 8 <= target_col < group_first + 16:
        return None
    if not 0 <= target_col < cols:
        return None
    return target_row, target_col


def project_band(band, sources, rows, cols):
    """Field of one band: {(row8, col8): Position}.

    sources lists the slots in order, each None (disabled) or a tuple
    (grid, table, backward). The AV1 process writes in raster order of the
    whole frame, slot after slot, and the last write stands.
    """
    field = {}
    projected = 0
    first_row = band * BAND_ROWS
    last_row = min(first_row + BAND_ROWS, rows)
    for source in sources:
        if source is None:
            continue
        grid, table, backward = source
        for row8 in range(first_row, last_row):
            for col8 in range(cols):
                record = grid[row8][col8]
                entry = table[record.ref]
                target = project_record(record, entry, backward,
                                        row8, col8, rows, cols)
                if target is None:
                    continue
                field[target] = Position(record.mv_row, record.mv_col,
                                         entry.ref_offset)
                projected += 1
    return field, projected


# ----------------------------------------------------------------------
# Field reads
# ----------------------------------------------------------------------

def position_word(position):
    if position is None:
        return 0
    value = 1 << 32
    value |= (position.ref_offset & 0x3F) << 26
    value |= to_unsigned(position.mv_row, COMPONENT_BITS) << 13
    value |= to_unsigned(position.mv_col, COMPONENT_BITS)
    return value


def field_read(field, band, row, pair):
    row8 = band * BAND_ROWS + row
    low = position_word(field.get((row8, 2 * pair)))
    high = position_word(field.get((row8, 2 * pair + 1)))
    return high << 33 | low


# ----------------------------------------------------------------------
# Motion writes
# ----------------------------------------------------------------------

def records_write(row, half, records, last):
    value = 0
    for j, record in enumerate(records):
        value |= pack_record(record) << (29 * j)
    value |= row << 116
    value |= half << 119
    value |= int(last) << 126
    return value


def context_write(column, entry, last):
    value = entry & ((1 << 76) - 1)
    value |= column << 76
    value |= int(last) << 126
    value |= 1 << 127
    return value


def parse_write(value):
    """(kind, row, half, records) for kind 0, (kind, column, entry) for 1."""
    if value >> 127:
        return 1, (value >> 76) & 0x3FF, value & ((1 << 76) - 1)
    records = [unpack_record(value >> (29 * j)) for j in range(4)]
    return 0, (value >> 116) & 7, (value >> 119) & 0x7F, records


def write_is_last(value):
    return bool((value >> 126) & 1)


# ----------------------------------------------------------------------
# Compression of the current frame
# ----------------------------------------------------------------------

def save_band(writes, pipes_mask):
    """Coded groups of one band, in coding order.

    writes lists (pipe, word) in any interleaving that keeps each pipe's
    order. Returns a list of (slice, row, group, words). Each slice stages
    one half per pipe, so the staging key is (slice, pipe). A half that is
    not completed is coded alone as a half group, and a coding that would
    take its slice's segment past 512 words is dropped whole.
    """
    coded = []
    staged = {}
    used = [0] * SLICES

    def code(slice_index, row, halves):
        group = (halves[0][0] >> 1) % GROUPS_PER_ROW
        if len(halves) == 1:
            half, records = halves[0]
            words = encode_half_group(row, group, half & 1, records)
        else:
            records = [ZERO_RECORD] * GROUP_RECORDS
            for half, half_records in halves:
                start = (half & 1) * HALF_RECORDS
                records[start:start + HALF_RECORDS] = half_records
            words = encode_group(row, group, records)
        if used[slice_index] + len(words) > SEGMENT_WORDS:
            return
        used[slice_index] += len(words)
        coded.append((slice_index, row, group, words))

    for pipe, word in writes:
        if not (pipes_mask >> pipe) & 1:
            continue
        fields = parse_write(word)
        if fields[0] != 0:
            continue
        _, row, half, records = fields
        slice_index = (4 * half) // SLICE_COLUMNS
        key = (slice_index, pipe)
        pending = staged.pop(key, None)
        if pending is not None:
            pending_row, pending_half, pending_records = pending
            if pending_row == row and pending_half == half ^ 1:
                code(slice_index, row,
                     [(pending_half, pending_records), (half, records)])
                continue
            code(slice_index, pending_row, [(pending_half, pending_records)])
        staged[key] = (row, half, records)

    # Band end codes what is still staged
    for key in sorted(staged):
        row, half, records = staged[key]
        code(key[0], row, [(half, records)])
    return coded


def save_frame(writes, pipes_mask, bands):
    """Segments of a saved frame, {(band, slice): words}.

    writes lists (pipe, word) in arrival order over the frame. A pipe's
    writes belong to its current band, which advances after its write with
    the band mark, so a band's save end closes exactly that band's
    segments however early the pipes go on with the next band. Writes after
    a pipe's last band are not saved.
    """
    band_writes = [[] for _ in range(bands)]
    current = [0] * PIPES
    for pipe, word in writes:
        if not (pipes_mask >> pipe) & 1:
            continue
        if current[pipe] < bands:
            band_writes[current[pipe]].append((pipe, word))
        if write_is_last(word):
            current[pipe] += 1

    segments = {}
    for band in range(bands):
        for slice_index in range(SLICES):
            segments[(band, slice_index)] = []
        for slice_index, _, _, words in save_band(band_writes[band],
                                                  pipes_mask):
            segments[(band, slice_index)].extend(words)
    return segments
