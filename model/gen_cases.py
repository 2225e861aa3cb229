#!/usr/bin/env python3
"""Generate the CARPO-MD test cases in tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carpo_md as md  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_DIST = (1 << 28) - 1


class Profile:
    def __init__(self, name, width, height, lam, qp, seed, counts,
                 deep=False, weights=(20, 25, 30, 25), full_bins=False,
                 full_bins_share=0.0, mix=False, whole_beats=False,
                 row_counts=None, rows_in_turn=False, one_per_beat=False,
                 spacing=None, count_cycle=None, note=""):
        self.name = name
        self.width = width
        self.height = height
        self.lam = lam
        self.qp = qp
        self.seed = seed
        self.counts = counts
        self.deep = deep
        self.weights = weights
        self.full_bins = full_bins
        self.full_bins_share = full_bins_share
        self.mix = mix
        self.whole_beats = whole_beats
        self.row_counts = row_counts or {}
        self.rows_in_turn = rows_in_turn
        self.one_per_beat = one_per_beat
        self.spacing = spacing
        self.count_cycle = count_cycle
        self.note = note


PROFILES = [
    Profile("workload", 1024, 512, 0x0180, 32, 101, (32, 32), mix=True,
            note="sustained workload, 16 x 8 CTUs with four rows in flight, "
                 "32 candidates per CU"),
    Profile("latency", 128, 64, 0x0180, 32, 202, (8, 8),
            note="one row of two CTUs on engine 0, 8 candidates per CU"),
    Profile("edge", 200, 136, 0x0140, 30, 303, (1, 4),
            note="width and height not multiples of 64"),
    Profile("narrow", 64, 200, 0x01c0, 34, 404, (1, 4),
            note="one CTU wide, four rows"),
    Profile("twowide", 128, 256, 0x0180, 31, 707, (1, 4),
            note="two CTUs wide, four rows: CTU 1 is each row's last and feeds the snapshot"),
    Profile("small", 256, 256, 0x0180, 32, 505, (1, 4),
            note="4 x 4 CTUs for the reset, back-pressure, sync and AXI runs"),
    Profile("deep", 256, 256, 0x0100, 27, 606, (1, 3), deep=True,
            weights=(5, 10, 70, 15),
            note="every parent dearer than its children, all final CUs 8x8"),
    Profile("edge72", 72, 192, 0x0160, 29, 808, (1, 3),
            note="two CTUs wide, CTU 1 one unit wide: its walk feeds the snapshot"),
    Profile("edge88", 88, 128, 0x01a0, 35, 909, (1, 3),
            note="two CTUs wide, CTU 1 three units wide"),
    Profile("edge104", 104, 320, 0x0140, 33, 1010, (1, 3),
            note="two CTUs wide, CTU 1 five units wide, five rows"),
    Profile("edge120", 120, 136, 0x0180, 30, 1111, (1, 3),
            note="two CTUs wide, CTU 1 seven units wide, last row one unit high"),
    Profile("edge168", 168, 200, 0x0120, 31, 1212, (1, 3),
            note="three CTUs wide, last CTU five units wide"),
    Profile("wide", 2112, 264, 0x0180, 32, 1313, (1, 1),
            note="33 CTUs wide, five rows: line-buffer entries above 127, "
                 "reused under row 4"),
    Profile("maxbins", 1024, 512, 0x0180, 32, 1414, (32, 32), full_bins=True,
            mix=True,
            note="the workload's picture with every candidate at the most "
                 "context-coded bins: 13, or 12 in an 8x8"),
    Profile("edge80", 80, 56, 0x0180, 32, 1818, (1, 4),
            note="one row of two CTUs, CTU 1 two units wide and the row seven "
                 "units high"),
    Profile("latency_maxbins", 64, 64, 0x0180, 32, 1515, (32, 32),
            full_bins=True, mix=True,
            note="one CTU on engine 0, 32 candidates per CU, each at the "
                 "most context-coded bins"),
    Profile("latency_single", 64, 64, 0x0180, 32, 1616, (1, 1),
            note="one CTU on engine 0, one candidate per CU"),
    Profile("latency_ctu", 256, 64, 0x0180, 32, 1717, (1, 2),
            whole_beats=True,
            note="one row of four CTUs on engine 0, one or two candidates "
                 "per CU, every CU starting a beat"),
    Profile("latency_bottom8", 256, 8, 0x0180, 32, 1919, (1, 2),
            whole_beats=True,
            note="one row of four CTUs on engine 0, one unit high, one or two "
                 "candidates per CU, every CU starting a beat"),
    Profile("latency_bottom32", 256, 32, 0x0180, 32, 2020, (1, 2),
            whole_beats=True,
            note="one row of four CTUs on engine 0, four units high, one or "
                 "two candidates per CU, every CU starting a beat"),
    Profile("latency_bottom40", 256, 40, 0x0180, 32, 2121, (1, 2),
            whole_beats=True,
            note="one row of four CTUs on engine 0, five units high, one or "
                 "two candidates per CU, every CU starting a beat"),
    Profile("latency_right144", 144, 64, 0x0180, 32, 2222, (1, 2),
            whole_beats=True,
            note="one row of three CTUs on engine 0, the last two units wide, "
                 "one or two candidates per CU, every CU starting a beat"),
    Profile("latency_right280", 280, 64, 0x0180, 32, 2323, (1, 2),
            whole_beats=True,
            note="one row of five CTUs on engine 0, the last three units "
                 "wide, one or two candidates per CU, every CU starting a "
                 "beat"),
    Profile("latency_rows", 256, 128, 0x0180, 32, 2424, (1, 2),
            row_counts={0: (8, 8)}, rows_in_turn=True, whole_beats=True,
            note="two rows of four CTUs sent one after the other, row 0 with "
                 "8 candidates per CU, row 1 with one or two, every CU "
                 "starting a beat"),
    Profile("latency_spaced_single", 64, 64, 0x0180, 32, 2525, (1, 1),
            one_per_beat=True, spacing=(1, 4),
            note="one CTU on engine 0, one candidate per CU and per beat, "
                 "each beat one to four rated times after the one before "
                 "(pace.hex)"),
    Profile("latency_spaced", 64, 64, 0x0180, 32, 2626, (2, 4),
            one_per_beat=True, spacing=(1, 4),
            note="one CTU on engine 0, two to four candidates per CU, one "
                 "candidate per beat, each beat one to four rated times after "
                 "the one before (pace.hex)"),
]

# Most-bins CUs of a fixed size, in whole beats at exactly the rated input
FIXED_COUNTS = (2, 3, 4, 6, 8, 12, 16)
for count in FIXED_COUNTS:
    PROFILES.append(Profile(
        "latency_fixed%d_64" % count, 64, 64, 0x0180, 32, 2700 + count,
        (count, count), full_bins=True, mix=True, whole_beats=True,
        spacing=(1, 1),
        note="one CTU on engine 0, %d most-bins candidates per CU in whole "
             "beats, each beat its own rated time after the one before "
             "(pace.hex)" % count))
    PROFILES.append(Profile(
        "latency_fixed%d_256x8" % count, 256, 8, 0x0180, 32, 2800 + count,
        (count, count), full_bins=True, mix=True, whole_beats=True,
        spacing=(1, 1),
        note="one row of four CTUs on engine 0, one unit high, %d most-bins "
             "candidates per CU in whole beats, each beat its own rated time "
             "after the one before (pace.hex)" % count))

PROFILES += [
    Profile("latency_spaced1_256x8", 256, 8, 0x0180, 32, 2929, (1, 1),
            full_bins=True, mix=True, whole_beats=True, spacing=(1, 4),
            note="one row of four CTUs on engine 0, one unit high, one "
                 "most-bins candidate per CU and per beat, each beat one to "
                 "four rated times after the one before (pace.hex)"),
    Profile("latency_spaced2_256x8", 256, 8, 0x0180, 32, 3030, (2, 2),
            full_bins=True, mix=True, whole_beats=True, spacing=(1, 4),
            note="one row of four CTUs on engine 0, one unit high, two "
                 "most-bins candidates per CU in one beat, each beat one to "
                 "four rated times after the one before (pace.hex)"),
    Profile("latency_spaced_pairs_64", 64, 64, 0x0180, 32, 3131, (2, 4),
            full_bins=True, mix=True, whole_beats=True, spacing=(1, 4),
            note="one CTU on engine 0, two to four most-bins candidates per "
                 "CU in whole beats, each beat one to four rated times after "
                 "the one before (pace.hex)"),
    Profile("latency_single_256x8", 256, 8, 0x0180, 32, 3232, (1, 1),
            full_bins=True, mix=True, whole_beats=True, spacing=(1, 1),
            note="one row of four CTUs on engine 0, one unit high, one "
                 "most-bins candidate per CU and per beat, each beat its own "
                 "rated time after the one before (pace.hex)"),
    Profile("latency_spaced_mix_64", 64, 64, 0x0180, 32, 3366, (2, 4),
            full_bins_share=1 / 3, mix=True, whole_beats=True,
            spacing=(1, 4),
            note="one CTU on engine 0, two to four candidates per CU, each "
                 "CU of the ordinary mix or, one time in three, of most-bins "
                 "candidates, in whole beats, each beat one to four rated "
                 "times after the one before (pace.hex)"),
    # A fifth CTU is needed: only a copy for CTU 4 waits for the walk of
    # CTU 2, which is the command that the snapshot of CTU 1 holds back.
    # CUs of two and one candidates in turn give a CTU 12 candidates, 96
    # core cycles at a beat per 16, against about 68 of walk, so the
    # snapshot after CTU 1 still runs when CTU 2 settles. Every candidate
    # has 12 context-coded bins and the counts are fixed, so every draw has
    # the same timing.
    Profile("latency_last_row_320x8", 320, 8, 0x0100, 32, 3320, (1, 2),
            full_bins=True, mix=True, count_cycle=(2, 1),
            note="one row of five CTUs on engine 0, one unit high and so the "
                 "picture's last, CUs of two and of one most-bins candidate "
                 "in turn, two candidates per beat"),
    Profile("latency_single_mix_256x8", 256, 8, 0x0180, 32, 56, (1, 1),
            mix=True, whole_beats=True, spacing=(1, 1),
            note="one row of four CTUs on engine 0, one unit high, one "
                 "candidate of the ordinary mix per CU and per beat, each beat "
                 "its own rated time after the one before (pace.hex)"),
    Profile("latency_single_mix_3840x8", 3840, 8, 0x0180, 32, 3840, (1, 1),
            mix=True, whole_beats=True, spacing=(1, 1),
            note="one row of 60 CTUs on engine 0, the widest picture one unit "
                 "high, one candidate of the ordinary mix per CU and per "
                 "beat, each beat its own rated time after the one before "
                 "(pace.hex)"),
    Profile("latency_single_mix_256x64", 256, 64, 0x0180, 32, 42, (1, 1),
            mix=True, whole_beats=True, spacing=(1, 1),
            note="one row of four full CTUs on engine 0, one candidate of the "
                 "ordinary mix per CU and per beat, each beat its own rated "
                 "time after the one before (pace.hex)"),
    Profile("latency_pairs_mix_256x8", 256, 8, 0x0180, 32, 44, (1, 2),
            mix=True, whole_beats=True, spacing=(1, 1),
            note="one row of four CTUs on engine 0, one unit high, one or two "
                 "candidates of the ordinary mix per CU in whole beats, each "
                 "beat its own rated time after the one before (pace.hex)"),
]

# Motion magnitudes of maxbins repeat after this many candidates of a row.
FULL_BINS_SPAN = 16383


# Candidate contents
class Scene:
    """Smooth motion and intra-direction fields that candidates follow."""

    def __init__(self, rng, picture):
        self.rng = rng
        self.base = (rng.randint(-96, 96), rng.randint(-48, 48))
        self.slope = (rng.uniform(-0.6, 0.6), rng.uniform(-0.4, 0.4))
        self.dirs = {}
        for ctu_y in range(picture.ctu_rows):
            for ctu_x in range(picture.ctu_cols):
                self.dirs[(ctu_x, ctu_y)] = rng.choice(
                    [0, 1, 26, 10, rng.randint(2, 34), rng.randint(2, 34)])

    def motion(self, column, line):
        return (int(self.base[0] + self.slope[0] * column),
                int(self.base[1] + self.slope[1] * line))


def random_mvd(rng):
    roll = rng.random()
    if roll < 0.40:
        return 0
    if roll < 0.65:
        return rng.choice((-1, 1))
    if roll < 0.88:
        return rng.randint(-12, 12)
    if roll < 0.97:
        return rng.randint(-600, 600)
    return rng.randint(-32768, 32767)


def clip16(value):
    return max(-32768, min(32767, value))


def fill_junk(rng, cand):
    """Put random values in the fields that the candidate's type ignores."""
    if cand.type != md.TYPE_INTRA:
        cand.intra_dir = rng.randint(0, 63)
    if cand.type not in (md.TYPE_SKIP, md.TYPE_MERGE):
        cand.merge_idx = rng.randint(0, 7)
    if cand.type != md.TYPE_AMVP:
        cand.ref_idx = rng.randint(0, 3)
        cand.mvp_flag = rng.randint(0, 1)
        cand.mv_x = rng.randint(-32768, 32767)
        cand.mv_y = rng.randint(-32768, 32767)


