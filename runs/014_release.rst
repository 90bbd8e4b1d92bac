Run 014: release 1.2 in one make signoff from a clean clone
==========================================================

The RTL of 9d561d7 and the flow of e2ec361, built by one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh ``git clone`` of the project with an empty build
folder, from synthesis through the GDS, the sign-off and the own checks, with no other
``make`` call on that build before its sign-off began. The call started at 01:14 and
ended at 06:42, 5 h 27 min later. The layout picture, coloured by unit, is
``runs/014_units.png``.

Run 015's trials of the compute gate (``runs/015_compute_gate.rst``) shared the machine
from 01:21 to 04:20, on 6 threads, with their power analyses and a mutation
check beside them, and ``.ci/run`` ran twice on clean clones at low priority on 7
pinned cores. No route of run 015 ran beside this run's routes.

What changed against run 012
----------------------------

The RTL, constraints, bench and limits are release 1.1's. The flow changed in the tree
stage, in placement and in the global route (``doc/clock_plan.rst``):

- Placement removes ABC's buffers before global placement.
- The tree buffers are sized by slew after the build, the SRAM clock pins take clones of
  their gates beside the macros fed from the trunk through ``BUFx12`` taps, and the scan
  chains are stitched again after the tree, gate subtree by subtree and leaf by leaf, from
  the latest clock arrival to the earliest, before any hold repair.
- The cells are mirrored after the global route's last legalization.
- ``own_power`` bounds full load to 31.0 mW and idle to 2.0 mW, ``own_buffers`` bounds
  hold buffers to 3,000 and repair and hold buffers to 9,000, and ``signoff/emei_rpt.toml``
  holds three release goals (cell area, sign-off power, setup at SS).

Stages
------

Setup is the worst func slack at SS with its TNS, and hold the worst func slack at SS /
FF, each after the stage's repair unless the row says otherwise, from the stages'
metrics files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012: setup at SS, TNS (ps)
     - Run 012: hold at SS / FF (ps)
     - Run 014: setup at SS, TNS (ps)
     - Run 014: hold at SS / FF (ps)
   * - Placement, before / after repair (ideal clocks)
     - -10.9 / +10.1
     - +16.5
     - -33.7 / +11.3, 0.0
     - +15.1
   * - Clock tree, before / after repair
     - -770.7 / -22.2, -75.7
     - +24.8 / +6.0
     - -1,010.0 / +5.6, 0.0
     - +28.4 / +7.5
   * - Shift-mode hold, before / after
     - (shift)
     - +24.8 / +9.7
     - (shift)
     - -44.8 / -37.9, then +28.4 / +9.8
   * - Global route, before / after repair
     - -49.7 / +8.1, 0.0
     - +26.2 / +6.6
     - -59.7 / +6.1, 0.0
     - +24.7 / +5.9
   * - Detailed route, extracted
     - -0.1, -0.1
     - +21.2 / +1.0
     - -1.9, -1.9
     - +19.1 / -1.3
   * - ECO func, repaired (estimate under the SPEF)
     - +30.8, 0.0
     - +26.7 / +10.0
     - +30.2, 0.0
     - +25.4 / +10.0
   * - ECO shift, before / after repair
     - (shift)
     - -12.2, then +8.0 at FF
     - (shift)
     - -2.8 / -23.6, then +25.4 / +8.0
   * - Final stage, after the ECO's route
     - +14.8, 0.0
     - +26.1 / +8.4 (shift +13.0 / +5.9)
     - +30.4, 0.0
     - +27.6 / +6.6 (shift +26.6 / +4.1)
   * - Sign-off
     - +14.8
     - +5.5 (worst, shift at SS); func at FF +8.4
     - +30.4, 0.0
     - +4.1 (worst, shift at FF); func at FF +6.6

