# ----------------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ----------------------------------------------------------------------

import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import mfmv_model as model
from mfmv_model import Record, ZERO_RECORD, TableEntry


UNIT_ENTRY = TableEntry(True, 1, 16384)
UNIT_TABLE = [model.INVALID_ENTRY] + [UNIT_ENTRY] * 7


def empty_grid(rows=8):
    return [[ZERO_RECORD] * model.FRAME_COLUMNS for _ in range(rows)]


# ----------------------------------------------------------------------
# Group coding
# ----------------------------------------------------------------------

class GroupCodingTest(unittest.TestCase):

    def check_round_trip(self, records, form):
        self.assertEqual(model.choose_format(records), form)
        words = model.encode_group(6, 13, records)
        self.assertEqual(len(words), form)
        row, group, decoded = model.decode_group(words + [0xFFFF] * 3)
        self.assertEqual((row, group), (6, 13))
        self.assertEqual(decoded, [model.saved_record(r) for r in records])

    def test_format_1_round_trip(self):
        self.check_round_trip([Record(4, -4095, 4095)] * 8, 1)
        self.check_round_trip([ZERO_RECORD] * 8, 1)

    def test_format_2_round_trip(self):
        cols = [0, 31, -1, -33, -2, 29, 29, -2]
        rows = [-4095, -4064, -4095, -4095, -4064, -4095, -4064, -4095]
        self.check_round_trip([Record(2, r, c) for r, c in zip(rows, cols)], 2)

    def test_format_3_round_trip(self):
        cols = [100, 355, 99, -157, 98, 98, 0, 255]
        records = [Record(1 + i % 7, 10 * i, c) for i, c in enumerate(cols)]
        records[5] = Record(0, 0, 0)
        self.check_round_trip(records, 3)

    def test_format_4_round_trip(self):
        records = [Record(i % 8, 4095 - 1000 * i, -4095 + 1100 * i)
                   for i in range(8)]
        self.check_round_trip(records, 4)

    def test_format_choice_limits(self):
        def form(delta, ref=1):
            records = [Record(1, 0, 0)] * 4 + [Record(ref, 0, delta)] * 4
            return model.choose_format(records)

        self.assertEqual(form(31), 2)
        self.assertEqual(form(-32), 2)
        self.assertEqual(form(32), 3)
        self.assertEqual(form(-33), 3)
        self.assertEqual(form(255), 3)
        self.assertEqual(form(-256), 3)
        self.assertEqual(form(256), 4)
        self.assertEqual(form(-257), 4)
        self.assertEqual(form(0, ref=2), 3)
        self.assertEqual(form(300, ref=2), 4)

    def test_record_without_reference_saves_zero(self):
        records = [Record(0, 1234, -77)] * 8
        self.assertEqual(model.encode_group(0, 0, records), [0])
        records = [Record(3, 5, 5)] * 7 + [Record(0, 4000, 4000)]
        self.assertEqual(model.choose_format(records), 3)

    def test_exact_words(self):
        # Format 1: row 5, group 9, record ref 3, mv_row -1, mv_col 2
        words = model.encode_group(5, 9, [Record(3, -1, 2)] * 8)
        self.assertEqual(words, [0x1FFFC00534])

        # Format 2: record 1 moves by drow +1, dcol -1, the rest repeat it
        records = [Record(1, 0, 0)] + [Record(1, 1, -1)] * 7
        words = model.encode_group(0, 0, records)
        self.assertEqual(words, [0x1FC800000001, 0])

        # Format 4: record 7 ends at bit 240, in the fourth word
        records = [ZERO_RECORD] * 7 + [Record(7, 4095, -4096)]
        words = model.encode_group(0, 0, records)
        self.assertEqual(words, [3, 0, 0, 0x1DFFF000 << 20])


# ----------------------------------------------------------------------
# Saved motion in memory
# ----------------------------------------------------------------------

class MemoryTest(unittest.TestCase):

    def test_layout_and_reload(self):
        base = 0x7_0000_0000
        first = model.encode_group(1, 2, [Record(1, 8, 8)] * 8)
        second = model.encode_group(7, 15, [Record(2, 0, i) for i in range(8)])
        segments = {(1, 3): first + second}
        beats = model.memory_beats(base, segments, 2)

        self.assertEqual(beats[base], 0)
        self.assertEqual(beats[base + 16], 3 << 48)
        segment = base + 0x400 + 0x1000 * 7
        self.assertEqual(beats[segment], first[0] | second[0] << 64)
        self.assertEqual(beats[segment + 16], second[1])
        self.assertEqual(len(beats), 2 + 2)

        grid = model.load_saved_frame(beats, base, 2)
        self.assertEqual(grid[9][3 * 128 + 16 + 5], Record(1, 8, 8))
        self.assertEqual(grid[15][3 * 128 + 120 + 6], Record(2, 0, 6))
        self.assertEqual(grid[9][3 * 128 + 15], ZERO_RECORD)

    def test_later_copy_of_a_group_stands(self):
        base = 0x2_0000_0000
        old = model.encode_group(0, 0, [Record(1, 1, 1)] * 8)
        new = model.encode_group(0, 0, [Record(2, 2, 2)] * 8)
        beats = model.memory_beats(base, {(0, 0): old + new}, 1)
        grid = model.load_saved_frame(beats, base, 1)
        self.assertEqual(grid[0][0], Record(2, 2, 2))


