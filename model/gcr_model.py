"""Bit-exact functional model of the glyph coverage rasterizer."""

import math
import sys
from dataclasses import dataclass, field

SAMPLE_ROWS = 4
SPAN_PIXELS = 4
SPANS = 8
ROWS = 32
WORDS = ROWS * SPANS
WINDING_MIN = -128
WINDING_MAX = 127
# Bins at full rate are drained every 256 + 6 cycles.
BIN_CYCLES_MIN = 262


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Segment word

@dataclass(frozen=True)
class Segment:
    p0x: int
    p0y: int
    p1x: int
    p1y: int
    p2x: int
    p2y: int
    last: bool = False
    tag: int = 0


def unpack(word):
    fields = [wrap_signed(word >> (16 * i), 16) for i in range(6)]
    last = bool((word >> 96) & 1)
    tag = (word >> 97) & 0xFF
    return Segment(*fields, last=last, tag=tag)


def pack(p0x, p0y, p1x, p1y, p2x, p2y, last=False, tag=0, reserved=0):
    word = 0
    for i, value in enumerate((p0x, p0y, p1x, p1y, p2x, p2y)):
        if not -32768 <= value <= 32767:
            raise ValueError(f"coordinate {value} does not fit signed Q8.8")
        word |= wrap_unsigned(value, 16) << (16 * i)
    word |= int(bool(last)) << 96
    word |= (tag & 0xFF) << 97
    word |= (reserved & 0x7F) << 105
    return word


# Segment setup

@dataclass(frozen=True)
class Setup:
    neg: int
    q0x: int
    q0y: int
    q1x: int
    q1y: int
    q2x: int
    q2y: int
    ymin: int
    ymax: int
    by: int
    ay: int
    bb: int
    p0x: int
    bx: int
    ax: int
    horizontal: bool
    r_lo: int
    r_hi: int
    g: int

    @property
    def has_rows(self):
        return not self.horizontal and self.r_lo <= self.r_hi

    @property
    def jobs(self):
        if not self.has_rows:
            return 0
        return (self.r_hi - self.r_lo + 1) * (SPANS - self.g)


def setup(segment):
    s = segment

    # orientation
    if s.p2y < s.p0y:
        neg = 1
        q0x, q0y, q1x, q1y, q2x, q2y = s.p2x, s.p2y, s.p1x, s.p1y, s.p0x, s.p0y
    else:
        neg = 0
        q0x, q0y, q1x, q1y, q2x, q2y = s.p0x, s.p0y, s.p1x, s.p1y, s.p2x, s.p2y
    q1y = min(max(q1y, q0y), q2y)

    # shared coefficients
    ymin = wrap_signed(q0y, 16)
    ymax = wrap_signed(q2y, 16)
    by = wrap_unsigned(q1y - q0y, 16)
    ay = wrap_signed(q0y - 2 * q1y + q2y, 18)
    bb = wrap_unsigned(by * by, 32)
    p0x = wrap_signed(q0x, 16)
    bx = wrap_signed(q1x - q0x, 17)
    ax = wrap_signed(q0x - 2 * q1x + q2x, 18)

    # row range and span group
    horizontal = s.p0y == s.p2y
    r_lo = max(0, (ymin + 31) >> 8)
    r_hi = min(ROWS - 1, ((ymax + 223) >> 8) - 1)
    g = min(max(min(q0x, q1x, q2x) >> 10, 0), SPANS - 1)

    return Setup(neg, q0x, q0y, q1x, q1y, q2x, q2y, ymin, ymax, by, ay, bb,
                 p0x, bx, ax, horizontal, r_lo, r_hi, g)


def segment_jobs(st):
    if not st.has_rows:
        return []
    return [(row, span)
            for row in range(st.r_lo, st.r_hi + 1)
            for span in range(st.g, SPANS)]


# Crossing solver

@dataclass(frozen=True)
class Crossing:
    ys: int
    crossed: bool
    d: int
    disc: int
    s: int
    den: int
    t: int
    u: int
    v: int
    w: int
    x: int


def sample_y(row, k):
    return row * 256 + 32 * (2 * k + 1)


def divide(d, den):
    if den == 0:
        return 0
    if d >= den:
        return 65535
    return (d << 16) // den


def solve(st, row, k, divider=divide):
    ys = sample_y(row, k)
    crossed = st.ymin <= ys < st.ymax
    d = wrap_unsigned(ys - st.ymin, 16)
    disc = wrap_unsigned(st.bb + st.ay * d, 33)
    s = wrap_unsigned(math.isqrt(disc), 17)
    den = wrap_unsigned(st.by + s, 18)
    t = wrap_unsigned(divider(d, den), 16)
    u = wrap_signed((st.ax * t) >> 16, 18)
    v = wrap_signed(2 * st.bx + u, 19)
    w = wrap_signed((v * t) >> 16, 19)
    x = wrap_signed(st.p0x + w, 20)
    return Crossing(ys, crossed, d, disc, s, den, t, u, v, w, x)


# Contribution lanes

def lanes(st, crossing, span):
    if not crossing.crossed:
        return [0] * SPAN_PIXELS
    result = []
    for p in range(SPAN_PIXELS):
        column = 4 * span + p
        edge = (column + 1) * 256
        distance = min(max(edge - crossing.x, 0), 256)
        q = (distance + 8) >> 4
        result.append(-q if st.neg else q)
    return result


def contributions(st, row, span, k, divider=divide):
    return lanes(st, solve(st, row, k, divider), span)


