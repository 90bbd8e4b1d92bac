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


def cell_areas(paths):
    areas = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = area.match(line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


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
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell areas")
    args = parser.parse_args()

    modules = load(args.stat_json)["modules"]
    areas = cell_areas(args.liberty)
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
            rows[unit]["area"] += count * areas.get(cell.lstrip("\\"), 0.0)
            if FLOP.match(cell):
                rows[unit]["flops"] += count
            elif BUFFER.match(cell):
                rows[unit]["buffers"] += count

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
