#!/usr/bin/env python3
"""Checks what the compute clock gate drives in a synthesized netlist.

compute_on covers the enables of the wrapper gates below the compute gate and the
array's read-data register, which has no gate of its own. Any other load of the
compute clock (an inferred gate, a flop) could change in a cycle that compute_on
does not cover.
"""
import re
import sys

GATE = "u_gate_compute.u_icg"
READ_DATA = re.compile(r"^\\?acc_rd_data\b")
WRAPPER_GATE = re.compile(r"^u_(gate_[a-z]+|[a-z_]+(\.g_[a-z]+\[\d+\])?\.u_[a-z_]*gate)\.u_icg$")


def instances(text):
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        yield cell, name, pins


def main():
    if len(sys.argv) != 2:
        print("usage: compute_clock.py NETLIST", file=sys.stderr)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"compute_clock: FAIL: {error}")
        return 1

    cells = list(instances(text))
    gates = [pins for cell, name, pins in cells if name.lstrip("\\") == GATE]
    if len(gates) != 1 or "GCLK" not in gates[0]:
        print(f"compute_clock: FAIL: {len(gates)} instances of {GATE} with a GCLK pin")
        return 1
    clock = gates[0]["GCLK"]

    wrapper_gates = 0
    read_flops = 0
    others = []
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if net != clock or pin == "GCLK":
                continue
            plain = name.lstrip("\\")
            if cell.startswith("ICG") and pin == "CLK" and WRAPPER_GATE.match(plain):
                wrapper_gates += 1
            elif pin == "CLK" and READ_DATA.match(name):
                read_flops += 1
            else:
                others.append(f"{name} ({cell}/{pin})")

    print(f"compute clock {clock}: {wrapper_gates} wrapper gates, {read_flops} read-data flops, "
          f"{len(others)} other loads")
    for load in others[:20]:
        print(f"  other load: {load}")
    if others or wrapper_gates == 0 or read_flops == 0:
        print("compute_clock: FAIL")
        return 1
    print("compute_clock: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
