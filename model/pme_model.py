# Bit-exact reference model of the Atria-PME engine

from dataclasses import dataclass

import numpy as np

SEEDS = (0xACE1, 0x1D2B, 0x3C4F, 0x5A67, 0x7B89, 0x9DAB, 0xBEEF)
LFSR_TAPS = 0xB400
STEPS_PER_PIXEL = 5

STEREO = 0
FLOW = 1

# neighbour candidates 1 to 4: offset to the neighbour, then the move
NEIGHBOURS = (
    (-1, -1, 1, 1),
    (0, -1, 0, 1),
    (1, -1, -1, 1),
    (-5, 0, 5, 0),
)

SAMPLE_DX = tuple(2 * (k % 5) - 4 for k in range(25))
SAMPLE_DY = tuple(2 * (k // 5) - 4 for k in range(25))

STEREO_BEAT = (24, 1, -11)
FLOW_BEAT = (12, 2, -5)


# Arithmetic helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_hypothesis(terms):
    word = 0
    for i, term in enumerate(terms):
        word |= (term & 0xFFFF) << (16 * i)
    return word


def unpack_hypothesis(word):
    return tuple(signed16(word >> (16 * i)) for i in range(6))


def result_word(hypothesis, cost, index):
    return pack_hypothesis(hypothesis) | (cost << 96) | (index << 112)


def frame_size(width, height):
    return clamp(width & ~7, 16, 1920), clamp(height, 16, 2047)


# Candidates

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_advance(state, steps):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def rotl16(value, amount):
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def perturbation(state, term, mask):
    if mask == 0:
        return 0
    field_bits = rotl16(state, 5 * term) & mask
    top = mask.bit_length() - 1
    if field_bits >> top & 1:
        return field_bits - (1 << (top + 1))
    return field_bits


def perturb(hypothesis, state, masks):
    return tuple(sat16(t + perturbation(state, i, masks[i]))
                 for i, t in enumerate(hypothesis))


def move(hypothesis, dxn, dyn):
    t0, t1, t2, t3, t4, t5 = hypothesis
    t0 = sat16(t0 + ((t1 * dxn + t2 * dyn) >> 8))
    t3 = sat16(t3 + ((t4 * dxn + t5 * dyn) >> 8))
    return (t0, t1, t2, t3, t4, t5)


def stereo_zero(hypothesis):
    return tuple(hypothesis[:3]) + (0, 0, 0)


def candidates(own, neighbours, states, masks, mode):
    """Twelve candidates in tile order.

    neighbours holds the winners at (x-1, y-1), (x, y-1), (x+1, y-1) and
    (x-5, y), with None for one outside the image.
    """
    result = [tuple(own)]
    for winner, (_, _, dxn, dyn) in zip(neighbours, NEIGHBOURS):
        result.append(tuple(own) if winner is None else move(winner, dxn, dyn))
    for state in states:
        result.append(perturb(own, state, masks))
    if mode == STEREO:
        result = [stereo_zero(c) for c in result]
    return result


# Window and reference beats

@dataclass
class Beat:
    col: int
    row: int
    lines: list

    def holds(self, c, rr):
        return (0 <= rr - self.row < len(self.lines)
                and 0 <= c - self.col < len(self.lines[0]))

    def pixel(self, c, rr):
        return self.lines[rr - self.row][c - self.col]


def beat_origins(anchor, mode):
    t0, t2, t3 = anchor[0], anchor[2], anchor[3]
    width, rows, col_offset = STEREO_BEAT if mode == STEREO else FLOW_BEAT
    row_offset = 0 if mode == STEREO else clamp(t3 >> 6, -3, 2)
    origins = []
    for b in range(5):
        dy = 2 * b - 4
        col = (((t0 << 8) + t2 * dy) >> 14) + col_offset
        origins.append((col, dy + row_offset))
    return origins, width, rows


def image_pixel(image, x, y):
    height = len(image)
    width = len(image[0])
    return image[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)]


def window_beats(target, x, y, anchor, mode):
    origins, width, rows = beat_origins(anchor, mode)
    beats = []
    for col, row in origins:
        lines = [[image_pixel(target, x + col + i, y + row + j) for i in range(width)]
                 for j in range(rows)]
        beats.append(Beat(col, row, lines))
    return beats


def weight_of(reference, x, y, dx, dy, weights):
    if dx == 0 and dy == 0:
        return weights[0]
    difference = abs(image_pixel(reference, x + dx, y + dy) - image_pixel(reference, x, y))
    return weights[difference >> 2]


def reference_beats(reference, x, y, weights):
    beats = []
    for b in range(5):
        dy = 2 * b - 4
        samples = [image_pixel(reference, x + 2 * j - 4, y + dy) for j in range(5)]
        sample_weights = [weight_of(reference, x, y, 2 * j - 4, dy, weights) for j in range(5)]
        beats.append((samples, sample_weights))
    return beats


# Cost of one hypothesis

def sample_position(hypothesis, k):
    t0, t1, t2, t3, t4, t5 = hypothesis
    dx = SAMPLE_DX[k]
    dy = SAMPLE_DY[k]
    u = (t0 << 8) + t1 * dx + t2 * dy
    v = (t3 << 8) + t4 * dx + t5 * dy
    pu = (dx << 6) + (u >> 8)
    pv = (dy << 6) + (v >> 8)
    return pu >> 6, pu & 63, pv >> 6, pv & 63


def find_held(beats, readable, c, rr):
    for b in readable:
        if beats[b].holds(c, rr):
            return beats[b].pixel(c, rr)
    return None


def sample_value(hypothesis, k, beats):
    """Interpolated target of sample k, or None when the sample is invalid."""
    ix, fx, iy, fy = sample_position(hypothesis, k)
    b = k // 5
    readable = range(max(0, b - 1), min(4, b + 1) + 1)
    held = {}
    for cx in (0, 1):
        for cy in (0, 1):
            held[cx, cy] = find_held(beats, readable, ix + cx, iy + cy)

    needed = [(0, 0)]
    if fx:
        needed.append((1, 0))
    if fy:
        needed.append((0, 1))
    if fx and fy:
        needed.append((1, 1))

    value = {(cx, cy): 0 for cx in (0, 1) for cy in (0, 1)}
    for cx, cy in needed:
        own = held[cx, cy]
        partner = held[cx, 1 - cy]
        if own is not None:
            value[cx, cy] = own
        elif partner is not None:
            value[cx, cy] = partner
        else:
            return None

    total = ((64 - fx) * (64 - fy) * value[0, 0] + fx * (64 - fy) * value[1, 0]
             + (64 - fx) * fy * value[0, 1] + fx * fy * value[1, 1])
    return (total + 128) >> 8


def sample_term(interpolated, reference, weight, threshold):
    if interpolated is None:
        clipped = threshold
    else:
        clipped = min(abs(interpolated - (reference << 4)), threshold)
    return (clipped * weight) >> 6


def hypothesis_cost(hypothesis, beats, references, threshold):
    """Cost of a candidate from the five window beats and five reference beats."""
    total = 0
    for k in range(25):
        samples, weights = references[k // 5]
        interpolated = sample_value(hypothesis, k, beats)
        total += sample_term(interpolated, samples[k % 5], weights[k % 5], threshold)
    return min(total, 65535)


# Frames

@dataclass
class Frame:
    mode: int
    width: int
    height: int
    threshold: int
    masks: list
    weights: list
    reference: list
    target: list
    field: list


def frame_lfsr_states(first_pixel, count):
    states = []
    current = [lfsr_advance(s, STEPS_PER_PIXEL * first_pixel) for s in SEEDS]
    for _ in range(count):
        states.append(tuple(current))
        current = [lfsr_advance(s, STEPS_PER_PIXEL) for s in current]
    return states


def run_frame_scalar(frame, states):
    width, height = frame_size(frame.width, frame.height)
    threshold = frame.threshold & 0xFFF
    winners = {}
    results = []
    for y in range(height):
        for x in range(width):
            n = y * width + x
            own = tuple(frame.field[n])
            neighbours = []
            for ox, oy, _, _ in NEIGHBOURS:
                nx, ny = x + ox, y + oy
                inside = 0 <= nx < width and 0 <= ny
                neighbours.append(winners[nx, ny] if inside else None)
            cands = candidates(own, neighbours, states[n], frame.masks, frame.mode)
            beats = window_beats(frame.target, x, y, cands[0], frame.mode)
            refs = reference_beats(frame.reference, x, y, frame.weights)
            costs = [hypothesis_cost(c, beats, refs, threshold) for c in cands]
            index = costs.index(min(costs))
            winners[x, y] = cands[index]
            results.append(result_word(cands[index], costs[index], index))
    return results


# Vectorized engine

_K = np.arange(25)
_DX = 2 * (_K % 5) - 4
_DY = 2 * (_K // 5) - 4
_ROW = _K // 5
_BEAT_DY = 2 * np.arange(5) - 4
_ROTATE = np.array([(5 * i) % 16 for i in range(6)])


class _Images:
    def __init__(self, frame):
        self.width, self.height = frame_size(frame.width, frame.height)
        self.mode = frame.mode
        self.threshold = frame.threshold & 0xFFF
        self.target = np.array(frame.target, dtype=np.int64)[:self.height, :self.width]
        self.reference = np.array(frame.reference, dtype=np.int64)[:self.height, :self.width]
        self.weights = np.array(frame.weights, dtype=np.int64) & 63
        self.masks = np.array(frame.masks, dtype=np.int64) & 0xFFFF


def _sat16(a):
    return np.clip(a, -32768, 32767)


def _move(h, dxn, dyn):
    out = h.copy()
    out[..., 0] = _sat16(h[..., 0] + ((h[..., 1] * dxn + h[..., 2] * dyn) >> 8))
    out[..., 3] = _sat16(h[..., 3] + ((h[..., 4] * dxn + h[..., 5] * dyn) >> 8))
    return out


def _perturb(own, states, masks):
    # own (N, 6), states (N, 7) -> (N, 7, 6)
    s = states[:, :, None]
    r = _ROTATE[None, None, :]
    rotated = ((s << r) | (s >> ((16 - r) % 16))) & 0xFFFF
    fields = rotated & masks[None, None, :]
    top = np.array([int(m).bit_length() - 1 if m else 0 for m in masks])
    sign = (fields >> top[None, None, :]) & 1
    p = np.where(sign == 1, fields - (np.int64(1) << (top + 1))[None, None, :], fields)
    p = np.where(masks[None, None, :] == 0, 0, p)
    return _sat16(own[:, None, :] + p)


def _costs(img, xs, ys, hyps, anchors):
    """Costs of N hypotheses at pixels (xs, ys), with windows of the anchors."""
    t = hyps
    u = (t[:, 0:1] << 8) + t[:, 1:2] * _DX + t[:, 2:3] * _DY
    v = (t[:, 3:4] << 8) + t[:, 4:5] * _DX + t[:, 5:6] * _DY
    pu = (_DX << 6) + (u >> 8)
    pv = (_DY << 6) + (v >> 8)
    ix, fx = pu >> 6, pu & 63
    iy, fy = pv >> 6, pv & 63

    a = anchors
    origin = ((a[:, 0:1] << 8) + a[:, 2:3] * _BEAT_DY) >> 14
    if img.mode == STEREO:
        width, rows, col_offset = STEREO_BEAT
        beat_rows = np.broadcast_to(_BEAT_DY, origin.shape)
    else:
        width, rows, col_offset = FLOW_BEAT
        beat_rows = _BEAT_DY + np.clip(a[:, 3:4] >> 6, -3, 2)
    beat_cols = origin + col_offset

    def held(c, rr):
        result = np.zeros(c.shape, dtype=bool)
        for j in range(5):
            col = beat_cols[:, j:j + 1]
            row = beat_rows[:, j:j + 1]
            readable = np.abs(_ROW - j) <= 1
            result |= readable & (c >= col) & (c < col + width) & (rr >= row) & (rr < row + rows)
        return result

    x = xs[:, None]
    y = ys[:, None]

    def target(c, rr):
        return img.target[np.clip(y + rr, 0, img.height - 1), np.clip(x + c, 0, img.width - 1)]

    held00, held01 = held(ix, iy), held(ix + 1, iy)
    held10, held11 = held(ix, iy + 1), held(ix + 1, iy + 1)
    p00, p01 = target(ix, iy), target(ix + 1, iy)
    p10, p11 = target(ix, iy + 1), target(ix + 1, iy + 1)

    need01 = fx != 0
    need10 = fy != 0
    need11 = need01 & need10
    valid = (held00 | held10)
    valid &= ~need01 | held01 | held11
    valid &= ~need10 | held10 | held00
    valid &= ~need11 | held11 | held01
    v00 = np.where(held00, p00, p10)
    v10 = np.where(held10, p10, p00)
    v01 = np.where(held01, p01, p11)
    v11 = np.where(held11, p11, p01)

    total = ((64 - fx) * (64 - fy) * v00 + fx * (64 - fy) * v01
             + (64 - fx) * fy * v10 + fx * fy * v11)
    interpolated = (total + 128) >> 8

    rx = np.clip(x + _DX, 0, img.width - 1)
    ry = np.clip(y + _DY, 0, img.height - 1)
    reference = img.reference[ry, rx]
    centre = img.reference[ys, xs][:, None]
    weight = img.weights[np.abs(reference - centre) >> 2]
    weight[:, 12] = img.weights[0]

    difference = np.abs(interpolated - (reference << 4))
    clipped = np.where(valid, np.minimum(difference, img.threshold), img.threshold)
    terms = (clipped * weight) >> 6
    return np.minimum(terms.sum(axis=1), 65535)


def run_frame_fast(frame, states):
    img = _Images(frame)
    width, height = img.width, img.height
    own = np.array(frame.field[:width * height], dtype=np.int64).reshape(height, width, 6)
    lfsr = np.array(states, dtype=np.int64).reshape(height, width, 7)
    masks = img.masks
    stereo = img.mode == STEREO
    winners = np.zeros((height, width, 6), dtype=np.int64)
    results = []
    columns = np.arange(width)

    for y in range(height):
        cands = np.zeros((width, 12, 6), dtype=np.int64)
        cands[:, 0] = own[y]
        for i, (ox, oy, dxn, dyn) in enumerate(NEIGHBOURS[:3]):
            nx = columns + ox
            inside = (nx >= 0) & (nx < width) & (y + oy >= 0)
            moved = _move(winners[y + oy, np.clip(nx, 0, width - 1)], dxn, dyn)
            cands[:, 1 + i] = np.where(inside[:, None], moved, own[y])
        cands[:, 5:] = _perturb(own[y], lfsr[y], masks)
        if stereo:
            cands[:, :, 3:] = 0

        costs = np.zeros((width, 12), dtype=np.int64)
        others = [0, 1, 2, 3] + list(range(5, 12))
        flat = cands[:, others].reshape(-1, 6)
        xs = np.repeat(columns, len(others))
        ys = np.full(xs.shape, y)
        anchors = np.repeat(cands[:, 0], len(others), axis=0)
        costs[:, others] = _costs(img, xs, ys, flat, anchors).reshape(width, len(others))

        for start in range(0, width, 5):
            group = columns[start:start + 5]
            left = group - 5
            moved = _move(winners[y, np.clip(left, 0, width - 1)], 5, 0)
            fifth = np.where((left >= 0)[:, None], moved, own[y, group])
            if stereo:
                fifth[:, 3:] = 0
            cands[group, 4] = fifth
            ys = np.full(group.shape, y)
            costs[group, 4] = _costs(img, group, ys, fifth, cands[group, 0])
            index = np.argmin(costs[group], axis=1)
            winners[y, group] = cands[group, index]
            for x, i in zip(group, index):
                results.append(result_word(tuple(int(t) for t in cands[x, i]),
                                           int(costs[x, i]), int(i)))
    return results


def run(frames, fast=True):
    """Result words of all frames of one case, from one core reset."""
    results = []
    pixel = 0
    for frame in frames:
        width, height = frame_size(frame.width, frame.height)
        count = width * height
        states = frame_lfsr_states(pixel, count)
        if fast:
            results += run_frame_fast(frame, states)
        else:
            results += run_frame_scalar(frame, states)
        pixel += count
    return results
