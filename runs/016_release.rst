Run 016: the commit sender change and the compute clock gate, from a clean clone
==============================================================================

The RTL of a57879b, with the commit sender change and the compute clock gate, taken from
a fresh ``git clone`` of a57879b with an empty build folder through synthesis, layout and
sign-off by ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record``. The first
call (16:37) built every stage to the GDS. Its final stage read +2.5 ps of func setup at
SS, under the release goal of +10 ps, so its sign-off was stopped and the flow gained a
threshold-voltage ECO stage on the routed database (b6e1094, mended in 90d7981). The
clone was moved to 90d7981 by ``git pull --ff-only``, and the third ``make signoff`` with
the same settings took every stage up to the ECO from the build by content key and ran
only the new stage, the final views, the GDS and the sign-off. The layout picture,
coloured by unit, is ``runs/016_units.png``.

What changed against run 014
----------------------------

- RTL: the compute clock gate (``u_gate_compute`` and its enable register
  ``compute_on``, ``runs/015_compute_gate.rst``) and the commit sender change in
  ``ring_node`` (specification, RTL freeze). Sign-off counts 97,786 synthesized cells in run 014 and
  98,048 here.
- Tree stage: the compute gate beside the clock pin, nested gates lifted to its output,
  the entry buffer, the root-delay rule by the port registers' mean and repeaters on long
  SRAM taps, all from run 015's trials.
- Detailed routing on 14 threads (``ROUTE_THREADS``), as the ECO's route.
- After the ECO's route, ``flow/eco_vt.tcl`` swaps the cells of func paths at SS under
  15 ps to their SLVT twins, which have the same footprint, so no wire changes.

Stages
------

Setup is the worst func slack at SS with its TNS, and hold the worst func slack at SS /
FF, from the stages' metrics files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014: setup at SS, TNS (ps)
     - Run 014: hold at SS / FF (ps)
     - Run 016: setup at SS, TNS (ps)
     - Run 016: hold at SS / FF (ps)
   * - Placement, before / after repair (ideal clocks)
     - -33.7 / +11.3, 0.0
     - +15.1
     - -44.0 / +9.5, 0.0
     - +15.2
   * - Clock tree, before / after repair
     - -1,010.0 / +5.6, 0.0
     - +28.4 / +7.5
     - -884.3 / +6.2, 0.0
     - +23.5 / +10.0
   * - Shift-mode hold, before / after
     - (shift)
     - -44.8 / -37.9, then +28.4 / +9.8
     - (shift)
     - -8.3 / -14.1, then +15.1 / +9.9
   * - Global route, before / after repair
     - -59.7 / +6.1, 0.0
     - +24.7 / +5.9
     - -66.1 / -27.8, -33.7
     - +17.7 / +3.1
   * - Detailed route, extracted
     - -1.9, -1.9
     - +19.1 / -1.3
     - +8.4, 0.0
     - +12.3 / -3.1
   * - ECO func, repaired (estimate under the SPEF)
     - +30.2, 0.0
     - +25.4 / +10.0
     - +21.5, 0.0
     - +18.7 / +10.0
   * - ECO shift, before / after repair
     - (shift)
     - -2.8 / -23.6, then +25.4 / +8.0
     - (shift)
     - -20.9 / -31.2, then +22.9 / +8.0
   * - Final stage, after the ECO's route
     - +30.4, 0.0
     - +27.6 / +6.6 (shift +26.6 / +4.1)
     - +2.5, 0.0
     - +19.1 / +8.4 (shift +12.8 / +1.8)
   * - Final stage, after the threshold-voltage ECO
     -
     -
     - +15.2, 0.0
     - +19.1 / +8.4 (shift +12.8 / +1.8)
   * - Sign-off
     - +30.4, 0.0
     - +4.1 (worst, shift at FF); func at FF +6.6
     - +15.2, 0.0
     - +1.8 (worst, shift at FF); func at FF +8.4

