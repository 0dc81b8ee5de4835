#!/usr/bin/env python3
"""Hand-worked checks of the reference model. Run: python3 tests/test_model.py"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import pfe_model as m


def channel(grid_word, n):
    return (grid_word >> (8 * n)) & 0xFF


def cell_of(range_bin, azimuth):
    return (range_bin << 6) | (azimuth & 0x3F)


def test_cosine_table():
    assert m.COS[128] == 16384
    assert m.COS[0] == 0
    assert m.COS[64] == 11585
    assert m.COS[192] == 11585
    assert m.COS[255] == 201
    assert min(m.COS) == 0 and max(m.COS) == 16384


def test_doppler():
    assert m.corrected_doppler(100, 128, -300) == -200
    assert m.corrected_doppler(2000, 128, 1000) == 2047
    assert m.corrected_doppler(-2000, 128, -1000) == -2048
    # floor, not truncation: -11585 / 16384 gives -1
    assert m.corrected_doppler(0, 64, -1) == -1
    assert m.corrected_doppler(0, 64, 1) == 0
    assert m.corrected_doppler(5, 0, 32767) == 5


def test_encode_one_point():
    sector = m.SectorModel()
    sector.configure(0x00, m.weight_data([1, 0, 0, 0, 0, 0]))
    sector.configure(0x01, m.weight_data([0, 1, 0, 0, 0, 0]))
    sector.configure(0x02, m.weight_data([0, 0, 0, 1, 0, 0]))
    sector.configure(0x03, m.weight_data([0, 0, 0, 0, 1, 0]))
    sector.configure(0x04, m.weight_data([2, 0, 0, 0, 0, 0]))
    sector.configure(0x14, -5 & 0xFFFF)
    sector.configure(0x05, m.weight_data([127, 0, 0, 0, 0, 0]))
    sector.configure(0x06, m.weight_data([0, 0, 1, 0, 0, 0]))
    sector.configure(0x07, m.weight_data([0, 0, 0, 0, 0, 1]))
    sector.configure(0x20, 1)
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(3, 70, 10, -20, 5, -40, 7))
    grid = sector.word(m.end_word())
    word = grid[cell_of(3, 70)]
    # shift 1 on every channel: x = 10 gives 5, y < 0 gives 0, D' / 16 = -3 gives 0, RCS / 2 = 3 gives 1
    assert [channel(word, n) for n in range(8)] == [5, 0, 0, 1, 7, 127, 2, 0]
    assert sum(1 for w in grid if w) == 1


def test_shift_and_bias_floor():
    sector = m.SectorModel()
    sector.configure(0x10, -1 & 0xFFFF)
    sector.configure(0x11, 300)
    sector.configure(0x12, 255)
    sector.configure(0x20, 1)
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(0, 0, 0, 0, 0, 0, 0))
    word = sector.word(m.end_word())[0]
    # -1 >> 1 is -1 (ReLU 0), 300 >> 1 = 150 saturates to 127, 255 >> 1 = 127
    assert [channel(word, n) for n in range(3)] == [0, 127, 127]


def test_slots_and_replacement():
    sector = m.SectorModel()
    sector.word(m.sector_start_word(0, 0, 0, 0))
    for k in range(9):
        sector.word(m.detection_word(1, 2, k, 0, 0, 0, 0))
    pillar = sector.cell_pillar[cell_of(1, 2)]
    assert pillar == 0
    # nine points of one age: the ninth replaces slot 0
    assert [p.x for p in sector.slots[pillar]] == [8, 1, 2, 3, 4, 5, 6, 7]
    sector.word(m.end_word())
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(1, 2, 20, 0, 0, 0, 0))
    sector.word(m.detection_word(1, 2, 21, 0, 0, 0, 0))
    # slot 0 is now of age 0, slots 1 to 7 of age 1
    assert [p.x for p in sector.slots[pillar]] == [20, 21, 2, 3, 4, 5, 6, 7]
    assert [p.tag for p in sector.slots[pillar]] == [2, 2, 1, 1, 1, 1, 1, 1]


def test_pose_and_age():
    sector = m.SectorModel()
    sector.configure(0x00, m.weight_data([1, 0, 0, 0, 0, 0]))
    sector.configure(0x01, m.weight_data([0, 1, 0, 0, 0, 0]))
    sector.configure(0x02, m.weight_data([0, 0, 0, 0, 0, 1]))
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(0, 5, 10, 20, 0, 0, 0))
    sector.word(m.end_word())
    # yaw 64 is 0.5 rad: x' = 10 - 20 * 64 / 128 + 3, y' = 20 + 10 * 64 / 128
    sector.word(m.sector_start_word(64, 3, 0, 0))
    word = sector.word(m.end_word())[5]
    assert [channel(word, n) for n in range(3)] == [3, 25, 1]
    assert sector.pose[1] == (64, 3, 0, 0)
    sector.word(m.sector_start_word(-10, 1, 2, 3))
    assert sector.pose[2] == (54, 4, 2, 3)
    assert sector.pose[1] == (-10, 1, 2, 3)
    word = sector.word(m.end_word())[5]
    # age 2: yaw 54, x' = 10 - floor(1080 / 128) + 4 = 6, y' = 20 + floor(540 / 128) + 2 = 26
    assert [channel(word, n) for n in range(3)] == [6, 26, 2]


def test_aging_frees_pillar():
    sector = m.SectorModel()
    sector.configure(0x10, 1)
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(0, 5, 0, 0, 0, 0, 0))
    sector.word(m.detection_word(0, 9, 0, 0, 0, 0, 0))
    sector.word(m.end_word())
    for frame in range(2, 5):
        sector.word(m.sector_start_word(0, 0, 0, 0))
        if frame == 2:
            sector.word(m.detection_word(0, 9, 0, 0, 0, 0, 0))
        grid = sector.word(m.end_word())
        assert grid[5] == 1 and grid[9] == 1
    # encode of frame 4 removes the frame-1 points: cell 5 is freed, cell 9 keeps its frame-2 point
    assert 5 not in sector.cell_pillar
    assert sector.cell_pillar[9] == 1
    sector.word(m.sector_start_word(0, 0, 0, 0))
    sector.word(m.detection_word(0, 33, 0, 0, 0, 0, 0))
    assert sector.cell_pillar[33] == 0
    grid = sector.word(m.end_word())
    assert grid[5] == 0 and grid[9] == 1 and grid[33] == 1


def test_no_free_pillar():
    sector = m.SectorModel()
    sector.word(m.sector_start_word(0, 0, 0, 0))
    for cell in range(257):
        sector.word(m.detection_word(cell >> 6, cell & 63, 0, 0, 0, 0, 0))
    assert sector.dropped == 1
    assert 256 not in sector.cell_pillar
    assert sector.cell_pillar[255] == 255


def test_frame_rules():
    top = m.TopModel()
    assert top.beat(m.end_word()) == []
    assert top.beat(m.detection_word(0, 0, 0, 0, 0, 0, 0)) == []
    assert top.beat(m.start_header(0)) == []
    assert top.beat(m.pose_bits(0, 0, 0, 0)) == []
    assert top.frame == 1 and top.open
    # START in an open frame ends it first
    assert top.beat(m.start_header(0)) == []
    assert len(top.beat(0)) == 1
    assert top.frame == 2
    assert len(top.beat(m.end_word())) == 1
    assert top.beat(m.end_word()) == []
    assert top.sector_words[1] == [m.sector_start_word(0, 0, 0, 0), m.end_word(),
                                   m.sector_start_word(0, 0, 0, 0), m.end_word()]


def test_top_routing():
    top = m.TopModel()
    top.beat(m.config_word(0x10, 1))
    top.beat(m.start_header(-300))
    top.beat(m.pose_bits(1, 2, 3, 4))
    top.beat(m.detection_word(7, 128, 0, 0, 0, 100, 0))
    assert top.sector_words[2][-1] == m.detection_word(7, 128, 0, 0, 0, -200, 0)
    assert top.sector_words[0] == [m.config_word(0x10, 1), m.sector_start_word(1, 2, 3, 4)]
    grids = top.beat(m.end_word())
    assert len(grids) == 1
    assert grids[0][2][cell_of(7, 0)] == 1
    assert grids[0][0][cell_of(7, 0)] == 0


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print("pass", name)
    print("all %d model tests pass" % len(tests))


if __name__ == "__main__":
    main()
