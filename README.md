# Emei-RPT

Emei-RPT is the road-plane and ego-motion tracker of a driver-assist vision SoC. Every
frame it refines camera rotation, forward translation and road pitch and roll by
Gauss-Newton over a three-level road-region pyramid, one pixel per cycle, then folds the
plane into a two-state Kalman filter and sends a seven-word result record. It is one flat
ASAP7 block, `emei_rpt`, with a 1.0625 GHz compute clock (941 ps at SS), a 100 MHz
register ring and ten SRAM macros (eight `fakeram_256x128` window banks, two
`fakeregfile_128x64` template line buffers).

![Run 016, routed after its ECOs: cells coloured by unit (names, and by nets for cells that synthesis renamed), macros outlined](runs/016_units.png)

Run 016 is the signed-off layout. It took the RTL of a57879b, with the commit sender
change and the compute clock gate, from a fresh clone of a57879b and an empty build
folder to a routed, filled layout, and finished with the flow of 90d7981, which adds a
threshold-voltage ECO stage after the ECO's route (`runs/016_release.rst`). `make
signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record` in that clone at 90d7981 gave
**SIGNOFF PASS, 28 checks passed** (`runs/016_signoff.txt`), with every own check
passing, the idle power bound included. `signoff run signoff/emei_rpt.toml --release`
on the same views, in a clone of cce1909 (the record committed), gave **SIGNOFF PASS, 29
checks passed**, record included (`runs/016_release.txt`). Main after 90d7981 differs from that clone in records, documents and the probe script `scripts/sram_clock.tcl`
only. Figures below are from run 016 unless a row says otherwise.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,020 cycles per kpixel | 1,001 | bench `+test=workload` | met |
| Pass turnaround | 1,024 cycles | 736 (frame end) | bench `+test=workload` | met |
| Setup, func, 941 ps | >= 0 | +15.2 ps at SS (`_173717_` to the enable of the clock gate `_173604_`), +120.0 ps at TT, +170.2 ps at FF | sign-off `slack`, run 016 | met |
| Hold, func and shift | >= 0 | worst +1.8 ps (shift at FF, `u_ring_node.commit_set[353]` to `cfg_compute[353]`), func at FF +8.4 ps | sign-off `slack`, run 016 | met |
| Clock-pin slew at TT | 60 ps | 40.5 ps, 0 of 16,886 pins over | sign-off `clocks`, run 016 | met |
| Port-register skew | 47 ps from the mean arrival | 26.8 / 22.7 / 23.2 ps at SS / TT / FF over 348 registers; own check 8.5 / 13.1 ps at SS / FF | sign-off `clocks`, `make port_skew`, run 016 | met |
| Signal slew | Liberty, 320 ps | 0 pins over at SS, TT and FF; worst 264.0 ps at SS (`u_win_writer.hold_pass_end` SI) | sign-off `electrical`, run 016 | met |
| RTL against final netlist | match | 17185 of 17187 registers' next states proved equal to the RTL; not a full proof: 2 compare points rest on 64 random runs of 20000 cycles, with 0 differences | sign-off `rtl`, run 016 | met |
| Detailed routing | no violation | 0 violations, 760,280 um (the ECO's route from the guides) | sign-off `routing`, run 016 | met |
| LVS, DRC | as locked | pass | sign-off `lvs`, `drc`, run 016 | met |
| Static IR drop | 3% | 1.71% | sign-off `ir`, run 016 | met |
| Idle power at TT | at most 15% of full load | 4.85%: idle 1.42 mW, full load 29.22 mW, extracted wires | own `own_power`, run 016 | met |
| Scan chains | 12, balanced within one flop | 12 chains of 1,406 or 1,407 flops (16,881), one lockup latch; shift simulation passes on the order stitched after the tree | own `own_scan`, run 016 | met |
| No unknown control output after reset | none | none | own `own_reset`, run 016 | met |
| SLVT share of cells | 25% | 11.48% of 103,353 cells in the final netlist | own `own_slvt`, run 016 | met |
| Outline | die 1.6:1, 46% starting utilization | die 305.856 x 191.160 um (1.6000, 58,467 um2), 46.46% | `scripts/check_floorplan.tcl`, run 009; own `own_floorplan`, run 016 | met, frozen |
| Global-route overflow | 0 | 0 | run 016 | met |
| Placed cells | about 98,000 (corrected, see the specification's size section; ceiling 104,000 synthesized) | 98,048 synthesized, 103,353 placed in the final netlist; 97,275 after placement | run 016 | met |
| Mutants | 85% of 30, 70% of 20 in control | 100% overall, 85.0% in control; every survivor argued equivalent in `tb/README.md` | sign-off `mutants`, RTL a57879b | met |
| Coverage | 90% lines and branches | 99.53% lines, 99.14% branches | sign-off `coverage`, RTL a57879b | met, in CI |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; `--release` SIGNOFF PASS, 29 checks passed | `make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of a57879b moved to 90d7981, run 016, `runs/016_signoff.txt`; `--release` on its views, `runs/016_release.txt` | met |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Bit-exact reference model and generated test cases (`model/`, `tests/cases/`).
- Full RTL at STRIPS = 2 (`rtl/`), frozen with the outline (see the specification's
  RTL freeze section), with the later changes listed there.