def job_update(st, row, span, divider=divide):
    return [contributions(st, row, span, k, divider) for k in range(SAMPLE_ROWS)]


# Sequencer

@dataclass
class Slot:
    buffer: int
    first: bool
    last: bool
    empty: bool
    tag: int
    row: int = 0
    span: int = 0
    setup: Setup = None

    @property
    def addr(self):
        return self.row * SPANS + self.span


@dataclass
class Bin:
    index: int
    buffer: int
    tag: int
    setups: list
    slots: list = field(default_factory=list)

    @property
    def jobs(self):
        return sum(1 for slot in self.slots if not slot.empty)

    @property
    def padded(self):
        return self.slots[-1].setup is None

    @property
    def issue_cycles(self):
        return sum(max(1, st.jobs) for st in self.setups) + int(self.padded)

    @property
    def estimate_cycles(self):
        return max(self.issue_cycles, BIN_CYCLES_MIN)


def split_bins(segments):
    bins = []
    pending = []
    for segment in segments:
        pending.append(segment)
        if segment.last:
            bins.append(pending)
            pending = []
    return bins, pending


def bin_slots(setups, buffer, tag):
    slots = []
    for position, st in enumerate(setups):
        is_last_segment = position == len(setups) - 1
        for row, span in segment_jobs(st):
            slots.append(Slot(buffer, False, False, False, tag, row, span, st))
        if is_last_segment and not st.has_rows:
            slots.append(Slot(buffer, False, False, True, tag, setup=st))

    # A one-slot bin gets a padding slot so that every bin takes two.
    if len(slots) == 1:
        slots.append(Slot(buffer, False, False, True, tag))
    slots[0].first = True
    slots[-1].last = True
    return slots


def sequence(segments):
    groups, _ = split_bins(segments)
    bins = []
    for index, group in enumerate(groups):
        setups = [setup(segment) for segment in group]
        tag = group[-1].tag
        buffer = index & 1
        bins.append(Bin(index, buffer, tag, setups, bin_slots(setups, buffer, tag)))
    return bins


# Accumulation

def saturate(value):
    return min(max(value, WINDING_MIN), WINDING_MAX)


def accumulate(slots, divider=divide):
    # Words missing from the dictionary have a clear written-word flag.
    buffer = {}
    for slot in slots:
        if slot.empty:
            continue
        update = job_update(slot.setup, slot.row, slot.span, divider)
        old = buffer.get(slot.addr, [[0] * SPAN_PIXELS for _ in range(SAMPLE_ROWS)])
        buffer[slot.addr] = [[saturate(old[k][p] + update[k][p]) for p in range(SPAN_PIXELS)]
                             for k in range(SAMPLE_ROWS)]
    return buffer


# Resolve

def resolve_pixel(windings):
    magnitudes = [min(abs(w), 16) for w in windings]
    coverage = (sum(magnitudes) * 255 + 32) >> 6
    mask = 0
    for k, m in enumerate(magnitudes):
        if m >= 8:
            mask |= 1 << k
    return coverage, mask


def resolve_word(word, tag, addr):
    beat = 0
    for p in range(SPAN_PIXELS):
        coverage, mask = resolve_pixel([word[k][p] for k in range(SAMPLE_ROWS)])
        beat |= ((mask << 8) | coverage) << (12 * p)
    row, span = divmod(addr, SPANS)
    beat |= ((tag & 0xFF) << 8 | row << 3 | span) << 48
    return beat


def resolve(buffer, tag):
    empty_word = [[0] * SPAN_PIXELS for _ in range(SAMPLE_ROWS)]
    return [resolve_word(buffer.get(addr, empty_word), tag, addr) for addr in range(WORDS)]


# Whole block

@dataclass
class BinResult:
    index: int
    buffer: int
    tag: int
    segments: int
    jobs: int
    slots: int
    issue_cycles: int
    estimate_cycles: int
    beats: list


def run(words, divider=divide):
    segments = [unpack(word) for word in words]
    results = []
    for b in sequence(segments):
        beats = resolve(accumulate(b.slots, divider), b.tag)
        results.append(BinResult(b.index, b.buffer, b.tag, len(b.setups), b.jobs,
                                 len(b.slots), b.issue_cycles, b.estimate_cycles, beats))
    return results


def predicted_span_rate(results):
    # The first bin has no earlier drain to wait for.
    if not results:
        return 0.0
    jobs = sum(r.jobs for r in results)
    cycles = results[0].issue_cycles + sum(r.estimate_cycles for r in results[1:])
    return jobs / cycles if cycles else 0.0


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: gcr_model.py NAME.seg.hex [NAME.cov.hex]", file=sys.stderr)
        return 2

    results = run(read_hex(argv[1]))
    beats = [beat for r in results for beat in r.beats]
    for r in results:
        print(f"bin {r.index:3d} tag {r.tag:02x} buffer {r.buffer} segments {r.segments:4d} "
              f"jobs {r.jobs:5d} slots {r.slots:5d} cycles {r.estimate_cycles:5d}")
    print(f"beats {len(beats)} jobs {sum(r.jobs for r in results)} "
          f"predicted span rate {predicted_span_rate(results):.4f}")

    if len(argv) == 3:
        expected = read_hex(argv[2])
        mismatches = sum(1 for a, b in zip(beats, expected) if a != b)
        if mismatches or len(beats) != len(expected):
            print(f"MISMATCH: {mismatches} beats differ, {len(beats)} computed, {len(expected)} expected")
            return 1
        print("beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
