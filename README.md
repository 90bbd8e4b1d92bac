# Emei-RPT

Emei-RPT is the road-plane and ego-motion tracker of a driver-assist vision SoC. Every
frame it refines camera rotation, forward translation and road pitch and roll by
Gauss-Newton over a three-level road-region pyramid, one pixel per cycle, then folds the
plane into a two-state Kalman filter and sends a seven-word result record. It is one flat
ASAP7 block, `emei_rpt`, with a 1.0625 GHz compute clock (941 ps at SS), a 100 MHz
register ring and ten SRAM macros (eight `fakeram_256x128` window banks, two
`fakeregfile_128x64` template line buffers).

![Run 007 after global routing: cell outlines, macros and the M6 and M7 grid](runs/007_layout.png)

The design is **not signed off**. The full-size design is stitched, clock-tree built, hold-repaired in
both modes and globally routed with setup met at SS to within 1.5 ps and hold met at SS
and FF (run 007). Detailed routing was started and stopped unfinished (see run 007), so
there is no routed layout, GDS or sign-off of one yet. The figures below come from run
007, whose RTL is the frozen RTL of commit f6ebbba and whose flow is that of commit
82152b0, unless a row says otherwise.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,020 cycles per kpixel | 1,001 | bench `+test=workload` | met |
| Pass turnaround | 1,024 cycles | 730 (frame end) | bench `+test=workload` | met |
| Setup at SS, 941 ps | WNS >= 0 | -1.5 ps after global-route repair (TNS -1.5 ps), estimated wires | run 007 | open: no extracted timing |
| Hold at SS and FF, func | >= 0 | +26.8 ps (SS), +10.0 ps (FF) after global-route repair | run 007 | open: no extracted timing |
| Hold in shift mode | >= 0 | +9.6 ps (SS), +10.0 ps (FF) after repair | run 007 | open: no extracted timing |
| Port-register skew | 47 ps from the mean arrival | 168.8 ps at SS (177 of 352 port registers outside), 133.0 ps at FF, placement-estimated wires | `scripts/port_skew.tcl` on the run 007 global-route database | missed |
| Idle power at TT | at most 15% of full load | 13.3% (4.05 mW against 30.43 mW), placement-estimated wires | `tests/power/run.sh` on the run 007 global-route netlist | met on estimated wires |
| Scan chains | 12, balanced within one flop | 12 chains of 1,369 or 1,370 flops, one lockup latch; shift simulation passes both polarities | `tests/gate/scan_shift.py` on the run 007 global-route netlist | met |
| No unknown control output after reset | none | `res_last` unknown; every other control output known | `tests/gate/reset_xcheck.py` on the run 007 global-route netlist | missed in run 007; with the RTL fix (7edd933) the synthesized netlist passes, not yet in a layout |
| SLVT share of cells | 25% | 10.5% synthesized, 5.5% placed, 8.5% after global route | run 007 | met |
| Starting utilization, outline | 46%, 1.6:1 | 46.05%, core 294.624 x 184.140 um | run 007 | met, frozen |
| Global-route overflow | 0 | 0 | run 007 | met |
| Placed cells | planned 52,000 (ceiling 104,000 synthesized) | 95,821 synthesized, 97,533 placed, 109,850 after the tree and repairs | run 007 | open: over plan, synthesized count under the ceiling |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | `signoff --only mutants` at e3bf9e0 | met, survivors listed in `tb/README.md` |
| Coverage | 90% lines and branches | 99.53% lines, 99.06% branches | `signoff --only coverage` at b55515a | met, in CI |
| Whole sign-off, global-route database with fill | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass (design, bench, coverage, mutants, size, structure, crossings, equiv, gatesim, placement, macros, grid, drc, goals); rtl fails (array register names); routing and lvs fail and the extracting checks stop, as there are no detailed routes | `signoff run` on run 007, `runs/007_signoff_global_route.txt` | open |
| Routing, LVS, extracted timing, IR drop, sign-off power | as locked | not run on a routed layout | | open |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Bit-exact reference model and nine generated test cases (`model/`, `tests/cases/`).
- Full RTL at STRIPS = 2 (`rtl/`), frozen at f6ebbba with the outline (see the
  specification's RTL freeze section), unit benches (`tests/unit/`), and the top-level
  testbench with twelve runs, all passing on the RTL (`tb/`).
- Constraints for `func` and `shift` (`constraints/`), with a written reason on every
  exception.
- The flow from synthesis to GDS (`flow/`, `Makefile`), run on the full design through
  global routing (run 007): 12 scan chains stitched by location with a lockup latch, the
  clock tree with nested gates lifted and large gates cloned, hold repaired in both
  modes at SS and FF, global route with no overflow.
- Own checks for scan shift, four-state reset, idle and full-load power, port-register
  skew, SLVT share and floorplan, each seen to fail on a bad input.

Open (each listed in `signoff/pending`):
- Detailed routing. In run 007 the first pass took 45 minutes on 12 threads and left
  30,530 violations, with a peak of 37.9 GB, and the second pass was stopped at 40%
  (22,451 violations) because the run could not finish in the time left. 68% of the
  first pass's violations lie on M2, where global routing left most of the wire (M5
  and M7 carry under 4%), so the next run keeps more of M2 back in global routing. Fill, the routed GDS, and every check that needs
  them (routing, antenna, DRC, LVS, parasitics, extracted timing in both modes at both
  corners, electrical, clocks, power and IR drop) follow it.
