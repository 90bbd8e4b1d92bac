#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import HERE, build_cell_library, fail, macro_models

SYNCHRONIZERS = {"rst_n": "u_reset_sync.", "ring_rst_n": "u_ring_reset_sync."}


def cut_reset(text, port):
    # The asynchronous reset pins of the port's synchronizer flops are tied
    # high, so the reset never reaches the synchronized reset.
    prefix = re.escape("\\" + SYNCHRONIZERS[port])
    pattern = re.compile(r"^(\s*DFFASR\w+\s+" + prefix + r"\S*\s*\(.*?\.RESETN\()([^()]*)(\))", re.M | re.S)
    names = [match.group(0).split()[1] for match in pattern.finditer(text)]
    if not names:
        fail(f"--cut {port}: no synchronizer flop named {SYNCHRONIZERS[port]}* with a RESETN pin")
    print(f"CUT {port}: RESETN tied high on {', '.join(names)}")
    return pattern.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of an emei_rpt netlist.")
    parser.add_argument("netlist")
    parser.add_argument("outdir")
    parser.add_argument("--cut", choices=sorted(SYNCHRONIZERS),
                        help="cut this reset in a copy of the netlist; the check must then fail")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    if not Path(args.netlist).is_file():
        fail(f"{args.netlist} is missing")
    outdir = Path(args.outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    if args.cut:
        broken = outdir / f"cut_{args.cut}.v"
        broken.write_text(cut_reset(Path(args.netlist).read_text(), args.cut))
        args.netlist = str(broken)
    build_cell_library(outdir / "cells.v")

    # SIMULATION
    compile_command = ["iverilog", "-g2012", "-o", str(outdir / "reset_xcheck.vvp"), "-s", "reset_xcheck_tb",
                       str(HERE / "reset_xcheck_tb.sv"), args.netlist, *macro_models(),
                       "-l", str(outdir / "cells.v")]
    with open(outdir / "compile.log", "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {outdir / 'compile.log'}")
    compiled = time.time()
    with open(outdir / "simulation.log", "w") as log:
        subprocess.run(["vvp", "-n", str(outdir / "reset_xcheck.vvp")], stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time()

    # RESULT
    log = (outdir / "simulation.log").read_text()
    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "checked", "rst_n", "ring_rst_n")):
            print(line)
    print(f"run time: netlist compile {compiled - start:.0f} s, simulation {simulated - compiled:.0f} s")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if errors:
        fail(f"reset x-check: the simulation reported {errors[0]}")
    if "XCHECK PASS" in log and "UNKNOWN" not in log:
        print("PASS reset x-check: no control output unknown after reset")
        return
    if "XCHECK FAIL" in log:
        unknown = [line.split()[1] for line in log.splitlines() if line.startswith("UNKNOWN")]
        fail(f"reset x-check: unknown after reset: {' '.join(unknown)}")
    fail(f"reset x-check: simulation did not finish, see {outdir / 'simulation.log'}")


if __name__ == "__main__":
    main()
