#!/bin/bash
# The compute-clock check must fail on a netlist in which a sequencer flop takes the compute clock.
set -eu
netlist=$1
bad=$(mktemp --suffix=.v)
trap 'rm -f "$bad"' EXIT
python3 - "$netlist" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"DFF\w+ \\job_start[^(]*\((.*?)\);", text, re.S)
clock = re.search(r"\.CLK\(([^()]*)\)", flop.group(1))
start = flop.start(1) + clock.start(1)
end = flop.start(1) + clock.end(1)
open(sys.argv[2], "w").write(text[:start] + "compute_clk" + text[end:])
PY
if python3 "$(dirname "$0")/compute_clock.py" "$bad" > /dev/null; then
  echo "compute_clock_fail: FAIL: the check passed a netlist with job_start on the compute clock"
  exit 1
fi
echo "compute_clock_fail: PASS: the check fails with job_start on the compute clock"
