#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or an OpenROAD database."""
import argparse
import collections
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

ODB_DUMP = """
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
with open(sys.argv[2], "w") as out:
    for inst in design.getBlock().getInsts():
        out.write(inst.getMaster().getName() + "\\n")
"""


def masters_from_netlist(path):
    instance = re.compile(r"^\s*(\S+_ASAP7_75t_[A-Z]+|fake\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                yield match.group(1)


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = f"{scratch}/dump.py"
        listing = f"{scratch}/masters.txt"
        with open(script, "w") as handle:
            handle.write(ODB_DUMP)
        subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, path, listing],
                       check=True, stdout=subprocess.DEVNULL)
        with open(listing) as handle:
            return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or .odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        masters = masters_from_database(args.design)
    else:
        masters = list(masters_from_netlist(args.design))

    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        for suffix, flavour in FLAVOURS.items():
            if master.endswith(suffix):
                counts[flavour] += 1
                break
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.design}: no standard cells found")

    for flavour in ("LVT", "SLVT", "RVT"):
        print(f"{flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share {share:.2f}% of {total} cells, limit {args.limit:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