The global route's figure after repair (-27.8 ps) is the repair's +20.1 ps read again
on the routes of a full second global route after legalization and mirroring. The worst
path there is a clock-gating check into ``_173604_``, a nested gate lifted to the compute
gate's output, whose enable crosses the core through two wire buffers. The detailed
route took 8 passes (27,094, 3,006, 1,772, 35, 2, 1, 1, then 0 violations) for 759,952
um and, extracted, read +8.4 ps with TNS 0. The ECO's func session repaired 801 cells
and 1,654 nets (41 buffers on 25 nets for slew, 69 hold buffers) to +21.5 ps, and the
shift session 661 cells and 1,005 nets (hold at FF from -31.2 to +8.0 ps). The route
from the guides took 7 passes (26,711, 3,110, 1,581, 44, 3, 3, then 0 violations) for
760,282 um and cost 19.0 ps of func setup, leaving
one path under +10 ps: ``u_solver.word[54]`` to ``u_solver.din[21]`` at +2.5 ps, through
seven RVT logic cells and four LVT buffers. The next path read +15.1 ps.

Threshold-voltage ECO
---------------------

``flow/eco_vt.tcl`` extracts the routed database, takes every func path at SS under
15 ps and swaps its logic cells and buffers to their SLVT twins, and undoes a swap whose
output keeps less than 20 ps of func hold. Here one round swapped 12 cells on the
``din[21]`` path (``build/emei_rpt/reports/11_eco_vt_swaps.txt``) and none was undone.
The final stage, which extracts afresh, then read +15.2 ps at SS, the clock-gating check
into ``_173604_``, with hold unchanged.

Two faults of the stage's first form were found in this run and mended before the
sign-off:

- It wrote its database after extraction, which rewrites the wires. Sign-off on that
  GDS failed ``lvs`` and ``drc``: 14 wires, vias or pins of the database missing from
  the GDS, and 31,810 markers of V1 enclosure by M2 and 1,971 of five spacing rules on M2 to M4 and V1. The database
  had lost 29.5 MB. The swaps are now chosen in one session and applied in a second
  one to the routed database as read, and ``11_eco_vt.odb`` has the size of
  ``11_eco.odb``.
- Its summary figures after the swaps came from OpenSTA's worst-slack summary, which
  read -447.5 ps at SS where every reported path and the final stage read +15.2 ps. The
  figures now come from the worst paths.

Wall time and peak memory
-------------------------

From ``build/emei_rpt/reports/stage_times.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014: threads, wall time (min)
     - Run 016: threads, wall time (min)
     - Run 016: peak memory (GiB)
   * - Synthesis
     - 1, 4.2
     - 1, 5.2
     - 1.1
   * - Floorplan, scan flops, power grid
     - 8, 1.8
     - 8, 2.1
     - 1.7
   * - Placement and repair
     - 8, 22.3
     - 8, 19.7
     - 1.2
   * - Scan chains, clock tree
     - 8, 2.2
     - 8, 3.0
     - 2.2
   * - Tree repair
     - 8, 8.5
     - 8, 14.9
     - 2.3
   * - Shift-mode hold
     - 8, 2.8
     - 8, 2.9
     - 2.2
   * - Global route and repair
     - 8, 9.1
     - 8, 8.2
     - 3.3
   * - Detailed route
     - 8, 135.7
     - 14, 72.7
     - 35.5
   * - ECO, func and shift sessions
     - 8, 6.2
     - 8, 8.3
     - 6.7
   * - ECO route from the guides
     - 14, 76.0
     - 14, 71.8
     - 36.0
   * - Threshold-voltage ECO, both sessions
     -
     - 8, 2.9
     - 3.8
   * - Final views in both modes (at 90d7981)
     - 8, 4.1
     - 8, 4.7
     - 4.4
   * - Total, synthesis to the final views
     - 272.9
     - 216.4
     - 36.0

The first call went from synthesis to the final views in 3 h 35 min (16:37 to 20:12). The
detailed route on 14 threads took 72.7 min against 135.7 on 8, at 35.5 GiB against 34.2.

