#!/usr/bin/env python3
"""Cell count and area of each unit, from the statistics of a hierarchical synthesis."""
import argparse
import collections
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fake")


def load(path):
    with open(path) as handle:
        text = handle.read()
    return json.loads(text[text.index("{"):])


def unit_of(module, top):
    # Yosys-slang names every elaborated instance module$top.path.to.instance.
    if "$" not in module:
        return None
    path = module.split("$", 1)[1].split(".")
    if path[0] != top:
        return None
    return path[1] if len(path) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json")
    parser.add_argument("--top", default="emei_rpt")
    args = parser.parse_args()

    modules = load(args.stat_json)["modules"]
    rows = collections.defaultdict(collections.Counter)
    for name, module in modules.items():
        name = name.lstrip("\\")
        unit = "(top)" if name == args.top else unit_of(name, args.top)
        if unit is None:
            continue
        for cell, count in module.get("num_cells_by_type", {}).items():
            if cell.startswith("$") or cell.lstrip("\\") in modules or "\\" + cell in modules:
                continue
            if MACRO.match(cell):
                rows[unit]["macros"] += count
                continue
            rows[unit]["cells"] += count
            if FLOP.match(cell):
                rows[unit]["flops"] += count
            elif BUFFER.match(cell):
                rows[unit]["buffers"] += count
        rows[unit]["area"] += float(module.get("area", 0.0))

    if not rows:
        sys.exit(f"{args.stat_json}: no units of {args.top} found")

    header = f"{'Unit':24s} {'Cells':>8s} {'Flops':>7s} {'Buffers':>8s} {'Macros':>7s} {'Area um2':>10s}"
    print(header)
    print("-" * len(header))
    total = collections.Counter()
    for unit in sorted(rows, key=lambda u: -rows[u]["cells"]):
        row = rows[unit]
        total.update(row)
        print(f"{unit:24s} {row['cells']:8d} {row['flops']:7d} {row['buffers']:8d} {row['macros']:7d} {row['area']:10.1f}")
    print("-" * len(header))
    print(f"{'Total':24s} {total['cells']:8d} {total['flops']:7d} {total['buffers']:8d} {total['macros']:7d} {total['area']:10.1f}")


if __name__ == "__main__":
    main()
