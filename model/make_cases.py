#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py  Testbench case generator
# ----------------------------------------------------------------------
#
# Case      Frame (pixels)  Purpose
# workload  4,096 x 128     two bands, four pipes, sources near 2:1
# comp4     4,096 x 64      sources near 4:1, mostly format 1
# raw       4,096 x 64      sources mostly format 4, groups in random order
#
# In comp4, raw, tiles960 and banks two pipes whose numbers differ in bit 1
# share a slice, each pair in two slices over the four cases, so that their
# writes meet at the slice's staging.
# narrow    1,000 x 160     three bands (last has 4 rows), two pipes, slot off
# tiles960  3,840 x 64      960-pixel tiles, so slices serve two pipes
# d1        4,096 x 64      hand-placed ties on slice edge groups
# d9        4,096 x 64      frame distance +-31 at reference offset 1, save off
# small     1,024 x 64      one slice, one pipe, sparse; reset and backpressure
# edges     2,080 x 96      dense edge collisions across rows, slots and origins;
#                           slice 2 holds 4 columns; tiles split groups in halves;
#                           some source groups twice in a segment
# banks     4,096 x 192     targets in one field bank at a time, so queues fill;
#                           alternate halves of the band's rows
# late      4,096 x 128     slice 2 dense and slow, its neighbours sparse
# late0     4,096 x 128     the same with slice 0 slow, groups in random order,
#                           and no delay of its bursts
#
# The sources of narrow and tiles960 are saved by the model's save path from
# pipe writes in several superblock orders, so their segments hold half
# groups joined across other groups, halves written twice and full groups
# before and after half groups of the same group.

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mfmv_model as model
from mfmv_model import Record, ZERO_RECORD, BAND_ROWS, FRAME_COLUMNS


# ----------------------------------------------------------------------
# Addresses and registers
# ----------------------------------------------------------------------

SAVE_BASE     = 0x10_0000_0000
SOURCE_BASES  = (0x20_0000_0000, 0x30_0000_0000, 0x40_0000_0000)

REG_FRAME     = 0x008
REG_ORDER     = 0x00C
REG_SAVE_LO   = 0x010
REG_SAVE_HI   = 0x014
REG_SRC_CTRL  = 0x020
REG_SRC_HINT0 = 0x024
REG_SRC_HINT1 = 0x028
REG_SRC_LO    = 0x02C
REG_SRC_HI    = 0x030
SLOT_STRIDE   = 0x20

HEADER_LINE   = "// made by model/make_cases.py"
CASES_DIR     = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "..", "tests", "cases")


# ----------------------------------------------------------------------
# Source slots
# ----------------------------------------------------------------------

def slot(enable, backward, src_hint, saved_hints):
    return {"enable": enable, "backward": backward,
            "src_hint": src_hint, "saved_hints": saved_hints}


# Current hint 40. Slot 0 is a past frame projected backward (num 2),
# slots 1 and 2 are future frames (num 4 and 8). Saved hints give offsets
# 1 to 31 for most references, and 0, negative or 32 for the rest.
STANDARD_SLOTS = (
    slot(True, True,  38, (37, 36, 34, 30, 38, 39, 7)),
    slot(True, False, 44, (43, 42, 40, 36, 48, 46, 12)),
    slot(True, False, 48, (44, 40, 38, 32, 47, 50, 20)),
)

# Scale 16,384 for references 1 of slots 0 and 1 and reference 2 of slot 2,
# so that a vector of 64 moves one position
EDGE_SLOTS = (
    slot(True, True,  39, (38, 37, 35, 31, 42, 39, 20)),
    slot(True, False, 41, (40, 39, 37, 33, 43, 45, 30)),
    slot(True, False, 42, (41, 40, 38, 34, 44, 46, 31)),
)

# Current hint 10 over 7 bits: num +31, -31 and -31, offsets 1, 2, 3 and 31
DISTANCE_SLOTS = (
    slot(True, True,  107, (106, 105, 104, 107, 108, 76, 75)),
    slot(True, True,  41,  (40, 39, 38, 41, 42, 10, 9)),
    slot(True, False, 107, (106, 105, 104, 107, 108, 76, 75)),
)


def shifted_slots(slots, shift, hint_bits):
    mask = (1 << hint_bits) - 1
    result = []
    for entry in slots:
        moved = dict(entry)
        moved["src_hint"] = (entry["src_hint"] + shift) & mask
        moved["saved_hints"] = tuple((h + shift) & mask
                                     for h in entry["saved_hints"])
        result.append(moved)
    return result


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

WORKLOAD_MIX = (0.25, 0.47, 0.20, 0.08)

