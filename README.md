# Emei-RPT

Emei-RPT is the road-plane and ego-motion tracker of a driver-assist vision SoC. Every
frame it refines camera rotation, forward translation and road pitch and roll by
Gauss-Newton over a three-level road-region pyramid, one pixel per cycle, then folds the
plane into a two-state Kalman filter and sends a seven-word result record. It is one flat
ASAP7 block, `emei_rpt`, with a 1.0625 GHz compute clock (941 ps at SS), a 100 MHz
register ring and ten SRAM macros (eight `fakeram_256x128` window banks, two
`fakeregfile_128x64` template line buffers).

![Run 012, routed after its ECO: cells coloured by unit (names, and by nets for cells that synthesis renamed), macros outlined](runs/012_units.png)

Run 012 took the RTL of 9d561d7 from a fresh clone of c5e1dbb and an empty build folder
to a routed, filled layout and its sign-off in one `make signoff` call
(`runs/012_clean_build.rst`). Every stage times the clock gates as sign-off does,
synthesis maps the adders as Kogge-Stone, and one ECO stage follows the route. The call
took 5 h 15 min on the project's 15-core, 48 GiB machine, 4 h 30 min of it from synthesis to
GDS while other jobs shared the machine, with detailed routing at 36.0 GiB at most.
`make signoff THREADS=8 SIGNOFF_ARGS=--record` in that clone gave **SIGNOFF PASS, 28 checks passed**, with every own check passing (`runs/012_signoff.txt`). `signoff run signoff/emei_rpt.toml --release` on the same views gave **SIGNOFF PASS, 29 checks passed** (record included; `runs/012_release.txt`). Run 012 is release 1.1, rebuilt from a checkout of 21614cf. Release 1.2's flow is that of e2ec361, not yet signed off; its release run (run 014) started from a clean clone of that commit. Main after e2ec361 also carries a compute clock gate in the RTL and the tree stage (run 015), taken to the global route only (see Release 1.2). Figures below are from run 012 unless a row says otherwise.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,020 cycles per kpixel | 1,001 | bench `+test=workload` | met |
| Pass turnaround | 1,024 cycles | 736 (frame end) | bench `+test=workload` | met |
| Setup, func, 941 ps | >= 0 | +14.8 ps at SS (`job_start` to `u_solver.word[19]`), +145.8 ps at TT, +196.5 ps at FF | sign-off `slack`, run 012 | met |
| Hold, func and shift | >= 0 | worst +5.5 ps (shift at SS, `scan_in[11]` to `u_ne_array.accumulator[812]`), func at FF +8.4 ps | sign-off `slack`, run 012 | met |
| Clock-pin slew at TT | 60 ps | 53.3 ps, 0 of 16,889 pins over | sign-off `clocks`, run 012 | met |
| Port-register skew | 47 ps from the mean arrival | 35.1 / 28.0 / 24.9 ps at SS / TT / FF over 348 registers; own check 32.4 / 26.4 ps at SS / FF | sign-off `clocks`, `make port_skew`, run 012 | met |
| Signal slew | Liberty, 320 ps | 0 pins over at SS, TT and FF; worst 270.4 ps at FF (`_167748_/A1`) | sign-off `electrical`, run 012 | met |
| RTL against final netlist | match | 17169 of 17171 registers' next states proved equal to the RTL; not a full proof: 2 of 52458 compare points rest on 20000 random cycles (u_warp_sampler.s2_bottom[12], u_warp_sampler.s2_top[12]) | sign-off `rtl`, run 012 | met |
| Detailed routing | no violation | 0 violations, 723,266 um (the ECO's route from the guides) | sign-off `routing`, run 012 | met |
| LVS, DRC | as locked | pass | sign-off `lvs`, `drc`, run 012 | met |
| Static IR drop | 3% | 1.70% | sign-off `ir`, run 012 | met |
| Idle power at TT | at most 15% of full load | 11.22%: idle 3.73 mW, full load 33.26 mW, extracted wires | own `own_power`, run 012 | met |
| Scan chains | 12, balanced within one flop | 12 chains of 1,407 flops, one lockup latch; shift simulation passes | own `own_scan`, run 012 | met |
| No unknown control output after reset | none | none | own `own_reset`, run 012 | met |
| SLVT share of cells | 25% | 11.28% of 108,883 cells in the final netlist | own `own_slvt`, run 012 | met |
| Outline | die 1.6:1, 46% starting utilization | die 305.856 x 191.160 um (1.6000, 58,467 um2), 46.46% | `scripts/check_floorplan.tcl`, run 009; own `own_floorplan`, run 012 | met, frozen |
| Global-route overflow | 0 | 0 | run 012 | met |
| Placed cells | about 98,000 (corrected, see the specification's size section; ceiling 104,000 synthesized) | 97,786 synthesized, 108,883 placed in the final netlist; 97,515 after placement | run 012 | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% overall, 85.0% in control; every survivor argued equivalent in `tb/README.md` | sign-off `mutants`, RTL 9d561d7 | met |
| Coverage | 90% lines and branches | 99.53% lines, 99.14% branches | sign-off `coverage`, RTL 9d561d7 | met, in CI |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; `--release`: SIGNOFF PASS, 29 checks passed | `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of c5e1dbb, then `signoff run --release`, run 012, `runs/012_signoff.txt`, `runs/012_release.txt` | met |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Bit-exact reference model and generated test cases (`model/`, `tests/cases/`).
- Full RTL at STRIPS = 2 (`rtl/`), frozen with the outline (see the specification's
  RTL freeze section), with the later changes listed there.
- Unit benches (`tests/unit/`) and the top-level testbench with twelve runs, all
  passing on the RTL (`tb/`). Every mutant of the sign-off draw is caught or argued
  equivalent; mutant 96 is caught by the cycle trace of the stalls run.
- Constraints for `func` and `shift` (`constraints/`), with a written reason on every
  exception; `sdc`, `constrained` and `exceptions` pass.
- The flow from synthesis to GDS (`flow/`, `Makefile`), keyed to content, with one
  timing view in every stage and one scripted ECO stage on the routed database. Run
  012 ran it from a clean clone in one `make signoff` call, and its databases through the
  detailed route are the same bytes as run 011's.
- The whole sign-off of release 1.1: SIGNOFF PASS in one `make signoff THREADS=8` from a clean clone of c5e1dbb with an empty build folder, with every own check passing (run 012); `--release` on the same views: SIGNOFF PASS, 29 checks passed, record included. Release 1.0 (run 010, checkout of 93ab65d) was signed off by `make signoff` on a kept build.
- Hand-off views and their read-back (`make handoff`, `make handoff_check`), built on
  run 012's final database: every read-back step passes.
- Own checks for scan shift, four-state reset, idle and full-load power, port-register
  skew, SLVT share and floorplan, each seen to fail on a bad input; all pass on run 012.

Open (the pending list holds `own_power`, for the idle bound of release 1.2) and known
weaknesses:
- Release 1.2 is not signed off: no `make signoff` has run on main's flow, whose tree
  stage, placement and own checks changed after run 012. Its figures so far are trials
  on run 012's placement (`runs/013_clock_trials.rst`).
- Idle standard-cell power of release 1.2's flow is 3.22 mW on run 014's global route
  (estimated wires), above the release bound of 2.0 mW, because the trunk above the gates
  runs in idle. Main's compute clock gate (RTL after e2ec361) reads 1.51 mW at the same
  stage of its trial (`runs/015_compute_gate.rst`); it has not been routed in detail or
  signed off.
- About 1,000 hold cells come from shift-mode repair of D paths through logic (the ring
  registers into `cfg_compute` among them), which shift mode times although every flop
  then takes its scan input.
- No rule keeps a hold cell off a net that a setup-critical fanout shares; the scan
  order after the tree removes most such cases, not all.
- Clock-pin slew: trial J's routed views had 22 clock pins over 60 ps (SRAM gate clones
  and leaves sized on the placement estimate). The fix (BUFx12 taps, 40 ps leaf bound)
  has run only through the tree stage.
- The SRAM clock lead is not reached for every SRAM: in trial K four of the eight window
  banks lead their launching registers by less than 30 ps at FF (estimates, fakeram view).
- Run 012's whole `make signoff` call took 5 h 15 min, above the intended five hours or so:
  its stages shared the machine with other jobs for their first 2 h 20 min, its detailed
  route was stopped for 7.75 min to keep two routes within memory, and the ECO's route,
  alone, took 69.5 min against run 011's 52.4 for the same passes. Run 011's stages,
  alone, summed to 186.9 min to GDS with 64 min of sign-off.
- Func setup at SS is met by +14.8 ps. The ECO's route from the guides
  moves every wire; in run 012 it cost 16.0 ps against its repair's figure (run 011:
  20.2 ps), and the ECO now repairs to 30 ps of setup and 20% of slew margin for it.
  The worst path passes a 127 ps hold buffer on `job_start`'s output.
- The detailed route misses func setup at SS by 0.1 ps and has two slew misses, so the
  ECO routes the whole design a second time. The tree still balances gated branches
  coarsely: at the global route the worst path's launch clock came 56 ps after its
  capture clock.
- The ECO's margins act only where its func session finds a miss. Where only shift hold
  misses, the route from the guides could still move a func net near its limit; the
  final stage's counts and sign-off would show it.
- The ECO's timing reads the route's SPEF, whose nets named like instances (the 14
  useful-skew buffers' nets) lose their internal nodes (STA-1652); the final stage
  renames those nets and extracts afresh.
- The cycle trace of the bench holds the design's own cycles, not a bound of the
  specification (`tb/README.md`).
- With SPEED = 0 the system is singular and the pass makes no update.
- CI (`make test`) places without timing weights and stops at global placement.

## Release 1.2 (in progress, not signed off)

Main after e2ec361 adds a compute clock gate (run 015, `runs/015_compute_gate.rst`). One
gate at the clock entry, `u_gate_compute`, clocks the front end, the window, the lane, the
array and the solver, with a registered enable that covers every gate below it a cycle
ahead (`doc/clock_plan.rst`, Compute gate; design review K10 to K16). The bench, coverage
(99.53% of lines, 99.14% of branches) and the mutation check (30 of 30, 18 of 20 in
control, survivors 92 and 106 as before) pass on that RTL, and a top-level assertion
checks the covering rule in every run. Taken to the global route on 6 threads, with wires
estimated: idle 1.51 mW against 3.22 mW for e2ec361's flow at the same stage, full load
29.67 against 29.24 mW, setup +16.6 ps at SS with TNS 0, 7,047 repair and hold buffers
against 8,043, and port registers -21.0 to +32.5 ps from the mean at SS. It is not part of
release 1.2's release run.

Release 1.2 recovers power and area at release 1.1's timing. Its targets are the
project's own, beside the specification's: the sign-off goals in `signoff/emei_rpt.toml`
(cell area at most 16,000 um2, sign-off power at most 112.0 mW, func setup at SS at least
+10 ps) and the own checks `own_power` (full load at most 31.0 mW, idle at most 2.0 mW at
TT) and `own_buffers` (at most 3,000 hold buffers, at most 9,000 repair and hold buffers).
The clock and hold plan is `doc/clock_plan.rst`, reviewed as design review K1 to K9.

The flow on main carries these changes; no `make signoff` has run on it yet:
- The tree stage stitches the scan chains again after the tree, gate subtree by subtree
  and leaf by leaf, from the latest clock arrival to the earliest. Run 012's tree-stage
  repair put 4,766 of its 5,674 hold cells on scan links.
- The tree buffers are sized by slew after the build (BUFx4 leaves, BUFx8 inner buffers,
  where the slew allows), in place of the builder's BUFx12 on every net.
- Each SRAM clock pin has a clone of its own gate beside the macro, fed from the trunk
  through a tap buffer until the SRAM leads its launching registers by 30 ps at FF.
- The cells are mirrored after the global route's last legalization.
- Placement removes ABC's buffers before global placement, which rebuilt them anyway.

Trial K ran the flow of 470edee (the tree stage has changed since, as below) from placement
to the global route on run 012's
power-grid database (`runs/013_clock_trials.rst`): func setup at SS +6.0 ps after the
global route's repair with no failing endpoint (run 012: +8.1 ps), 0 overflow, 2,044 hold
buffers against 6,957 at the same stage, 8,054 repair and hold buffers against 13,782,
cell area 15,571 against 16,385 um2, port registers within 25.5 ps of their mean after the
tree, and own power on placement-estimated wires of 29.08 mW at full load and 3.13 mW in
idle against 33.70 and 3.88 mW. Trial J, an earlier tree on run 012's placement, was routed: 0 violations after
97.1 min at 34.2 GiB and +21.2 ps at SS on the detailed route; after the ECO and its route
from the guides, +21.0 ps at SS, 0 signal slew misses, 15,637 um2, 2,068 hold buffers, port
skew 36.3 / 27.1 ps at SS / FF, the scan shift check passing on the new chain order, and 29.17 mW at full load and 3.52 mW in idle on extracted
wires. Its clock pins missed 60 ps on 22 pins (up to 103.7 ps at SRAM gate clones and
76.6 ps at leaves), which sign-off would fail; the flow now takes BUFx12 for the SRAM taps
and a 40 ps leaf bound, not yet routed. The idle target of 2.0 mW is not reached: the trunk above the
gates keeps running, and stopping it needs a gate with an enable known a cycle ahead,
an RTL change of the gating (`doc/clock_plan.rst`).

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
clone of 4561472, which holds run 012's records, passed it in 7 min 20 s on an idle machine.
The timing-driven passes of global placement would add about 11 minutes, and no CI check
reads timing, so the flow's own placement (`place`) stays out of CI.

The whole build and sign-off, from a clean checkout:

```
make signoff THREADS=8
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
| Final views, extracted timing in both modes | `final` | `flow/final.tcl`, `flow/final_shift.tcl` | `final.odb`, `final.def`, `final.v` |
| GDS | `gds` | `scripts/def2gds.py` | `final.gds` |

Everything lands in `build/emei_rpt/`, with logs and reports beside the databases. In
run 012 the stages took 270.1 min from synthesis to GDS on a shared machine, the longest
being the detailed route (138.1 min on 8 threads, 7.75 min of it stopped, 34.3 GiB at
most) and the ECO's route (69.5 min on 14 threads, 36.0 GiB), and the sign-off with the
own checks beside it took 45 min; in run 011, alone, the stages took 186.9 min (84.7 and
52.4 min for the two routes) and the sign-off 64 min.

Make judges a stage by content, not by file dates. Each stage records a key beside its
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
On b8b45ae's netlist it reads 64 wrapper gates and 40 read-data flops.

Other targets: `congestion`, `cell_table`, `slvt_share`, `shift_check`, `bench`,
`mutants`, `early`.

### Hand-off views

```
make handoff THREADS=8
make handoff_check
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
