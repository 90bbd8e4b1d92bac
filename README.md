# Emei-RPT

Emei-RPT is the road-plane and ego-motion tracker of a driver-assist vision SoC. Every
frame it refines camera rotation, forward translation and road pitch and roll by
Gauss-Newton over a three-level road-region pyramid, one pixel per cycle, then folds the
plane into a two-state Kalman filter and sends a seven-word result record. It is one flat
ASAP7 block, `emei_rpt`, with a 1.0625 GHz compute clock (941 ps at SS), a 100 MHz
register ring and ten SRAM macros (eight `fakeram_256x128` window banks, two
`fakeregfile_128x64` template line buffers).

![Placement of run 001](runs/001_placement.png)

The design is **not signed off**. It is placed on its designed floorplan and meets
setup at the slow corner after placement. Clock tree, routing, GDS and the full sign-off
run have not been done yet.

## Targets and results

Figures come from the commits named in each row, all with the RTL of commit 4551322. "Bench" is
`signoff run signoff/emei_rpt.toml --only lock,design,bench` in a clean checkout. Run 001
is recorded in `runs/001_first_placement.rst` (RTL 4551322, identical to this commit's RTL).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,020 cycles per kpixel | 1,001 | bench `+test=workload` at 82ed064 | met |
| Pass turnaround | 1,024 cycles | 730 (frame end), 605 to 607 within a frame | bench `+test=workload` at 82ed064 | met |
| Setup at SS, after placement | WNS >= 0 at 941 ps | +11.6 ps (run 001), +9.3 ps (run 002), +12.8 ps (run 003, clean checkout); ideal clocks | runs/ | met at placement |
| SLVT share of cells | 25% | 12.1% synthesized, 7.1% placed | run 001 | met |
| Starting utilization, outline | 46%, 1.6:1 | 45.97%, core 300.672 x 187.920 um | run 001 | met |
| Global-route overflow after placement | 0 | 0 | run 001 | met |
| Early sign-off (constraints, exceptions, taps) in both modes | pass | PASS (lock, placement, sdc, constrained, exceptions) | `signoff run --early` on the run 001 database at 792948a | met |
| Placed cells | planned 52,000 (ceiling 104,000) | 95,623 (run 004, single-bit clock gates); 104,457 in run 001 | runs 001, 004 | open: over plan, under the ceiling |
| Mutants | 26 of 30, 14 of 20 in control | passed the bars (10 survivors listed) | `signoff --only mutants` | met, survivors open |
| Coverage | 90% lines and branches | 99.45% lines, 98.93% branches | `signoff --only coverage` at 1bf8e91 | met, in CI |
| Hold at FF, clocks, routing, IR drop, DRC, LVS, power | as locked | not run | | open |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Bit-exact reference model and nine generated test cases (`model/`, `tests/cases/`).
- Full RTL at STRIPS = 2 (`rtl/`), unit benches (`tests/unit/`), and the top-level
  testbench with twelve runs, all passing on the RTL (`tb/`).
- Constraints for `func` and `shift` (`constraints/`) and the flow through global
  placement (`flow/`, `Makefile`), with placed WNS at SS inside the 47 ps allowance.

Open (each listed in `signoff/pending`):
- Size: 95,623 placed cells in run 004 (104,457 in run 001) against the planned 52,000. The per-unit table in
  `runs/001_cell_table.txt` shows every large unit two to three times its estimate. The
  planned size in the specification is to be corrected, and the flow's clock-gate
  inference on multi-bit registers is the first size step.
- Scan chain stitching, clock tree, hold repair, routing, GDS, and every sign-off check
  that needs them (gate simulation, equivalence, crossings, timing with parasitics, power,
  IR drop, DRC, LVS).
- Mutant survivors: clock-gate enables, a window-writer discard condition, a front-end
  skid condition, sampler store conditions and the reset synchronizer's scan path.
- `tpl_ready` passes a second gate after its flop (the template port opening between
  frames) besides the reset gate, which the port rule does not allow.
- One Jacobian shift serves all six terms, so the translation, pitch and roll terms come
  out small and the small test levels often fail the pivot test. With SPEED = 0 the
  system is singular and the pass makes no update.

## Running

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the packages in `requirements.txt`,
and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

```
make test
```

It runs the model self-checks and the committed cases, the unit benches, the sign-off
bench with coverage and mutants, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
`scripts/check_floorplan.tcl` on the placed database, and `signoff run --early` on it.
On 8 threads the flow takes about 50 minutes, most of it in timing-driven placement.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `congestion`,
`cell_table`, `slvt_share`, `bench`, `mutants`, `early`. Build products go to `build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `emei_rpt_pkg.sv` holds STRIPS and the register layout |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | reference model, solver microcode and interpreter, case generator |
| `tests/` | generated cases and unit benches |
| `constraints/`, `flow/`, `scripts/` | SDC per mode, flow stages, checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
