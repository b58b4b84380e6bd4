#!/usr/bin/env python3
# Writes the test cases of the top and tile testbenches into tests/cases

import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

PIXEL_SCALE = 64
SLOPE_SCALE = 16384


# Images

class Texture:
    """Smooth random texture with some fine detail, defined at any real position."""

    def __init__(self, rng, contrast=1.0):
        self.layers = []
        for cell, amplitude in ((9.0, 0.55), (4.0, 0.3), (2.0, 0.15)):
            size = 64
            grid = [[rng.random() for _ in range(size)] for _ in range(size)]
            self.layers.append((cell, amplitude, grid, size))
        self.contrast = contrast

    def __call__(self, x, y):
        total = 0.0
        for cell, amplitude, grid, size in self.layers:
            gx, gy = x / cell, y / cell
            x0, y0 = math.floor(gx), math.floor(gy)
            ax, ay = gx - x0, gy - y0
            ax = ax * ax * (3 - 2 * ax)
            ay = ay * ay * (3 - 2 * ay)
            a = grid[y0 % size][x0 % size]
            b = grid[y0 % size][(x0 + 1) % size]
            c = grid[(y0 + 1) % size][x0 % size]
            d = grid[(y0 + 1) % size][(x0 + 1) % size]
            top = a + (b - a) * ax
            bottom = c + (d - c) * ax
            total += amplitude * (top + (bottom - top) * ay)
        return 128 + self.contrast * 220 * (total - 0.5)


def pixel8(value):
    return m.clamp(int(round(value)), 0, 255)


class Motion:
    """Affine motion u, v around a centre, with an optional gentle bend in u."""

    def __init__(self, u, dudx=0.0, dudy=0.0, v=0.0, dvdx=0.0, dvdy=0.0,
                 centre=(0.0, 0.0), bend=0.0):
        self.u, self.dudx, self.dudy = u, dudx, dudy
        self.v, self.dvdx, self.dvdy = v, dvdx, dvdy
        self.cx, self.cy = centre
        self.bend = bend

    def at(self, x, y):
        ex, ey = x - self.cx, y - self.cy
        u = self.u + self.dudx * ex + self.dudy * ey + self.bend * ex * ex
        v = self.v + self.dvdx * ex + self.dvdy * ey
        dudx = self.dudx + 2 * self.bend * ex
        return u, dudx, self.dudy, v, self.dvdx, self.dvdy

    def truth(self, x, y, mode):
        u, dudx, dudy, v, dvdx, dvdy = self.at(x, y)
        terms = (round(u * PIXEL_SCALE), round(dudx * SLOPE_SCALE), round(dudy * SLOPE_SCALE),
                 round(v * PIXEL_SCALE), round(dvdx * SLOPE_SCALE), round(dvdy * SLOPE_SCALE))
        terms = tuple(m.sat16(t) for t in terms)
        return m.stereo_zero(terms) if mode == m.STEREO else terms


def image_pair(rng, width, height, motion, mode, noise=2.0, texture=None):
    texture = texture or Texture(rng)
    reference = [[pixel8(texture(x, y) + rng.gauss(0, noise)) for x in range(width)]
                 for y in range(height)]
    target = []
    for y in range(height):
        row = []
        for x in range(width):
            u, _, _, v, _, _ = motion.at(x, y)
            if mode == m.STEREO:
                v = 0.0
            row.append(pixel8(texture(x - u, y - v) + rng.gauss(0, noise)))
        target.append(row)
    return reference, target