The detailed route took 7 passes (27,015, 3,168, 1,749, 58, 7, 7, then 0 violations) for
763,076 um, against run 012's 25,215, 2,641, 1,429 and down to 0 for 723,002 um. It left
-1.9 ps of setup at SS, -1.3 ps of hold at FF and 27 slew misses at FF (worst 344.5 ps at
``u_solver.g_out[0].u_gate.u_icg/ENA``), so the ECO repaired them: 499 cells and 1,078
nets in func (slew and setup to +30.2 ps), then 1,312 cells and 1,688 nets in shift (hold at FF from
-23.6 to +8.0 ps), and routed the design again from its guides in 7 passes (27,444,
3,130, 1,788, 72, 3, 3, then 0 violations) for 763,910 um. The route kept the func
figure: the final stage read +30.4 ps at SS (run 012 lost 16.0 ps there), on
``acc_rd_index[0]`` to ``acc_rd_data[38]``, with ``u_solver.pc[2]`` to
``u_solver.word[19]`` at +30.6 ps.

Buffers by stage
----------------

Counted by ``scripts/cell_classes.tcl`` on each stage's database, and by what each hold
chain feeds with ``scripts/hold_buffers.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012: design / timing / hold
     - Run 014: design / timing / hold
   * - Placement repair
     - 5,759 / 0 / 0
     - 4,828 / 0 / 0
   * - Tree stage, func at SS and FF
     - 78 / 3 / 5,674
     - 108 / 10 / 654
   * - Shift-mode hold (with the ``scan_en`` tree)
     - 831 / 0 / 1,006
     - 811 / 0 / 1,353
   * - Global route, func
     - 9 / 145 / 277
     - 12 / 239 / 28
   * - ECO, func
     - 22 / 0 / 273
     - 58 / 0 / 66
   * - ECO, shift
     - 0 / 0 / 255
     - 0 / 0 / 655
   * - Final netlist
     - 6,699 / 148 / 7,485
     - 5,817 / 249 / 2,756

Run 012's tree stage put 4,766 of its 5,674 hold cells on scan links. With the chains
stitched again after the tree, run 014's tree stage adds 654, of which 104 feed a scan
input, 67 a register's data input and 477 logic. Shift mode now adds more than the tree
stage: 1,353 cells, 974 of them ahead of logic and 379 ahead of data inputs, on D paths
that shift mode times although every flop then takes its scan input (the ring registers
into ``cfg_compute`` among them). The final netlist has 2,756 hold buffers (run 012:
7,485) and 8,822 repair and hold buffers (14,332). No hold buffer sits on a path with
less than 30 ps of setup at SS: the worst, on the ``tpl_valid`` input, leaves 36.7 ps,
and 4 leave less than 100 ps, where run 012 had its worst at 14.8 ps (the 127 ps cell on
``job_start``'s shared net) and 34 under 100 ps (``scripts/hold_slack.tcl`` on each
final database with its SPEF). ``job_start``'s hold buffer is now one of the 16 loads of
its net, not ahead of them.

Clock tree
----------

- Nested gates lifted to the root: 107, with 103 joint enables; 42 gates split into 158
  clones.
- Tree buffers after sizing: of 1,992 leaves, 1,906 take ``BUFx4``, 52 ``BUFx8`` and 34
  ``BUFx12``; of 451 inner buffers 433 take ``BUFx8`` and the rest ``BUFx12`` (run 012:
  2,324 ``BUFx12`` of 2,503).
- Port registers after the tree's balancing (9 buffers): 343.1 to 377.8 ps against a
  mean of 352.3 ps at SS, -9.2 to +25.5 ps (run 012: -17.5 to +36.2 ps).
- SRAM clocks at FF against their launching registers at the tree stage: banks 0, 2, 4
  and 6 lead by 43.3 to 59.6 ps, banks 1, 3, 5 and 7 by 0.9 to 27.3 ps, and the line
  buffers by 20.8 to 31.0 ps (estimates, fakeram view). Four banks and two line-buffer
  pins miss the 30 ps lead, and repair mends the hold that is left.