# ----------------------------------------------------------------------
# Source table
# ----------------------------------------------------------------------

class TableTest(unittest.TestCase):

    def test_relative_dist(self):
        self.assertEqual(model.relative_dist(2, 126, 7), 4)
        self.assertEqual(model.relative_dist(126, 2, 7), -4)
        self.assertEqual(model.relative_dist(0, 64, 7), -64)
        self.assertEqual(model.relative_dist(63, 0, 7), 63)
        self.assertEqual(model.relative_dist(1, 0, 1), -1)

    def test_unit_scale(self):
        table = model.source_table(10, 7, 11, False, (10,) * 7)
        # Flipping the expected scale to 16383 made this test fail once,
        # which showed that it checks the table
        self.assertEqual(table[1], TableEntry(True, 1, 16384))

        table = model.source_table(10, 7, 9, True, (8,) * 7)
        self.assertEqual(table[3], TableEntry(True, 1, 16384))

    def test_validity(self):
        hints = (9, 74, 75, 104, 105, 106, 73)
        table = model.source_table(100, 7, 105, False, hints)
        self.assertEqual(table[1], model.INVALID_ENTRY)
        self.assertEqual(table[2], TableEntry(True, 31, 5 * 528))
        self.assertEqual(table[3], TableEntry(True, 30, 5 * 546))
        self.assertEqual(table[4], TableEntry(True, 1, 5 * 16384))
        self.assertEqual(table[5], model.INVALID_ENTRY)
        self.assertEqual(table[6], model.INVALID_ENTRY)
        self.assertEqual(table[7], model.INVALID_ENTRY)

        table = model.source_table(0, 8, 32, False, (31,) * 7)
        self.assertFalse(any(entry.valid for entry in table))
        table = model.source_table(0, 8, 31, True, (30,) * 7)
        self.assertEqual(table[7], TableEntry(True, 1, -31 * 16384))

    def test_packed_entry(self):
        entry = TableEntry(True, 1, -31 * 16384)
        self.assertEqual(model.pack_table_entry(entry),
                         1 << 25 | 1 << 20 | 0x84000)
        self.assertEqual(model.pack_table_entry(model.INVALID_ENTRY), 0)


# ----------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------

class ProjectionTest(unittest.TestCase):

    def target(self, record, row8=3, col8=20, backward=False, rows=8,
               cols=512, entry=UNIT_ENTRY):
        return model.project_record(record, entry, backward, row8, col8,
                                    rows, cols)

    def test_one_position(self):
        self.assertEqual(self.target(Record(1, 0, 64)), (3, 21))
        self.assertEqual(self.target(Record(1, 0, 63)), (3, 20))
        self.assertEqual(self.target(Record(1, 0, -64)), (3, 19))
        self.assertEqual(self.target(Record(1, 0, -63)), (3, 20))
        self.assertEqual(self.target(Record(1, 128, 0)), (5, 20))
        self.assertEqual(self.target(Record(1, 64, 64), backward=True),
                         (2, 19))

    def test_rounding_and_clip(self):
        self.assertEqual(model.round2signed(8192, 14), 1)
        self.assertEqual(model.round2signed(8191, 14), 0)
        self.assertEqual(model.round2signed(-8192, 14), -1)
        self.assertEqual(model.round2signed(-8191, 14), 0)
        self.assertEqual(model.project_component(4095, 31 * 16384), 16383)
        self.assertEqual(model.project_component(-4095, 31 * 16384), -16383)
        self.assertEqual(model.project_component(3, 31 * 8192), 47)
        self.assertEqual(model.project_component(-3, 31 * 8192), -47)

    def test_reach(self):
        # group of column 20 covers 16 to 23, so targets 8 to 31 are kept
        self.assertEqual(self.target(Record(1, 0, -12 * 64)), (3, 8))
        self.assertIsNone(self.target(Record(1, 0, -13 * 64)))
        self.assertEqual(self.target(Record(1, 0, 11 * 64)), (3, 31))
        self.assertIsNone(self.target(Record(1, 0, 12 * 64)))

        self.assertIsNone(self.target(Record(1, -4 * 64, 0)))
        self.assertEqual(self.target(Record(1, 4 * 64, 0)), (7, 20))
        self.assertIsNone(self.target(Record(1, 5 * 64, 0)))
        self.assertIsNone(self.target(Record(1, 2 * 64, 0), rows=5))
        self.assertEqual(self.target(Record(1, -64, 0), row8=8, rows=12),
                         None)

        self.assertIsNone(self.target(Record(1, 0, -64), col8=0))
        self.assertIsNone(self.target(Record(1, 0, 64), col8=99, cols=100))
        self.assertEqual(self.target(Record(1, 0, 64), col8=98, cols=100),
                         (3, 99))

    def test_skipped_records(self):
        self.assertIsNone(self.target(ZERO_RECORD))
        self.assertIsNone(self.target(Record(1, 0, 0),
                                      entry=model.INVALID_ENTRY))