- Unit benches (`tests/unit/`) and the top-level testbench with twelve runs, all
  passing on the RTL (`tb/`). Every mutant of the sign-off draw is caught or argued
  equivalent.
- Constraints for `func` and `shift` (`constraints/`), with a written reason on every
  exception; `sdc`, `constrained` and `exceptions` pass.
- The flow from synthesis to GDS (`flow/`, `Makefile`), keyed to content, with one
  timing view in every stage, one scripted ECO stage on the routed database and a
  threshold-voltage ECO stage after it.
- The sign-off of run 016: SIGNOFF PASS, 28 checks passed, in `make signoff THREADS=8 ROUTE_THREADS=14` from a clean clone of a57879b with an empty build folder, finished at 90d7981 (see Release 1.3), with every own check passing, and `--release` SIGNOFF PASS with 29 checks passed on its views. Release 1.2 (run 014, clean clone of e2ec361), release 1.1 (run 012, clean clone of c5e1dbb) and release 1.0 (run 010, checkout of 93ab65d) were signed off before it, each with `--release` SIGNOFF PASS.
- The commit sender takes the set of a pending commit while the compute side is in
  reset (specification, RTL freeze), with a bench case for each failing order in
  `reset_compute` and `reset_both`, both seen to fail on the previous `ring_node`.
- Hand-off views and their read-back (`make handoff`, `make handoff_check`), built on
  run 016's final database: every read-back step passes.
- Own checks for scan shift, four-state reset, idle and full-load power, port-register
  skew, SLVT share, floorplan, buffer counts and the compute clock's loads, each seen to
  fail on a bad input. All pass on run 016.
- Release 1.2's own targets for hold buffers, repair and hold buffers, full-load and
  idle power, cell area, sign-off power and setup at SS, all met on run 016.

Open (the pending list is empty) and known weaknesses:
- Shift-mode hold at FF is the thinnest margin of run 016: +1.8 ps in sign-off, on the
  ring registers into `cfg_compute`.
- The threshold-voltage ECO's first form wrote its database after extraction, and the
  GDS streamed from it failed `drc` and `lvs` (`runs/016_release.rst`); the stage now
  applies its swaps in a second session to the routed database as read.
- In run 014, shift-mode hold repair added 1,353 cells on D paths through logic (the ring
  registers into `cfg_compute` among them), which shift mode times although every flop
  then takes its scan input, and the ECO's shift session 655 more.
- No rule keeps a hold cell off a net that a setup-critical fanout shares. Run 016's
  final views have none on a path under 20 ps of setup at SS: the worst of its 1,932
  hold buffers, on the `res_ready` input, leaves 26.7 ps, and 3 leave under 100 ps
  (`scripts/hold_slack.tcl`, `runs/016_probes.txt`).
