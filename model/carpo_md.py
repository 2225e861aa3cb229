#!/usr/bin/env python3
"""Bit-exact reference model of the CARPO-MD decision records."""

import argparse
import math
import os
import sys

# Header contexts
SPLIT = 0
SKIP = 3
MERGE_FLAG = 6
MERGE_IDX = 7
PRED_MODE = 8
PART_MODE = 9
PREV_INTRA = 10
CHROMA = 11
ROOT_CBF = 12
REF0 = 13
REF1 = 14
MVP = 15
MVD_GR0 = 16
MVD_GR1 = 17

HEADER_STATES = 24
INIT_VALUES = [107, 139, 126, 197, 185, 201, 110, 122, 149, 154, 154, 152,
               79, 153, 153, 168, 140, 198] + [154] * (HEADER_STATES - 18)

CONTEXT_NAMES = {MERGE_FLAG: "MERGE_FLAG", MERGE_IDX: "MERGE_IDX",
                 PRED_MODE: "PRED_MODE", PART_MODE: "PART_MODE",
                 PREV_INTRA: "PREV_INTRA", CHROMA: "CHROMA",
                 ROOT_CBF: "ROOT_CBF", REF0: "REF0", REF1: "REF1", MVP: "MVP",
                 MVD_GR0: "MVD_GR0", MVD_GR1: "MVD_GR1"}


def context_label(ctx):
    if ctx < SKIP:
        return "SPLIT+%d" % ctx
    if ctx < MERGE_FLAG:
        return "SKIP+%d" % (ctx - SKIP)
    return CONTEXT_NAMES.get(ctx, str(ctx))


# Candidate types
TYPE_SKIP = 0
TYPE_MERGE = 1
TYPE_AMVP = 2
TYPE_INTRA = 3
TYPE_NAMES = ["skip", "merge", "amvp", "intra"]

LPS_COST = [32, 34, 37, 39, 42, 44, 46, 49, 51, 54, 56, 58, 61, 63, 66, 68,
            70, 73, 75, 78, 80, 83, 85, 87, 90, 92, 95, 97, 99, 102, 104, 107,
            109, 111, 114, 116, 119, 121, 123, 126, 128, 131, 133, 135, 138,
            140, 143, 145, 147, 150, 152, 155, 157, 160, 162, 164, 167, 169,
            172, 174, 176, 179, 181, 184]

MPS_COST = [32, 30, 28, 26, 24, 22, 21, 20, 18, 17, 16, 15, 14, 14, 13, 12,
            11, 11, 10, 9, 9, 8, 8, 8, 7, 7, 6, 6, 6, 5, 5, 5, 5, 4, 4, 4, 4,
            3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
            1, 1, 1, 1, 1]

TRANS_LPS = [0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12, 13, 13, 15,
             15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24, 24, 25, 26,
             26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33, 33, 33, 34,
             34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63]

MASK32 = 0xFFFFFFFF
RESERVED_SHIFT = 101


def cost_table_from_formula():
    alpha = (0.01875 / 0.5) ** (1.0 / 63)
    lps = []
    mps = []
    for state in range(64):
        p = 0.5 * alpha ** state
        lps.append(round(-32 * math.log2(p)))
        mps.append(round(-32 * math.log2(1 - p)))
    return lps, mps


def sat32(value):
    return min(value, MASK32)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# CU geometry
def _build_cu_table():
    table = []

    def visit(depth, x8, y8):
        if depth < 3:
            half = 4 >> depth
            for dy, dx in ((0, 0), (0, 1), (1, 0), (1, 1)):
                visit(depth + 1, x8 + dx * half, y8 + dy * half)
        table.append((depth, x8, y8))

    visit(0, 0, 0)
    return table


CU_TABLE = _build_cu_table()
CU_INDEX = {entry: index for index, entry in enumerate(CU_TABLE)}


def _build_children():
    children = []
    for depth, x8, y8 in CU_TABLE:
        if depth == 3:
            children.append([])
            continue
        half = 4 >> depth
        children.append([CU_INDEX[(depth + 1, x8 + dx * half, y8 + dy * half)]
                         for dy, dx in ((0, 0), (0, 1), (1, 0), (1, 1))])
    return children


CU_CHILDREN = _build_children()
ROOT_CU = 84

INSIDE = "inside"
CROSSING = "crossing"
OUTSIDE = "outside"


