Run 012: release 1.1 in one make signoff from a clean clone
===========================================================

The RTL of commit 9d561d7 and the flow of c5e1dbb, built by one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh ``git clone`` of the project with an empty build
folder, from synthesis through the GDS, the sign-off and the own checks, with no other
``make`` call on that build before its sign-off began; ``make handoff``, ``make
handoff_check`` and ``make unit_map`` then ran in the same clone beside the sign-off. The call started at 12:53 and ended at 18:08, 5 h 15 min later.
The layout picture, coloured by unit, is ``runs/012_units.png``.

Other jobs shared the machine during the first part of the run, and the stage times
below include their load:

- From 12:53 to 14:20 the ECO stage of c558f23 ran on a copy of run 011's routed
  database, as a test of the new ECO margins, its route on 14 threads. That route
  took 82.9 min, against 52.4 min alone in run 011.
- To keep the two routes within memory, this run's detailed route was stopped
  (``SIGSTOP``) 1 min after it started, during pin access, and resumed 7 min 45 s
  later, once the other route's first pass had ended and its memory had fallen to
  9 GB. The machine's memory in use peaked at 41.4 GB, with 0.6 GB of swap.
- From 14:27 to 15:11, sign-off's timing group ran on that test's views, and
  ``.ci/run`` on a clean clone of c5e1dbb, at low priority.

What changed against run 011
----------------------------

Run 011 failed sign-off's ``electrical`` on 27 pins at FF, all loads of ``net9537``
(fanout 105, from the placement-repair buffer ``place9537``, BUFx10). Timed on the
extracted wires, their worst slew was 285.3 ps after the detailed route and 327.9 ps
after the ECO's route from the guides (+15%), while the next worst nets moved by under
5% (``net10182`` 275.3 to 277.4 ps, ``net10749`` 253.5 to 264.7 ps). The driver's own
slew was 19.7 ps at FF; the loads' slew came from the wire, 105.9 ps of delay on 13.8
fF of wire. The ECO had repaired slew to 10% under the limit (288 ps), so this net,
at 285.3 ps, was left alone, and its new route took it over. The same route took the
worst setup path from +21.5 ps after repair to +1.3 ps.

``flow/eco.tcl`` now repairs slew to 20% under the limit (256 ps) and setup to 30 ps,
both only where the func session finds a miss, as before. ``flow/final.tcl`` counts its
slew, capacitance and fanout misses in its log and metrics. The electrical row of the
pending list was taken out with that change. Nothing before the ECO changed, so this
run repeats run 011 through the detailed route:
``cmp`` gives the same bytes as run 011's build for ``synth.v``, ``7_cts.odb``,
``8_hold.odb``, ``9_grt.odb`` and ``10_route.odb``, and the detailed route went
through the same violation counts (25,215, 2,641, 1,429, then down to 0).
``5_place.odb`` alone differs in its bytes, with the same tree database after it.
The ECO's func database and guides are the same bytes as in the test on run 011's
copy, and so is the ECO's routed database (``11_eco.odb``): the test's final views and
this run's come from the same layout.

The ECO of this run
-------------------

The func session found the route's two slew misses and -0.1 ps of setup at SS, as in
run 011, and repaired with the new margins: 18 slew violations under the 20% margin, 22
buffers on 13 nets and 6 cells resized; 13 endpoints under 30 ps, mended by 9 Vt swaps
and one upsize; 273 hold buffers. That gave +30.8 ps of setup at SS and +10.0 ps of hold
at FF on the estimate, with 782 cells and 1,877 nets changed (run 011: +21.5 ps, 583
cells, 1,488 nets). The shift session then read -12.2 ps of hold at FF (run 011: -3.7
ps) and repaired it to +8.0 ps with 255 hold buffers (510 cells, 855 nets). The design
was routed again from its guides: 0 violations, 723,265 um.

