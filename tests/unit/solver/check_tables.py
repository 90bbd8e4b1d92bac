#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import solver_ucode as su  # noqa: E402

# The seed table is typed into the RTL, and Newton-Raphson hides small errors in it, so compare it directly.
text = (ROOT / "rtl" / "solver.sv").read_text()
entries = {int(i): int(v) for i, v in re.findall(r"6'd(\d+): seed = 10'd(\d+);", text)}
expected = dict(enumerate(su.SEED_TABLE))
if entries != expected:
    bad = sorted(k for k in expected if entries.get(k) != expected[k])
    print(f"seed table in rtl/solver.sv differs from the model at {bad}")
    sys.exit(1)

# The microword layout must match word_t field by field.
body = re.search(r"typedef struct packed \{(.*?)\} word_t;", text, re.S).group(1)
fields = []
for line in body.strip().splitlines():
    match = re.match(r"\s*logic(?:\s*\[(\d+):0\])?\s+(\w+);", line)
    fields.append((match.group(2), int(match.group(1)) + 1 if match.group(1) else 1))
if fields != su.FIELDS:
    print("word_t in rtl/solver.sv differs from FIELDS in model/solver_ucode.py")
    sys.exit(1)
print("seed table and microword layout match")