def classify(cu, ctu_x, ctu_y, w8, h8):
    depth, x8, y8 = CU_TABLE[cu]
    size = 8 >> depth
    left = 8 * ctu_x + x8
    top = 8 * ctu_y + y8
    if left >= w8 or top >= h8:
        return OUTSIDE
    if left + size <= w8 and top + size <= h8:
        return INSIDE
    return CROSSING


def inside_cus(ctu_x, ctu_y, w8, h8):
    return [cu for cu in range(85)
            if classify(cu, ctu_x, ctu_y, w8, h8) == INSIDE]


# Candidates
class Candidate:
    __slots__ = ("present", "engine", "cu", "last", "type", "merge_idx",
                 "intra_dir", "ref_idx", "mvp_flag", "mv_x", "mv_y", "dist",
                 "resid_bits", "reserved")

    def __init__(self, **values):
        for name in self.__slots__:
            setattr(self, name, values.get(name, 0))

    def pack(self):
        word = self.present & 1
        word |= (self.engine & 3) << 1
        word |= (self.cu & 0x7F) << 3
        word |= (self.last & 1) << 10
        word |= (self.type & 3) << 11
        word |= (self.merge_idx & 7) << 13
        word |= (self.intra_dir & 0x3F) << 16
        word |= (self.ref_idx & 3) << 22
        word |= (self.mvp_flag & 1) << 24
        word |= to_unsigned(self.mv_x, 16) << 25
        word |= to_unsigned(self.mv_y, 16) << 41
        word |= (self.dist & 0xFFFFFFF) << 57
        word |= (self.resid_bits & 0xFFFF) << 85
        word |= (self.reserved & ((1 << 27) - 1)) << RESERVED_SHIFT
        return word

    @classmethod
    def unpack(cls, word):
        return cls(present=field(word, 0, 1), engine=field(word, 1, 2),
                   cu=field(word, 3, 7), last=field(word, 10, 1),
                   type=field(word, 11, 2), merge_idx=field(word, 13, 3),
                   intra_dir=field(word, 16, 6), ref_idx=field(word, 22, 2),
                   mvp_flag=field(word, 24, 1),
                   mv_x=to_signed(field(word, 25, 16), 16),
                   mv_y=to_signed(field(word, 41, 16), 16),
                   dist=field(word, 57, 28), resid_bits=field(word, 85, 16),
                   reserved=field(word, RESERVED_SHIFT, 27))

    def malformed(self):
        if self.cu > 84 or self.reserved:
            return True
        if self.type in (TYPE_SKIP, TYPE_MERGE) and self.merge_idx > 4:
            return True
        if self.type == TYPE_INTRA and self.intra_dir > 34:
            return True
        return False


def pack_beat(slot0, slot1):
    return (slot1 << 128) | slot0


def unpack_beat(beat):
    return beat & ((1 << 128) - 1), beat >> 128


# Mode map units
class Unit:
    __slots__ = ("type", "depth", "intra_dir", "mv_x", "mv_y", "ref",
                 "skip_inc", "merge_idx", "mvp_flag", "cbf", "gr0_x", "gr0_y",
                 "gr1_x", "gr1_y", "prev_intra")

    def __init__(self, **values):
        for name in self.__slots__:
            setattr(self, name, values.get(name, 0))

    def pack(self):
        word = self.type
        word |= self.depth << 2
        word |= self.intra_dir << 4
        word |= to_unsigned(self.mv_x, 16) << 10
        word |= to_unsigned(self.mv_y, 16) << 26
        word |= self.ref << 42
        word |= self.skip_inc << 44
        word |= self.merge_idx << 46
        word |= self.mvp_flag << 49
        word |= self.cbf << 50
        word |= self.gr0_x << 51
        word |= self.gr0_y << 52
        word |= self.gr1_x << 53
        word |= self.gr1_y << 54
        word |= self.prev_intra << 55
        return word

    @classmethod
    def unpack(cls, word):
        return cls(type=field(word, 0, 2), depth=field(word, 2, 2),
                   intra_dir=field(word, 4, 6),
                   mv_x=to_signed(field(word, 10, 16), 16),
                   mv_y=to_signed(field(word, 26, 16), 16),
                   ref=field(word, 42, 2), skip_inc=field(word, 44, 2),
                   merge_idx=field(word, 46, 3), mvp_flag=field(word, 49, 1),
                   cbf=field(word, 50, 1), gr0_x=field(word, 51, 1),
                   gr0_y=field(word, 52, 1), gr1_x=field(word, 53, 1),
                   gr1_y=field(word, 54, 1), prev_intra=field(word, 55, 1))

    def is_inter(self):
        return self.type != TYPE_INTRA