- The SRAM clock lead (30 ps at FF before the mean of the launching registers) is missed
  by `u_bank_1` in run 016's final views: 21.3 ps. The other seven banks and both line
  buffers lead by 35.3 to 64.6 ps, and hold at every SRAM input has at least 38.9 ps of
  slack (`scripts/sram_clock.tcl` with the final SPEF, `runs/016_probes.txt`; estimates
  on the fakeram view).
- The ECO's margins act only where its func session finds a miss. Where only shift hold
  misses, the route from the guides could still move a func net near its limit; the
  final stage's counts and sign-off would show it.
- The ECO's timing reads the route's SPEF, whose nets named like instances (the
  useful-skew buffers' nets) lose their internal nodes (STA-1652); the final stage
  renames those nets and extracts afresh.
- The cycle trace of the bench holds the design's own cycles, not a bound of the
  specification (`tb/README.md`).
- With SPEED = 0 the system is singular and the pass makes no update.
- CI (`make test`) places without timing weights and stops at global placement.

## Release 1.3

Run 016 (`runs/016_release.rst`) carries two RTL changes against release 1.2, both
listed in the specification's RTL freeze table:
- The commit sender of `ring_node` takes the set of a pending commit while the compute
  side is in reset: the register view at the COMMIT write, or the defaults after a ring
  reset. Before, a COMMIT kept through `rst_n` sent registers written after it, and a
  ring reset inside `rst_n` let registers rewritten without a COMMIT start a frame.
- The compute clock gate `u_gate_compute` at the clock entry, with its registered enable
  `compute_on` (`doc/clock_plan.rst`, Compute gate; design review K10 to K16, and
  `runs/015_compute_gate.rst` for its trials).

The layout is new from synthesis; no ECO patch or metal change was made for the RTL
change. Against release 1.2 the flow routes on 14 threads (`ROUTE_THREADS=14`) and has
one more stage, `eco_vt` (`flow/eco_vt.tcl`), which swaps the cells of func paths at SS
under 15 ps after the ECO's route to their SLVT twins of the same footprint. In run 016
the ECO's route left +2.5 ps at SS on one path, and 12 swaps took it past the next path,
+15.2 ps. It is rebuilt by `make signoff THREADS=8 ROUTE_THREADS=14` in a clean checkout
of 90d7981 or later (libjemalloc2 must be installed for detailed routing).

| Release target | Run 014 | Run 016 | State |
|---|---|---|---|
| Hold buffers in the final netlist | 2,756 | 1,932 (at most 3,000) | met |
| Repair and hold buffers | 8,822 | 8,597 (at most 9,000) | met |
| Cell area, sign-off `cell_area_um2` | 15,637.8 um2 | 15,648 um2 (at most 16,000) | met |
| Full-load standard-cell power at TT, own check | 28.99 mW | 29.22 mW (at most 31.0) | met |
| Idle standard-cell power at TT, own check | 3.15 mW | 1.42 mW (at most 2.0) | met |
| Sign-off `power_mw` | 110.70 mW | 110.8 mW (at most 112.0) | met |
| Func setup at SS, sign-off | +30.4 ps | +15.2 ps (at least +10) | met |

`make handoff` and `make handoff_check` ran on run 016's final database with the same
settings, and every read-back step passes. `signoff run signoff/emei_rpt.toml --release`
on the same views gave SIGNOFF PASS with 29 checks passed, record included
(`runs/016_release.txt`, 57.6 min).

## Release 1.2

Release 1.2 is run 014 (`runs/014_release.rst`), built with the flow of e2ec361: one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone with an empty build
folder. It gave **SIGNOFF PASS with 28 checks passed** (`runs/014_signoff.txt`), every goal of the release included, and every own check passed but `own_power`, whose idle bound failed. `signoff run signoff/emei_rpt.toml --release` on the same views gave SIGNOFF PASS with 29 checks passed, record included (`runs/014_release.txt`). `make handoff` and `make handoff_check` ran on its final
database: every read-back step passes. It is rebuilt by `make signoff THREADS=8` in a
clean checkout of e2ec361 (libjemalloc2 must be installed for detailed routing). Its
RTL, constraints, bench and limits are release 1.1's. The flow changed in the tree stage,
placement and the global route (`doc/clock_plan.rst`, reviewed as design review K1 to
K9):
- The scan chains are stitched again after the tree, gate subtree by subtree and leaf by
  leaf, from the latest clock arrival to the earliest, before any hold repair. Run 012's
  tree-stage repair had put 4,766 of its 5,674 hold cells on scan links.
- The tree buffers are sized by slew after the build (BUFx4 leaves, BUFx8 inner buffers
  where the slew allows), in place of the builder's BUFx12 on every net.
- Each SRAM clock pin has a clone of its own gate beside the macro, fed from the trunk
  through a BUFx12 tap buffer until the SRAM leads its launching registers by 30 ps at FF.
- Placement removes ABC's buffers before global placement, and the cells are mirrored
  after the global route's last legalization.

Release 1.2's own targets, beside the specification's (sign-off goals in
`signoff/emei_rpt.toml`, own checks `own_power` and `own_buffers`):

| Release target | Run 012 | Run 014 | State |
|---|---|---|---|
| Hold buffers in the final netlist | 7,485 | 2,756 (at most 3,000) | met |
| Repair and hold buffers | 14,332 | 8,822 (at most 9,000) | met |
| Cell area, sign-off `cell_area_um2` | 16,426.7 um2 | 15,637.8 um2 (at most 16,000) | met |
| Full-load standard-cell power at TT, own check | 33.26 mW | 28.99 mW (at most 31.0) | met |
| Idle standard-cell power at TT, own check | 3.73 mW | 3.15 mW (at most 2.0) | missed |
| Sign-off `power_mw` | 114.47 mW | 110.70 mW (at most 112.0) | met |
| Func setup at SS, sign-off | +14.8 ps | +30.4 ps (at least +10) | met |

The idle bound was missed because the clock trunk above the unit gates, 245 buffers
and the 382 gates' clock pins, kept running while no pass ran (2.47 of the 3.15 mW).
Sizing the tree (runs 013 and 014) was the first attempt; the compute clock gate of
run 016 meets it (Release 1.3).


## Release 1.1

Release 1.1 is run 012, built with the flow of c5e1dbb: one `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone with an empty build folder gave SIGNOFF PASS with 28 checks passed and every own check passing, and `signoff run signoff/emei_rpt.toml --release` on the same views gave SIGNOFF PASS with 29 checks passed, record included (`runs/012_release.txt`). `make handoff` and `make handoff_check` ran on its final database: every read-back step passes. It is rebuilt by `make signoff THREADS=8` in a clean checkout of 21614cf, the last
commit with its flow (libjemalloc2 must be installed for detailed routing); main's later
flow is release 1.2's. Against
release 1.0 the flow changed as follows:
- Every stage from the floorplan on times each clock gate on its master clock, with the
  ICG cells' GCLK arc read without its condition; no generated clock is made.
- Synthesis maps every carry lookahead as Kogge-Stone, which took the solver's half
  sum, run 010's worst path, off the top.
- The tree stage gives capture registers near their limit a clock buffer of useful
  skew, and would move a failing path's launch register up its tree; the global
  route's repair keeps 20 ps of setup margin.
- One ECO stage (`flow/eco.tcl`) replaces the four of release 1.0: func and shift at SS
  and FF on the extracted route, repair to 30 ps of setup and 20% under the slew limit,
  guides for the changed nets only, and a route from the kept guides in a session of
  its own, or nothing where nothing misses.
- Detailed routing runs on jemalloc, 8 threads for the route and 14 for the ECO's,
  and every stage records its wall time and peak memory.

The RTL, constraints, bench and limit values are those of release 1.0. Run 011, the
same flow with the ECO's earlier margins (10% of slew, 20 ps of setup), failed sign-off's
`electrical` on 27 pins at FF (`runs/011_clean_build.rst`, `runs/011_signoff.txt`).

## Release 1.0

Release 1.0 is the commit that records this section's results, on the views of run 010
after its fourth ECO. It rests on the closing `make signoff THREADS=8
SIGNOFF_ARGS=--record` in the checkout of 93ab65d: **SIGNOFF PASS, 28 checks passed**, with every own check
passing. `signoff run signoff/emei_rpt.toml --release` on the same views and checkout
gave **SIGNOFF PASS, 29 checks passed (record included; `runs/010_release.txt`)**. Integration takes the views of `make handoff` from that final
database (`doc/integration.rst`).

Release 1.0 is rebuilt by `make signoff THREADS=8` in a checkout of f1dd77f. On a
machine of the project's kind (15 cores, 48 GiB) that rebuild, from a clean clone and an
empty build folder, gave run 010's recorded figures exactly through the first ECO, but
the second ECO's detailed route on 14 threads was killed by the kernel for memory
(46.7 GiB resident) at 80% of its first pass, 4 h 21 min after the start, and `make
signoff` stopped at `12_eco2_func.odb`. Started again on the same build, the route passed
that point at 47.4 GB and was stopped for lack of time. Release 1.0 therefore does not
rebuild within a working session on this machine kind, and one of two tries of that
route ran out of memory.

Earlier states, kept for the record: run 009's sign-off was SIGNOFF OPEN (its `--release` run
SIGNOFF FAIL, 25 passed), run 010's first sign-off SIGNOFF OPEN with 26 passed, and after its third ECO
SIGNOFF FAIL with 26 passed (func setup at SS, -14.0 ps, and a stale pending row).

## Running

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3 with the packages in
`requirements.txt`, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

```
make test
```

It runs two lanes side by side, and each goes on past a failure:
- the model self-checks and the committed cases, the unit benches, the sign-off bench
  with coverage (90% of lines and branches), and mutants;
- the flow on 4 threads (`TEST_THREADS`) through a global placement without timing
  weights (`flow/global_place.tcl`, `5_global_place.odb`), which stops on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply, then `scripts/check_floorplan.tcl` and `signoff run --early` on
  that placement.

In a clean clone `.ci/run` took 18 min 32 s on five cores shared with other jobs
(machine load 3 to 19), with mutants the longest step (run 009, `runs/009_content_keys.rst`).
The machine's CI run on a clean checkout of 8317b00 passed in 519 s (8 min 39 s); the
cycle trace added later costs about one second per bench pass. A clean clone of 7cd764c
passed `.ci/run` in 8 min 17 s with an empty HOME, on a machine otherwise idle, a
clean clone of f5fcc55 passed it in 10 min 20 s beside run 011's sign-off, and a clean
clone of c5e1dbb in 13 min 41 s at low priority beside run 012's detailed route; a clean
clone of 4561472, which holds run 012's records, passed it in 7 min 20 s on an idle machine. A clean clone of c716fd0 passed it in 10 min 35 s beside run 016's placement.
The timing-driven passes of global placement would add about 11 minutes, and no CI check
reads timing, so the flow's own placement (`place`) stays out of CI.

The whole build and sign-off, from a clean checkout:

```
make signoff THREADS=8 ROUTE_THREADS=14
```

It builds every stage below, streams the GDS, runs `signoff run signoff/emei_rpt.toml`
in full (both modes, every corner) and then the project's own checks. Each own check
runs even when an earlier one fails, and the target fails if any of them does.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Detailed routing runs on
`ROUTE_THREADS` (8 by default), the other stages on `THREADS`. Each stage appends its
wall time and peak memory to `build/emei_rpt/reports/stage_times.csv`.

Every stage from the floorplan on times the clock gates as sign-off does. The sequential
libraries are read from copies in the build in which each ICG cell's CLK to GCLK arc has
no condition, so the master clock passes a gate held open and no generated clock is
needed, and every stage that extracts the layout reads its parasitics back before it
reports.

| Stage | Target | Script | Database |
|---|---|---|---|
| Synthesis | `synth` | `flow/synth.tcl` | `synth.v` |
| Floorplan, macros, pins | `floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| Scan flops | `scan` | `flow/scan_replace.tcl` | `3_scan.odb` |
| Power grid | `pdn` | `flow/pdn.tcl` | `4_pdn.odb` |
| Global placement only, for CI | `global_place` | `flow/global_place.tcl` | `5_global_place.odb` |
| Placement and repair | `place` | `flow/place.tcl` | `5_place.odb` |
| Scan chains | `stitch` | `flow/scan_stitch.tcl` | `6_stitch.odb` |
| Clock tree | | `flow/cts.tcl` | `7_cts_tree.odb` |
| Port-register balancing, func repair with clock-skew moves | `cts` | `flow/cts_repair.tcl`, `flow/skew.tcl` | `7_cts.odb` |
| Shift-mode hold at SS and FF | `hold` | `flow/hold_shift.tcl` | `8_hold.odb` |
| Global route and repair | `grt` | `flow/global_route.tcl` | `9_grt.odb` |
| Detailed route and fill | `route` | `flow/detail_route.tcl` | `10_route.odb` |
| ECO on the extracted route: func at SS and FF, then shift at SS and FF; where either changed a cell, the whole design is routed again from its guides | `eco` | `flow/eco.tcl`, `flow/skew.tcl`, `scripts/spef_drop_nets.py`, `flow/detail_route.tcl` | `11_eco_func.odb`, `11_eco.odb` |
| Threshold-voltage ECO: func paths at SS under 15 ps take SLVT twins of the same footprint, chosen on the extracted route and applied to the routed database in a second session | `eco_vt` | `flow/eco_vt.tcl` | `11_eco_vt.odb` |
| Final views, extracted timing in both modes | `final` | `flow/final.tcl`, `flow/final_shift.tcl` | `final.odb`, `final.def`, `final.v` |
| GDS | `gds` | `scripts/def2gds.py` | `final.gds` |

Everything lands in `build/emei_rpt/`, with logs and reports beside the databases. In
run 016 the stages took 216.4 min from synthesis to the final views, the longest being
the detailed route (72.7 min on 14 threads, 35.5 GiB at most) and the ECO's route
(71.8 min on 14 threads, 36.0 GiB), and the sign-off with the own checks beside it
took 63 min. In run 014 the detailed route on 8 threads took 135.7 min.

Make judges a stage by content, not by file dates. The key holds the thread counts too,
so any `make` call on a flow target or a target that depends on one (`handoff`, the own
checks) must use the build's `THREADS` and `ROUTE_THREADS`: in run 014 a `make handoff
THREADS=4` rebuilt the first stages of a finished build. Each stage records a key beside its
output (`2_floorplan.odb.key`) with the hash of every input file, the upstream database
included, and the settings that change its result (`THREADS`, `CORNER`, the platform
path). A build copied into a new checkout is therefore reused, and a changed script
reruns its own stage and every stage after it, with make naming the changed input.
Note that a stage built on one thread count is rebuilt when make is called with
another. Outputs made before keys were recorded are still judged by their dates.

### Own checks

| Target | Check | Limit |
|---|---|---|
| `own_slvt` | `scripts/slvt_share.py`: SLVT share of the standard cells | 25% |
| `own_floorplan` | `scripts/check_floorplan.tcl`: starting utilization, outline ratio, macro and pin places, layers | 46%, 1.6:1 |
| `port_skew` | `scripts/port_skew.tcl` at SS and at FF, one corner a session, on the extracted layout read back: port-register arrival against the mean clock arrival (clock gates left out), and the registers' insertion delay | 47 ps |
| `own_scan` | `tests/gate/scan_shift.py`: shift simulation of every chain | exact |
| `own_reset` | `tests/gate/reset_xcheck.py`: four-state reset simulation | no unknown control output |
| `own_power` | `tests/power/run.sh`: idle and full-load standard-cell power at TT, and by cell class and clock position (`scripts/power_classes.tcl`) | idle at most 15% of full; release 1.2: full load at most 31.0 mW, idle at most 2.0 mW |
| `own_buffers` | `tests/layout/buffer_budget.py` on `scripts/cell_classes.tcl`: hold buffers, and repair and hold buffers, in the final netlist | release 1.2: 3,000 and 9,000 |
| `compute_clock` (in `make test`) | `tests/gate/compute_clock.py` on the synthesized netlist: every load of the compute gate's output is a wrapper gate or a read-data flop of the array | no other load |

The block is flat, so flat timing across a hierarchy does not apply.

**Floorplan.** Starting utilization and the outline ratio, the macros' places and
clearances, the ports' edges, the layers, and that every flop is a scan flop (bar the
reset synchronizers and the `scan_lockup_*` latches) whose SE, like every clock gate's,
is driven by `scan_en` or the buffer tree that shift-mode repair builds on it. In run
008's `make signoff` the check still required SE directly on `scan_en` and failed on
the final database (16,782 enables behind the buffer tree, and the lockup latch); it
now follows the tree and passes on that database, and a copy of it with one SE moved
to another net fails with one miss.

**Scan shift.** The chain order comes from `build/emei_rpt/7_scan_chains.txt`, which the
tree stage writes when it stitches the chains again by clock leaf. In shift mode (`scan_en` = `scan_mode` = 1, `clk` and `ring_clk` in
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
dump one window each and end with it (the idle one half a cycle after it, once the bench has
printed its figures), `pin_activity.py` turns the toggles into a SAIF of cell pins, and
OpenSTA reports power at TT with the SRAMs taken out. Wires come from a SPEF when one is
given, or else from the placed database's estimate. The check fails on any failed step, on
window times that differ between RTL and netlist, on a clock toggle count that does not fit
the window, on an ERROR line from the bench in either netlist run (neither reaches the
bench's verdict, which sign-off's gatesim judges), on less than 95% of pins annotated, and on
a ratio above 15%.
`tests/power/fail_check.sh` repeats a passing analysis with a 0.1% limit, with a full-load
bound of 0.1 mW, without the idle activity, with the activity under another scope and with
the idle window moved by 1 us, and all five must fail. The release bounds (31.0 mW at full
load, 2.0 mW in idle) are checked after the ratio.

**Buffers.** `scripts/cell_classes.tcl` counts the final database's cells by master and by
the names that each step gives them, and `tests/layout/buffer_budget.py` holds the hold
buffers to 3,000 and the design-repair, timing-repair and hold buffers to 9,000. It fails
on a missing count or file. On run 012's final database it fails with 7,485 and 14,332.

**Compute clock.** The compute gate's enable covers the wrapper gates below it and the
array's read-data register, and nothing else that it clocks (`doc/clock_plan.rst`, Compute
gate). The check lists the gate's loads in `build/emei_rpt/synth.v` and fails on any other
load, on a missing gate or on a netlist that cannot be read. `tests/gate/compute_clock_fail.sh`
moves `job_start`'s clock pin onto the compute clock in a copy, and the check must then fail.
On a57879b's netlist it reads 64 wrapper gates and 40 read-data flops.

Other targets: `congestion`, `cell_table`, `slvt_share`, `shift_check`, `bench`,
`mutants`, `early`.

### Hand-off views

```
make handoff THREADS=8 ROUTE_THREADS=14
make handoff_check THREADS=8 ROUTE_THREADS=14
```

`make handoff` writes the views of the final database into `build/emei_rpt/handoff/`
(`flow/handoff.tcl`, `flow/handoff_sdc.tcl`, `flow/handoff_corner.tcl`):

| View | File |
|---|---|
| GDS | `emei_rpt.gds` |
| Abstract | `emei_rpt.lef` |
| Netlist, without and with physical-only cells | `emei_rpt.v`, `emei_rpt_physical.v` |
| Extracted parasitics (one set of rules for SS, TT and FF) | `emei_rpt.spef` |
| Constraints of each mode | `emei_rpt_func.sdc`, `emei_rpt_shift.sdc` |
| Timing model, func | `emei_rpt_SS.lib`, `emei_rpt_TT.lib`, `emei_rpt_FF.lib` |
| Clock arrival, pin table | `emei_rpt_clocks_*.txt`, `emei_rpt_pins.txt` |

`make handoff_check` (`scripts/handoff_check.tcl`) reads every view back in a fresh
session and fails on a missing view, a file that does not read or a port budget that a
timing model misses. The integration notes describe the views and the steps.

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