The final stage read +14.8 ps of setup at SS, on the same path as run 011
(``job_start`` to ``u_solver.word[19]``, through the hold buffer on ``job_start``),
so the route cost 16.0 ps against repair's figure, where run 011's cost 20.2 ps. Func
hold at FF read +8.4 ps and shift hold at FF +5.9 ps, and the stage counted no slew,
capacitance or fanout miss.

Stages
------

Run 012 repeats run 011's figures through the detailed route; its own figures start at
the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010: setup at SS, TNS (ps)
     - Run 010: hold at SS / FF (ps)
     - Run 012: setup at SS, TNS (ps)
     - Run 012: hold at SS / FF (ps)
   * - Placement, before / after repair (ideal clocks)
     - -107.2 / -3.2
     - +23.9
     - -10.9 / +10.1
     - +16.5
   * - Clock tree, before / after repair
     - -687.5 / -26.3, -164.5
     - +26.5 / +9.2
     - -770.7 / -22.2, -75.7
     - +24.8 / +6.0
   * - Shift-mode hold
     - (shift)
     - +9.8 / +10.0
     - (shift)
     - +24.8 / +9.7
   * - Global route, before / after repair
     - -131.0 / -36.0, -368.8
     - +27.3 / +7.6
     - -49.7 / +8.1, 0.0
     - +26.2 / +6.6
   * - Detailed route, extracted
     - -39.2
     - -70.6 (master-clock timing)
     - -0.1, -0.1
     - +21.2 / +1.0
   * - ECO func, repaired (estimate under the SPEF)
     - four rounds
     -
     - +30.8, 0.0
     - +26.7 / +10.0
   * - ECO shift, before / after repair
     -
     - (shift) -28.4 before the first ECO's repair (73 endpoints)
     - (shift)
     - +12.1 / -12.2, then +14.5 / +8.0
   * - Final stage, after the ECO's route
     - +0.7, 0.0
     - +27.6 / +9.7
     - +14.8, 0.0
     - +26.1 / +8.4 (shift +13.0 / +5.9)
   * - Sign-off
     - +0.7
     - +7.2 (worst, shift at FF)
     - +14.8
     - +5.5 (worst, shift at SS); func at FF +8.4

Run 010's route figure is its first ECO's reading on the master clock, which the
stages up to routing did not use. The detailed route took 7 passes in both runs
(run 012: 25,215, 2,641, 1,429, then down to 0) for 723,002 um against 728,464 um,
and the ECO's route 7 passes (25,183, 2,695, then down to 0) for 723,265 um.

Worst setup path at SS
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ps)
     - Launch / capture clock (ps)
   * - Placement after repair (ideal clocks)
     - ``u_solver.mx[16]`` to ``u_solver.partial[2][32]``
     - +10.1
     - 0 / 0
   * - Tree after repair
     - ``u_win_writer.hold_valid`` to ``u_bank_5.u_ram/wd_in[4]``
     - -22.2
     - 350.7 / 335.7
   * - Global route after repair
     - ``u_solver.my[16]`` to ``u_solver.partial[2][33]``
     - +8.1
     - 362.0 / 306.0
   * - Detailed route, extracted
     - into ``u_solver.word[35]`` (the endpoint report names no start)
     - -0.1
     - not reported
   * - Final stage, after the ECO
     - ``job_start`` to ``u_solver.word[19]``
     - +14.8
     - 232.0 / 279.4
   * - Sign-off
     - ``job_start`` to ``u_solver.word[19]``
     - +14.8
     - not reported by the check

The paths up to the route are run 011's, described in its record. After the ECO the
worst path again starts at ``job_start``, whose output first passes a hold buffer
(HB4xp67, 127.0 ps at SS) that hold repair put on the net it shares with the path's
fanout of 44 and 47; its capture clock comes 47.4 ps after its launch.

Cells by class
--------------

