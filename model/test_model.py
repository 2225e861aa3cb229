"""Hand-computed checks of the CARPO-MD reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carpo_md as md  # noqa: E402


def skip_unit(depth, mv=(0, 0), ref=0):
    return md.Unit(type=md.TYPE_SKIP, depth=depth, mv_x=mv[0], mv_y=mv[1],
                   ref=ref)


def test_cu_index_mapping():
    assert md.CU_TABLE[0] == (3, 0, 0)
    assert md.CU_TABLE[3] == (3, 1, 1)
    assert md.CU_TABLE[4] == (2, 0, 0)
    assert md.CU_TABLE[5] == (3, 2, 0)
    assert md.CU_TABLE[20] == (1, 0, 0)
    assert md.CU_TABLE[21] == (3, 4, 0)
    assert md.CU_TABLE[41] == (1, 4, 0)
    assert md.CU_TABLE[83] == (1, 4, 4)
    assert md.CU_TABLE[84] == (0, 0, 0)
    assert md.CU_CHILDREN[84] == [20, 41, 62, 83]
    assert md.CU_CHILDREN[4] == [0, 1, 2, 3]


def test_crossing_classes():
    # 200 x 136: the last CTU column keeps one unit column, the last row one line
    w8, h8 = 25, 17
    assert md.classify(0, 3, 0, w8, h8) == md.INSIDE
    assert md.classify(1, 3, 0, w8, h8) == md.OUTSIDE
    assert md.classify(2, 3, 0, w8, h8) == md.INSIDE
    assert md.classify(4, 3, 0, w8, h8) == md.CROSSING
    assert md.classify(84, 3, 0, w8, h8) == md.CROSSING
    assert md.classify(2, 0, 2, w8, h8) == md.OUTSIDE
    assert md.classify(1, 0, 2, w8, h8) == md.INSIDE
    assert md.classify(84, 2, 1, w8, h8) == md.INSIDE


def test_initialization():
    assert md.init_state(154, 32) == 0x01
    assert md.init_state(154, 0) == 0x01
    assert md.init_state(154, 51) == 0x01
    # 107: m = -15, n = 72, (-480 >> 4) + 72 = 42, state 21, MPS 0
    assert md.init_state(107, 32) == 0x2A
    # (-330 >> 4) rounds down to -21, so pre = 51, state 12, MPS 0
    assert md.init_state(107, 22) == 0x18
    # 197: m = 15, n = 24, 30 + 24 = 54, state 9, MPS 0
    assert md.init_state(197, 32) == 0x12
    # QP above 51 is used as 51
    assert md.init_state(197, 63) == md.init_state(197, 51)


def test_cost_tables_follow_formula():
    lps, mps = md.cost_table_from_formula()
    assert lps == md.LPS_COST
    assert mps == md.MPS_COST


def test_state_update():
    assert md.apply_bin(0x01, 1) == 0x03
    assert md.apply_bin(0x01, 0) == 0x00
    assert md.apply_bin(0x00, 1) == 0x01
    assert md.apply_bin((62 << 1) | 1, 1) == (62 << 1) | 1
    assert md.apply_bin((20 << 1) | 0, 1) == (16 << 1) | 0


def test_eg1_counts():
    expected = {0: 2, 1: 2, 2: 4, 5: 4, 6: 6, 13: 6, 14: 8, 29: 8, 30: 10,
                65533: 30}
    for value, count in expected.items():
        assert md.eg1_count(value) == count, value


def test_mpm_lists():
    assert md.mpm_list(1, 1) == [0, 1, 26]
    assert md.mpm_list(0, 0) == [0, 1, 26]
    assert md.mpm_list(10, 10) == [10, 9, 11]
    assert md.mpm_list(2, 2) == [2, 33, 3]
    assert md.mpm_list(34, 34) == [34, 33, 3]
    assert md.mpm_list(0, 26) == [0, 26, 1]
    assert md.mpm_list(1, 0) == [1, 0, 26]
    assert md.mpm_list(10, 26) == [10, 26, 0]


def test_binarize_skip():
    hood = md.Neighbourhood(1, 0, skip_unit(3), skip_unit(2), None)
    assert hood.split_inc == 2 and hood.skip_inc == 2
    cand = md.Candidate(present=1, type=md.TYPE_SKIP, merge_idx=4)
    bins, bypass, _ = md.binarize(cand, 1, hood)
    assert bins == [(md.SPLIT + 2, 0), (md.SKIP + 2, 1), (md.MERGE_IDX, 1)]
    assert bypass == 3


def test_binarize_merge():
    right = md.Unit(type=md.TYPE_AMVP, depth=2, mv_x=7, mv_y=7, ref=1)
    hood = md.Neighbourhood(2, 0, skip_unit(3, (1, -1)), None, right)
    assert hood.merge_list == [(1, -1, 0), (7, 7, 1), (0, 0, 0), (0, 0, 0),
                               (0, 0, 0)]
    cand = md.Candidate(present=1, type=md.TYPE_MERGE, merge_idx=1)
    bins, bypass, unit = md.binarize(cand, 2, hood)
    assert bins == [(md.SPLIT + 1, 0), (md.SKIP + 1, 0), (md.PRED_MODE, 0),
                    (md.PART_MODE, 1), (md.MERGE_FLAG, 1), (md.MERGE_IDX, 1)]
    assert bypass == 1
    assert (unit.mv_x, unit.mv_y, unit.ref) == (7, 7, 1)


def test_binarize_amvp():
    right = md.Unit(type=md.TYPE_AMVP, depth=2, mv_x=7, mv_y=7, ref=1)
    hood = md.Neighbourhood(2, 0, skip_unit(3, (1, -1)), None, right)
    assert hood.amvp_list == [(1, -1), (7, 7)]
    cand = md.Candidate(present=1, type=md.TYPE_AMVP, ref_idx=2, mvp_flag=1,
                        mv_x=11, mv_y=7, resid_bits=100)
    bins, bypass, _ = md.binarize(cand, 2, hood)
    assert bins == [(md.SPLIT + 1, 0), (md.SKIP + 1, 0), (md.PRED_MODE, 0),
                    (md.PART_MODE, 1), (md.MERGE_FLAG, 0), (md.REF0, 1),
                    (md.REF1, 1), (md.MVD_GR0, 1), (md.MVD_GR0, 0),
                    (md.MVD_GR1, 1), (md.MVP, 1), (md.ROOT_CBF, 1)]
    # third ref bin, sign of x, four EG1 bins of |4| - 2
    assert bypass == 6


def test_binarize_intra():
    left = md.Unit(type=md.TYPE_INTRA, depth=3, intra_dir=10)
    above = md.Unit(type=md.TYPE_INTRA, depth=3, intra_dir=26)
    hood = md.Neighbourhood(3, 1, left, above, None)
    assert hood.mpm == [10, 26, 0]
    cand = md.Candidate(present=1, type=md.TYPE_INTRA, intra_dir=0)
    bins, bypass, _ = md.binarize(cand, 3, hood)
    assert bins == [(md.SKIP, 0), (md.PRED_MODE, 1), (md.PART_MODE, 1),
                    (md.PREV_INTRA, 1), (md.CHROMA, 0)]
    assert bypass == 2
    # an above unit in the row above gives DC, and a 16x16 has no part_mode
    hood = md.Neighbourhood(2, 0, left, above, None)
    assert hood.mpm == [10, 1, 0]
    cand.intra_dir = 26
    bins, bypass, _ = md.binarize(cand, 2, hood)
    assert bins == [(md.SPLIT + 2, 0), (md.SKIP, 0), (md.PRED_MODE, 1),
                    (md.PREV_INTRA, 0), (md.CHROMA, 0)]
    assert bypass == 5


def test_unused_fields_are_ignored():
    cand = md.Candidate(present=1, type=md.TYPE_AMVP, merge_idx=7,
                        intra_dir=63, cu=10)
    assert not cand.malformed()
    cand.type = md.TYPE_INTRA
    assert cand.malformed()
    cand = md.Candidate(present=1, type=md.TYPE_INTRA, merge_idx=6, cu=84)
    assert not cand.malformed()
    cand.type = md.TYPE_MERGE
    assert cand.malformed()
    assert md.Candidate(present=1, cu=85).malformed()
    assert md.Candidate(present=1, reserved=1).malformed()


def test_packing():
    cand = md.Candidate(present=1, engine=2, cu=84, last=1, type=3,
                        merge_idx=5, intra_dir=34, ref_idx=3, mvp_flag=1,
                        mv_x=-1, mv_y=-32768, dist=(1 << 28) - 1,
                        resid_bits=65535)
    word = cand.pack()
    assert word & 0x7FF == 0x1 | (2 << 1) | (84 << 3) | (1 << 10)
    assert (word >> 25) & 0xFFFF == 0xFFFF
    assert (word >> 41) & 0xFFFF == 0x8000
    assert word >> 101 == 0
    assert md.Candidate.unpack(word).pack() == word
    record = md.Record(cost=1, rate=1, mv_y=-1)
    assert record.pack() == (1 << 70) | (1 << 102) | (0xFFFF << 54)
    beat = md.pack_beat(0x11, 0x22)
    assert md.unpack_beat(beat) == (0x11, 0x22)
    unit = md.Unit(type=2, depth=3, mv_x=-2, ref=3, prev_intra=1)
    assert md.Unit.unpack(unit.pack()).pack() == unit.pack()
    assert unit.pack() >> 56 == 0


def candidate_stream(entries):
    """Beats of (engine, cu, type, merge_idx, dist, last) tuples."""
    words = []
    for engine, cu, kind, merge_idx, dist, last in entries:
        words.append(md.Candidate(present=1, engine=engine, cu=cu, type=kind,
                                  merge_idx=merge_idx, dist=dist,
                                  last=last).pack())
    if len(words) % 2:
        words.append(0)
    return [md.pack_beat(words[i], words[i + 1])
            for i in range(0, len(words), 2)]


def test_single_unit_picture():
    # 8 x 8: CU 0 alone, CUs 4, 20 and 84 cross the edge and are split by rule.
    # SKIP+0 is (9, MPS 0): LPS 54. MERGE_IDX is (19, MPS 0): MPS 9. R = 63.
    picture = md.Picture(8, 8, 0x100, 32)
    beats = candidate_stream([(0, 0, md.TYPE_SKIP, 0, 1000, 1)])
    records, stream = md.code_picture(picture, beats)
    assert [record.cu for record in records] == [0, 4, 20, 84]
    assert records[0].rate == 63
    assert records[0].cost == 1000 + (256 * 63 >> 9) == 1031
    for record in records[1:]:
        assert (record.split, record.rule, record.cost, record.rate) == \
            (1, 1, 1031, 0)
    assert stream.taken == 1 and stream.drops == 0


def quad_picture(parent_dist):
    picture = md.Picture(16, 16, 0x100, 32)
    beats = candidate_stream(
        [(0, cu, md.TYPE_SKIP, 0, 100, 1) for cu in range(4)]
        + [(0, 4, md.TYPE_SKIP, 0, parent_dist, 1)])
    records, _ = md.code_picture(picture, beats)
    return records


def test_quad_tree_settle():
    # children: R 63, 23, 23, 17 (skip_inc 0, 1, 1, 2), J 131, 111, 111, 108
    # parent: SPLIT+0 (21, MPS 0) MPS 8 + 54 + 9 = 71; split rate LPS 83 -> 41
    records = quad_picture(500)
    assert [record.cost for record in records[:4]] == [131, 111, 111, 108]
    assert [record.rate for record in records[:4]] == [63, 23, 23, 17]
    parent = records[4]
    assert parent.rate == 71
    assert (parent.split, parent.rule, parent.cost) == (1, 0, 461 + 41)
    assert records[5].cost == 502 and records[6].cost == 502
    # cheaper parent: J = 400 + 35 = 435 is below 502, no split
    records = quad_picture(400)
    assert (records[4].split, records[4].cost) == (0, 435)
    assert records[6].cost == 435


def test_pricing_after_walk():
    # 136 x 8: three CTUs of one unit line, every CU a skip with merge_idx 0.
    # CTU 1 prices from the start state: SKIP+1 (12, MPS 1) 14, MERGE_IDX 9.
    # CTU 2 prices after the walk of CTU 0: seven SKIP+1 and eight MERGE_IDX
    # MPS bins give states 19 and 27, so 9 + 6.
    picture = md.Picture(136, 8, 0x100, 32)
    entries = []
    for ctu in range(3):
        for cu in picture.inside_cus(ctu, 0):
            entries.append((0, cu, md.TYPE_SKIP, 0, 0, 1))
    records, _ = md.code_picture(picture, candidate_stream(entries))
    first = {record.ctu_x: record for record in records if record.cu == 0}
    assert first[0].rate == 54 + 9
    assert first[1].rate == 14 + 9
    assert first[2].rate == 9 + 6


def test_intra_flag_initialization():
    # prev_intra_luma_pred_flag starts from 154 (pStateIdx 0, MPS 1) at every
    # QP, so intra_dir 10, outside the MPM list 0, 1, 26, pays LPS 32 for it.
    for qp in (0, 15, 30, 45):
        assert md.init_state(md.INIT_VALUES[md.PREV_INTRA], qp) == 0x01
    picture = md.Picture(8, 8, 0x100, 0)
    word = md.Candidate(present=1, engine=0, cu=0, type=md.TYPE_INTRA,
                        intra_dir=10, dist=100, last=1).pack()
    records, _ = md.code_picture(picture, [md.pack_beat(word, 0)])
    assert (records[0].rate, records[0].cost) == (365, 282)


def test_saturation():
    assert md.sat32(0xFFFFFFFF) == 0xFFFFFFFF
    assert md.sat32(0x100000000 + 5) == 0xFFFFFFFF
    assert md.sat32(7) == 7


def test_wrong_cu_and_no_row_drops():
    picture = md.Picture(8, 8, 0x100, 32)
    beats = candidate_stream([(0, 1, md.TYPE_SKIP, 0, 5, 1),
                              (0, 0, md.TYPE_SKIP, 0, 1000, 0),
                              (0, 4, md.TYPE_SKIP, 0, 5, 1),
                              (0, 0, md.TYPE_SKIP, 0, 2000, 1),
                              (0, 0, md.TYPE_SKIP, 0, 5, 1),
                              (1, 0, md.TYPE_SKIP, 0, 5, 1)])
    records, stream = md.code_picture(picture, beats)
    assert stream.drops == 4 and stream.taken == 2
    assert records[0].cost == 1031


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
