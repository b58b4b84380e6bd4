# Unit tests of the reference model against hand-worked numbers

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as m  # noqa: E402


def row_image(width, height, y0):
    # every pixel of row y0 + k holds 50 + 10 k
    return [[m.clamp(50 + 10 * (r - y0), 0, 255)] * width for r in range(height)]


def test_flow_example_partner_row():
    x, y = 16, 10
    target = row_image(32, 20, y)
    anchor = (0, 0, 0, 58, 0, 0)
    beats = m.window_beats(target, x, y, anchor, m.FLOW)
    assert [(b.col, b.row) for b in beats] == [(-5, -4), (-5, -2), (-5, 0), (-5, 2), (-5, 4)]

    candidate = (0, 0, 0, 70, 0, 0)
    # dy = 4 needs rows y+5 and y+6 with fy = 6, and row y+6 takes row y+5
    assert m.sample_position(candidate, 22) == (0, 0, 5, 6)
    assert m.sample_value(candidate, 22, beats) == 1600
    # dy = 0 reads rows y+1 (beat 2) and y+2 (beat 3)
    assert m.sample_value(candidate, 12, beats) == 975


def test_interpolation_known_fractions():
    x, y = 8, 8
    target = [[0] * 20 for _ in range(20)]
    target[y][x], target[y][x + 1] = 10, 20
    target[y + 1][x], target[y + 1][x + 1] = 30, 40
    candidate = (16, 0, 0, 32, 0, 0)
    beats = m.window_beats(target, x, y, candidate, m.FLOW)
    assert m.sample_position(candidate, 12) == (0, 16, 0, 32)
    # (1536 * 10 + 512 * 20 + 1536 * 30 + 512 * 40 + 128) >> 8, that is 22.5 grey levels
    assert m.sample_value(candidate, 12, beats) == 360


def test_perturbation_mask_003f():
    masks = [0x003F] * 6
    own = (1000, 0, 0, 0, 0, 0)
    # L_0 = ACE1: term 0 takes 0x21, term 1 rotl 5 = 9C35 takes 0x35, term 2 rotl 10 = 86B3 takes 0x33
    assert m.perturb(own, 0xACE1, masks)[:3] == (1000 - 31, -11, -13)
    for state in range(1, 0x10000, 97):
        for term in range(6):
            assert -32 <= m.perturbation(state, term, 0x003F) <= 31


def test_perturbation_sign_from_mask_top_bit():
    # 0x0F0F takes bits 0-3 and 8-11 and extends bit 11
    assert m.perturbation(0x0800, 0, 0x0F0F) == 0x0800 - 0x1000
    assert m.perturbation(0x0701, 0, 0x0F0F) == 0x0701
    assert m.perturbation(0x8000, 0, 0xFFFF) == -32768
    assert m.perturbation(0xFFFF, 0, 0x0000) == 0
    # a raised term saturates instead of wrapping
    assert m.perturb((0x7FF0, 0, 0, 0, 0, 0), 0x0020, [0x00FF] + [0] * 5)[0] == 32767
    assert m.perturb((0x7FF0, 0, 0, 0, 0, 0), 0x0020, [0x003F] + [0] * 5)[0] == 0x7FF0 - 32


def test_move_saturation():
    assert m.move((32700, 32767, 0, 0, 0, 0), 5, 0)[0] == 32767
    assert m.move((-32700, -32768, 0, 0, 0, 0), 5, 0)[0] == -32768
    # t1 = 0.25 moved from x-5 gains 1.25 pixels
    assert m.move((128, 4096, 0, 0, 0, 0), 5, 0) == (208, 4096, 0, 0, 0, 0)
    # upper left neighbour: t3 + ((t4 + t5) >>> 8), and -257 >>> 8 is -2
    assert m.move((0, 0, -300, 10, 100, -357), 1, 1) == (-2, 0, -300, 8, 100, -357)


