"""Writes normal-equation array vectors: samples per pass and the sums the model forms."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from emei_model import ACC_BITS, TERMS, package_strips, products  # noqa: E402


def terms(rng, style):
    if style == "extreme":
        return [rng.choice([-256, 255]) for _ in range(7)]
    if style == "negative":
        signs = [rng.choice([-1, 1]) for _ in range(7)]
        return [-256 if s < 0 else 255 for s in signs]
    if style == "small":
        return [rng.randrange(-3, 4) for _ in range(7)]
    return [rng.randrange(-256, 256) for _ in range(7)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--passes", type=int, default=6)
    parser.add_argument("--samples", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    strips = package_strips()
    mask = (1 << ACC_BITS) - 1

    lines = [f"{args.passes:x}"]
    styles = ["extreme", "negative", "random", "small"]
    for index in range(args.passes):
        style = styles[index % len(styles)]
        acc = [[0] * TERMS for _ in range(strips)]
        counts = [0] * strips
        items = []
        strip = 0
        for _ in range(args.samples):
            # Mostly runs of one strip, as rows give, with occasional jumps.
            if rng.randrange(16) == 0:
                strip = rng.randrange(strips)
            accumulate = rng.randrange(8) != 0
            v = terms(rng, style)
            items.append((strip, int(accumulate), v))
            if accumulate:
                for k, product in enumerate(products(v)):
                    acc[strip][k] += product
                counts[strip] += 1
        lines.append(f"{len(items):x}")
        for strip, accumulate, v in items:
            lines.append(" ".join(["%x" % strip, "%x" % accumulate] + ["%x" % (t & 0x1FF) for t in v]))
        for s in range(strips):
            lines.append(" ".join("%x" % (a & mask) for a in acc[s]) + " %x" % counts[s])
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