# Decision records
class Record:
    __slots__ = ("cu", "engine", "ctu_x", "ctu_y", "split", "rule", "type",
                 "merge_idx", "intra_dir", "ref", "mvp_flag", "mv_x", "mv_y",
                 "cost", "rate")

    def __init__(self, **values):
        for name in self.__slots__:
            setattr(self, name, values.get(name, 0))

    def pack(self):
        word = self.cu
        word |= self.engine << 7
        word |= self.ctu_x << 9
        word |= self.ctu_y << 15
        word |= self.split << 22
        word |= self.rule << 23
        word |= self.type << 24
        word |= self.merge_idx << 26
        word |= self.intra_dir << 29
        word |= self.ref << 35
        word |= self.mvp_flag << 37
        word |= to_unsigned(self.mv_x, 16) << 38
        word |= to_unsigned(self.mv_y, 16) << 54
        word |= self.cost << 70
        word |= self.rate << 102
        return word

    @classmethod
    def unpack(cls, word):
        return cls(cu=field(word, 0, 7), engine=field(word, 7, 2),
                   ctu_x=field(word, 9, 6), ctu_y=field(word, 15, 7),
                   split=field(word, 22, 1), rule=field(word, 23, 1),
                   type=field(word, 24, 2), merge_idx=field(word, 26, 3),
                   intra_dir=field(word, 29, 6), ref=field(word, 35, 2),
                   mvp_flag=field(word, 37, 1),
                   mv_x=to_signed(field(word, 38, 16), 16),
                   mv_y=to_signed(field(word, 54, 16), 16),
                   cost=field(word, 70, 32), rate=field(word, 102, 22))

    def describe(self):
        depth, x8, y8 = CU_TABLE[self.cu]
        text = ("e%d ctu(%d,%d) cu%d d%d (%d,%d) split=%d rule=%d %s"
                % (self.engine, self.ctu_x, self.ctu_y, self.cu, depth, x8, y8,
                   self.split, self.rule, TYPE_NAMES[self.type]))
        text += (" merge=%d dir=%d ref=%d mvp=%d mv=(%d,%d) cost=%d R=%d"
                 % (self.merge_idx, self.intra_dir, self.ref, self.mvp_flag,
                    self.mv_x, self.mv_y, self.cost, self.rate))
        return text


# Contexts
def init_state(init_value, qp):
    qp = min(qp, 51)
    slope = init_value >> 4
    offset = init_value & 15
    m = 5 * slope - 45
    n = 8 * offset - 16
    pre = max(1, min(126, ((m * qp) >> 4) + n))
    mps = 1 if pre > 63 else 0
    state = pre - 64 if mps else 63 - pre
    return (state << 1) | mps


def init_contexts(qp):
    return [init_state(value, qp) for value in INIT_VALUES]


def bin_cost(state_byte, value):
    state = state_byte >> 1
    if value == (state_byte & 1):
        return MPS_COST[state]
    return LPS_COST[state]


def apply_bin(state_byte, value):
    state = state_byte >> 1
    mps = state_byte & 1
    if value == mps:
        return (min(state + 1, 62) << 1) | mps
    if state == 0:
        mps ^= 1
    return (TRANS_LPS[state] << 1) | mps