# ----------------------------------------------------------------------
# Collision rule
# ----------------------------------------------------------------------

def slice_field(sources, band, rows, cols, rng, strict=False):
    """Field built as the slices build it, with edge ranks.

    Each slice sees three streams (west neighbour, own, east neighbour),
    each in its scan order, merged in a random interleaving.
    """
    streams = {}
    first_row = band * model.BAND_ROWS
    for slot, source in enumerate(sources):
        if source is None:
            continue
        grid, table, backward = source
        for row8 in range(first_row, min(first_row + 8, rows)):
            for col8 in range(cols):
                record = grid[row8][col8]
                entry = table[record.ref]
                target = model.project_record(record, entry, backward,
                                              row8, col8, rows, cols)
                if target is None:
                    continue
                sender = col8 // model.SLICE_COLUMNS
                receiver = target[1] // model.SLICE_COLUMNS
                origin = 1 + sender - receiver
                assert origin in (0, 1, 2)
                event = ((slot, row8 - first_row, origin), target,
                         model.Position(record.mv_row, record.mv_col,
                                        entry.ref_offset))
                streams.setdefault((receiver, origin), []).append(event)

    field = {}
    for receiver in range(model.SLICES):
        pending = [list(streams.get((receiver, origin), []))
                   for origin in range(3)]
        ranks = {}
        while any(pending):
            choice = rng.choice([i for i in range(3) if pending[i]])
            rank, target, position = pending[choice].pop(0)
            column = target[1] % model.SLICE_COLUMNS
            if 8 <= column < 120:
                assert rank[2] == 1
                field[target] = position
                continue
            stored = ranks.get(target)
            if stored is None or rank > stored or (rank == stored
                                                   and not strict):
                ranks[target] = rank
                field[target] = position
    return field


def tie_sources():
    """One forward source at scale 16,384: same-row ties on edge groups."""
    grid = empty_grid()

    def place(row8, col8, target_col, jitter):
        move = target_col - col8
        mv_col = 64 * move + (jitter if move >= 0 else -jitter)
        grid[row8][col8] = Record(1, 0, mv_col)

    # Slice 1 column 2: west 126, local 132 and 134
    place(2, 126, 130, 1)
    place(2, 132, 130, 2)
    place(2, 134, 130, 3)
    # Slice 1 column 125: local 244 and 246, east 257 and 260
    place(2, 244, 253, 4)
    place(2, 246, 253, 5)
    place(2, 257, 253, 6)
    place(2, 260, 253, 7)
    return [(grid, UNIT_TABLE, False)]


class CollisionTest(unittest.TestCase):

    def test_raster_winners(self):
        field, count = model.project_band(0, tie_sources(), 8, 512)
        self.assertEqual(count, 7)
        self.assertEqual(field[(2, 130)].mv_col, -4 * 64 - 3)
        self.assertEqual(field[(2, 253)].mv_col, -7 * 64 - 7)

    def test_later_slot_wins(self):
        late = empty_grid()
        late[0][127] = Record(1, 2 * 64, 3 * 64 + 9)
        sources = tie_sources() + [None, (late, UNIT_TABLE, False)]
        field, _ = model.project_band(0, sources, 8, 512)
        self.assertEqual(field[(2, 130)].mv_col, 3 * 64 + 9)

    def test_slice_ranks_match_raster(self):
        rng = random.Random(5)
        expected, _ = model.project_band(0, tie_sources(), 8, 512)
        for _ in range(20):
            self.assertEqual(slice_field(tie_sources(), 0, 8, 512, rng),
                             expected)

    def test_strict_rank_loses_ties(self):
        rng = random.Random(6)
        expected, _ = model.project_band(0, tie_sources(), 8, 512)
        self.assertNotEqual(slice_field(tie_sources(), 0, 8, 512, rng,
                                        strict=True), expected)

    def test_random_sources_match_raster(self):
        rng = random.Random(7)
        table = model.source_table(40, 7, 42, False,
                                   (41, 40, 38, 34, 45, 42, 12))
        sources = []
        for slot in range(3):
            grid = empty_grid(16)
            for row8 in range(13):
                for col8 in range(500):
                    if rng.random() < 0.7:
                        grid[row8][col8] = Record(rng.randint(0, 7),
                                                  rng.randint(-200, 200),
                                                  rng.randint(-600, 600))
            sources.append((grid, table, slot == 0))
        for band in range(2):
            expected, count = model.project_band(band, sources, 13, 500)
            self.assertGreater(count, 1000)
            self.assertEqual(slice_field(sources, band, 13, 500, rng),
                             expected)

    def test_edge_case_winners(self):
        case = [c for c in make_cases.CASES if c["name"] == "d1"][0]
        built = make_cases.build_case(case)
        field = built["fields"][0]
        slots = make_cases.shifted_slots(case["slots"], case["shift"], 7)
        grids = make_cases.edge_frames(case, slots)

        def winner(target, slot, row8, col8):
            record = grids[slot][row8][col8]
            self.assertEqual((field[target].mv_row, field[target].mv_col),
                             (record.mv_row, record.mv_col))

        winner((2, 130), 1, 2, 134)
        winner((3, 133), 1, 3, 127)
        winner((3, 130), 0, 3, 136)
        winner((4, 250), 1, 4, 260)
        winner((5, 252), 1, 5, 259)
        winner((6, 251), 1, 6, 245)
        winner((5, 258), 1, 6, 254)
        winner((1, 260), 2, 0, 255)
        winner((1, 261), 1, 0, 252)
        winner((7, 380), 2, 0, 378)
        winner((6, 381), 1, 6, 384)
        winner((0, 386), 1, 0, 390)
        winner((3, 124), 1, 3, 130)
        winner((0, 302), 1, 7, 302)
        winner((2, 511), 1, 2, 511)
        self.assertEqual(built["summary"][2], 40)

        rng = random.Random(8)
        sources = [(grids[k], model.source_table(40, 7, s["src_hint"],
                                                 s["backward"],
                                                 s["saved_hints"]),
                    s["backward"]) for k, s in enumerate(slots)]
        self.assertEqual(slice_field(sources, 0, 8, 512, rng), field)