Sign-off
--------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` at 90d7981, on the
views of the threshold-voltage stage: **SIGNOFF PASS, 28 checks passed**, not applicable:
frozen, antenna, rebuilt, levels, faults, record; ``make signoff`` exited 0. The goals
passed: cell area 15,648 um2 (at most 16,000), power 110.8 mW (at most 112.0) and setup
at SS +15.2 ps (at least +10). Sign-off's figures: setup +15.2 ps at SS (``_173717_`` to
the enable of ``_173604_``), +120.0 at TT, +170.2 at FF; worst hold +1.8 ps (shift at FF,
``u_ring_node.commit_set[353]`` to ``cfg_compute[353]``), func at FF +8.4 ps; clock-pin
slew at TT 40.5 ps with none of 16,886 pins over 60 ps; port skew 26.8, 22.7 and 23.2 ps
at SS, TT and FF over 348 registers; worst signal slew 264.0 ps at SS; IR drop 1.71%; 0
routing violations, 760,280 um; ``rtl`` 17,185 of 17,187 registers' next states proved
equal, 0 differences in 64 random runs; mutants 30 of 30 and 17 of 20 in control. The
check lines are in ``runs/016_signoff.txt`` and the recorded figures in
``runs/signoff.csv``. ``lock`` passed in this clone.

``signoff run signoff/emei_rpt.toml --release --out build/signoff_release`` on the same
views, from a clone of cce1909 (which holds the recorded figures) with its build folder
linked to run 016's: **SIGNOFF PASS, 29 checks passed**, ``record`` included (every
figure within 2% of ``runs/signoff.csv``), in 57.6 min (``runs/016_release.txt``).

Own checks, all passing: ``own_slvt`` (11.48% of 103,353 cells), ``own_floorplan``,
``port_skew`` (8.5 / 13.1 ps at SS / FF), ``own_scan`` (12 chains, 16,881 flops),
``own_reset``, ``own_power`` and ``own_buffers`` (1,932 hold buffers, 8,597 repair and
hold buffers).

.. list-table::
   :header-rows: 1

   * - Own power at TT, extracted
     - Run 014
     - Run 016
     - Bound
   * - Full load, standard cells
     - 28.99 mW
     - 29.22 mW
     - 31.0 mW
   * - Idle, standard cells
     - 3.15 mW
     - 1.42 mW
     - 2.0 mW
   * - Idle share
     - 10.87%
     - 4.85%
     - 15%

In idle the free tree now holds 55 buffers (0.45 mW) and 152 always-on registers
(0.15 mW). Behind the compute gate, the gated tree's 2,393 buffers draw 0.27 mW, the
registers 0.30 mW and the logic 0.16 mW (``scripts/power_classes.tcl``).

``make handoff`` and ``make handoff_check`` on the final database, with the same
settings, passed every step (``files``, ``lef``, ``netlist_func``, ``netlist_shift``,
``physical``, ``model_SS``, ``model_TT``, ``model_FF``).

What failed or went unchecked
-----------------------------

- The first call's sign-off was stopped at 20:30 with 12 checks passed (``lock`` to
  ``rtl``), once the final stage's +2.5 ps showed that the setup goal would fail. Its
  ``slack``, ``power``, ``ir``, ``drc`` and ``lvs`` were not run on those views.
- The second call, on the first form of the threshold-voltage stage, failed ``lvs`` and
  ``drc`` (above) and was stopped at 21:00 with ``rtl`` its last check.
- The SRAM clock lead (30 ps at FF before the mean of the launching registers) is missed
  by ``u_bank_1``, at 21.3 ps; the other SRAM clock pins lead by 35.3 to 64.6 ps, and
  every SRAM input keeps at least 38.9 ps of hold slack (``scripts/sram_clock.tcl`` on
  the final views with the final SPEF, after the sign-off, ``runs/016_probes.txt``;
  estimates on the fakeram view).
- Shift-mode hold at FF is thin in the flow's final report (+1.8 ps).
