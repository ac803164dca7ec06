import math
from dataclasses import dataclass

CELLS = 1024
LINES = 1024
HYPOTHESES = 8


# NUMBER FORMATS

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, low=0, high=255):
    return max(low, min(high, value))


# TABLE CONTENTS

def sincos_entry(i):
    angle = 2 * math.pi * i / 1024
    sine = math.floor(math.sin(angle) * 16384 + 0.5)
    cosine = math.floor(math.cos(angle) * 16384 + 0.5)
    return ((cosine & 0xffff) << 16) | (sine & 0xffff)


def reciprocal(r):
    if r == 0:
        return 0xffff
    return min(0xffff, math.floor(1048576 / (2 * math.pi * r) + 0.5))


def sincos_table():
    return [sincos_entry(i) for i in range(256)]


def recip_table():
    return [(reciprocal(2 * k + 1) << 16) | reciprocal(2 * k) for k in range(512)]


@dataclass(frozen=True)
class Tables:
    sincos: tuple  # 256 words {C, S}
    recip: tuple   # 512 words {R(2k+1), R(2k)}

    @classmethod
    def default(cls):
        return cls(tuple(sincos_table()), tuple(recip_table()))


@dataclass(frozen=True)
class Config:
    east: tuple    # e per hypothesis, 1/64 cell per scan
    north: tuple   # n per hypothesis, 1/64 cell per scan
    gain: int      # g, fraction g/256

    @classmethod
    def from_registers(cls, disp, gain):
        east = tuple(signed(word, 12) for word in disp)
        north = tuple(signed(word >> 16, 12) for word in disp)
        return cls(east, north, gain & 0xff)


# GEOMETRY

def sin_cos(a, sincos):
    entry = sincos[a & 255]
    S = signed(entry, 16)
    C = signed(entry >> 16, 16)
    q = (a >> 8) & 3

    # Python integers do the 17-bit negation, so -(-32768) stays positive.
    if q == 0:
        return S, C
    if q == 1:
        return C, -S
    if q == 2:
        return -S, -C
    return -C, S


def geometry(a, cfg, sincos):
    sine, cosine = sin_cos(a, sincos)
    d = []
    c = []
    for e, n in zip(cfg.east, cfg.north):
        d.append(round_shift(e * sine, 14) + round_shift(n * cosine, 14))
        c.append(round_shift(e * cosine, 14) - round_shift(n * sine, 14))
    return d, c


# PER CELL

def reciprocal_of(r, recip):
    entry = recip[r >> 1]
    if r & 1:
        return (entry >> 16) & 0xffff
    return entry & 0xffff


def angular_shift(c, R):
    return saturate(round_shift(c * R, 10), -64, 64)


def sample(line, cell):
    if 0 <= cell < CELLS:
        return line[cell]
    return 0


def interpolate(first, second, weight):
    return first + round_shift(weight * (second - first), 6)


def interpolated_prior(r, d, c, R, lines):
    s = angular_shift(c, R)

    pa = -s
    la = pa >> 6
    wa = pa & 63

    pr = 64 * r - d
    ir = pr >> 6
    wr = pr & 63

    # lines[0..2] are lines a - 1, a, a + 1, so line a + la sits at la + 1. At pa = 64
    # line a + 1 is taken alone (weight 0 on the far line), so no line a + 2 is read.
    near = lines[la + 1]
    far = lines[la + 2] if wa else near
    v0 = interpolate(sample(near, ir), sample(near, ir + 1), wr)
    v1 = interpolate(sample(far, ir), sample(far, ir + 1), wr)
    return interpolate(v0, v1, wa)


def average(p, x, g):
    return saturate(p + round_shift(g * (x - p), 8))


def cell(r, x, d, c, R, g, lines):
    p = interpolated_prior(r, d, c, R, lines)
    return average(p, x, g)


# RECORD AND DETECTION

def record(values):
    word = 0
    for h, y in enumerate(values):
        word |= (y & 0xff) << (8 * h)
    return word


def detection(values):
    best = max(values)
    index = values.index(best)  # first of equal values, so the lowest index
    saturated = int(best == 255)
    return (saturated << 11) | (index << 8) | best


def unpack(word):
    return [(word >> (8 * h)) & 0xff for h in range(HYPOTHESES)]


# SWEEP

def sweep(a, video, window, cfg, tables):
    """Records and detections of sweep a.

    window holds the prior records (64-bit words) of lines a - 1, a and
    a + 1, 1024 cells each, and video the 1024 amplitudes of the sweep.
    """
    d, c = geometry(a, cfg, tables.sincos)
    lines = [[[(word >> (8 * h)) & 0xff for word in line] for line in window]
             for h in range(HYPOTHESES)]

    results = []
    for r in range(CELLS):
        R = reciprocal_of(r, tables.recip)
        values = [cell(r, video[r], d[h], c[h], R, cfg.gain, lines[h])
                  for h in range(HYPOTHESES)]
        results.append((record(values), detection(values)))
    return results