# ----------------------------------------------------------------------
# Field reads and motion writes
# ----------------------------------------------------------------------

class PortTest(unittest.TestCase):

    def test_field_read(self):
        field = {(9, 6): model.Position(-1, 2, 31)}
        low = 1 << 32 | 31 << 26 | 0x1FFF << 13 | 2
        self.assertEqual(model.field_read(field, 1, 1, 3), low)
        self.assertEqual(model.field_read(field, 1, 1, 2), 0)
        field = {(9, 7): model.Position(0, -4095, 1)}
        high = 1 << 32 | 1 << 26 | 0x1001
        self.assertEqual(model.field_read(field, 1, 1, 3), high << 33)

    def test_write_words(self):
        records = [Record(1, -2, 3), ZERO_RECORD, Record(7, 4095, -4096),
                   Record(0, 5, 5)]
        word = model.records_write(6, 101, records, True)
        self.assertEqual(model.parse_write(word), (0, 6, 101, records))
        self.assertTrue(model.write_is_last(word))
        word = model.context_write(1023, (1 << 76) - 1, False)
        self.assertEqual(model.parse_write(word), (1, 1023, (1 << 76) - 1))
        self.assertEqual(word >> 126, 2)

    def test_save_staging(self):
        a = [Record(1, 0, i) for i in range(4)]
        b = [Record(2, 0, i) for i in range(4)]
        stale = [Record(0, 99, -99)] * 4
        writes = [
            (0, model.records_write(0, 0, a, False)),
            (0, model.context_write(5, 1, False)),
            (0, model.records_write(0, 1, stale, False)),
            (1, model.records_write(1, 40, a, False)),
            (1, model.records_write(1, 30, b, False)),
            (1, model.records_write(1, 41, b, False)),
            (1, model.records_write(1, 31, a, False)),
            (0, model.records_write(2, 2, b, False)),
            (0, model.records_write(3, 4, a, False)),
            (0, model.records_write(4, 5, b, False)),
            (2, model.records_write(3, 6, b, True)),
        ]
        coded = model.save_band(writes, 0x3)
        decoded = {(s, row, group): model.decode_group(words)[2]
                   for s, row, group, words in coded}
        self.assertEqual(len(coded), 6)
        sides = {(s, row, group): model.half_group_side(words)
                 for s, row, group, words in coded}
        self.assertEqual(sides, {(0, 0, 0): None, (1, 1, 4): None,
                                 (0, 1, 15): None, (0, 2, 1): 0,
                                 (0, 3, 2): 0, (0, 4, 2): 1})
        self.assertEqual(decoded[(0, 0, 0)], a + [ZERO_RECORD] * 4)
        self.assertEqual(decoded[(1, 1, 4)], a + b)
        self.assertEqual(decoded[(0, 1, 15)], b + a)
        self.assertEqual(decoded[(0, 2, 1)], b + [ZERO_RECORD] * 4)
        self.assertEqual(decoded[(0, 3, 2)], a + [ZERO_RECORD] * 4)
        self.assertEqual(decoded[(0, 4, 2)], [ZERO_RECORD] * 4 + b)


# ----------------------------------------------------------------------
# Save path: half groups, segment bound, group index
# ----------------------------------------------------------------------

def raw_records(rng, count=8):
    """Records whose neighbours differ by more than 255, so a group is raw."""
    records = []
    for i in range(count):
        sign = 1 if i % 2 else -1
        records.append(Record(rng.randint(1, 7), rng.randint(-4000, 4000),
                              sign * rng.randint(3000, 4000)))
    return records


def half_write(row, group, side, records, slice_index=0, last=False):
    half = 2 * (model.GROUPS_PER_ROW * slice_index + group) + side
    return model.records_write(row, half, records, last)


def segment_groups(writes, pipes_mask=0x1, slice_index=0):
    words = []
    for s, _, _, coded in model.save_band(writes, pipes_mask):
        if s == slice_index:
            words.extend(coded)
    return words, model.decode_segment(words)


