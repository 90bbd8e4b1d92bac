#!/usr/bin/env python3
"""Vectors and expected sampler output for the window unit bench."""
import argparse
import random
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
try:
    import emei_model
except ModuleNotFoundError as error:
    # Only the pixel functions are used here, so the solver module may be absent.
    if error.name != "solver_ucode":
        raise
    sys.modules["solver_ucode"] = types.SimpleNamespace(Solver=None)
    import emei_model

from emei_model import accepted, bilinear, front_end, motion, package_strips, sample_position
from emei_model import strip_of, strip_starts

STRIPS = package_strips()
FRACTION = 1 << 32
WIDTHS = (48, 40, 40, 48, 40, 40, 32, 32)


def fixed(pixels):
    return int(round(pixels * FRACTION))


def image(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def smooth(rng, scale=1.0):
    # Plane-like field: a shift, small linear terms and small quadratic terms, with random low bits.
    return [
        fixed(rng.uniform(-3, 3) * scale) + rng.randrange(FRACTION),
        fixed(rng.uniform(-0.01, 0.01) * scale) + rng.randrange(1 << 20),
        fixed(rng.uniform(-0.01, 0.01) * scale),
        fixed(rng.uniform(-3, 3) * scale) + rng.randrange(FRACTION),
        fixed(rng.uniform(-0.01, 0.01) * scale),
        fixed(rng.uniform(-0.02, 0.02) * scale) + rng.randrange(1 << 20),
        fixed(rng.uniform(-2e-5, 2e-5) * scale),
        fixed(rng.uniform(-2e-5, 2e-5) * scale),
    ]


def full_range(rng):
    return [rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)) for bits in WIDTHS]


class Pass:
    def __init__(self, rng, width, height, coef, frame_last=False):
        self.width = width
        self.height = height
        self.coef = coef
        self.frame_last = frame_last
        self.template = image(rng, width, height)
        self.current = image(rng, width, height)
        for k, bits in zip(coef, WIDTHS):
            assert -(1 << (bits - 1)) <= k < 1 << (bits - 1)
        # faults
        self.cur_lines = height          # lines sent on cur_
        self.short_line = None           # (line, beats) ended early
        self.late_line = None            # (line, extra beats) ended late
        self.tpl_rows = None             # template rows delivered before an early eop

    def cur_beats(self):
        beats = []
        per_line = self.width // 8
        for y in range(self.cur_lines):
            row = self.current[y % self.height]
            count = per_line
            if self.short_line and self.short_line[0] == y:
                count = self.short_line[1]
            if self.late_line and self.late_line[0] == y:
                count = per_line + self.late_line[1]
            for k in range(count):
                data = 0
                for i in range(8):
                    data |= row[(8 * k + i) % self.width] << (8 * i)
                last = k == count - 1
                beats.append((int(last), int(last and y == self.cur_lines - 1), data))
        return beats

    def writer_flags(self):
        error = (self.cur_lines != self.height or self.short_line is not None
                 or self.late_line is not None)
        return int(error), int(self.cur_lines < self.height)

    def items_and_expect(self):
        width, height = self.width, self.height
        starts = strip_starts(height, STRIPS)
        items, expect = [], []
        dropped = 0
        window_short = False
        tpl_abort = self.tpl_rows is not None
        for x, y, t, gx, gy in front_end(self.template, width, height):
            if tpl_abort and y >= self.tpl_rows:
                break
            strip = strip_of(y, starts)
            items.append((0, 0, x, y, t, gx & 0x1FF, gy & 0x1FF, strip, int(x == 1)))
            if window_short or min(y + 15, height - 1) >= self.cur_lines:
                window_short = True
                continue
            p = x - width // 2
            q = y - height // 2
            dx, dy = motion(self.coef, p, q)
            xi, fx, yi, fy = sample_position(x, y, dx, dy)
            keep = accepted(xi, yi, y, width, height)
            w = bilinear(self.current, xi, yi, fx, fy) if keep else 0
            dropped += 0 if keep else 1
            expect.append((0, int(keep), x, y, w, t, gx & 0x1FF, gy & 0x1FF, strip, 0, 0))
        abort = int(tpl_abort or window_short)
        items.append((1, int(tpl_abort), 0, 0, 0, 0, 0, 0, 0))
        expect.append((1, 0, 0, 0, 0, 0, 0, 0, 0, abort, dropped))
        return items, expect

    def check_w(self):
        return int(self.short_line is None)


def case_basic(rng):
    return [Pass(rng, 64, 40, smooth(rng)), Pass(rng, 64, 40, smooth(rng), True)]


def case_positions(rng):
    return [Pass(rng, 256, 24, smooth(rng, 3.0)), Pass(rng, 48, 30, smooth(rng, 5.0)),
            Pass(rng, 1024, 18, smooth(rng, 0.5)), Pass(rng, 128, 20, full_range(rng)),
            Pass(rng, 32, 40, full_range(rng)), Pass(rng, 64, 20, ties()),
            Pass(rng, 64, 20, ties(rng.randrange(1, 64)), True)]


