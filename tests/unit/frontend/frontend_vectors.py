"""Writes template front-end vectors: beats with their markers and the items the model expects."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from emei_model import front_end, level_to_beats, package_strips, strip_of, strip_starts  # noqa: E402


def image(rng, width, height, style):
    if style == "ramp":
        return [[(3 * x + 7 * y) & 0xFF for x in range(width)] for y in range(height)]
    if style == "extreme":
        return [[rng.choice([0, 255]) for _ in range(width)] for _ in range(height)]
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def beats_of(lines_of_beats):
    return [(word, int(i == len(line) - 1), 0) for line in lines_of_beats for i, word in enumerate(line)]


def faulted_stream(rng, pixels, width, height, fault):
    """Beats of one pass with one marker fault, and the number of lines the front end starts."""
    per_line = width // 8
    lines = [level_to_beats([row], width, 1) for row in pixels]
    if fault == "short_line":
        victim = rng.randrange(height)
        lines[victim] = lines[victim][:rng.randrange(1, per_line)]
    elif fault == "long_line":
        victim = rng.randrange(height)
        lines[victim] = lines[victim] + [rng.getrandbits(64) for _ in range(rng.randrange(1, 4))]
    elif fault == "long_pass":
        lines = lines + [[rng.getrandbits(64) for _ in range(per_line)] for _ in range(rng.randrange(1, 3))]
    elif fault == "short_pass":
        lines = lines[:rng.randrange(1, height - 1)]
    beats = beats_of(lines)
    if fault == "missing_eol":
        victim = rng.randrange(height - 1)
        end = sum(len(line) for line in lines[:victim + 1]) - 1
        beats[end] = (beats[end][0], 0, 0)
    word, eol, _ = beats[-1]
    beats[-1] = (word, rng.choice([0, 1]) if fault == "short_pass" else eol, 1)
    return beats


def parse(beats, width, height):
    """The marker rules: returns lines started, error and short flags."""
    per_line = width // 8
    last = height - 1
    line = beat = 0
    error = short = 0
    started = 0
    for word, eol, eop in beats:
        eol = eol or eop
        if line > last or beat >= per_line:
            error = 1
            if eop:
                short = int(line < last)
                break
            if eol and line <= last:
                line, beat = line + 1, 0
            continue
        started = max(started, line + 1)
        if eol:
            if beat != per_line - 1:
                error = 1
            if eop:
                if line != last:
                    error = short = 1
                break
            line, beat = line + 1, 0
        else:
            beat += 1
    return started, error, short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--passes", type=int, default=30)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--large", action="store_true", help="add a 1024x24 and a 512x256 pass")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    strips = package_strips()

    plan = [(16, 3, "random", None), (16, 4, "extreme", None), (32, 5, "ramp", None)]
    if args.large:
        plan += [(1024, 24, "random", None), (512, 256, "ramp", None)]
    faults = ["short_line", "long_line", "short_pass", "long_pass", "missing_eol"]
    for fault in faults:
        plan += [(16, 3, "random", fault), (48, rng.randrange(4, 20), "random", fault)]
    while len(plan) < args.passes:
        width = 16 * rng.choice([1, 2, 3, rng.randrange(1, 17)])
        height = rng.choice([3, 4, rng.randrange(3, 40)])
        fault = rng.choice(faults) if rng.randrange(3) == 0 else None
        plan.append((width, height, rng.choice(["random", "extreme", "ramp"]), fault))

    out = [f"{len(plan):x}"]
    for width, height, style, fault in plan:
        pixels = image(rng, width, height, style)
        starts = strip_starts(height, strips)
        if fault is None:
            beats = beats_of([level_to_beats([row], width, 1) for row in pixels])
            beats[-1] = (beats[-1][0], 1, 1)
            started, error, short = height, 0, 0
            items = [(x, y, t, gx, gy) for x, y, t, gx, gy in front_end(pixels, width, height)]
        else:
            beats = faulted_stream(rng, pixels, width, height, fault)
            started, error, short = parse(beats, width, height)
            rows = range(1, min(started, height) - 1)
            items = [(x, y, 0, 0, 0) for y in rows for x in range(1, width - 1)]
        check = int(fault is None)
        out.append(" ".join("%x" % n for n in
                            [width // 16 - 1, height - 1] + starts +
                            [len(beats), len(items), check, short, error, short]))
        for word, eol, eop in beats:
            out.append("%016x %x %x" % (word, eol, eop))
        for x, y, t, gx, gy in items:
            out.append("%x %x %x %x %x %x %x" % (x, y, t, gx & 0x1FF, gy & 0x1FF,
                                                 strip_of(y, starts), int(x == 1)))
    Path(args.output).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