def full_bins_motion(cand, row, index):
    """AMVP fields that give every context-coded bin of the binarization.

    ref_idx 2 or 3 brings in REF1, and both motion components must differ
    from every predictor by more than 1 for the four greater flags. The
    predictors are zero or the motion of a unit of the same CTU, of the CTU
    to its left or of the row above. Magnitudes are 2 apart and unique over
    any FULL_BINS_SPAN candidates of a row, which covers two CTUs, and the
    sign flips from row to row, so no predictor comes within 1.
    """
    sign = 1 if row % 2 == 0 else -1
    magnitude = 2 + 2 * (index % FULL_BINS_SPAN)
    cand.mv_x = sign * magnitude
    cand.mv_y = -sign * magnitude


def make_candidate(rng, scene, profile, row, ctu, cu, target, lam_eff,
                   index, full_bins):
    depth, x8, y8 = md.CU_TABLE[cu]
    size = 8 >> depth
    cand = md.Candidate(present=1, engine=row % 4, cu=cu)
    cand.type = rng.choices((md.TYPE_SKIP, md.TYPE_MERGE, md.TYPE_AMVP,
                             md.TYPE_INTRA), profile.weights)[0]
    if full_bins:
        cand.type = md.TYPE_AMVP
        cand.ref_idx = rng.choice((2, 3))
        cand.mvp_flag = rng.randint(0, 1)
        full_bins_motion(cand, row, index)
    elif cand.type in (md.TYPE_SKIP, md.TYPE_MERGE):
        cand.merge_idx = rng.choices(range(5), (40, 25, 15, 10, 10))[0]
    elif cand.type == md.TYPE_INTRA:
        roll = rng.random()
        if roll < 0.45:
            cand.intra_dir = scene.dirs[(ctu, row)]
        elif roll < 0.70:
            cand.intra_dir = rng.choice((0, 1, 26, 10))
        else:
            cand.intra_dir = rng.randint(0, 34)
    else:
        cand.ref_idx = rng.choices(range(4), (50, 25, 15, 10))[0]
        cand.mvp_flag = rng.randint(0, 1)
        base_x, base_y = scene.motion(8 * ctu + x8 + size // 2,
                                      8 * row + y8 + size // 2)
        cand.mv_x = clip16(base_x + random_mvd(rng))
        cand.mv_y = clip16(base_y + random_mvd(rng))

    # rate and distortion around the CU's target cost
    want = target * rng.uniform(1.0, 1.6)
    if cand.type == md.TYPE_AMVP:
        want *= 0.95
    if cand.type == md.TYPE_SKIP and rng.random() < 0.8:
        bits = 0
    elif rng.random() < 0.06:
        bits = 0
    else:
        bits = min(4000, int(want * rng.uniform(0.05, 0.5) / lam_eff))
    dist = max(0, int(want - bits * lam_eff))
    if not profile.deep:
        roll = rng.random()
        if roll < 0.004:
            bits = 65535 - rng.randint(0, 40)
        elif roll < 0.008:
            dist = TOP_DIST - rng.randint(0, 5000)
    cand.resid_bits = bits
    cand.dist = min(dist, TOP_DIST)
    if rng.random() < 0.3:
        fill_junk(rng, cand)
    return cand


def ctu_targets(rng, profile):
    """Target cost of each CU, so that both split outcomes come up."""
    own = {}

    def settle(cu):
        depth = md.CU_TABLE[cu][0]
        if depth == 3:
            texture = math.exp(rng.uniform(math.log(3), math.log(400)))
            own[cu] = 64 * texture
            return own[cu]
        children = sum(settle(child) for child in md.CU_CHILDREN[cu])
        if profile.deep:
            own[cu] = children * rng.uniform(3, 6) + 60000 * (4 >> depth)
            return children
        own[cu] = children * rng.uniform(0.72, 1.3)
        return min(own[cu], children)

    settle(md.ROOT_CU)
    return own


def generate_rows(rng, profile, picture, most_bins):
    """Candidate words per row and CTU, in CU order.

    The words of most-bins candidates are appended to the list most_bins.
    """
    scene = Scene(rng, picture)
    lam_eff = picture.lam / 16.0
    rows = []
    for row in range(picture.ctu_rows):
        ctus = []
        index = 0
        for ctu in range(picture.ctu_cols):
            targets = ctu_targets(rng, profile)
            words = []
            counts = profile.row_counts.get(row, profile.counts)
            for position, cu in enumerate(picture.inside_cus(ctu, row)):
                if profile.count_cycle:
                    cycle = profile.count_cycle
                    count = cycle[position % len(cycle)]
                else:
                    count = rng.randint(*counts)
                full_bins = profile.full_bins
                if profile.full_bins_share:
                    full_bins = rng.random() < profile.full_bins_share
                cands = [make_candidate(rng, scene, profile, row, ctu, cu,
                                        targets[cu], lam_eff, index + number,
                                        full_bins)
                         for number in range(count)]
                index += count
                cands[-1].last = 1
                words.extend(cand.pack() for cand in cands)
                if full_bins:
                    most_bins.extend(words[-count:])
            ctus.append(words)
        rows.append(ctus)
    return rows


# Stream order
def interleave(picture, rows):
    """Wavefront order, round robin between the engines' current rows."""
    queues = [[] for _ in range(4)]
    for row in range(picture.ctu_rows):
        for ctu, words in enumerate(rows[row]):
            for index, word in enumerate(words):
                queues[row % 4].append((row, ctu, word,
                                        index == len(words) - 1))
    done = [0] * picture.ctu_rows
    heads = [0, 0, 0, 0]
    last_ctu = picture.ctu_cols - 1
    stream = []
    pointer = 0
    total = sum(len(queue) for queue in queues)
    while len(stream) < total:
        for step in range(4):
            engine = (pointer + step) % 4
            if heads[engine] >= len(queues[engine]):
                continue
            row, ctu, word, closes = queues[engine][heads[engine]]
            if row > 0 and done[row - 1] <= min(ctu + 1, last_ctu):
                continue
            stream.append(word)
            heads[engine] += 1
            if closes:
                done[row] += 1
            pointer = engine + 1
            break
        else:
            raise RuntimeError("no engine can take a candidate")
    return stream


def in_turn(rows):
    """Every row's candidates before the next row's."""
    return [word for ctus in rows for words in ctus for word in words]


def check_stream_order(picture, beats):
    """Raise if a CTU starts before the row above has sent the CTU it needs."""
    plans = [picture.engine_plan(engine) for engine in range(4)]
    heads = [0, 0, 0, 0]
    starts = {}
    ends = {}
    position = 0
    for beat in beats:
        for word in md.unpack_beat(beat):
            position += 1
            cand = md.Candidate.unpack(word)
            if not cand.present or cand.malformed():
                continue
            plan = plans[cand.engine]
            if heads[cand.engine] >= len(plan):
                continue
            row, ctu, cu = plan[heads[cand.engine]]
            if cand.cu != cu:
                continue
            starts.setdefault((row, ctu), position)
            if cand.last:
                heads[cand.engine] += 1
                ends[(row, ctu)] = position
    last_ctu = picture.ctu_cols - 1
    for (row, ctu), start in starts.items():
        if row == 0:
            continue
        above = (row - 1, min(ctu + 1, last_ctu))
        if start < ends[above]:
            raise RuntimeError("row %d ctu %d starts before row %d ctu %d ends"
                               % (row, ctu, above[0], above[1]))


def whole_beats(slots):
    """Start every CU in slot 0 of a beat, padding with an empty slot."""
    padded = []
    for word in slots:
        padded.append(word)
        if md.Candidate.unpack(word).last and len(padded) % 2:
            padded.append(0)
    return padded


def one_per_beat(slots):
    """One candidate in slot 0 of each beat, slot 1 empty."""
    padded = []
    for word in slots:
        padded.extend((word, 0))
    return padded


def present_count(beat):
    return sum(md.Candidate.unpack(word).present
               for word in md.unpack_beat(beat))


def to_beats(slots):
    if len(slots) % 2:
        slots = slots + [0]
    return [md.pack_beat(slots[index], slots[index + 1])
            for index in range(0, len(slots), 2)]


# Malformed stream
def add_malformed(rng, picture, slots):
    """Insert bad candidates and empty slots; return the slots and drop count."""
    slots = list(slots)
    cands = [md.Candidate.unpack(word) for word in slots]
    drops = 0
    insertions = []

    def bad_copy(index, **changes):
        bad = md.Candidate.unpack(slots[index])
        for name, value in changes.items():
            setattr(bad, name, value)
        return bad

    margin = len(slots) // 8
    spots = sorted(rng.sample(range(margin, len(slots) - margin), 12))

    # range errors, checked by the distributor
    templates = [
        dict(cu=85), dict(cu=127), dict(cu=100, last=1),
        dict(reserved=1), dict(reserved=1 << 26), dict(reserved=0x5a5a5a5),
    ]
    for spot, changes in zip(spots, templates):
        insertions.append((spot, bad_copy(spot, **changes).pack()))
        drops += 1
    for spot, (kind, value) in zip(spots[6:10], [(md.TYPE_SKIP, 5),
                                                 (md.TYPE_MERGE, 7),
                                                 (md.TYPE_SKIP, 6),
                                                 (md.TYPE_MERGE, 5)]):
        insertions.append((spot, bad_copy(spot, type=kind,
                                          merge_idx=value).pack()))
        drops += 1
    for spot, value in zip(spots[10:12], (35, 63)):
        insertions.append((spot, bad_copy(spot, type=md.TYPE_INTRA,
                                          intra_dir=value).pack()))
        drops += 1

    # wrong CU for the engine, placed just ahead of that engine's next one
    for engine, share in ((1, 0.3), (2, 0.6), (3, 0.5)):
        own = [index for index, cand in enumerate(cands)
               if cand.engine == engine]
        index = own[int(len(own) * share)]
        real = cands[index]
        wrong = (real.cu + rng.randint(1, 84)) % 85
        insertions.append((index, bad_copy(index, cu=wrong, last=1).pack()))
        drops += 1

    # engine 0 has no row left once row 0 is sent, while row 3 still runs
    row0_end = max(index for index, cand in enumerate(cands)
                   if cand.engine == 0)
    row3_end = max(index for index, cand in enumerate(cands)
                   if cand.engine == 3)
    spot = (row0_end + row3_end) // 2
    insertions.append((spot, bad_copy(row0_end, engine=0, cu=0).pack()))
    drops += 1

    # empty slots, one of them with junk in its other bits
    for spot in rng.sample(range(margin, len(slots) - margin), 5):
        insertions.append((spot, 0))
    junk = md.Candidate(present=0, engine=2, cu=120, type=3, intra_dir=50,
                        dist=12345, reserved=3)
    insertions.append((len(slots) // 2, junk.pack()))

    for spot, word in sorted(insertions, key=lambda item: item[0],
                             reverse=True):
        slots.insert(spot, word)
    return slots, drops


# Bin mix
def code_counting_bins(picture, beats, stats, histogram, full, most_bins):
    """Code the picture and count the context-coded bins of every candidate.

    The model binarizes each candidate that it prices exactly once, through
    md.binarize, so a wrapper around it sees them all. full[0] counts the
    candidates among most_bins that got the most bins for their depth.
    """
    plain = md.binarize
    wanted = set(most_bins)

    def counted(cand, depth, hood):
        bins, bypass, unit = plain(cand, depth, hood)
        histogram[len(bins)] += 1
        if (len(bins) == (12 if depth == 3 else 13)
                and cand.pack() in wanted):
            full[0] += 1
        return bins, bypass, unit

    md.binarize = counted
    try:
        return md.code_picture(picture, beats, stats=stats)
    finally:
        md.binarize = plain


def mix_text(histogram):
    total = sum(histogram)
    mean = sum(bins * count for bins, count in enumerate(histogram)) / total
    shares = ", ".join("%d: %.1f%%" % (bins, 100.0 * count / total)
                       for bins, count in enumerate(histogram) if count)
    return "mean context-coded bins %.2f (%s)" % (mean, shares)


# Case files
def write_case(out_dir, profile, picture, beats, records, stream):
    path = os.path.join(out_dir, profile.name)
    os.makedirs(path, exist_ok=True)
    title = "generated by model/gen_cases.py: %s" % profile.name
    config = [picture.width, picture.height, picture.lam, picture.qp,
              len(beats), len(records), stream.drops, stream.passed]
    with open(os.path.join(path, "cfg.hex"), "w") as handle:
        handle.write("// %s (%s)\n" % (title, profile.note))
        handle.write("// width height lambda qp n_beats n_records n_drops "
                     "n_passed\n")
        for value in config:
            handle.write("%08x\n" % value)
    md.write_hex(os.path.join(path, "beats.hex"), beats, 64, title)
    md.write_hex(os.path.join(path, "recs.hex"),
                 [record.pack() for record in records], 32, title)
    return config


def write_spacing(out_dir, profile, spacing):
    path = os.path.join(out_dir, profile.name, "pace.hex")
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py: %s\n" % profile.name)
        handle.write("// rated candidate times from the beat before to each "
                     "beat\n")
        for count in spacing:
            handle.write("%02x\n" % count)


def write_mix(out_dir, profile, histogram):
    path = os.path.join(out_dir, profile.name, "bins.hex")
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py: %s\n" % profile.name)
        handle.write("// candidates priced with 0 to 16 context-coded bins\n")
        for count in histogram:
            handle.write("%08x\n" % count)


def build(profile, out_dir, malformed=False):
    rng = random.Random(profile.seed)
    picture = md.Picture(profile.width, profile.height, profile.lam,
                         profile.qp)
    most_bins = []
    rows = generate_rows(rng, profile, picture, most_bins)
    if profile.rows_in_turn:
        slots = in_turn(rows)
    else:
        slots = interleave(picture, rows)
    if profile.whole_beats:
        slots = whole_beats(slots)
    if profile.one_per_beat:
        slots = one_per_beat(slots)
    expected_drops = 0
    if malformed:
        profile = Profile("malformed", profile.width, profile.height,
                          profile.lam, profile.qp, profile.seed,
                          profile.counts,
                          note="small picture with bad candidates and "
                               "empty slots")
        slots, expected_drops = add_malformed(random.Random(707), picture,
                                              slots)
    beats = to_beats(slots)
    if malformed:
        beats.insert(len(beats) // 3, 0)
    check_stream_order(picture, beats)
    stats = md.Statistics()
    histogram = [0] * 17
    full = [0]
    if profile.mix:
        records, stream = code_counting_bins(picture, beats, stats,
                                             histogram, full, most_bins)
        if sum(histogram) != stream.taken:
            raise RuntimeError("%s: %d candidates priced, %d taken"
                               % (profile.name, sum(histogram), stream.taken))
    else:
        records, stream = md.code_picture(picture, beats, stats=stats)
    if stream.drops != expected_drops:
        raise RuntimeError("%s: model drops %d, generator inserted %d"
                           % (profile.name, stream.drops, expected_drops))
    if profile.deep:
        for record in records:
            if md.CU_TABLE[record.cu][0] < 3 and not record.split:
                raise RuntimeError("deep: %s is not split" % record.describe())
    if most_bins and full[0] != len(most_bins):
        raise RuntimeError("%s: %d of %d candidates short of the most "
                           "context-coded bins"
                           % (profile.name, len(most_bins) - full[0],
                              len(most_bins)))
    config = write_case(out_dir, profile, picture, beats, records, stream)
    print("%-10s %4dx%-4d beats %6d records %5d drops %3d taken %6d"
          % (profile.name, picture.width, picture.height, config[4],
             config[5], config[6], config[7]))
    print("           " + stats.text())
    if profile.mix:
        write_mix(out_dir, profile, histogram)
        print("           " + mix_text(histogram))
    # A beat's rated time is one candidate time for each candidate in it.
    if profile.spacing:
        spacing = [present_count(beat) * rng.randint(*profile.spacing)
                   for beat in beats]
        write_spacing(out_dir, profile, spacing)
        print("           spacing of %d beats, mean %.2f candidate times"
              % (len(spacing), sum(spacing) / len(spacing)))


# One intra candidate per picture
INTRA_INIT_QPS = (0, 15, 30, 45)


def build_intra_init(qp, out_dir):
    """An 8x8 picture whose one candidate prices prev_intra_luma_pred_flag
    straight from its initialized context (intra_dir 10 is outside the MPM
    list 0, 1, 26)."""
    profile = Profile("intra_qp%d" % qp, 8, 8, 0x0100, qp, 0, (1, 1),
                      note="one 8x8 intra candidate, intra_dir 10, dist 100, "
                           "resid_bits 0")
    picture = md.Picture(profile.width, profile.height, profile.lam, qp)
    word = md.Candidate(present=1, engine=0, cu=0, type=md.TYPE_INTRA,
                        intra_dir=10, dist=100, resid_bits=0, last=1).pack()
    beats = to_beats([word])
    stats = md.Statistics()
    records, stream = md.code_picture(picture, beats, stats=stats)
    config = write_case(out_dir, profile, picture, beats, records, stream)
    print("%-10s %4dx%-4d beats %6d records %5d drops %3d taken %6d"
          % (profile.name, picture.width, picture.height, config[4],
             config[5], config[6], config[7]))
    print("           " + "; ".join(record.describe() for record in records))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the CARPO-MD test "
                                     "cases.")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"),
                        help="folder of the case folders")
    parser.add_argument("names", nargs="*",
                        help="cases to write (default: all)")
    args = parser.parse_args(argv)
    intra_names = ["intra_qp%d" % qp for qp in INTRA_INIT_QPS]
    names = args.names or ([profile.name for profile in PROFILES]
                           + ["malformed"] + intra_names)
    for profile in PROFILES:
        if profile.name in names:
            build(profile, args.out)
    if "malformed" in names:
        small = next(profile for profile in PROFILES if profile.name == "small")
        build(small, args.out, malformed=True)
    for qp in INTRA_INIT_QPS:
        if "intra_qp%d" % qp in names:
            build_intra_init(qp, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