- Clock-pin slew at TT on the global route's estimate: no register pin over 50 ps, and
  six gate clock pins over 60 ps, five of them SRAM gate clones at the end of their taps'
  long wires (up to 103.6 ps). Sign-off counts the register and latch pins.
- Final views (the flow's report, worst over the corners): 7 of 17,279 clock pins over
  60 ps, all gate pins, worst 87.2 ps at ``u_gate_window.u_icg_clone_2_sram_1/CLK``.
- Port-register skew (own check, extracted): 25.5 ps at SS and 19.0 ps at FF over 348
  registers (run 012: 32.4 and 26.4 ps).

Wire length and power
---------------------

Own power on the final netlist with the routed layout's SPEF, at TT, by class
(``scripts/power_classes.tcl``; run 012's classes from ``doc/clock_plan.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 014
   * - Wire length after the last route
     - 723,265 um
     - 763,910 um
   * - Full load: clock tree, gates and SRAM clock buffers
     - 12.00 mW
     - 7.59 mW
   * - Full load: registers
     - 10.00 mW
     - 10.19 mW
   * - Full load: logic, repair and hold buffers
     - 11.24 mW
     - 11.22 mW
   * - Full load, standard cells (bound 31.0 mW)
     - 33.26 mW
     - 28.99 mW
   * - Idle: clock tree, gates and SRAM clock buffers
     - 3.06 mW
     - 2.47 mW
   * - Idle, standard cells (bound 2.0 mW)
     - 3.73 mW
     - 3.15 mW
   * - Idle share (limit 15%)
     - 11.22%
     - 10.87%
   * - Sign-off ``power`` (whole workload, SRAMs included; goal 112.0 mW)
     - 114.47 mW
     - 110.70

The tree buffers' sizing took 4.4 mW off the clock tree at full load. In idle the free
tree (245 buffers, 1.75 mW), the 382 gates' clock pins (0.26 mW) and the SRAM taps on
it (0.20 mW) still toggle, so idle power misses the 2.0 mW bound. The scan wire after the
tree is longer (the chains' links went from 30.1 to 95.6 mm at the tree stage), which
accounts for part of the 40.6 mm of extra routed wire.

Wall time and peak memory
-------------------------

From ``build/emei_rpt/reports/stage_times.csv``. Peak memory is the largest resident
size of the stage's processes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Run 012: wall time (min)
     - Run 014: wall time (min)
     - Run 014: peak memory (GiB)
   * - Synthesis
     - 1
     - 4.2
     - 4.2
     - 1.0
   * - Floorplan, scan flops, power grid
     - 8
     - 1.7
     - 1.8
     - 1.7
   * - Placement and repair
     - 8
     - 17.7
     - 22.3
     - 1.3
   * - Scan chains, clock tree
     - 8
     - 1.5
     - 2.2
     - 1.8
   * - Tree repair (with the scan order after the tree)
     - 8
     - 11.9
     - 8.5
     - 2.2
   * - Shift-mode hold
     - 8
     - 3.3
     - 2.8
     - 2.1
   * - Global route and repair
     - 8
     - 10.7
     - 9.1
     - 3.3
   * - Detailed route
     - 8
     - 138.1
     - 135.7
     - 34.2
   * - ECO, func and shift sessions
     - 8
     - 7.0
     - 6.2
     - 6.7
   * - ECO route from the guides
     - 14
     - 69.5
     - 76.0
     - 36.1
   * - Final views in both modes (the GDS is not timed)
     - 8
     - 4.1
     - 4.1
     - 4.4
   * - Total, synthesis to GDS
     -
     - 270.1
     - 272.9
     - 36.1
   * - Sign-off with the own checks beside it
     -
     - 45
     - 54
     -

The call started at 01:14 and wrote the GDS at 05:48, 4 h 33 min later. Memory stayed
below 40 GiB in every stage. The detailed route took as long as run 012's, although run
012's was stopped for 7.75 minutes; run 015's trials and their checks shared the machine
with it. The last six rows of the stage table in the build (``2_floorplan`` to ``4_pdn``
at 05:52 to 05:55) are not part of this run's flow: they come from the mistake described
below.

What failed or went unchecked
-----------------------------

- At 05:52, while the sign-off ran, ``make handoff THREADS=4`` was called in the same
  clone. The stage keys include the thread count, so make took the build's stages as out
  of date, rebuilt ``2_floorplan`` to ``4_pdn`` on 4 threads and started placement; the
  own-check loop of ``make signoff``, at ``own_scan``, then rebuilt the same stages on 8
  threads. Both were stopped at placement at 06:02. No database after ``4_pdn`` was
  written again: the final views and the GDS date from 05:44 to 05:48, and the sign-off
  run, which reads only those, went on. ``own_scan``, ``own_reset``, ``own_power`` and
  ``own_buffers`` therefore did not run inside ``make signoff``; they ran afterwards with
  the Makefile's own recipes on the same final views, and so did ``make handoff``'s
  recipe. ``make handoff_check`` and ``make unit_map`` ran as make targets, which rebuild
  nothing.
- ``own_power`` fails on its release bound: idle 3.15 mW against 2.0 mW (pending list).
- The SRAM lead of 30 ps at FF is missed by four banks and line buffer 0 at the tree
  stage (estimates, fakeram view); repair mends the hold that is left.
- Seven gate clock pins, SRAM gate clones at the end of their taps' wires, slew over
  60 ps in the flow's report. Sign-off's clock-pin slew counts register and latch pins.
- Run 015's trials, two clean-clone CI runs and this run's probes shared the machine with
  the placement, the tree stage and the detailed route.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record``, the one call that built this run:
**SIGNOFF PASS, 28 checks passed**, not applicable: frozen, antenna, rebuilt, levels,
faults, record. The goals passed: cell area 15,638 um2 (at most 16,000), power 110.7 mW
(at most 112.0) and setup at SS +30.4 ps (at least +10). Sign-off's figures: setup +30.4
ps at SS (``acc_rd_index[0]`` to ``acc_rd_data[38]``), +140.0 at TT, +180.1 at FF; worst
hold +4.1 ps (shift at FF, ``u_ring_node.commit_set[233]`` to ``cfg_compute[233]``), func
at FF +6.6 ps; clock-pin slew at TT 31.0 ps with none of 16,889 pins over 60 ps; port
skew 25.4, 22.6 and 22.0 ps at SS, TT and FF; worst signal slew 259.7 ps at FF; IR drop
1.71%; 0 routing violations; ``rtl`` 17,179 of 17,181 registers' next states proved
equal, 0 differences in 64 random runs. The check lines are in ``runs/014_signoff.txt``
and the recorded figures in ``runs/signoff.csv``. ``lock`` passed in this clone.

Own checks: ``own_slvt`` (12.08% of 103,359 cells), ``own_floorplan``, ``port_skew``
(25.5 / 19.0 ps), ``own_scan``, ``own_reset`` and ``own_buffers`` (2,756 and 8,822)
pass; ``own_power`` fails on its release bound, idle 3.15 mW against 2.0 mW, with full
load at 28.99 mW (bound 31.0) and the idle share at 10.87% (limit 15%). So ``make
signoff`` exited with an error, as it must while an own check fails. The first three ran
in its loop, the others by hand on the same views (see above).

``make handoff`` (its recipe, by hand) and ``make handoff_check`` on the final database
passed every step (``files``, ``lef``, ``netlist_func``, ``netlist_shift``, ``physical``,
``model_SS``, ``model_TT``, ``model_FF``).

``signoff run signoff/emei_rpt.toml --release --out build/signoff_release`` ran on the same views in the same clone from 06:42 to 07:41, after ``make signoff`` had recorded ``runs/signoff.csv`` (the file committed with this record): **SIGNOFF PASS, 29 checks passed**, ``record`` included (21 of 21 items), not applicable: frozen, antenna, rebuilt, levels, faults. The check lines are in ``runs/014_release.txt``.