Counted by ``scripts/cell_classes.tcl`` from the names that synthesis and each step
give the cells, on each stage's database.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 010, final
     - Run 011, final
     - Run 012, final
   * - Synthesized logic (``_N_`` names, resized in place)
     - 73,413
     - 74,252
     - 74,252
   * - Flops and the lockup latch
     - 16,889
     - 16,889
     - 16,889
   * - Clock gates (with the tree stage's 158 or 159 clones), joint enables
     - 370, 103
     - 369, 103
     - 369, 103
   * - Clock tree buffers (with port-register and SRAM clock buffers)
     - 2,493
     - 2,507
     - 2,507
   * - Useful-skew clock buffers
     - 7 (third and fourth ECO)
     - 14 (tree stage)
     - 14 (tree stage)
   * - Design repair buffers (``place``, ``load_slew``, ``wire``)
     - 8,928
     - 6,692
     - 6,699
   * - Timing repair buffers and clones
     - 427
     - 148
     - 148
   * - Hold buffers
     - 9,295
     - 7,484
     - 7,485
   * - Port buffers, scan port buffers, scan output gates, ties
     - 221, 12, 12, 172
     - 221, 12, 12, 172
     - 221, 12, 12, 172

The 18,650 repair and hold buffers of run 010 (by this count; 8,928 + 427 + 9,295;
18,638 in an earlier count) came from these stages, against run 012's 14,332:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010: design / timing / hold
     - Run 012: design / timing / hold
   * - Placement repair
     - 8,106 / 20 / 0
     - 5,759 / 0 / 0
   * - Tree stage, func at SS and FF
     - 68 / 37 / 5,840
     - 78 / 3 / 5,674
   * - Shift-mode hold (with the ``scan_en`` tree)
     - 722 / 0 / 2,575 (859 at SS, 1,716 at FF)
     - 831 / 0 / 1,006
   * - Global route, func
     - 2 / 336 / 151
     - 9 / 145 / 277
   * - ECO, func
     - 9 / 2 / 194 (first round), then 21 / 32 / 150 in rounds two to four
     - 22 / 0 / 273
   * - ECO, shift
     - 0 / 0 / 385 (first round, SS, FF and TT)
     - 0 / 0 / 255

Up to the route the counts are run 011's. Most of the placement stage's repair buffers
are high-fanout and long nets of the synthesized netlist; the Kogge-Stone netlist left
2,347 fewer of them. Most hold buffers of the tree stage sit on the SRAM inputs, whose
Liberty asks 50 ps of hold at every corner. Shift mode took 1,006 hold buffers against
2,575: the stage now repairs SS and FF in one session on the master clock, where run 010
repaired SS and then FF with a generated clock on every held-open gate; which of the two
made the difference was not tested.

Wire length and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - Wire length after the last route
     - 729,763 um
     - 723,265 um
   * - Idle standard-cell power at TT (own check)
     - 3.68 mW
     - 3.73 mW
   * - Full-load standard-cell power at TT (own check)
     - 32.96 mW
     - 33.26 mW
   * - Idle share
     - 11.17%
     - 11.22%
   * - Sign-off ``power`` (whole workload, SRAMs included)
     - 114.25 mW
     - 114.47 mW

Wall time and peak memory
-------------------------

From ``build/emei_rpt/reports/stage_times.csv``, which each stage appends to. Peak
memory is the largest resident size of the stage's processes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Run 011: wall time (min)
     - Run 012: wall time (min)
     - Run 012: peak memory (GiB)
   * - Synthesis
     - 1
     - 5.5
     - 4.2
     - 1.0
   * - Floorplan, scan flops, power grid
     - 8
     - 2.0
     - 1.7
     - 1.7
   * - Placement and repair
     - 8
     - 14.6
     - 17.7
     - 1.2
   * - Scan chains, clock tree
     - 8
     - 1.1
     - 1.5
     - 1.8
   * - Tree repair
     - 8
     - 8.3
     - 11.9
     - 2.1
   * - Shift-mode hold
     - 8
     - 2.4
     - 3.3
     - 2.1
   * - Global route and repair
     - 8
     - 6.3
     - 10.7
     - 3.3
   * - Detailed route (run 012: 7.75 min of it stopped)
     - 8
     - 84.7
     - 138.1
     - 34.3
   * - ECO, func and shift sessions
     - 8
     - 5.7
     - 7.0
     - 6.6
   * - ECO route from the guides
     - 14
     - 52.4
     - 69.5
     - 36.0
   * - Final views in both modes, GDS
     - 8
     - 3.9
     - 4.4
     - 4.3
   * - Total, synthesis to GDS
     -
     - 186.9
     - 270.1
     - 36.0
   * - Sign-off with the own checks beside it
     -
     - 64
     - 45
     -
   * - The whole ``make signoff`` call
     -
     - (several calls)
     - 315
     -

Run 012's stages before the ECO's route shared the machine with the test of the ECO on
run 011's copy and, for 44 minutes, with sign-off's timing group and CI, and its detailed
route was stopped for 7.75 minutes to keep the two routes within memory. The ECO's route
ran alone and still took 69.5 minutes against 52.4 in run 011, for the same passes and
violation counts (25,183, then 2,695, then down to 0): its first pass took 4 h 52 min
of processor time against 3 h 14 min, so the machine gave less per thread in this
session. So this run does not show the whole call within about five hours on this machine
kind; run 011's stages, alone and on a faster session, summed to 186.9 minutes with 64
for the sign-off. Memory stayed below 40 GiB in every stage: the largest peaked at 36.0
GiB, and the machine's memory in use at 41.4 GB while both routes ran.

What failed or went unchecked
-----------------------------

- No stage of this run failed or was run twice.
- The test of the ECO margins on run 011's copy ran at c558f23, where the pending list
  still held run 011's electrical row. Its sign-off timing group passed slack (45 of
  45), clocks (16 of 16) and every slew and capacitance item of ``electrical``, and
  failed only the pending row, which had nothing left under it; c5e1dbb removed the row.