- `make signoff` has not yet run to a verdict on a routed design. A whole sign-off run
  on the global-route database with fill (no detailed routes) is recorded in run 007:
  SIGNOFF FAIL with 14 checks passed, DRC among them on the placed cells, grid and fill.
- Port-register skew: the port registers reach from 187 to 407 ps at SS against a mean
  of 356 ps, because the always-open stream gate's own registers sit high in the tree
  and the SRAM clock pins load some leaves.
- `res_last` unknown after reset in run 007; fixed in the RTL after the freeze
  (7edd933), where the four-state check passes on the synthesized netlist. The fix is
  to be taken through the next layout run.
- The `rtl` check fails: synthesis names the elements of two-dimensional register
  arrays with one flat index (`store[100]`), the RTL reader with two (`store[0][382]`),
  so those registers are left unmatched and what they feed differs in the random runs.
  `equiv` (final against synthesized netlist) and `gatesim` pass.
- Size: 95,821 synthesized cells and 97,533 placed against the planned 52,000.
- Mutant survivors and the two equivalent mutants are listed in `tb/README.md`.
- `tpl_ready` passes a second gate after its flop (the template port opening between
  frames) besides the reset gate, which the port rule does not allow.
- One Jacobian shift serves all six terms, so the translation, pitch and roll terms come
  out small and the small test levels often fail the pivot test. With SPEED = 0 the
  system is singular and the pass makes no update.

## Running

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3 with the packages in
`requirements.txt`, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

```
make test
```

It runs the model self-checks and the committed cases, the unit benches, the sign-off
bench with coverage (90% of lines and branches) and mutants, the flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `scripts/check_floorplan.tcl` on the placed database,
and `signoff run --early` on it. On 8 threads it takes about 45 minutes, most of it in
timing-driven placement. The stages after placement are too long for CI.

The whole build and sign-off, from a clean checkout:

```
make signoff THREADS=8
```

It builds every stage below, streams the GDS, runs `signoff run signoff/emei_rpt.toml`
in full (both modes, every corner) and then the project's own checks. Each own check
runs even when an earlier one fails, and the target fails if any of them does.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