CASES = [
    {"name": "workload", "cols": 512, "rows": 16, "pipes": 0xF,
     "starts": (0, 128, 256, 384), "save": 1, "seed": 101,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 8, "cur_hint": 40, "shift": 0, "slots": STANDARD_SLOTS,
     "order": "pipes", "placement": None},
    {"name": "comp4", "cols": 512, "rows": 8, "pipes": 0xF,
     "starts": (0, 192, 64, 320), "save": 1, "seed": 102,
     "mix": (0.95, 0.05, 0.0, 0.0), "active": 0.90, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": STANDARD_SLOTS,
     "order": "pipes", "placement": None},
    {"name": "raw", "cols": 512, "rows": 8, "pipes": 0xF,
     "starts": (320, 0, 448, 192), "save": 1, "seed": 103,
     "mix": (0.0, 0.05, 0.10, 0.85), "active": 1.0, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 60, "slots": STANDARD_SLOTS,
     "order": "random", "placement": None},
    {"name": "narrow", "cols": 125, "rows": 20, "pipes": 0x3,
     "starts": (0, 64, 0, 0), "save": 1, "seed": 104, "source": "saved",
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 100, "slots": STANDARD_SLOTS,
     "disabled": 1, "order": "pipes", "placement": None},
    {"name": "tiles960", "cols": 480, "rows": 8, "pipes": 0xF,
     "starts": (240, 0, 360, 120), "save": 1, "seed": 105, "source": "saved",
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 8, "cur_hint": 40, "shift": 230, "slots": STANDARD_SLOTS,
     "order": "pipes", "placement": None},
    {"name": "d1", "cols": 512, "rows": 8, "pipes": 0xF,
     "starts": (0, 128, 256, 384), "save": 1, "seed": 106,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": EDGE_SLOTS,
     "order": "pipes", "placement": "edge"},
    {"name": "d9", "cols": 512, "rows": 8, "pipes": 0xF,
     "starts": (0, 128, 256, 384), "save": 0, "seed": 107,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 10, "shift": 0, "slots": DISTANCE_SLOTS,
     "order": "pipes", "placement": "distance"},
    {"name": "small", "cols": 128, "rows": 8, "pipes": 0x1,
     "starts": (0, 0, 0, 0), "save": 1, "seed": 108,
     "mix": WORKLOAD_MIX, "active": 0.35, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": STANDARD_SLOTS,
     "order": "pipes", "placement": None},
    {"name": "edges", "cols": 260, "rows": 12, "pipes": 0x7,
     "starts": (100, 196, 0, 0), "save": 1, "seed": 109, "decoys": 0.15,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": EDGE_SLOTS,
     "order": "pipes", "placement": "storm"},
    {"name": "banks", "cols": 512, "rows": 24, "pipes": 0xF,
     "starts": (0, 320, 192, 448), "save": 1, "seed": 110,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": EDGE_SLOTS,
     "order": "pipes", "placement": "banks"},
    {"name": "late", "cols": 512, "rows": 16, "pipes": 0xF,
     "starts": (256, 384, 0, 128), "save": 1, "seed": 111,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": EDGE_SLOTS,
     "order": "pipes", "placement": "late", "late_slice": 2,
     "late_cycles": 60},
    {"name": "late0", "cols": 512, "rows": 16, "pipes": 0xF,
     "starts": (128, 256, 384, 0), "save": 1, "seed": 112,
     "mix": WORKLOAD_MIX, "active": 0.92, "motion": 160,
     "hint_bits": 7, "cur_hint": 40, "shift": 0, "slots": EDGE_SLOTS,
     "order": "random", "placement": "late", "late_slice": 0,
     "late_cycles": 0},
]


# ----------------------------------------------------------------------
# Frame geometry
# ----------------------------------------------------------------------

def band_count(case):
    return (case["rows"] + BAND_ROWS - 1) // BAND_ROWS


def tiles(case):
    """(pipe, first column, end column) of each active pipe's tile."""
    active = [p for p in range(model.PIPES) if (case["pipes"] >> p) & 1]
    active.sort(key=lambda p: case["starts"][p])
    result = []
    for index, pipe in enumerate(active):
        start = case["starts"][pipe]
        if index + 1 < len(active):
            end = case["starts"][active[index + 1]]
        else:
            end = case["cols"]
        result.append((pipe, start, min(end, case["cols"])))
    return result


def empty_grid(case):
    return [[ZERO_RECORD] * FRAME_COLUMNS
            for _ in range(band_count(case) * BAND_ROWS)]


def clamp(value, limit):
    return max(-limit, min(limit, value))


# ----------------------------------------------------------------------
# Random motion
# ----------------------------------------------------------------------