- ``5_place.odb`` differs from run 011's in its bytes (at one place in 55.7 MB), while
  the databases written after it and the netlist are the same; the cause was not
  looked for.
- The ECO's sessions read the route's SPEF with 14 useful-skew clock nets named like
  their instances, and OpenSTA drops those nets' internal nodes (STA-1652), so the ECO
  times them with fewer parasitics. The final stage renames the nets, extracts afresh
  and read +14.8 ps on the worst setup path, where sign-off read +14.81 ps.
- The ECO's margins act only where its func session finds a miss. Had only shift hold
  missed, the route from the guides could have moved a func net near its limit; the
  final stage's counts and sign-off would show it, but no stage would mend it.
- The whole call took 5 h 15 min, so it did not show a build within about five hours on
  this machine kind (see above).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record``, the one call that built this run:
**SIGNOFF PASS, 28 checks passed**, not applicable: frozen, antenna, rebuilt, levels,
faults, record. Every own check passed: own_slvt, own_floorplan, port_skew (32.4 / 26.4
ps at SS / FF), own_scan, own_reset and own_power (11.22%). The check lines are in
``runs/012_signoff.txt`` and the recorded figures in ``runs/signoff.csv``. ``lock``
passed in this clone.

``make handoff`` and ``make handoff_check`` on the final database, beside the sign-off
in the same clone, passed every step (``files``, ``lef``, ``netlist_func``,
``netlist_shift``, ``physical``, ``model_SS``, ``model_TT``, ``model_FF``).

``signoff run signoff/emei_rpt.toml --release --out build/signoff_release`` on the same
views, in the same clone after ``make signoff`` had recorded ``runs/signoff.csv``
(the file committed with this record): **SIGNOFF PASS, 29 checks passed**, ``record``
included (21 of 21 items), not applicable: frozen, antenna, rebuilt,
levels, faults. It took 45 min. The check lines are in ``runs/012_release.txt``.