def ties(slope=0):
    # Every position is exactly half a sixteenth from a step, so rne must pick the even one.
    return [5 << 27, slope << 28, 0, 7 << 27, 0, slope << 28, 0, 0]


def case_drop(rng):
    passes = []
    for lines in (15, -15, 15 - 1 / 16, 15 + 1 / 16, -(15 + 1 / 16), 15.5, -15.5, 16, -16):
        coef = [fixed(0.25), 0, 0, fixed(lines), 0, 0, 0, 0]
        passes.append(Pass(rng, 32, 48, coef))
    # dy runs through 15, 15 1/16, 15.5 and 16 lines over the rows, either way
    for sign in (1, -1):
        coef = [fixed(0.25), 0, 0, sign * fixed(15.25), 0, sign * fixed(0.04), 0, 0]
        passes.append(Pass(rng, 32, 48, coef))
    passes[-1].frame_last = True
    return passes


def case_residency(rng):
    passes = []
    for width, height, last in ((16, 13, False), (32, 37, False), (48, 3, True), (64, 48, False),
                                (16, 20, False), (32, 33, True), (16, 64, False), (48, 16, True)):
        passes.append(Pass(rng, width, height, smooth(rng, 2.0), last))
    return passes


def case_markers(rng):
    passes = [Pass(rng, 32, 30, smooth(rng)) for _ in range(10)]
    passes[1].cur_lines = 25                       # cur_ short, rows 1 to 9 sampled
    passes[3].cur_lines = 33                       # cur_ long
    passes[4].short_line = (5, 2)                  # early eol
    passes[5].late_line = (7, 3)                   # late eol
    passes[6].tpl_rows = 8                         # template ends early
    passes[7].tpl_rows = 0                         # template ends before any interior row
    passes[8].cur_lines = 1                        # cur_ ends after one line
    passes[9].frame_last = True
    return passes


def case_held(rng):
    # Once the window is full the writer writes line N while the sampler works on row N - 16, whose
    # line N - 16 is in the same bank, so a word waits in the holding register now and then. A late
    # eol one beat long, or an early eol one beat short, puts a second word right behind the line's
    # last full word, and the passes move that pair over lines 16 to 39, the eop line included.
    passes = []
    for line in range(16, 40):
        item = Pass(rng, 64, 40, smooth(rng, 0.3))
        if line % 2:
            item.short_line = (line, 7)
        else:
            item.late_line = (line, 1)
        passes.append(item)
    for line in (38, 39):
        item = Pass(rng, 64, 40, smooth(rng, 0.3))
        item.late_line = (line, 1)
        passes.append(item)
    passes[-1].frame_last = True
    return passes


def case_roll(rng):
    # A roll moves the footprint to the next line every 12 to 25 pixels along a row, so the store
    # must keep the old line's words, the new line's word and a straddle at once without slowing.
    passes = []
    for slope in (0.04, 0.06, 0.08, -0.06):
        for scale in (0.0, 0.02):
            coef = [fixed(0.5) + rng.randrange(FRACTION), fixed(scale), 0, fixed(0.3), fixed(slope), 0, 0, 0]
            passes.append(Pass(rng, 256, 24, coef))
    passes[-1].frame_last = True
    return passes


def case_throughput(rng):
    return [Pass(rng, 1024, 20, smooth(rng, 0.3)), Pass(rng, 256, 40, smooth(rng, 1.0), True)]


CASES = dict(basic=case_basic, positions=case_positions, drop=case_drop, residency=case_residency,
             markers=case_markers, held=case_held, roll=case_roll,
             throughput=case_throughput)


def write_case(name, directory, seed):
    rng = random.Random(f"{name}:{seed}")
    passes = CASES[name](rng)
    directory.mkdir(parents=True, exist_ok=True)
    mask = (1 << 64) - 1
    with open(directory / "passes.txt", "w") as out:
        out.write(f"{len(passes):x}\n")
        for item in passes:
            error, short = item.writer_flags()
            coef = " ".join(f"{k & mask:016x}" for k in item.coef)
            out.write(f"{item.width:x} {item.height:x} {int(item.frame_last)} {coef} "
                      f"{error} {short} {item.check_w()}\n")
    with open(directory / "cur.txt", "w") as out:
        for item in passes:
            for eol, eop, data in item.cur_beats():
                out.write(f"{eol} {eop} {data:016x}\n")
    with open(directory / "image.txt", "w") as out:
        for item in passes:
            for row in item.current:
                for k in range(item.width // 8):
                    data = sum(row[8 * k + i] << (8 * i) for i in range(8))
                    out.write(f"{data:016x}\n")
    items_file = open(directory / "fe.txt", "w")
    expect_file = open(directory / "expect.txt", "w")
    total = 0
    for item in passes:
        items, expect = item.items_and_expect()
        for fields in items:
            items_file.write(" ".join(f"{v:x}" for v in fields) + "\n")
        for fields in expect:
            expect_file.write(" ".join(f"{v:x}" for v in fields) + "\n")
        total += len(expect)
    items_file.close()
    expect_file.close()
    print(f"{name}: {len(passes)} passes, {total} expected items")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(name, args.output / name, args.seed)


if __name__ == "__main__":
    main()