# Binarization
def eg1_count(value):
    k = (value // 2 + 1).bit_length() - 1
    return 2 * k + 2


def mpm_list(cand_a, cand_b):
    if cand_a == cand_b:
        if cand_a < 2:
            return [0, 1, 26]
        return [cand_a, 2 + ((cand_a + 29) % 32), 2 + ((cand_a - 2 + 1) % 32)]
    if cand_a != 0 and cand_b != 0:
        third = 0
    elif cand_a != 1 and cand_b != 1:
        third = 1
    else:
        third = 26
    return [cand_a, cand_b, third]


class Neighbourhood:
    """Neighbour units of one CU and the values derived from them."""

    def __init__(self, depth, y8, left, above, above_right):
        self.left = left
        self.above = above
        self.above_right = above_right
        self.split_inc = sum(1 for unit in (left, above)
                             if unit is not None and unit.depth > depth)
        self.skip_inc = sum(1 for unit in (left, above)
                            if unit is not None and unit.type == TYPE_SKIP)
        inter = [unit for unit in (left, above, above_right)
                 if unit is not None and unit.is_inter()]
        self.merge_list = [(unit.mv_x, unit.mv_y, unit.ref) for unit in inter]
        while len(self.merge_list) < 5:
            self.merge_list.append((0, 0, 0))
        self.amvp_list = [(unit.mv_x, unit.mv_y) for unit in inter]
        while len(self.amvp_list) < 2:
            self.amvp_list.append((0, 0))
        cand_a = 1
        if left is not None and left.type == TYPE_INTRA:
            cand_a = left.intra_dir
        cand_b = 1
        if above is not None and above.type == TYPE_INTRA and y8 > 0:
            cand_b = above.intra_dir
        self.mpm = mpm_list(cand_a, cand_b)


def unit_bins(unit):
    """Context-coded bins after split_cu_flag, rebuilt from a unit."""
    bins = [(SKIP + unit.skip_inc, int(unit.type == TYPE_SKIP))]
    if unit.type == TYPE_SKIP:
        bins.append((MERGE_IDX, int(unit.merge_idx > 0)))
        return bins
    bins.append((PRED_MODE, int(unit.type == TYPE_INTRA)))
    if unit.type != TYPE_INTRA or unit.depth == 3:
        bins.append((PART_MODE, 1))
    if unit.type == TYPE_INTRA:
        bins.append((PREV_INTRA, unit.prev_intra))
        bins.append((CHROMA, 0))
        return bins
    bins.append((MERGE_FLAG, int(unit.type == TYPE_MERGE)))
    if unit.type == TYPE_MERGE:
        bins.append((MERGE_IDX, int(unit.merge_idx > 0)))
        return bins
    bins.append((REF0, int(unit.ref > 0)))
    if unit.ref > 0:
        bins.append((REF1, int(unit.ref > 1)))
    bins.append((MVD_GR0, unit.gr0_x))
    bins.append((MVD_GR0, unit.gr0_y))
    if unit.gr0_x:
        bins.append((MVD_GR1, unit.gr1_x))
    if unit.gr0_y:
        bins.append((MVD_GR1, unit.gr1_y))
    bins.append((MVP, unit.mvp_flag))
    bins.append((ROOT_CBF, unit.cbf))
    return bins


def binarize(cand, depth, hood):
    """Return (bins, bypass, unit) of a candidate priced in a neighbourhood."""
    unit = Unit(type=cand.type, depth=depth, skip_inc=hood.skip_inc,
                cbf=int(cand.resid_bits > 0))
    bypass = 0
    if cand.type in (TYPE_SKIP, TYPE_MERGE):
        unit.merge_idx = cand.merge_idx
        unit.mv_x, unit.mv_y, unit.ref = hood.merge_list[cand.merge_idx]
        bypass = min(cand.merge_idx, 3)
    elif cand.type == TYPE_INTRA:
        unit.intra_dir = cand.intra_dir
        if cand.intra_dir in hood.mpm:
            unit.prev_intra = 1
            bypass = 1 if hood.mpm.index(cand.intra_dir) == 0 else 2
        else:
            bypass = 5
    else:
        unit.ref = cand.ref_idx
        unit.mvp_flag = cand.mvp_flag
        unit.mv_x = cand.mv_x
        unit.mv_y = cand.mv_y
        if cand.ref_idx > 1:
            bypass += 1
        pred_x, pred_y = hood.amvp_list[cand.mvp_flag]
        mvd_x = cand.mv_x - pred_x
        mvd_y = cand.mv_y - pred_y
        unit.gr0_x = int(mvd_x != 0)
        unit.gr0_y = int(mvd_y != 0)
        unit.gr1_x = int(abs(mvd_x) > 1)
        unit.gr1_y = int(abs(mvd_y) > 1)
        for mvd in (mvd_x, mvd_y):
            if mvd != 0:
                bypass += 1
                if abs(mvd) > 1:
                    bypass += eg1_count(abs(mvd) - 2)
    bins = []
    if depth < 3:
        bins.append((SPLIT + hood.split_inc, 0))
    bins.extend(unit_bins(unit))
    return bins, bypass, unit


def rate(bins, bypass, resid_bits, contexts):
    total = sum(bin_cost(contexts[ctx], value) for ctx, value in bins)
    return total + 32 * bypass + 32 * resid_bits


def cost(dist, lam, rate_value):
    return dist + ((lam * rate_value) >> 9)


# Picture and stream
class Picture:
    def __init__(self, width, height, lam, qp):
        self.width = width
        self.height = height
        self.lam = lam
        self.qp = min(qp, 51)
        self.w8 = width // 8
        self.h8 = height // 8
        self.ctu_cols = (width + 63) // 64
        self.ctu_rows = (height + 63) // 64

    def classify(self, cu, ctu_x, ctu_y):
        return classify(cu, ctu_x, ctu_y, self.w8, self.h8)

    def inside_cus(self, ctu_x, ctu_y):
        return inside_cus(ctu_x, ctu_y, self.w8, self.h8)

    def engine_plan(self, engine):
        """Inside CUs an engine expects, in order, as (row, ctu, cu)."""
        plan = []
        for row in range(engine, self.ctu_rows, 4):
            for ctu in range(self.ctu_cols):
                plan.extend((row, ctu, cu) for cu in self.inside_cus(ctu, row))
        return plan


class StreamResult:
    def __init__(self):
        self.candidates = {}
        self.drops_malformed = 0
        self.drops_engine = 0
        self.taken = 0
        self.empty_slots = 0

    @property
    def drops(self):
        return self.drops_malformed + self.drops_engine

    @property
    def passed(self):
        """Candidates that pass the range checks, as CAND_COUNT counts them."""
        return self.taken + self.drops_engine


def distribute(picture, beats):
    """Split a beat stream into per-CU candidate lists as the engines take them."""
    result = StreamResult()
    plans = [picture.engine_plan(engine) for engine in range(4)]
    position = [0, 0, 0, 0]
    for beat in beats:
        for word in unpack_beat(beat):
            cand = Candidate.unpack(word)
            if not cand.present:
                result.empty_slots += 1
                continue
            if cand.malformed():
                result.drops_malformed += 1
                continue
            engine = cand.engine
            if position[engine] >= len(plans[engine]):
                result.drops_engine += 1
                continue
            row, ctu, cu = plans[engine][position[engine]]
            if cand.cu != cu:
                result.drops_engine += 1
                continue
            result.candidates.setdefault((row, ctu, cu), []).append(cand)
            result.taken += 1
            if cand.last:
                position[engine] += 1
    for engine in range(4):
        if position[engine] != len(plans[engine]):
            row, ctu, cu = plans[engine][position[engine]]
            raise ValueError("stream ends before engine %d row %d ctu %d cu %d "
                             "is complete" % (engine, row, ctu, cu))
    return result


class Statistics:
    def __init__(self):
        self.types = [0, 0, 0, 0]
        self.mpm_hits = [0, 0, 0, 0]
        self.best_types = [0, 0, 0, 0]
        self.split_choice = 0
        self.no_split = 0
        self.rule = 0
        self.walk_bins = 0
        self.max_walk = 0
        self.leaf_depths = [0, 0, 0, 0]

    def text(self):
        return ("types %s mpm_hits(idx0,1,2,miss) %s best %s split %d "
                "no_split %d rule %d leaf_depths %s walk_bins %d max_walk %d"
                % (self.types, self.mpm_hits, self.best_types,
                   self.split_choice, self.no_split, self.rule,
                   self.leaf_depths, self.walk_bins, self.max_walk))


class RowCoder:
    """Codes one CTU row from its start contexts and the row above."""

    def __init__(self, picture, row, start_contexts, above, candidates,
                 trace=None, stats=None):
        self.picture = picture
        self.row = row
        self.engine = row % 4
        self.start_contexts = list(start_contexts)
        self.above = above
        self.candidates = candidates
        self.trace = trace
        self.stats = stats if stats is not None else Statistics()
        self.records = []
        self.bottom = [None] * picture.w8
        self.snapshot = None

    def run(self):
        working = list(self.start_contexts)
        after_walk = []
        previous_map = None
        last = self.picture.ctu_cols - 1
        for ctu in range(self.picture.ctu_cols):
            pricing = self.start_contexts if ctu < 2 else after_walk[ctu - 2]
            mode_map, settled = self.code_ctu(ctu, pricing, previous_map)
            if not (ctu == last and ctu != 1):
                count = self.walk(ctu, mode_map, settled, working)
                self.stats.walk_bins += count
                self.stats.max_walk = max(self.stats.max_walk, count)
            after_walk.append(list(working))
            if ctu == 1:
                self.snapshot = list(working)
            for x8 in range(8):
                column = 8 * ctu + x8
                if column < self.picture.w8 and (x8, 7) in mode_map:
                    self.bottom[column] = mode_map[(x8, 7)]
            previous_map = mode_map
        return self.records

    def neighbourhood(self, ctu, depth, x8, y8, mode_map, decided,
                      previous_map):
        size = 8 >> depth
        if x8 > 0:
            left = mode_map[(x8 - 1, y8)]
        elif ctu > 0:
            left = previous_map[(7, y8)]
        else:
            left = None
        if y8 > 0:
            above = mode_map[(x8, y8 - 1)]
        elif self.row > 0:
            above = self.above[8 * ctu + x8]
        else:
            above = None
        above_right = None
        if y8 > 0:
            position = (x8 + size, y8 - 1)
            if x8 + size < 8 and position in decided:
                above_right = mode_map[position]
        else:
            column = 8 * ctu + x8 + size
            if self.row > 0 and column < self.picture.w8:
                above_right = self.above[column]
        return Neighbourhood(depth, y8, left, above, above_right)

    def code_ctu(self, ctu, pricing, previous_map):
        picture = self.picture
        mode_map = {}
        decided = set()
        settled = {}
        for cu in range(85):
            kind = picture.classify(cu, ctu, self.row)
            if kind == OUTSIDE:
                continue
            depth, x8, y8 = CU_TABLE[cu]
            size = 8 >> depth
            record = Record(cu=cu, engine=self.engine, ctu_x=ctu,
                            ctu_y=self.row)
            if kind == CROSSING:
                total = sum(settled[child]["cost"] for child in CU_CHILDREN[cu]
                            if child in settled)
                record.split = 1
                record.rule = 1
                record.cost = sat32(total)
                settled[cu] = {"cost": record.cost, "split": 1,
                               "split_inc": 0}
                self.stats.rule += 1
                self.emit(record)
                continue

            hood = self.neighbourhood(ctu, depth, x8, y8, mode_map, decided,
                                      previous_map)
            best = None
            for cand in self.candidates[(self.row, ctu, cu)]:
                bins, bypass, unit = binarize(cand, depth, hood)
                rate_value = rate(bins, bypass, cand.resid_bits, pricing)
                cost_value = cost(cand.dist, picture.lam, rate_value)
                self.stats.types[cand.type] += 1
                if cand.type == TYPE_INTRA:
                    if cand.intra_dir in hood.mpm:
                        self.stats.mpm_hits[hood.mpm.index(cand.intra_dir)] += 1
                    else:
                        self.stats.mpm_hits[3] += 1
                if self.trace:
                    self.trace("cand e%d row %d ctu %d cu %d %s bins %s "
                               "bypass %d R %d J %d"
                               % (self.engine, self.row, ctu, cu,
                                  TYPE_NAMES[cand.type],
                                  " ".join("%s=%d" % (context_label(ctx),
                                                      value)
                                           for ctx, value in bins),
                                  bypass, rate_value, cost_value))
                if best is None or cost_value < best[0]:
                    best = (cost_value, rate_value, unit)
            best_cost, best_rate, best_unit = best
            self.stats.best_types[best_unit.type] += 1

            split = 0
            settled_cost = best_cost
            if depth < 3:
                split_rate = bin_cost(pricing[SPLIT + hood.split_inc], 1)
                split_cost = sat32(
                    sum(settled[child]["cost"] for child in CU_CHILDREN[cu])
                    + ((picture.lam * split_rate) >> 9))
                if split_cost < best_cost:
                    split = 1
                    settled_cost = split_cost
                    self.stats.split_choice += 1
                else:
                    self.stats.no_split += 1
            if not split:
                for dy in range(size):
                    for dx in range(size):
                        mode_map[(x8 + dx, y8 + dy)] = best_unit
            if depth == 3:
                decided.add((x8, y8))
            settled[cu] = {"cost": settled_cost, "split": split,
                           "split_inc": hood.split_inc}

            record.split = split
            record.type = best_unit.type
            record.merge_idx = best_unit.merge_idx
            record.intra_dir = best_unit.intra_dir
            record.ref = best_unit.ref
            record.mvp_flag = best_unit.mvp_flag
            record.mv_x = best_unit.mv_x
            record.mv_y = best_unit.mv_y
            record.cost = settled_cost
            record.rate = best_rate
            self.emit(record)
        return mode_map, settled

    def emit(self, record):
        self.records.append(record)
        if self.trace:
            self.trace("rec  %032x %s" % (record.pack(), record.describe()))

    def walk(self, ctu, mode_map, settled, working):
        applied = [0]

        def apply(ctx, value):
            working[ctx] = apply_bin(working[ctx], value)
            applied[0] += 1

        def visit(cu):
            kind = self.picture.classify(cu, ctu, self.row)
            if kind == OUTSIDE:
                return
            if kind == CROSSING:
                for child in CU_CHILDREN[cu]:
                    visit(child)
                return
            depth, x8, y8 = CU_TABLE[cu]
            info = settled[cu]
            if depth < 3:
                apply(SPLIT + info["split_inc"], info["split"])
                if info["split"]:
                    for child in CU_CHILDREN[cu]:
                        visit(child)
                    return
            self.stats.leaf_depths[depth] += 1
            for ctx, value in unit_bins(mode_map[(x8, y8)]):
                apply(ctx, value)

        visit(ROOT_CU)
        if self.trace:
            self.trace("walk e%d row %d ctu %d bins %d"
                       % (self.engine, self.row, ctu, applied[0]))
        return applied[0]


def code_picture(picture, beats, trace=None, stats=None):
    """Return (records in row, CTU and CU order, stream result)."""
    stream = distribute(picture, beats)
    stats = stats if stats is not None else Statistics()
    initial = init_contexts(picture.qp)
    records = []
    above = None
    snapshot = None
    for row in range(picture.ctu_rows):
        if row == 0 or picture.ctu_cols == 1:
            start = initial
        else:
            start = snapshot
        coder = RowCoder(picture, row, start, above, stream.candidates,
                         trace=trace, stats=stats)
        records.extend(coder.run())
        above = coder.bottom
        snapshot = coder.snapshot
    return records, stream


# Case files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def check_case(case_dir, trace=False):
    config = read_hex(os.path.join(case_dir, "cfg.hex"))
    width, height, lam, qp, n_beats, n_records, n_drops, n_passed = config
    beats = read_hex(os.path.join(case_dir, "beats.hex"))
    expected = read_hex(os.path.join(case_dir, "recs.hex"))
    picture = Picture(width, height, lam, qp)
    printer = print if trace else None
    stats = Statistics()
    records, stream = code_picture(picture, beats, trace=printer, stats=stats)
    words = [record.pack() for record in records]

    errors = []
    if len(beats) != n_beats:
        errors.append("beats: cfg says %d, file has %d" % (n_beats, len(beats)))
    if len(words) != n_records or len(expected) != n_records:
        errors.append("records: cfg %d, model %d, recs.hex %d"
                      % (n_records, len(words), len(expected)))
    if stream.drops != n_drops:
        errors.append("drops: cfg %d, model %d" % (n_drops, stream.drops))
    if stream.passed != n_passed:
        errors.append("passed: cfg %d, model %d" % (n_passed, stream.passed))
    for index, (model_word, file_word) in enumerate(zip(words, expected)):
        if model_word != file_word:
            errors.append("record %d differs\n  model %032x %s\n  file  %032x %s"
                          % (index, model_word, records[index].describe(),
                             file_word, Record.unpack(file_word).describe()))
            break
    print("%s: %dx%d lambda %d qp %d, %d beats, %d records, %d taken, "
          "%d dropped (%d by range, %d by engine), %d empty slots"
          % (case_dir, width, height, lam, qp, len(beats), len(words),
             stream.taken, stream.drops, stream.drops_malformed,
             stream.drops_engine, stream.empty_slots))
    print("  " + stats.text())
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Recompute a CARPO-MD test case and compare its records.")
    parser.add_argument("case_dir")
    parser.add_argument("--trace", action="store_true",
                        help="print every candidate, walk and record")
    args = parser.parse_args(argv)
    errors = check_case(args.case_dir, trace=args.trace)
    for error in errors:
        print("MISMATCH " + error)
    if errors:
        return 1
    print("MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