def test_lfsr_steps():
    assert m.lfsr_step(0xACE1) == 0xE270
    assert m.lfsr_step(0x0002) == 0x0001
    states = m.frame_lfsr_states(0, 2)
    assert states[0] == m.SEEDS
    assert states[1][0] == m.lfsr_advance(0xACE1, 5)
    assert m.frame_lfsr_states(3, 1)[0] == tuple(m.lfsr_advance(s, 15) for s in m.SEEDS)


def test_cost_saturates_once():
    target = [[0] * 40 for _ in range(30)]
    beats = m.window_beats(target, 20, 15, (0, 0, 0, 0, 0, 0), m.STEREO)
    far = (32767, 0, 0, 0, 0, 0)
    refs = [([0] * 5, [63] * 5) for _ in range(5)]
    # 25 invalid samples of (4095 * 63) >> 6 = 4031
    assert m.hypothesis_cost(far, beats, refs, 0xFFF) == 65535
    assert m.hypothesis_cost(far, beats, refs, 2000) == 25 * 1968
    assert m.hypothesis_cost(far, beats, refs, 0) == 0


def test_stereo_window_columns():
    anchor = (1312, 8192, 8192, 0, 0, 0)
    origins, width, rows = m.beat_origins(anchor, m.STEREO)
    # 20.5 + 0.5 dy, floored, less 11
    assert origins == [(7, -4), (8, -2), (9, 0), (10, 2), (11, 4)]
    assert (width, rows) == (24, 1)


def test_flow_row_offset_clamps():
    for t3, r in ((512, 2), (-512, -3), (127, 1), (-1, -1), (-192, -3)):
        origins, _, _ = m.beat_origins((0, 0, 0, t3, 0, 0), m.FLOW)
        assert origins[0] == (-5, -4 + r)


def test_stereo_anchor_held_for_slopes_to_one_and_a_half():
    rng = random.Random(1)
    target = [[rng.randrange(256) for _ in range(64)] for _ in range(32)]
    for _ in range(300):
        anchor = (rng.randint(-2000, 2000), rng.randint(-24576, 24576),
                  rng.randint(-24576, 24576), 0, 0, 0)
        beats = m.window_beats(target, 32, 16, anchor, m.STEREO)
        assert all(m.sample_value(anchor, k, beats) is not None for k in range(25))


def test_flow_readable_beats():
    x, y = 16, 10
    target = row_image(32, 20, y)
    beats = m.window_beats(target, x, y, (0, 0, 0, 0, 0, 0), m.FLOW)
    # v0 = 2.5: sample row 0 reads rows -2 and -1 in beat 1
    assert m.sample_value((0, 0, 0, 160, 0, 0), 2, beats) is not None
    # v0 = 4.5: rows 0 and 1 lie in beat 2, which sample row 0 may not read
    assert m.sample_value((0, 0, 0, 288, 0, 0), 2, beats) is None
    # v0 = -1: row -5 is missing and takes row -4 of beat 0
    assert m.sample_value((0, 0, 0, -64, 0, 0), 2, beats) == 10 * 16


def test_ties_go_to_own_hypothesis():
    rng = random.Random(2)
    image = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
    field = [(rng.randint(-300, 300), 0, 0, 0, 0, 0) for _ in range(256)]
    frame = m.Frame(m.STEREO, 16, 16, 0, [0xFF] * 6, [63] * 64, image, image, field)
    for word, own in zip(m.run([frame]), field):
        assert word >> 96 == 0
        assert m.unpack_hypothesis(word) == own


def test_vectorized_engine_matches_scalar():
    rng = random.Random(3)
    frames = []
    for mode in (m.FLOW, m.STEREO):
        image = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
        target = [[m.clamp(p + rng.randint(-20, 20), 0, 255) for p in row] for row in image]
        field = [tuple(rng.randint(-600, 600) if i in (0, 3) else rng.randint(-9000, 9000)
                       for i in range(6)) for _ in range(256)]
        masks = [0x003F, 0x01FF, 0x8001, 0xFFFF, 0x0F0F, 0]
        weights = [rng.randrange(64) for _ in range(64)]
        frames.append(m.Frame(mode, 16, 16, rng.randrange(4096), masks, weights,
                              image, target, field))
    assert m.run(frames, fast=True) == m.run(frames, fast=False)