| Stage | Target | Script | Database |
|---|---|---|---|
| Synthesis | `synth` | `flow/synth.tcl` | `synth.v` |
| Floorplan, macros, pins | `floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| Scan flops | `scan` | `flow/scan_replace.tcl` | `3_scan.odb` |
| Power grid | `pdn` | `flow/pdn.tcl` | `4_pdn.odb` |
| Placement and repair | `place` | `flow/place.tcl` | `5_place.odb` |
| Scan chains | `stitch` | `flow/scan_stitch.tcl` | `6_stitch.odb` |
| Clock tree, func repair | `cts` | `flow/cts.tcl` | `7_cts.odb` |
| Shift-mode hold, one corner a session | `hold` | `flow/hold_shift.tcl` | `8_hold_ss.odb`, `8_hold.odb` |
| Global route and repair | `grt` | `flow/global_route.tcl` | `9_grt.odb` |
| Detailed route and fill | `route` | `flow/detail_route.tcl` | `10_route.odb` |
| Final views, extracted timing | `final` | `flow/final.tcl` | `final.odb`, `final.def`, `final.v` |
| GDS | `gds` | `scripts/def2gds.py` | `final.gds` |

Everything lands in `build/emei_rpt/`, with logs and reports beside the databases.

### Own checks

| Target | Check | Limit |
|---|---|---|
| `own_slvt` | `scripts/slvt_share.py`: SLVT share of the standard cells | 25% |
| `own_floorplan` | `scripts/check_floorplan.tcl`: starting utilization, outline ratio, macro and pin places, layers | 46%, 1.6:1 |
| `port_skew` | `scripts/port_skew.tcl` at SS and at FF, one corner a session: port-register arrival against the mean clock arrival, and the registers' insertion delay | 47 ps |
| `own_scan` | `tests/gate/scan_shift.py`: shift simulation of every chain | exact |
| `own_reset` | `tests/gate/reset_xcheck.py`: four-state reset simulation | no unknown control output |
| `own_power` | `tests/power/run.sh`: idle and full-load standard-cell power at TT | idle at most 15% of full |

The block is flat, so flat timing across a hierarchy does not apply.

**Scan shift.** The chain order comes from `build/emei_rpt/6_scan_chains.txt`, which the
stitching stage writes. In shift mode (`scan_en` = `scan_mode` = 1, `clk` and `ring_clk` in
phase at 100 MHz) a random pattern, its inverse and a flush are shifted through all 12
chains from an unknown state in Icarus Verilog. Every `scan_out` bit must equal the bit that
entered its chain as many cycles earlier as the chain has flops, inverted once per flop, and
every flop's `QN` is read at eight cycles and must match its place in the chain file. The
kit's RVT cell models are compiled under the LVT and SLVT names as well, without their
timing sections, and flop and latch outputs get 20 ps so that clock buffers without delay
cannot race the data. `--break` makes the middle flop of chain 5 take its neighbour's scan
input in a copy of the netlist: the check then fails (1,404 of 2,773 bits wrong, 683 flops
out of place).

**Four-state reset.** Flops and memories start unknown, inputs are known, `scan_en` =
`scan_mode` = 0, `rst_n` is low for 64 `clk` cycles and `ring_rst_n` for 4 `ring_clk`
cycles. After release, `tpl_ready`, `cur_ready`, `res_valid`, `res_last`, `res_done_irq` and
`scan_out` are checked over 3,171 `clk` cycles, and `ring_out` over 300 `ring_clk` cycles
while the ring carries payload bytes, reads and a packet for another station. `--cut rst_n`
(or `ring_rst_n`) ties off that reset's synchronizer in a copy of the netlist, and the
check then fails on the outputs behind it.

**Power.** The workload bench runs on the netlist in Verilator with zero-delay cell models
that `tests/power/liberty_models.py` writes from the TT Liberty. A run of the RTL bench
gives the two windows: full load over the streaming part of the last level-0 pass of frame
1, and idle over 3,000 cycles with both streams empty and the ring idle. Two netlist runs
dump one window each, `pin_activity.py` turns the toggles into a SAIF of cell pins, and
OpenSTA reports power at TT with the SRAMs taken out. Wires come from a SPEF when one is
given, or else from the placed database's estimate. The check fails on any failed step, on
window times that differ between RTL and netlist, on a clock toggle count that does not fit
the window, on less than 95% of pins annotated, and on a ratio above 15%.
`tests/power/fail_check.sh` repeats a passing analysis with a 0.1% limit, without the idle
activity, with the activity under another scope and with the idle window moved by 1 us, and
all four fail.

Other targets: `congestion`, `cell_table`, `slvt_share`, `shift_check`, `bench`,
`mutants`, `early`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `emei_rpt_pkg.sv` holds STRIPS and the register layout |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | reference model, solver microcode and interpreter, case generator |
| `tests/` | generated cases, unit benches, gate-level scan and reset checks, power check |
| `constraints/`, `flow/`, `scripts/` | SDC per mode, flow stages, checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, sign-off figures |