def noise_image(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


# Hypotheses

def near(rng, truth, mode, offset=96, slope=1200):
    terms = list(truth)
    terms[0] += rng.randint(-offset, offset)
    terms[1] += rng.randint(-slope, slope)
    terms[2] += rng.randint(-slope, slope)
    if mode == m.FLOW:
        terms[3] += rng.randint(-offset, offset)
        terms[4] += rng.randint(-slope, slope)
        terms[5] += rng.randint(-slope, slope)
    terms = tuple(m.sat16(t) for t in terms)
    return m.stereo_zero(terms) if mode == m.STEREO else terms


def wild(rng, mode, offset=2048, slope=32768):
    terms = [rng.randint(-offset, offset), rng.randint(-slope, slope - 1),
             rng.randint(-slope, slope - 1), rng.randint(-offset, offset),
             rng.randint(-slope, slope - 1), rng.randint(-slope, slope - 1)]
    terms = tuple(m.sat16(t) for t in terms)
    return m.stereo_zero(terms) if mode == m.STEREO else terms


def extreme(rng, mode):
    def pick():
        return rng.choice((32767, 32766, 32700, -32768, -32767, -32700, 0,
                           rng.randint(-32768, 32767)))
    terms = tuple(pick() for _ in range(6))
    return m.stereo_zero(terms) if mode == m.STEREO else terms


def field_near(rng, width, height, motion, mode, far=0.1, **spread):
    field = []
    for y in range(height):
        for x in range(width):
            if rng.random() < far:
                field.append(wild(rng, mode, offset=640, slope=8192))
            else:
                field.append(near(rng, motion.truth(x, y, mode), mode, **spread))
    return field


def falling_weights(scale):
    return [m.clamp(int(round(63 * math.exp(-i / scale))), 0, 63) for i in range(64)]


# Cases

def case_workload():
    rng = random.Random(101)
    width, height = 64, 24
    motion = Motion(4.0, 0.09, -0.06, centre=(32, 12), bend=0.0008)
    reference, target = image_pair(rng, width, height, motion, m.STEREO)
    field = field_near(rng, width, height, motion, m.STEREO)
    masks = [0x003F, 0x00FF, 0x00FF, 0, 0, 0]
    return [m.Frame(m.STEREO, width, height, 0x280, masks, falling_weights(12.0),
                    reference, target, field)]


def case_flow():
    rng = random.Random(202)
    width, height = 48, 16
    motion = Motion(1.4, 0.03, -0.02, -0.6, 0.02, 0.04, centre=(24, 8))
    reference, target = image_pair(rng, width, height, motion, m.FLOW)
    field = field_near(rng, width, height, motion, m.FLOW, far=0.05)
    for n in rng.sample(range(width * height), 60):
        terms = list(field[n])
        terms[3] = 512 if n % 2 else -512
        field[n] = tuple(terms)
    masks = [0x003F, 0x01FF, 0x01FF, 0x003F, 0x01FF, 0x01FF]
    return [m.Frame(m.FLOW, width, height, 0x300, masks, falling_weights(10.0),
                    reference, target, field)]


def case_edges():
    rng = random.Random(303)
    frames = []
    for mode in (m.STEREO, m.FLOW):
        width = height = 16
        motion = Motion(-3.0, 0.2, 0.1, 2.0, -0.1, 0.15, centre=(8, 8))
        reference, target = image_pair(rng, width, height, motion, mode)
        field = []
        for _ in range(width * height):
            terms = [rng.randint(-40 * 64, 40 * 64), rng.randint(-40000, 40000),
                     rng.randint(-40000, 40000), rng.randint(-24 * 64, 24 * 64),
                     rng.randint(-40000, 40000), rng.randint(-40000, 40000)]
            terms = tuple(m.sat16(t) for t in terms)
            field.append(m.stereo_zero(terms) if mode == m.STEREO else terms)
        masks = [0x07FF, 0x3FFF, 0x3FFF, 0x07FF, 0x3FFF, 0x3FFF]
        frames.append(m.Frame(mode, width, height, 0x600, masks, falling_weights(16.0),
                              reference, target, field))
    return frames


def case_wide():
    rng = random.Random(404)
    width, height = 1920, 16
    motion = Motion(9.0, 0.004, 0.08, centre=(960, 8), bend=0.000004)
    reference, target = image_pair(rng, width, height, motion, m.STEREO)
    field = field_near(rng, width, height, motion, m.STEREO, far=0.05)
    masks = [0x003F, 0x00FF, 0x00FF, 0, 0, 0]
    return [m.Frame(m.STEREO, width, height, 0x280, masks, falling_weights(12.0),
                    reference, target, field)]


def case_limits():
    rng = random.Random(505)
    frames = []
    size = 16

    # threshold 0 with full masks near the ends of the range
    motion = Motion(2.0, 0.1, 0.0, centre=(8, 8))
    reference, target = image_pair(rng, size, size, motion, m.STEREO)
    field = [extreme(rng, m.STEREO) for _ in range(size * size)]
    masks = [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
    frames.append(m.Frame(m.STEREO, size, size, 0, masks, [63] * 64,
                          reference, target, field))

    # full threshold, weight 63, flow terms at the ends and mixed masks
    motion = Motion(1.0, 0.0, 0.1, -1.0, 0.1, 0.0, centre=(8, 8))
    reference, target = image_pair(rng, size, size, motion, m.FLOW)
    field = []
    for n in range(size * size):
        if n % 3 == 0:
            field.append(extreme(rng, m.FLOW))
        else:
            field.append(near(rng, motion.truth(n % size, n // size, m.FLOW), m.FLOW))
    masks = [0x7FF0, 0x8001, 0x0F0F, 0xFFFF, 0x0100, 0x0000]
    frames.append(m.Frame(m.FLOW, size, size, 0xFFF, masks, [63] * 64,
                          reference, target, field))

    # weights 0 and 63 on a hard-edged image, sums past 65535
    texture = Texture(rng, contrast=6.0)
    motion = Motion(-1.5, 0.0, 0.0, centre=(8, 8))
    reference, target = image_pair(rng, size, size, motion, m.STEREO, texture=texture)
    target = [[255 - p for p in row] for row in target]
    field = []
    for n in range(size * size):
        terms = list(near(rng, motion.truth(n % size, n // size, m.STEREO), m.STEREO))
        if n % 4 == 0:
            terms[0] = rng.choice((0x7FF0, 0x7FE0, -0x7FF0, 32767, -32768))
        field.append(tuple(terms))
    weights = [63 if i % 3 else 0 for i in range(64)]
    masks = [0x003F, 0x7FF0, 0x0020, 0x8000, 0x0001, 0x00F0]
    frames.append(m.Frame(m.STEREO, size, size, 0xFFF, masks, weights,
                          reference, target, field))
    return frames


def case_frames():
    rng = random.Random(606)
    frames = []

    motion = Motion(3.0, 0.05, 0.05, centre=(12, 12))
    reference, target = image_pair(rng, 24, 24, motion, m.STEREO)
    frames.append(m.Frame(m.STEREO, 24, 24, 0x200, [0x003F, 0x00FF, 0x00FF, 0x3F, 0x3F, 0x3F],
                          falling_weights(8.0), reference, target,
                          field_near(rng, 24, 24, motion, m.STEREO)))

    motion = Motion(-1.0, 0.02, 0.0, 1.5, 0.0, -0.03, centre=(16, 8))
    reference, target = image_pair(rng, 32, 16, motion, m.FLOW)
    frames.append(m.Frame(m.FLOW, 32, 16, 0x400, [0x007F, 0x03FF, 0x03FF, 0x007F, 0x03FF, 0x03FF],
                          falling_weights(20.0), reference, target,
                          field_near(rng, 32, 16, motion, m.FLOW)))

    motion = Motion(5.0, -0.1, 0.0, centre=(8, 8))
    reference, target = image_pair(rng, 16, 16, motion, m.STEREO)
    weights = [max(0, 40 - i) for i in range(64)]
    frames.append(m.Frame(m.STEREO, 16, 16, 0x0C0, [0x001F, 0x007F, 0x007F, 0, 0, 0],
                          weights, reference, target,
                          field_near(rng, 16, 16, motion, m.STEREO)))
    return frames


def case_refchange():
    rng = random.Random(707)
    frames = []
    for mode, width in ((m.STEREO, 32), (m.FLOW, 16)):
        height = 16
        reference = noise_image(rng, width, height)
        shift_u, shift_v = 2, (1 if mode == m.FLOW else 0)
        target = [[m.clamp(reference[m.clamp(y - shift_v, 0, height - 1)]
                                     [m.clamp(x - shift_u, 0, width - 1)]
                           + rng.randint(-6, 6), 0, 255)
                   for x in range(width)] for y in range(height)]
        motion = Motion(shift_u, v=shift_v)
        field = field_near(rng, width, height, motion, mode, far=0.1, offset=160, slope=2000)
        masks = [0x007F, 0x01FF, 0x01FF, 0x007F, 0x01FF, 0x01FF]
        frames.append(m.Frame(mode, width, height, 0x500, masks, falling_weights(14.0),
                              reference, target, field))
    return frames


def slanted_field(rng, width, height, motion, mode, exact=0.15):
    field = []
    for y in range(height):
        for x in range(width):
            truth = motion.truth(x, y, mode)
            if rng.random() < exact:
                field.append(truth)
            else:
                flat = [truth[0] + rng.randint(-192, 192), 0, 0,
                        truth[3] + rng.randint(-192, 192), 0, 0]
                flat = tuple(m.sat16(t) for t in flat)
                field.append(m.stereo_zero(flat) if mode == m.STEREO else flat)
    return field


def case_slanted():
    rng = random.Random(808)
    frames = []
    plans = (
        (m.STEREO, Motion(2.0, 0.25, -0.5, centre=(16, 8))),
        (m.STEREO, Motion(20.5, 0.5, 0.25, centre=(16, 8))),
        (m.FLOW, Motion(1.0, 0.25, -0.5, -0.5, -0.25, 0.5, centre=(16, 8))),
    )
    for mode, motion in plans:
        width, height = 32, 16
        reference, target = image_pair(rng, width, height, motion, mode)
        field = slanted_field(rng, width, height, motion, mode)
        masks = [0x001F, 0x00FF, 0x00FF, 0x001F, 0x00FF, 0x00FF]
        frames.append(m.Frame(mode, width, height, 0x400, masks, falling_weights(12.0),
                              reference, target, field))
    return frames


CASE_BUILDERS = (
    ("workload", case_workload),
    ("flow", case_flow),
    ("edges", case_edges),
    ("wide", case_wide),
    ("limits", case_limits),
    ("frames", case_frames),
    ("refchange", case_refchange),
    ("slanted", case_slanted),
)


# Files of the top testbench

def write_words(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def config_words(frames):
    words = [len(frames)]
    for frame in frames:
        block = [frame.mode, frame.width, frame.height, frame.threshold]
        block += [mask & 0xFFFF for mask in frame.masks]
        block += [w & 63 for w in frame.weights]
        block += [0, 0]
        assert len(block) == 76
        words += block
    return words


def stream_words(frames, image_of):
    words = []
    for frame in frames:
        width, height = m.frame_size(frame.width, frame.height)
        image = image_of(frame)
        for y in range(height):
            for column in range(0, width, 8):
                word = 0
                for i in range(8):
                    word |= image[y][column + i] << (8 * i)
                words.append(word)
    return words


def write_case(name, frames, results):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "config.hex"), config_words(frames), 8)
    write_words(os.path.join(folder, "ref.hex"), stream_words(frames, lambda f: f.reference), 16)
    write_words(os.path.join(folder, "tgt.hex"), stream_words(frames, lambda f: f.target), 16)
    field = [m.pack_hypothesis(h) for frame in frames for h in frame.field]
    write_words(os.path.join(folder, "field_in.hex"), field, 32)
    write_words(os.path.join(folder, "field_out.hex"), results, 32)


def check_frames(frames):
    for frame in frames:
        width, height = m.frame_size(frame.width, frame.height)
        assert (width, height) == (frame.width, frame.height), "illegal frame size"
        assert len(frame.reference) == height and len(frame.reference[0]) == width
        assert len(frame.target) == height and len(frame.target[0]) == width
        assert len(frame.field) == width * height
        assert 0 <= frame.threshold <= 0xFFF
        assert all(0 <= w <= 63 for w in frame.weights) and len(frame.weights) == 64
        assert all(0 <= k <= 0xFFFF for k in frame.masks) and len(frame.masks) == 6


# Tile vectors

def beat_data(beat):
    data = 0
    for row, line in enumerate(beat.lines):
        for i, pixel in enumerate(line):
            data |= pixel << (96 * row + 8 * i)
    return data


# How candidate beat 1 reaches the tile: in tile cycle 1, withheld with its data
# still on the bus, one cycle late, or withheld under an idle bus
BEAT1_SENT = 0
BEAT1_HELD = 1
BEAT1_LATE = 2
BEAT1_IDLE = 3


def scored_candidate(candidate, beat1):
    # without beat 1 in tile cycle 1 the tile scores t3 to t5 as zero
    return tuple(candidate) if beat1 == BEAT1_SENT else m.stereo_zero(candidate)


def tile_record(mode, threshold, candidate, beats, references, beat1=BEAT1_SENT):
    cost = m.hypothesis_cost(scored_candidate(candidate, beat1), beats, references, threshold)
    head = m.pack_hypothesis(candidate) | (threshold << 96) | (mode << 112) | (beat1 << 113)
    head |= cost << 128
    lines = [head]
    for beat in beats:
        lines.append(beat_data(beat) | ((beat.col & 0x7FF) << 192) | ((beat.row & 0xF) << 208))
    samples = 0
    weights = 0
    for b, (beat_samples, beat_weights) in enumerate(references):
        for j in range(5):
            samples |= beat_samples[j] << (40 * b + 8 * j)
            weights |= beat_weights[j] << (30 * b + 6 * j)
    lines += [samples, weights]
    return lines, cost


class TileSet:
    def __init__(self):
        self.records = []
        self.costs = []

    def add(self, mode, threshold, candidate, beats, references, beat1=BEAT1_SENT, upper=False):
        if mode == m.STEREO and not upper:
            assert candidate[3:] == (0, 0, 0)
        lines, cost = tile_record(mode, threshold, candidate, beats, references, beat1)
        self.records.append(lines)
        self.costs.append(cost)

    def add_image(self, mode, threshold, images, x, y, anchor, candidate, weights, upper=False):
        reference, target = images
        beats = m.window_beats(target, x, y, anchor, mode)
        references = m.reference_beats(reference, x, y, weights)
        self.add(mode, threshold, candidate, beats, references, upper=upper)

    def write(self, path):
        words = [len(self.records)]
        for lines in self.records:
            words += lines
        write_words(path, words, 64)


def tile_candidate(rng, anchor, mode, masks):
    kind = rng.random()
    if kind < 0.2:
        return anchor
    if kind < 0.45:
        state = rng.randrange(1, 0x10000)
        candidate = m.perturb(anchor, state, masks)
    elif kind < 0.65:
        candidate = m.move(near(rng, anchor, mode, offset=64, slope=2000),
                           rng.choice((1, 0, -1, 5)), rng.choice((0, 1)))
    elif kind < 0.85:
        candidate = near(rng, anchor, mode, offset=320, slope=6000)
    elif kind < 0.95:
        candidate = wild(rng, mode)
    else:
        candidate = extreme(rng, mode)
    return m.stereo_zero(candidate) if mode == m.STEREO else candidate


def tile_random(rng, mode, count):
    tiles = TileSet()
    width, height = 48, 24
    if mode == m.STEREO:
        motion = Motion(3.0, 0.15, -0.1, centre=(24, 12), bend=0.001)
        masks = [0x00FF, 0x07FF, 0x07FF, 0, 0, 0]
    else:
        motion = Motion(1.2, 0.05, -0.1, -0.7, 0.1, 0.05, centre=(24, 12))
        masks = [0x00FF, 0x07FF, 0x07FF, 0x00FF, 0x07FF, 0x07FF]
    images = image_pair(rng, width, height, motion, mode)
    weights = falling_weights(10.0)
    for _ in range(count):
        x = rng.choice((0, 1, 2, width - 1, width - 2, rng.randrange(width)))
        y = rng.choice((0, 1, height - 1, rng.randrange(height), rng.randrange(height)))
        truth = motion.truth(x, y, mode)
        anchor = near(rng, truth, mode, offset=128, slope=3000)
        if mode == m.FLOW and rng.random() < 0.15:
            terms = list(anchor)
            terms[3] = rng.choice((512, -512, 160, -224, 130, -200))
            anchor = tuple(terms)
        candidate = tile_candidate(rng, anchor, mode, masks)
        tiles.add_image(mode, 0x300, images, x, y, anchor, candidate, weights)
    return tiles


def tile_upper(rng, count):
    # Stereo candidates with t3 to t5 set, which the top never sends. The tile
    # scores them by the position rule like flow ones, against a one-row window.
    tiles = TileSet()
    width, height = 48, 24
    motion = Motion(3.0, 0.15, -0.1, centre=(24, 12), bend=0.001)
    masks = [0x00FF, 0x07FF, 0x07FF, 0, 0, 0]
    images = image_pair(rng, width, height, motion, m.STEREO)
    weights = falling_weights(10.0)
    for _ in range(count):
        x = rng.choice((0, 1, width - 1, rng.randrange(width)))
        y = rng.choice((0, height - 1, rng.randrange(height)))
        anchor = near(rng, motion.truth(x, y, m.STEREO), m.STEREO, offset=128, slope=3000)
        terms = list(tile_candidate(rng, anchor, m.STEREO, masks))
        terms[3] = rng.choice((0, 16, -16, 40, -40, 64, -64, 100, -150, rng.randint(-2048, 2048)))
        terms[4] = rng.choice((0, 0, rng.randint(-4000, 4000), rng.randint(-32768, 32767)))
        terms[5] = rng.choice((0, 0, rng.randint(-4000, 4000), rng.randint(-32768, 32767)))
        if terms[3:] == [0, 0, 0]:
            terms[3] = 1
        tiles.add_image(m.STEREO, 0x300, images, x, y, anchor, tuple(terms), weights, upper=True)
    return tiles


def shifted(terms, **changes):
    names = ("t0", "t1", "t2", "t3", "t4", "t5")
    out = list(terms)
    for key, value in changes.items():
        out[names.index(key)] = value
    return tuple(out)


def tile_hand(rng):
    tiles = TileSet()
    width, height = 40, 24
    weights = falling_weights(10.0)

    # stereo: zero fractions, fractions in x, window columns exactly at the edges
    motion = Motion(2.0, 0.0, 0.0)
    images = image_pair(rng, width, height, motion, m.STEREO)
    x, y = 20, 12
    for anchor in ((128, 0, 0, 0, 0, 0), (100, 0, 0, 0, 0, 0), (128, 4096, -8192, 0, 0, 0),
                   (-64, 0, 16384, 0, 0, 0)):
        a0 = anchor[0]
        for candidate in (anchor, shifted(anchor, t0=a0 + 32), shifted(anchor, t0=a0 + 1),
                          shifted(anchor, t0=(a0 // 64) * 64 + 8 * 64),
                          shifted(anchor, t0=(a0 // 64) * 64 + 8 * 64 + 1),
                          shifted(anchor, t0=(a0 // 64) * 64 - 7 * 64),
                          shifted(anchor, t0=(a0 // 64) * 64 - 7 * 64 - 1),
                          shifted(anchor, t1=24576), shifted(anchor, t1=-24576),
                          shifted(anchor, t1=32767), shifted(anchor, t0=a0 + 64 * 20),
                          (a0, 0, 0, 0, 0, 0), (a0, 0, 4000, 0, 0, 0)):
            tiles.add_image(m.STEREO, 0x300, images, x, y, anchor, candidate, weights)

    # stereo at the image corners with far offsets
    for x, y in ((0, 0), (width - 1, 0), (0, height - 1), (width - 1, height - 1)):
        for anchor in ((-30 * 64, 0, 0, 0, 0, 0), (30 * 64, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 0)):
            for candidate in (anchor, shifted(anchor, t0=anchor[0] + 33),
                              shifted(anchor, t1=8192, t2=-8192)):
                tiles.add_image(m.STEREO, 0x300, images, x, y, anchor, candidate, weights)

    # flow: partner rows, readable beats, row offset clamping
    motion = Motion(1.0, 0.0, 0.0, 0.5, 0.0, 0.0)
    images = image_pair(rng, width, height, motion, m.FLOW)
    x, y = 20, 12
    flow_pairs = [
        ((0, 0, 0, 58, 0, 0), (0, 0, 0, 70, 0, 0)),
        ((0, 0, 0, 58, 0, 0), (0, 0, 0, 58, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, -6, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, -64, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, -65, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 64, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 65, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 128, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 160, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 288, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, -160, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, -288, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (32, 0, 0, 32, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 6000)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, -6000)),
        ((0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 8192, 0)),
        ((0, 0, 0, 512, 0, 0), (0, 0, 0, 512, 0, 0)),
        ((0, 0, 0, 512, 0, 0), (0, 0, 0, 160, 0, 0)),
        ((0, 0, 0, -512, 0, 0), (0, 0, 0, -512, 0, 0)),
        ((0, 0, 0, -512, 0, 0), (0, 0, 0, -224, 0, 0)),
        ((0, 0, 0, 150, 0, 0), (0, 0, 0, 150, 0, 0)),
        ((0, 0, 0, -150, 0, 0), (0, 0, 0, -150, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (2 * 64, 0, 0, 0, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (2 * 64 + 1, 0, 0, 0, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (-64, 0, 0, 0, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (-65, 0, 0, 0, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (2 * 64, 0, 0, 65, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (-64, 0, 0, -6, 0, 0)),
        ((0, 0, 6000, 0, 0, 0), (0, 0, 6000, 0, 0, 0)),
        ((0, 0, -16384, 0, 0, 0), (0, 0, -16384, 0, 0, 0)),
        ((64, 0, 0, 64, 0, 0), (64, 0, 0, 64, 0, 0)),
        ((16, 0, 0, 16, 0, 0), (48, 0, 0, 40, 0, 0)),
        ((0, 0, 0, 0, 0, 0), (32767, 32767, 32767, 32767, 32767, 32767)),
        ((0, 0, 0, 0, 0, 0), (-32768, -32768, -32768, -32768, -32768, -32768)),
    ]
    for anchor, candidate in flow_pairs:
        tiles.add_image(m.FLOW, 0x300, images, x, y, anchor, candidate, weights)
    for x, y in ((0, 0), (width - 1, height - 1), (3, 1), (width - 2, height - 3)):
        for anchor, candidate in flow_pairs[::4]:
            tiles.add_image(m.FLOW, 0x300, images, x, y, anchor, candidate, weights)
    return tiles


def saturating_sums():
    """Threshold, weight count and spare weight giving sums of 65534, 65535 and 65536."""
    found = {}
    for target in (65534, 65535, 65536):
        for threshold in range(4095, 2000, -1):
            full = (threshold * 63) >> 6
            for count in range(24, 0, -1):
                rest = target - count * full
                if rest < 0:
                    continue
                for weight in range(64):
                    if (threshold * weight) >> 6 == rest:
                        found[target] = (threshold, count, weight)
                        break
                if target in found:
                    break
            if target in found:
                break
    return found


def tile_limits(rng):
    tiles = TileSet()
    width, height = 32, 24
    x, y = 16, 12
    motion = Motion(1.0, 0.1, 0.0, 0.5, 0.0, 0.1)
    stereo_images = image_pair(rng, width, height, motion, m.STEREO, noise=20.0)
    flow_images = image_pair(rng, width, height, motion, m.FLOW, noise=20.0)
    far = (32767, 0, 0, 32767, 0, 0)

    def references(weight_of):
        refs = []
        for b in range(5):
            samples = [rng.randrange(256) for _ in range(5)]
            refs.append((samples, [weight_of(b, j) for j in range(5)]))
        return refs

    for threshold in (0, 1, 0x010, 0x7FF, 0x800, 0xFFE, 0xFFF):
        for mode, images in ((m.STEREO, stereo_images), (m.FLOW, flow_images)):
            _, target = images
            for pattern in ("zero", "full", "mixed", "random"):
                weight_of = {
                    "zero": lambda b, j: 0,
                    "full": lambda b, j: 63,
                    "mixed": lambda b, j: 63 if (b + j) % 2 else 0,
                    "random": lambda b, j: rng.randrange(64),
                }[pattern]
                anchor = near(rng, motion.truth(x, y, mode), mode)
                beats = m.window_beats(target, x, y, anchor, mode)
                for candidate in (anchor, tile_candidate(rng, anchor, mode, [0xFF] * 6),
                                  m.stereo_zero(far) if mode == m.STEREO else far):
                    tiles.add(mode, threshold, candidate, beats, references(weight_of))

    # exact sums at the saturation point, all samples invalid
    for target_sum, (threshold, count, weight) in sorted(saturating_sums().items()):
        for mode, images in ((m.STEREO, stereo_images), (m.FLOW, flow_images)):
            _, target = images
            anchor = m.stereo_zero((0, 0, 0, 0, 0, 0))
            beats = m.window_beats(target, x, y, anchor, mode)
            weights = [63] * count + [weight] + [0] * (24 - count)
            refs = [([rng.randrange(256) for _ in range(5)], weights[5 * b:5 * b + 5])
                    for b in range(5)]
            candidate = m.stereo_zero(far) if mode == m.STEREO else far
            tiles.add(mode, threshold, candidate, beats, refs)
            assert tiles.costs[-1] == min(target_sum, 65535)

    # largest differences: a black window against a white reference
    black = [[0] * width for _ in range(height)]
    for mode in (m.STEREO, m.FLOW):
        anchor = (64, 0, 0, 0, 0, 0)
        beats = m.window_beats(black, x, y, anchor, mode)
        refs = [([255] * 5, [63] * 5) for _ in range(5)]
        for threshold in (0xFFF, 0xFF0, 0xA00):
            tiles.add(mode, threshold, anchor, beats, refs)
    return tiles


def tile_reset(rng):
    first = tile_random(rng, m.STEREO, 60)
    second = tile_random(rng, m.FLOW, 60)
    tiles = TileSet()
    tiles.records = first.records + second.records
    tiles.costs = first.costs + second.costs
    return tiles


def tile_partial(rng):
    tiles = TileSet()
    width, height = 48, 24
    forms = (BEAT1_SENT, BEAT1_SENT, BEAT1_HELD, BEAT1_HELD, BEAT1_LATE, BEAT1_IDLE)

    # flow, where a lost t3 to t5 moves the samples
    motion = Motion(1.2, 0.05, -0.1, -0.7, 0.1, 0.05, centre=(24, 12))
    masks = [0x00FF, 0x07FF, 0x07FF, 0x00FF, 0x07FF, 0x07FF]
    reference, target = image_pair(rng, width, height, motion, m.FLOW)
    weights = falling_weights(10.0)
    for _ in range(150):
        x = rng.choice((0, 1, width - 1, rng.randrange(width), rng.randrange(width)))
        y = rng.choice((0, height - 1, rng.randrange(height), rng.randrange(height)))
        beat1 = rng.choice(forms)
        anchor = near(rng, motion.truth(x, y, m.FLOW), m.FLOW, offset=128, slope=3000)
        beats = m.window_beats(target, x, y, anchor, m.FLOW)
        references = m.reference_beats(reference, x, y, weights)
        for _ in range(50):
            candidate = tile_candidate(rng, anchor, m.FLOW, masks)
            full = m.hypothesis_cost(candidate, beats, references, 0x300)
            zeroed = m.hypothesis_cost(m.stereo_zero(candidate), beats, references, 0x300)
            if beat1 == BEAT1_SENT or full != zeroed:
                break
        else:
            raise AssertionError("no candidate whose cost depends on t3 to t5")
        tiles.add(m.FLOW, 0x300, candidate, beats, references, beat1)

    # stereo, where the missing beat changes nothing
    motion = Motion(3.0, 0.15, -0.1, centre=(24, 12), bend=0.001)
    masks = [0x00FF, 0x07FF, 0x07FF, 0, 0, 0]
    images = image_pair(rng, width, height, motion, m.STEREO)
    for _ in range(30):
        x, y = rng.randrange(width), rng.randrange(height)
        anchor = near(rng, motion.truth(x, y, m.STEREO), m.STEREO, offset=128, slope=3000)
        candidate = tile_candidate(rng, anchor, m.STEREO, masks)
        beats = m.window_beats(images[1], x, y, anchor, m.STEREO)
        references = m.reference_beats(images[0], x, y, weights)
        tiles.add(m.STEREO, 0x300, candidate, beats, references, rng.choice(forms))
    return tiles


TILE_LANES = 6

# (I above R, D - THR) of a threshold sample
COMPARE_CASES = tuple((above, offset) for above in (True, False) for offset in (-1, 0, 1))


def interpolation_pair(rng, fraction, value):
    """P00 and P01 that interpolate to value at fx = fraction and fy = 0."""
    pairs = []
    for p00 in range(256):
        # (64 - fx) P00 + fx P01 must lie in 4 I - 2 .. 4 I + 1
        low = 4 * value - 2 - (64 - fraction) * p00
        high = 4 * value + 1 - (64 - fraction) * p00
        for p01 in range(max(0, -(-low // fraction)), min(255, high // fraction) + 1):
            pairs.append((p00, p01))
    return rng.choice(pairs) if pairs else None


def compare_thresholds():
    thresholds = []
    for low in range(16):
        high = (37 * low + 11) & 0xFF
        for top in (high, high ^ 0xFF):
            threshold = top << 4 | low
            # D = THR - 1 must be a direction and D = THR + 1 must fit in 8.4
            if threshold < 2:
                threshold += 32
            if threshold > 4079:
                threshold -= 32
            # With THR or THR - 1 a multiple of 64, no weight below 64 lets one
            # unit of D reach the term, so we move such a threshold by 16.
            if threshold % 64 in (0, 1):
                threshold += 16
            thresholds.append(threshold)
    return thresholds


def tile_compare(rng):
    """Every lane compares D = THR - 1, THR and THR + 1 in both directions."""
    tiles = TileSet()
    width, height = 24, 16
    x, y = 11, 8
    seen = set()
    for n, threshold in enumerate(compare_thresholds()):
        mode = (m.STEREO, m.FLOW)[n % 2]
        # keep 25 full terms below saturation, so that one unit shows in the cost
        heaviest = min(63, 60000 * 64 // (25 * (threshold + 1)))
        for half in range(2):
            # fx a multiple of 8 reaches only some low bit patterns of I
            fraction = rng.choice([f for f in range(1, 64) if f % 8])
            candidate = (fraction, 0, 0, 0, 0, 0)
            target = [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
            samples = [[0] * 5 for _ in range(5)]
            weights = [[0] * 5 for _ in range(5)]
            planned = []
            total = 0
            for k in range(25):
                lane = k % TILE_LANES
                above, offset = COMPARE_CASES[(k // TILE_LANES + lane + 4 * half) % 6]
                difference = threshold + offset
                for _ in range(100):
                    if above:
                        sample = rng.randrange(0, (4080 - difference) // 16 + 1)
                        value = 16 * sample + difference
                    else:
                        sample = rng.randrange(-(-difference // 16), 256)
                        value = 16 * sample - difference
                    pair = interpolation_pair(rng, fraction, value)
                    if pair:
                        break
                else:
                    raise AssertionError(f"no pixel pair for I = {value} at fx = {fraction}")
                dx, dy = m.SAMPLE_DX[k], m.SAMPLE_DY[k]
                target[y + dy][x + dx], target[y + dy][x + dx + 1] = pair

                # a wrong comparison clips where it should not, or the reverse
                right = min(difference, threshold)
                wrong = difference if offset > 0 else threshold
                choices = [w for w in range(max(1, heaviest // 2), heaviest + 1)
                           if offset == 0 or (right * w) >> 6 != (wrong * w) >> 6]
                weight = rng.choice(choices)
                samples[k // 5][k % 5] = sample
                weights[k // 5][k % 5] = weight
                total += (right * weight) >> 6
                planned.append((k, value, lane, above, offset, sample))

            beats = m.window_beats(target, x, y, candidate, mode)
            tiles.add(mode, threshold, candidate, beats, list(zip(samples, weights)))
            assert tiles.costs[-1] == total < 65535
            for k, value, lane, above, offset, sample in planned:
                assert m.sample_value(candidate, k, beats) == value
                case = (lane, above, offset)
                seen.add(case + ("low", value & 15))
                seen.add(case + ("parity", threshold & 1))
                for bit in range(12):
                    seen.add(case + ("target", bit, value >> bit & 1))
                    seen.add(case + ("threshold", bit, threshold >> bit & 1))
                for bit in range(8):
                    seen.add(case + ("reference", bit, sample >> bit & 1))

    for lane in range(TILE_LANES):
        for above, offset in COMPARE_CASES:
            case = (lane, above, offset)
            wanted = [case + ("low", low) for low in range(16)]
            wanted += [case + ("parity", p) for p in (0, 1)]
            wanted += [case + (kind, bit, v) for kind, bits in (("target", 12), ("threshold", 12),
                                                                ("reference", 8))
                       for bit in range(bits) for v in (0, 1)]
            missing = [w for w in wanted if w not in seen]
            assert not missing, f"threshold cases not covered: {missing[:4]}"
    return tiles


def write_tile_vectors():
    folder = os.path.join(CASES, "tile")
    os.makedirs(folder, exist_ok=True)
    sets = (
        ("stereo", tile_random(random.Random(11), m.STEREO, 320)),
        ("flow", tile_random(random.Random(12), m.FLOW, 320)),
        ("hand", tile_hand(random.Random(13))),
        ("limits", tile_limits(random.Random(14))),
        ("reset", tile_reset(random.Random(15))),
        ("partial", tile_partial(random.Random(16))),
        ("compare", tile_compare(random.Random(17))),
        ("upper", tile_upper(random.Random(18), 160)),
    )
    for name, tiles in sets:
        tiles.write(os.path.join(folder, name + ".hex"))
        saturated = sum(c == 65535 for c in tiles.costs)
        print(f"tile/{name:9s} {len(tiles.records):5d} pixels, "
              f"{saturated} saturated, costs {min(tiles.costs)} to {max(tiles.costs)}")


def main():
    check = "--check" in sys.argv[1:]
    start = time.time()
    total = 0
    for name, builder in CASE_BUILDERS:
        began = time.time()
        frames = builder()
        check_frames(frames)
        results = m.run(frames)
        if check:
            slow = m.run(frames, fast=False)
            assert slow == results, f"{name}: scalar and vectorized models differ"
        write_case(name, frames, results)
        winners = [0] * 12
        for word in results:
            winners[word >> 112 & 0xF] += 1
        saturated = sum((word >> 96 & 0xFFFF) == 65535 for word in results)
        total += len(results)
        print(f"{name:9s} {len(frames)} frames {len(results):6d} pixels "
              f"{saturated:5d} saturated {time.time() - began:5.1f} s  winners {winners}")
    write_tile_vectors()
    print(f"{total} pixels in all, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