def mark_last(writes):
    pipe, word = writes[-1]
    writes[-1] = (pipe, word | 1 << 126)


class HalfGroupTest(unittest.TestCase):

    def test_layout(self):
        records = [Record(6, -512, -2078), Record(1, 4095, -4096),
                   Record(0, 77, 77), Record(7, -1, 1)]
        for side in (0, 1):
            words = model.encode_half_group(5, 9, side, records)
            self.assertEqual(len(words), 2)
            bits = words[0] | words[1] << 64
            self.assertEqual(bits >> 125, 4 | side << 1)
            self.assertEqual(model.half_group_side(words), side)

            # The first 125 bits are format 4's for records 0 to 3
            raw = model.encode_group(5, 9, records + [Record(1, 0, 4000)] * 4)
            raw_bits = raw[0] | raw[1] << 64
            self.assertEqual(bits & ((1 << 125) - 1),
                             raw_bits & ((1 << 125) - 1) & ~3 | 1)

            row, group, decoded = model.decode_group(words)
            saved = [model.saved_record(r) for r in records]
            zero = [ZERO_RECORD] * 4
            self.assertEqual((row, group), (5, 9))
            self.assertEqual(decoded, saved + zero if side == 0
                             else zero + saved)

    def test_format_2_is_not_a_half_group(self):
        records = [Record(1, 0, 0)] + [Record(1, 1, -1)] * 7
        words = model.encode_group(0, 0, records)
        self.assertEqual(len(words), 2)
        self.assertIsNone(model.half_group_side(words))

    def test_halves_apart_in_block_order(self):
        # One pipe over the frame, 512 x 8. In each slice groups 0 to 3 come
        # in 32x32 blocks (four rows of even halves, then of odd halves),
        # the other groups in pairs
        rng = random.Random(21)
        grid = empty_grid()
        for row in range(8):
            for base in range(0, model.FRAME_COLUMNS, 8):
                grid[row][base:base + 8] = raw_records(rng)
        grid[0][0] = Record(6, -512, -2078)

        writes = []

        def send(row, global_half):
            col8 = 4 * global_half
            writes.append((0, model.records_write(
                row, global_half, grid[row][col8:col8 + 4], False)))

        for slice_index in range(model.SLICES):
            first = 2 * model.GROUPS_PER_ROW * slice_index
            for group in range(4):
                for rows in (range(4), range(4, 8)):
                    for side in (0, 1):
                        for row in rows:
                            send(row, first + 2 * group + side)
            for row in range(8):
                for group in range(4, model.GROUPS_PER_ROW):
                    send(row, first + 2 * group)
                    send(row, first + 2 * group + 1)
        mark_last(writes)

        segments = model.save_frame(writes, 0x1, 1)
        for slice_index in range(model.SLICES):
            # 64 half groups of two words and 96 raw groups
            self.assertEqual(len(segments[(0, slice_index)]), 512)
        beats = model.memory_beats(0x1000, segments, 1)
        loaded = model.load_saved_frame(beats, 0x1000, 1)
        self.assertEqual(loaded[0][0], Record(6, -512, -2078))
        self.assertEqual(loaded, grid)

    def test_even_then_odd_halves_of_a_band(self):
        # 512 x 16, four pipes of a slice each, raw motion; each pipe writes
        # a band as all its even halves and then all its odd halves
        rng = random.Random(22)
        grid = empty_grid(16)
        for row8 in range(16):
            for base in range(0, model.FRAME_COLUMNS, 8):
                grid[row8][base:base + 8] = raw_records(rng)

        streams = []
        for pipe in range(model.PIPES):
            stream = []
            for band in range(2):
                for side in (0, 1):
                    for row in range(8):
                        for group in range(model.GROUPS_PER_ROW):
                            half = 32 * pipe + 2 * group + side
                            row8 = 8 * band + row
                            stream.append((pipe, model.records_write(
                                row, half, grid[row8][4 * half:4 * half + 4],
                                False)))
                mark_last(stream)
            streams.append(stream)
        writes = [item for batch in zip(*streams) for item in batch]

        segments = model.save_frame(writes, 0xF, 2)
        self.assertEqual({len(words) for words in segments.values()}, {512})
        base = 0x3_0000_0000
        beats = model.memory_beats(base, segments, 2)
        for address in beats:
            offset = address - base
            if offset >= 0x400:
                band, slice_index = divmod((offset - 0x400) // 0x1000, 4)
                self.assertLess(band, 2)
                self.assertLess(slice_index, 4)
            else:
                self.assertIn(offset, (0, 16))
        self.assertEqual(model.load_saved_frame(beats, base, 2), grid)

    def test_half_rewritten(self):
        rng = random.Random(23)
        a, a2, b, x = [raw_records(rng, 4) for _ in range(4)]
        writes = [(0, half_write(2, 5, 0, a)),
                  (0, half_write(3, 1, 0, x)),
                  (0, half_write(2, 5, 0, a2)),
                  (0, half_write(3, 1, 1, x)),
                  (0, half_write(2, 5, 1, b))]
        words, groups = segment_groups(writes)
        self.assertEqual(len(words), 5 * 2)
        self.assertEqual(groups[(2, 5)], a2 + b)
        entry = model.index_segment(words)[(2, 5)]
        self.assertEqual(entry, model.IndexEntry(4, 2, 0xFF, 8, 2, True))

        # A lone odd half, later its even half, also apart
        writes = [(0, half_write(0, 0, 1, b)),
                  (0, half_write(0, 1, 0, x)),
                  (0, half_write(0, 0, 0, a))]
        words, groups = segment_groups(writes)
        self.assertEqual(groups[(0, 0)], a + b)

    def test_full_group_after_halves(self):
        rng = random.Random(24)
        a, b, a2, b2, x = [raw_records(rng, 4) for _ in range(5)]
        writes = [(0, half_write(7, 15, 0, a)),
                  (0, half_write(6, 15, 0, x)),
                  (0, half_write(7, 15, 1, b)),
                  (0, half_write(6, 15, 1, x)),
                  (0, half_write(7, 15, 0, a2)),
                  (0, half_write(7, 15, 1, b2))]
        words, groups = segment_groups(writes)
        self.assertEqual(len(words), 4 * 2 + 4)
        self.assertEqual(groups[(7, 15)], a2 + b2)
        self.assertEqual(groups[(6, 15)], x + x)
        entry = model.index_segment(words)[(7, 15)]
        self.assertEqual(entry, model.IndexEntry(8, 4, 0xFF, 0, 0, False))

    def test_halves_after_full_group(self):
        rng = random.Random(25)
        a, b, a2, b2, x = [raw_records(rng, 4) for _ in range(5)]
        full = [(0, half_write(1, 3, 0, a)), (0, half_write(1, 3, 1, b))]
        other = (0, half_write(4, 4, 1, x))

        words, groups = segment_groups(full + [(0, half_write(1, 3, 0, a2))])
        self.assertEqual(groups[(1, 3)], a2 + b)

        words, groups = segment_groups(full + [(0, half_write(1, 3, 1, b2))])
        self.assertEqual(groups[(1, 3)], a + b2)

        words, groups = segment_groups(full + [(0, half_write(1, 3, 1, b2)),
                                               other,
                                               (0, half_write(1, 3, 0, a2))])
        self.assertEqual(groups[(1, 3)], a2 + b2)
        entry = model.index_segment(words)[(1, 3)]
        self.assertEqual(entry, model.IndexEntry(8, 2, 0xFF, 4, 2, True))

    def test_mask_follows_the_halves(self):
        records = [Record(3, 1, 1), ZERO_RECORD, ZERO_RECORD, Record(2, 0, 0)]
        empty = [Record(0, 9, 9)] * 4
        writes = [(0, half_write(0, 0, 1, records)),
                  (0, half_write(0, 1, 0, records)),
                  (0, half_write(0, 0, 0, empty))]
        words, groups = segment_groups(writes)
        self.assertEqual(model.index_segment(words)[(0, 0)].mask, 0x90)
        self.assertEqual(groups[(0, 0)], [ZERO_RECORD] * 4 + records)

        # A group whose records all lack a reference is skipped
        words, groups = segment_groups([(0, half_write(0, 0, 1, empty))])
        self.assertEqual(model.index_segment(words)[(0, 0)].mask, 0)
        self.assertNotIn((0, 0), groups)

    def test_drop_at_512_words(self):
        rng = random.Random(26)
        grid = empty_grid()
        writes = []
        for row in range(8):
            for group in range(model.GROUPS_PER_ROW):
                records = raw_records(rng)
                grid[row][8 * group:8 * group + 8] = records
                if (row, group) == (7, 15):
                    writes.append((0, half_write(row, group, 0, records[:4])))
                    grid[row][8 * group + 4:8 * group + 8] = [ZERO_RECORD] * 4
                    continue
                writes.append((0, half_write(row, group, 0, records[:4])))
                writes.append((0, half_write(row, group, 1, records[4:])))

        # 127 raw groups and a half group take 510 words: a raw group of
        # row 0 written again is dropped whole, a one-word group still fits
        again = raw_records(rng)
        uniform = [Record(5, -3, 3)] * 8
        writes.append((0, half_write(0, 0, 0, again[:4])))
        writes.append((0, half_write(0, 0, 1, again[4:])))
        writes.append((0, half_write(0, 1, 0, uniform[:4])))
        writes.append((0, half_write(0, 1, 1, uniform[4:])))
        grid[0][8:16] = uniform

        coded = model.save_band(writes, 0x1)
        self.assertEqual([len(c[3]) for c in coded[-3:]], [4, 2, 1])
        self.assertEqual(sum(len(c[3]) for c in coded), 511)

        # A half written again at the band's end no longer fits either
        writes.append((0, half_write(3, 3, 1, again[:4], last=True)))
        segments = model.save_frame(writes, 0x1, 1)
        self.assertEqual(len(segments[(0, 0)]), 511)
        beats = model.memory_beats(0, segments, 1)
        self.assertEqual(model.load_saved_frame(beats, 0, 1), grid)

        # Each slice is bounded on its own
        shifted = [(0, word + (32 << 119)) for _, word in writes[:-1]]
        coded = model.save_band(writes[:-1] + shifted, 0x1)
        for slice_index in (0, 1):
            self.assertEqual(sum(len(c[3]) for c in coded
                                 if c[0] == slice_index), 511)

    def test_band_ends_own_segment(self):
        # 512 x 32, four pipes. In band 0 pipe p writes 93 raw groups of
        # slice p, then the marks of bands 1 and 2 as context writes, then
        # band 3's groups, which must not reach band 2's segment
        rng = random.Random(27)
        grid = empty_grid(32)
        streams = []
        for pipe in range(model.PIPES):
            stream = []
            for band, count in ((0, 93), (3, 20)):
                for index in range(count):
                    row, group = divmod(index, model.GROUPS_PER_ROW)
                    records = raw_records(rng)
                    col8 = model.SLICE_COLUMNS * pipe + 8 * group
                    grid[8 * band + row][col8:col8 + 8] = records
                    stream.append((pipe, half_write(row, group, 0, records[:4],
                                                    pipe)))
                    stream.append((pipe, half_write(row, group, 1, records[4:],
                                                    pipe)))
                mark_last(stream)
                if band == 0:
                    for column in (0, 1):
                        stream.append((pipe, model.context_write(
                            32 * pipe + column, 0, True)))
            streams.append(stream)
        writes = [item for batch in zip(*streams) for item in batch]

        segments = model.save_frame(writes, 0xF, 4)
        for slice_index in range(model.SLICES):
            self.assertEqual([len(segments[(band, slice_index)])
                              for band in range(4)], [372, 0, 0, 80])
        beats = model.memory_beats(0x4000, segments, 4)
        self.assertEqual([model.segment_lengths(beats, 0x4000, band)
                          for band in range(4)],
                         [[372] * 4, [0] * 4, [0] * 4, [80] * 4])
        self.assertEqual(model.load_saved_frame(beats, 0x4000, 4), grid)


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------

class CaseTest(unittest.TestCase):

    def test_small_case(self):
        case = [c for c in make_cases.CASES if c["name"] == "small"][0]
        built = make_cases.build_case(case)
        self.assertEqual(make_cases.build_case(case)["writes"],
                         built["writes"])

        marks = {}
        for index, (band, pipe, word) in enumerate(built["writes"]):
            if model.write_is_last(word):
                marks.setdefault((band, pipe), []).append(index)
        self.assertEqual(list(marks), [(0, 0)])
        self.assertEqual(marks[(0, 0)], [len(built["writes"]) - 1])

        self.assertEqual(built["params"][4], len(built["regs"]))
        self.assertEqual(sum(built["lengths"].values()),
                         sum(len(w) for w in built["groups"].values()))
        self.assertEqual(len(built["groups"]), 8 * 16)


class NewCaseTest(unittest.TestCase):

    def build(self, name):
        case = [c for c in make_cases.CASES if c["name"] == name][0]
        return case, make_cases.build_case(case)

    def test_split_groups_code_twice(self):
        case, built = self.build("edges")
        twins = built["twins"]
        rows = [(0, r) for r in range(8)] + [(1, r) for r in range(4)]
        self.assertEqual(sorted(twins),
                         sorted((b, r, g) for b, r in rows for g in (12, 24)))
        for key, words in twins.items():
            halves = [model.decode_group(words)[2],
                      model.decode_group(built["groups"][key])[2]]
            zero = [ZERO_RECORD] * 4
            self.assertEqual(sorted(h[:4] == zero for h in halves),
                             [False, True])
            self.assertEqual(sorted(h[4:] == zero for h in halves),
                             [False, True])
            sides = sorted(model.half_group_side(w)
                           for w in (words, built["groups"][key]))
            self.assertEqual(sides, [0, 1])
            self.assertEqual(len(words), 2)
        total = sum(len(w) for w in built["groups"].values())
        total += sum(len(w) for w in twins.values())
        self.assertEqual(sum(built["lengths"].values()), total)

    def test_lone_half_at_frame_end(self):
        case, built = self.build("edges")
        for band, row in [(0, r) for r in range(8)]:
            words = built["groups"][(band, row, 32)]
            self.assertEqual(model.half_group_side(words), 0)
            records = model.decode_group(words)[2]
            self.assertEqual(records[4:], [ZERO_RECORD] * 4)

    def test_edge_targets_beyond_frame_dropped(self):
        case, built = self.build("edges")
        for field in built["fields"]:
            self.assertFalse([t for t in field if t[1] >= case["cols"]])
        reached = [t for t in built["fields"][0] if 256 <= t[1] < 260]
        self.assertTrue(reached)

    def saved_source_events(self, name):
        case, built = self.build(name)
        events = set()
        segments = [(base, band, slice_index)
                    for base in make_cases.SOURCE_BASES
                    for band in range(built["bands"])
                    for slice_index in range(model.SLICES)]
        for base, band, slice_index in segments:
            lengths = model.segment_lengths(built["memory"], base, band)
            words = model.segment_words(built["memory"], base, band,
                                        slice_index, lengths[slice_index])
            self.assertLessEqual(len(words), model.SEGMENT_WORDS)
            sides = {}
            previous = None
            for coding in model.split_groups(words):
                row, group, _ = model.decode_group(coding)
                side = model.half_group_side(coding)
                old = sides.setdefault((row, group), [])
                if side is None and any(s is not None for s in old):
                    events.add("full after halves")
                if side is not None and None in old:
                    events.add("half %d after full" % side)
                if side is not None and side in old:
                    events.add("half %d again" % side)
                if side == 0 and 1 in old and None not in old:
                    events.add("even after odd")
                if side is not None and previous == (row, group):
                    events.add("half after its own group")
                old.append(side)
                previous = (row, group)
            for entry in model.index_segment(words).values():
                if not entry.split:
                    continue
                first = words[entry.start:entry.start + entry.words]
                second = words[entry.second_start:
                               entry.second_start + entry.second_words]
                events.add("split %s %s" % (
                    model.half_group_side(first),
                    model.half_group_side(second)))
        return events

    def test_saved_sources_join_halves(self):
        every = {"full after halves", "half 0 after full", "half 1 after full",
                 "half 0 again", "half 1 again", "even after odd",
                 "half after its own group", "split 0 1", "split 0 None",
                 "split None 1"}
        for name in ("tiles960", "narrow"):
            self.assertEqual(self.saved_source_events(name), every, name)

    def test_late_edges_come_from_slice_2(self):
        case, built = self.build("late")
        slots = make_cases.shifted_slots(case["slots"], case["shift"], 7)
        grids = make_cases.late_frames(random.Random(case["seed"]), case,
                                       slots)
        for band in range(2):
            field = built["fields"][band]
            row8 = 8 * band + 7
            for i in range(8):
                for source, target in ((256 + i, 248 + i), (376 + i, 384 + i)):
                    record = grids[2][row8][source]
                    position = field[(row8, target)]
                    self.assertEqual((position.mv_row, position.mv_col),
                                     (record.mv_row, record.mv_col))


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == make_cases.HEADER_LINE
    return [int(line, 16) for line in lines[1:] if line]


class CaseFileTest(unittest.TestCase):

    def test_committed_cases_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for case in make_cases.CASES:
                fresh = os.path.join(scratch, case["name"])
                make_cases.write_case(fresh, make_cases.build_case(case))
                committed = os.path.join(make_cases.CASES_DIR, case["name"])
                names = sorted(os.listdir(fresh))
                match, mismatch, errors = filecmp.cmpfiles(
                    fresh, committed, names, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), case["name"])

    def test_narrow_files_decode(self):
        directory = os.path.join(make_cases.CASES_DIR, "narrow")
        params = read_hex(os.path.join(directory, "params.hex"))
        cols, rows, bands, pipes = params[0:4]
        registers = {value >> 32: value & 0xFFFFFFFF
                     for value in read_hex(os.path.join(directory,
                                                        "regs.hex"))}
        self.assertEqual(registers[0x008], cols | rows << 16)
        order = registers[0x00C]
        cur_hint = order & 0xFF
        hint_bits = (order >> 8) & 0xF

        beats = {value >> 128: value & ((1 << 128) - 1)
                 for value in read_hex(os.path.join(directory, "mem.hex"))}
        self.assertEqual(len(beats), params[5])
        sources = []
        for k in range(3):
            control = registers[0x020 + 32 * k]
            hints = registers[0x024 + 32 * k] | registers[0x028 + 32 * k] << 32
            saved = [(hints >> (8 * j)) & 0xFF for j in range(7)]
            base = (registers[0x030 + 32 * k] << 32
                    | registers[0x02C + 32 * k] & 0xFFFFF000)
            if not control & 1:
                sources.append(None)
                continue
            table = model.source_table(cur_hint, hint_bits,
                                       (control >> 8) & 0xFF,
                                       bool(control & 2), saved)
            grid = model.load_saved_frame(beats, base, bands)
            sources.append((grid, table, bool(control & 2)))
        self.assertIsNone(sources[1])

        field_lines = read_hex(os.path.join(directory, "field.hex"))
        self.assertEqual(len(field_lines), bands * 2048)
        for band in range(bands):
            field, _ = model.project_band(band, sources, rows, cols)
            for row in range(8):
                for pair in range(256):
                    self.assertEqual(
                        field_lines[band * 2048 + row * 256 + pair],
                        model.field_read(field, band, row, pair))

        writes = read_hex(os.path.join(directory, "writes.hex"))
        self.assertEqual(len(writes), params[6])
        groups = read_hex(os.path.join(directory, "groups.hex"))
        lengths = read_hex(os.path.join(directory, "lengths.hex"))
        for band in range(bands):
            band_writes = [((w >> 128) & 3, w & ((1 << 128) - 1))
                           for w in writes if w >> 130 == band]
            totals = [0] * 4
            for s, row, group, words in model.save_band(band_writes, pipes):
                index = band * 512 + row * 64 + 16 * s + group
                self.assertEqual(groups[index], model.group_value(words))
                totals[s] += len(words)
            self.assertEqual(lengths[4 * band:4 * band + 4], totals)
            self.assertEqual(totals[1:], [0, 0, 0])


if __name__ == "__main__":
    unittest.main()