class MotionSource:
    """Spatially correlated records with a chosen mix of group formats."""

    def __init__(self, rng, case, refs):
        self.rng = rng
        self.case = case
        self.refs = refs

    def pick_ref(self):
        return self.rng.choice(self.refs)

    def walk(self, records, ref, start, step, count):
        mv_row, mv_col = start
        for _ in range(count):
            mv_row = clamp(mv_row + self.rng.randint(-step, step), 4095)
            mv_col = clamp(mv_col + self.rng.randint(-step, step), 4095)
            records.append(Record(ref, mv_row, mv_col))

    def group(self, base):
        rng = self.rng
        if rng.random() >= self.case["active"]:
            return [ZERO_RECORD] * 8

        mix = self.case["mix"]
        form = rng.choices((1, 2, 3, 4), weights=mix)[0]
        ref = self.pick_ref()
        first = Record(ref, base[0] + rng.randint(-3, 3),
                       base[1] + rng.randint(-3, 3))
        records = [first]

        if form == 1:
            return records * 8

        if form == 2:
            self.walk(records, ref, first[1:], 6, 7)
            if all(r == first for r in records):
                records[4] = Record(ref, first.mv_row, first.mv_col + 1)
            return records

        if form == 3:
            self.walk(records, ref, first[1:], 20, 7)
            i = rng.randint(1, 7)
            if rng.random() < 0.5:
                other = self.pick_ref()
                records[i] = Record(other, records[i].mv_row,
                                    records[i].mv_col)
            else:
                jump = rng.choice((-1, 1)) * rng.randint(40, 200)
                previous = records[i - 1]
                records[i] = Record(records[i].ref, previous.mv_row,
                                    clamp(previous.mv_col + jump, 4095))
            return records

        # Raw: one jump of more than 255 toward zero, so that the clamp
        # never shortens it
        self.walk(records, ref, first[1:], 30, 7)
        i = rng.randint(1, 7)
        previous = records[i - 1]
        size = rng.randint(300, 1500)
        jump = -size if previous.mv_col >= 0 else size
        records[i] = Record(self.pick_ref(), rng.randint(-200, 200),
                            previous.mv_col + jump)
        return records

    def frame(self):
        case = self.case
        rng = self.rng
        limit = case["motion"]
        grid = empty_grid(case)
        groups = (case["cols"] + 7) // 8
        above = [(0, 0)] * groups
        for row8 in range(case["rows"]):
            left = (rng.randint(-limit // 3, limit // 3),
                    rng.randint(-limit, limit))
            for g in range(groups):
                base = (clamp((above[g][0] + left[0]) // 2
                              + rng.randint(-6, 6), limit // 3),
                        clamp((above[g][1] + left[1]) // 2
                              + rng.randint(-16, 16), limit))
                above[g] = base
                left = base
                records = self.group(base)
                for i in range(8):
                    col8 = 8 * g + i
                    if col8 < case["cols"]:
                        grid[row8][col8] = records[i]
        return grid


def table_refs(table):
    valid = [j for j in range(1, 8) if table[j].valid]
    invalid = [j for j in range(1, 8) if not table[j].valid]
    # Mostly valid references, a few that the table rejects
    return valid * 12 + invalid


# ----------------------------------------------------------------------
# Hand-placed sources
# ----------------------------------------------------------------------

# (slot, ref, source row, source column, target row, target column).
# A target outside the band's rows or the group's reach is dropped.
EDGE_PLACEMENTS = (
    # slice 1 west edge, row 2: west, then two local ties; 134 wins
    (1, 1, 2, 126, 2, 130),
    (1, 1, 2, 132, 2, 130),
    (1, 1, 2, 134, 2, 130),
    (1, 5, 2, 140, 2, 130),
    # slice 1 west edge, row 3: two west ties; 127 wins
    (1, 1, 3, 125, 3, 133),
    (1, 1, 3, 127, 3, 133),
    # slice 1 west edge, slot 0: west then local; 136 wins
    (0, 1, 3, 127, 3, 130),
    (0, 1, 3, 136, 3, 130),
    # slice 1 east edge, row 4: two local then two east; 260 wins
    (1, 1, 4, 244, 4, 250),
    (1, 1, 4, 246, 4, 250),
    (1, 1, 4, 257, 4, 250),
    (1, 1, 4, 260, 4, 250),
    # slice 1 east edge: later row beats origin; (5, 259) wins
    (1, 1, 4, 258, 5, 252),
    (1, 1, 5, 249, 5, 252),
    (1, 1, 5, 259, 5, 252),
    # slice 1 east edge: local of row 6 beats east of row 5
    (1, 1, 5, 262, 6, 251),
    (1, 1, 6, 245, 6, 251),
    # slice 2 west edge: west of row 6 beats local of row 5
    (1, 1, 6, 254, 5, 258),
    (1, 1, 5, 261, 5, 258),
    # slice 2 west edge: same row ties, then slot 2 from row 0 wins
    (1, 1, 1, 250, 1, 260),
    (1, 1, 1, 264, 1, 260),
    (1, 1, 1, 266, 1, 260),
    (2, 2, 0, 255, 1, 260),
    # slice 2 west edge: slot 1 of row 0 beats slot 0 of row 7
    (0, 1, 7, 263, 1, 261),
    (1, 1, 0, 252, 1, 261),
    # slice 2 east edge, row 7: local, local, east; then slot 2 of row 0
    (1, 1, 7, 372, 7, 380),
    (1, 1, 7, 379, 7, 380),
    (1, 1, 7, 385, 7, 380),
    (2, 2, 0, 378, 7, 380),
    # slice 2 east edge, row 6: east wins over local, slot 0 loses
    (1, 1, 6, 377, 6, 381),
    (1, 1, 6, 384, 6, 381),
    (0, 1, 7, 383, 6, 381),
    # slice 3 west edge ties, and slice 0 east edge from slice 1
    (1, 1, 0, 380, 0, 386),
    (1, 1, 0, 388, 0, 386),
    (1, 1, 0, 390, 0, 386),
    (1, 1, 3, 130, 3, 124),
    (1, 1, 3, 121, 3, 124),
    # group reach: kept at base-8 and base+15, dropped one further
    (1, 1, 3, 256, 3, 248),
    (1, 1, 3, 257, 3, 247),
    (1, 1, 2, 255, 2, 263),
    (1, 1, 2, 254, 2, 264),
    # band rows: dropped above and below, kept at the far row
    (1, 1, 0, 300, -1, 300),
    (1, 1, 7, 301, 8, 301),
    (1, 1, 7, 302, 0, 302),
    # frame edges
    (1, 1, 2, 2, 2, -1),
    (1, 1, 2, 0, 2, -8),
    (1, 1, 2, 509, 2, 512),
    (1, 1, 2, 511, 2, 511),
)


def vector_for(displacement, jitter):
    """A component that moves exactly displacement positions at 16,384."""
    if displacement > 0:
        return 64 * displacement + jitter
    if displacement < 0:
        return 64 * displacement - jitter
    return jitter if jitter < 32 else jitter - 64


def edge_frames(case, slots):
    grids = [empty_grid(case) for _ in slots]
    for index, placement in enumerate(EDGE_PLACEMENTS):
        slot_index, ref, row8, col8, target_row, target_col = placement
        d_row = target_row - row8
        d_col = target_col - col8
        if slots[slot_index]["backward"]:
            d_row = -d_row
            d_col = -d_col
        jitter = (7 * index + 3) % 64
        record = Record(ref, vector_for(d_row, (5 * index) % 64),
                        vector_for(d_col, jitter))
        grids[slot_index][row8][col8] = record
    return grids


def distance_frame(rng, case):
    grid = empty_grid(case)
    for row8 in range(case["rows"]):
        for col8 in range(case["cols"]):
            draw = rng.random()
            ref = rng.choices((1, 2, 3, 6), weights=(65, 12, 12, 11))[0]
            if draw < 0.45:
                record = Record(ref, rng.randint(-14, 14),
                                rng.randint(-40, 40))
            elif draw < 0.85:
                record = Record(ref,
                                rng.choice((-1, 1)) * rng.randint(3900, 4095),
                                rng.choice((-1, 1)) * rng.randint(3900, 4095))
            else:
                record = ZERO_RECORD
            grid[row8][col8] = record
    # The extreme products, both signs
    grid[0][0:4] = [Record(1, 4095, 4095), Record(1, -4095, -4095),
                    Record(1, 4095, -4095), Record(1, -4095, 4095)]
    return grid


# ----------------------------------------------------------------------
# Random placements at scale 16,384
# ----------------------------------------------------------------------

# Reference with scale 16,384 in each slot of EDGE_SLOTS
UNIT_REFS = (1, 1, 2)


def aimed_record(rng, slot_entry, ref, row8, col8, target_row, target_col):
    """A record of ref that lands on the target at scale 16,384."""
    d_row = target_row - row8
    d_col = target_col - col8
    if slot_entry["backward"]:
        d_row = -d_row
        d_col = -d_col
    return Record(ref, vector_for(d_row, rng.randrange(64)),
                  vector_for(d_col, rng.randrange(64)))


def pick_ref(rng, slot_index):
    # Mostly the unit reference, sometimes one with another offset
    if rng.random() < 0.85:
        return UNIT_REFS[slot_index]
    return rng.choice((1, 2, 3, 4, 7))


def storm_frames(rng, case, slots):
    """Records of the edge groups aimed at the edge groups of either side.

    Targets come from every row of the band, so that ranks of different
    source rows, slots and origins meet on one position.
    """
    grids = [empty_grid(case) for _ in slots]
    cols = case["cols"]
    for slot_index, grid in enumerate(grids):
        for row8 in range(case["rows"]):
            band_first = row8 - row8 % BAND_ROWS
            for col8 in range(cols):
                column = col8 % model.SLICE_COLUMNS
                if 16 <= column < 112 or rng.random() < 0.35:
                    continue
                base = col8 - col8 % 8
                slice_first = col8 - column
                if column < 16:
                    low, high = slice_first - 8, slice_first + 7
                else:
                    low, high = slice_first + 120, slice_first + 135
                if rng.random() < 0.1:
                    low, high = base - 9, base + 16
                low = max(low, base - 9)
                high = min(high, base + 16)
                target_col = rng.randint(low, high)
                target_row = band_first + rng.choice(
                    (-1, 8) if rng.random() < 0.05 else range(8))
                ref = pick_ref(rng, slot_index)
                grid[row8][col8] = aimed_record(
                    rng, slots[slot_index], ref, row8, col8,
                    target_row, target_col)
    return grids


def bank_frames(rng, case, slots):
    """Every target of a row in one field bank.

    Group 0 is aimed at the west neighbour's edge group and group 15 at the
    east neighbour's, so that exchange vectors reach a bank queue in the
    cycles in which the receiver's own records fill it too. Even bands aim
    at rows 4 to 7 and odd bands at rows 0 to 3, and each band starts on
    another bank, so that a position written in one band is empty in the
    next.
    """
    grids = [empty_grid(case) for _ in slots]
    cols = case["cols"]
    for slot_index, grid in enumerate(grids):
        for row8 in range(case["rows"]):
            band = row8 // BAND_ROWS
            band_first = band * BAND_ROWS
            target_rows = range(4, 8) if band % 2 == 0 else range(0, 4)
            bank = (row8 + slot_index + band) % 4
            for base in range(0, cols, 8):
                column = base % model.SLICE_COLUMNS
                slice_first = base - column
                low, high = base - 8, base + 15
                if column == 0 and slice_first > 0:
                    high = base - 1
                elif column == 120 and slice_first + 128 < cols:
                    low = base + 8
                columns = [c for c in range(low, high + 1)
                           if c % 4 == bank and 0 <= c < cols]
                for col8 in range(base, min(base + 8, cols)):
                    if rng.random() < 0.05:
                        continue
                    grid[row8][col8] = aimed_record(
                        rng, slots[slot_index], UNIT_REFS[slot_index],
                        row8, col8, band_first + rng.choice(target_rows),
                        rng.choice(columns))
    return grids


def late_frames(rng, case, slots):
    """The late slice full of records that code raw, the others nearly empty.

    Row 7 of the late slice's edge groups is aimed at its neighbours' edge
    groups of row 7, and those records come last in its segment, so the
    neighbours' edge positions are final only once the late slice has
    finished.
    """
    grids = [empty_grid(case) for _ in slots]
    first = case["late_slice"] * model.SLICE_COLUMNS
    for slot_index, grid in enumerate(grids):
        for row8 in range(case["rows"]):
            band_first = row8 - row8 % BAND_ROWS
            for col8 in range(case["cols"]):
                base = col8 - col8 % 8
                if first <= col8 < first + model.SLICE_COLUMNS:
                    target = (band_first + rng.randrange(8),
                              rng.randint(base - 8, base + 15))
                elif col8 % 64 == 24 and rng.random() < 0.5:
                    target = (row8, col8 + rng.randint(-3, 3))
                else:
                    continue
                grid[row8][col8] = aimed_record(
                    rng, slots[slot_index], pick_ref(rng, slot_index),
                    row8, col8, *target)
            if row8 % BAND_ROWS != 7:
                continue
            for i in range(8):
                west = first + i
                east = first + 120 + i
                if first > 0:
                    grid[row8][west] = aimed_record(
                        rng, slots[slot_index], UNIT_REFS[slot_index],
                        row8, west, row8, first - 8 + i)
                if east + 8 < case["cols"]:
                    grid[row8][east] = aimed_record(
                        rng, slots[slot_index], UNIT_REFS[slot_index],
                        row8, east, row8, first + 128 + i)
    return grids


# ----------------------------------------------------------------------
# Coding a saved frame
# ----------------------------------------------------------------------

def segment_order(rng, case, band, slice_index):
    """(row, group) in the order the compressor would have coded them."""
    rows = min(BAND_ROWS, case["rows"] - band * BAND_ROWS)
    first = slice_index * model.SLICE_COLUMNS
    last = min(first + model.SLICE_COLUMNS, case["cols"])
    streams = []
    for _, start, end in tiles(case):
        stream = []
        for row in range(rows):
            for col8 in range(max(start, first), min(end, last), 8):
                stream.append((row, (col8 - first) // 8))
        if stream:
            streams.append(stream)

    if case["order"] == "random":
        order = [item for stream in streams for item in stream]
        rng.shuffle(order)
        return order

    # Pipes share a slice round robin, one group each in turn
    order = []
    while any(streams):
        for stream in streams:
            if stream:
                order.append(stream.pop(0))
    return order


def decoy_records(rng, first, cols):
    # Positions beyond the frame's east edge stay empty, as in every source
    return [Record(rng.randint(1, 7), rng.randint(-4095, 4095),
                   rng.randint(-4095, 4095)) if first + i < cols
            else ZERO_RECORD for i in range(8)]


def code_frame(rng, case, grid):
    """Segments of a saved frame. With decoys, some groups appear twice,
    and the later copy is the one that the projection uses."""
    segments = {}
    groups = 0
    words = 0
    decoys = case.get("decoys", 0.0)
    for band in range(band_count(case)):
        for slice_index in range(model.SLICES):
            segment = []
            for row, group in segment_order(rng, case, band, slice_index):
                row8 = band * BAND_ROWS + row
                col8 = slice_index * model.SLICE_COLUMNS + 8 * group
                coded = model.encode_group(row, group,
                                           grid[row8][col8:col8 + 8])
                if decoys and rng.random() < decoys:
                    decoy = model.encode_group(
                        row, group, decoy_records(rng, col8, case["cols"]))
                    if rng.random() < 0.5:
                        coded = decoy + coded
                    else:
                        coded = coded + decoy
                segment.extend(coded)
                groups += 1
                words += len(coded)
            segments[(band, slice_index)] = segment
    return segments, groups, words


# ----------------------------------------------------------------------
# Sources saved from pipe writes
# ----------------------------------------------------------------------

# How a pipe writes one superblock (one group wide, the band's rows)
WRITE_STYLES = ("rows", "blocks", "apart", "rewrite", "full_after",
                "halves_after")


def superblock_writes(rng, style, rows, halves, final, stray):
    """(now, later) lists of (row, half, records) for one superblock.

    The later list is sent after the next superblock, so a half in it is
    coded apart from its partner.
    """
    now = []
    later = []
    quadrants = [rows[:4], rows[4:]]

    if style == "rows" or len(halves) == 1:
        now = [(row, half, final(row, half)) for row in rows
               for half in halves]

    elif style == "blocks":
        now = [(row, half, final(row, half)) for part in quadrants
               for half in halves for row in part]

    elif style == "apart":
        first, second = halves if rng.random() < 0.5 else halves[::-1]
        now = [(row, first, final(row, first)) for row in rows]
        later = [(row, second, final(row, second)) for row in rows]

    elif style == "rewrite":
        # One half rewritten at once, another after the next superblock
        again, late = rng.sample([(row, half) for row in rows
                                  for half in halves], 2)
        for part in quadrants:
            for half in halves:
                for row in part:
                    if (row, half) in (again, late):
                        now.append((row, half, stray()))
                    if (row, half) != late:
                        now.append((row, half, final(row, half)))
        later = [(late[0], late[1], final(*late))]

    elif style == "full_after":
        now = [(row, half, stray()) for part in quadrants
               for half in halves for row in part]
        later = [(row, half, final(row, half)) for row in rows
                 for half in halves]

    else:
        # Whole rows first, then for each row none, one or both halves
        # rewritten alone, the odd halves before the even ones
        kinds = [rng.randrange(4) for _ in rows]
        odd_later = []
        even_later = []
        for row, kind in zip(rows, kinds):
            for side, half in enumerate(halves):
                if (kind >> side) & 1:
                    now.append((row, half, stray()))
                    target = odd_later if side else even_later
                    target.append((row, half, final(row, half)))
                else:
                    now.append((row, half, final(row, half)))
        later = odd_later + even_later

    return now, later


def source_writes(rng, case, grid, refs):
    """(pipe, word) of a source frame as its pipes sent them.

    Each pipe walks its tile a superblock at a time in a style drawn from
    WRITE_STYLES, so the saved segments hold full groups, half groups
    joined across other groups and halves written twice. The pipes'
    writes of a band are interleaved at random.
    """
    limit = case["motion"]
    cols = case["cols"]
    writes = []

    def stray():
        return [Record(rng.choice(refs),
                       rng.randint(-limit // 3, limit // 3),
                       rng.randint(-limit, limit)) for _ in range(4)]

    for band in range(band_count(case)):
        rows = list(range(min(BAND_ROWS, case["rows"] - band * BAND_ROWS)))

        def final(row, half):
            records = grid[band * BAND_ROWS + row][4 * half:4 * half + 4]
            # A record without a reference may carry a stale vector
            return [Record(0, rng.randint(-4095, 4095),
                           rng.randint(-4095, 4095))
                    if record.ref == 0 and rng.random() < 0.05 else record
                    for record in records]

        streams = []
        for pipe, start, end in tiles(case):
            end = min(end, cols)
            # Every other superblock in whole rows, to keep each segment
            # within 512 words
            styles = list(WRITE_STYLES[1:])
            rng.shuffle(styles)
            items = []
            held = []
            for index, base in enumerate(range(start - start % 8, end, 8)):
                halves = [half for half in (base // 4, base // 4 + 1)
                          if start <= 4 * half < end]
                style = "rows"
                if index % 2:
                    style = styles[index // 2 % len(styles)]
                now, later = superblock_writes(rng, style, rows, halves,
                                               final, stray)
                items.extend(now)
                items.extend(held)
                held = later
            items.extend(held)
            streams.append([(pipe, model.records_write(
                row, half, records, index == len(items) - 1))
                for index, (row, half, records) in enumerate(items)])

        while any(streams):
            stream = rng.choice([s for s in streams if s])
            writes.append(stream.pop(0))
    return writes


def save_source(rng, case, grid, refs):
    """Segments of a source frame that the unit itself saved."""
    bands = band_count(case)
    writes = source_writes(rng, case, grid, refs)
    segments = model.save_frame(writes, case["pipes"], bands)

    # The saved frame must decode to what the pipes wrote last
    beats = model.memory_beats(0, segments, bands)
    expected = [[model.saved_record(r) for r in row] for row in grid]
    if model.load_saved_frame(beats, 0, bands) != expected:
        raise ValueError("%s: saved source does not decode" % case["name"])

    groups = sum(len(model.index_segment(words))
                 for words in segments.values())
    words = sum(len(words) for words in segments.values())
    return segments, groups, words


# ----------------------------------------------------------------------
# Motion writes of the current frame
# ----------------------------------------------------------------------

def pipe_writes(rng, case, grid, band, pipe, start, end):
    rows = min(BAND_ROWS, case["rows"] - band * BAND_ROWS)
    cols = case["cols"]

    record_words = []
    for row in range(rows):
        row_words = []
        for half in range(start // 4, (end + 3) // 4):
            if 4 * half >= cols:
                break
            row8 = band * BAND_ROWS + row
            records = []
            for col8 in range(4 * half, 4 * half + 4):
                record = grid[row8][col8]
                # Some records without a reference carry a stale vector,
                # which the unit must not save
                if record.ref == 0 and rng.random() < 0.05:
                    record = Record(0, rng.randint(-4095, 4095),
                                    rng.randint(-4095, 4095))
                records.append(record)
            row_words.append((row, half, records))
        record_words.append(row_words)

    context = [(column, rng.getrandbits(76))
               for column in range(2 * start, 2 * end)]

    # Context entries at the band's end for even band + pipe, else after
    # the first row, so that either kind carries the band mark
    sequence = []
    if (band + pipe) % 2 == 0:
        for row_words in record_words:
            sequence.extend(("records", item) for item in row_words)
        sequence.extend(("context", item) for item in context)
    else:
        for index, row_words in enumerate(record_words):
            sequence.extend(("records", item) for item in row_words)
            if index == 0:
                sequence.extend(("context", item) for item in context)

    words = []
    for index, (kind, item) in enumerate(sequence):
        last = index == len(sequence) - 1
        if kind == "records":
            row, half, records = item
            words.append(model.records_write(row, half, records, last))
        else:
            column, entry = item
            words.append(model.context_write(column, entry, last))
    return words


# ----------------------------------------------------------------------
# Case build
# ----------------------------------------------------------------------

def build_case(case):
    rng = random.Random(case["seed"])
    bands = band_count(case)
    hint_bits = case["hint_bits"]
    mask = (1 << hint_bits) - 1
    cur_hint = (case["cur_hint"] + case["shift"]) & mask
    slots = shifted_slots(case["slots"], case["shift"], hint_bits)
    if "disabled" in case:
        slots[case["disabled"]]["enable"] = False

    tables = [model.source_table(cur_hint, hint_bits, s["src_hint"],
                                 s["backward"], s["saved_hints"])
              for s in slots]

    # Source frames
    if case["placement"] == "edge":
        grids = edge_frames(case, slots)
    elif case["placement"] == "distance":
        grids = [distance_frame(rng, case) for _ in slots]
    elif case["placement"] == "storm":
        grids = storm_frames(rng, case, slots)
    elif case["placement"] == "banks":
        grids = bank_frames(rng, case, slots)
    elif case["placement"] == "late":
        grids = late_frames(rng, case, slots)
    else:
        grids = [MotionSource(rng, case, table_refs(t)).frame()
                 for t in tables]

    memory = {}
    source_groups = 0
    source_words = 0
    for index, s in enumerate(slots):
        if case.get("source") == "saved":
            # A generator of its own, so that the current frame does not
            # depend on the sources' writes
            segments, groups, words = save_source(
                random.Random(1000 * case["seed"] + index), case,
                grids[index], table_refs(tables[index]))
        else:
            segments, groups, words = code_frame(rng, case, grids[index])
        memory.update(model.memory_beats(SOURCE_BASES[index], segments, bands))
        if s["enable"]:
            source_groups += groups
            source_words += words

    # Field, projected from the memory image
    sources = []
    for index, s in enumerate(slots):
        if not s["enable"]:
            sources.append(None)
            continue
        grid = model.load_saved_frame(memory, SOURCE_BASES[index], bands)
        sources.append((grid, tables[index], s["backward"]))

    fields = []
    projected = 0
    for band in range(bands):
        field, count = model.project_band(band, sources, case["rows"],
                                          case["cols"])
        fields.append(field)
        projected += count

    # Current frame: writes and what they save
    current = MotionSource(rng, case, [1, 2, 3, 4, 5, 6, 7]).frame()
    writes = []
    saved_groups = {}
    twin_groups = {}
    lengths = {}
    for band in range(bands):
        band_writes = []
        for pipe, start, end in tiles(case):
            for word in pipe_writes(rng, case, current, band, pipe,
                                    start, end):
                band_writes.append((pipe, word))
        writes.extend((band, pipe, word) for pipe, word in band_writes)
        if not case["save"]:
            continue
        for slice_index, row, group, words in model.save_band(
                band_writes, case["pipes"]):
            global_group = slice_index * model.GROUPS_PER_ROW + group
            # Halves of one group from two pipes code as two half groups
            if (band, row, global_group) in saved_groups:
                twin_groups[(band, row, global_group)] = words
            else:
                saved_groups[(band, row, global_group)] = words
            key = (band, slice_index)
            lengths[key] = lengths.get(key, 0) + len(words)

    # Registers
    regs = [
        (REG_FRAME, case["cols"] | case["rows"] << 16),
        (REG_ORDER, cur_hint | hint_bits << 8 | case["pipes"] << 16),
        (REG_SAVE_LO, SAVE_BASE & 0xFFFF_F000),
        (REG_SAVE_HI, SAVE_BASE >> 32),
    ]
    for index, s in enumerate(slots):
        offset = SLOT_STRIDE * index
        hints = s["saved_hints"]
        regs.append((REG_SRC_CTRL + offset,
                     int(s["enable"]) | int(s["backward"]) << 1
                     | s["src_hint"] << 8))
        regs.append((REG_SRC_HINT0 + offset,
                     hints[0] | hints[1] << 8 | hints[2] << 16
                     | hints[3] << 24))
        regs.append((REG_SRC_HINT1 + offset,
                     hints[4] | hints[5] << 8 | hints[6] << 16))
        regs.append((REG_SRC_LO + offset, SOURCE_BASES[index] & 0xFFFF_F000))
        regs.append((REG_SRC_HI + offset, SOURCE_BASES[index] >> 32))

    ratio = round(400 * source_groups / source_words) if source_words else 0
    params = [case["cols"], case["rows"], bands, case["pipes"], len(regs),
              len(memory), len(writes), case["save"],
              case["starts"][1], case["starts"][2], case["starts"][3],
              ratio, case["starts"][0], case.get("late_slice", -1) + 1,
              case.get("late_cycles", 0), 0]

    return {
        "params": params,
        "regs": regs,
        "memory": memory,
        "writes": writes,
        "fields": fields,
        "groups": saved_groups,
        "twins": twin_groups,
        "lengths": lengths,
        "bands": bands,
        "summary": (source_groups, source_words, projected),
    }


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def write_hex(path, bits, values):
    digits = model.hex_digits(bits)
    with open(path, "w", newline="\n") as handle:
        handle.write(HEADER_LINE + "\n")
        for value in values:
            if value < 0 or value >> bits:
                raise ValueError("%s: value wider than %d bits" % (path, bits))
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, built):
    os.makedirs(directory, exist_ok=True)
    bands = built["bands"]

    write_hex(os.path.join(directory, "params.hex"), 32, built["params"])
    write_hex(os.path.join(directory, "regs.hex"), 44,
              [address << 32 | data for address, data in built["regs"]])
    write_hex(os.path.join(directory, "mem.hex"), 176,
              [address << 128 | built["memory"][address]
               for address in sorted(built["memory"])])
    write_hex(os.path.join(directory, "writes.hex"), 136,
              [band << 130 | pipe << 128 | word
               for band, pipe, word in built["writes"]])

    field_values = []
    for band in range(bands):
        for row in range(BAND_ROWS):
            for pair in range(FRAME_COLUMNS // 2):
                field_values.append(model.field_read(built["fields"][band],
                                                     band, row, pair))
    write_hex(os.path.join(directory, "field.hex"), 66, field_values)

    for name in ("groups", "twins"):
        group_values = []
        for band in range(bands):
            for row in range(BAND_ROWS):
                for group in range(FRAME_COLUMNS // 8):
                    words = built[name].get((band, row, group))
                    group_values.append(model.group_value(words)
                                        if words else 0)
        write_hex(os.path.join(directory, name + ".hex"), 258, group_values)

    length_values = [built["lengths"].get((band, s), 0)
                     for band in range(bands) for s in range(model.SLICES)]
    write_hex(os.path.join(directory, "lengths.hex"), 16, length_values)


def main():
    for case in CASES:
        built = build_case(case)
        write_case(os.path.join(CASES_DIR, case["name"]), built)
        groups, words, projected = built["summary"]
        print("%-9s %6d groups  %4.2f words/group  %6d records projected"
              % (case["name"], groups, words / groups, projected))


if __name__ == "__main__":
    main()
