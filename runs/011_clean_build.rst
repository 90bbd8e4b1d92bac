Run 011: one timing view, faster adders, one ECO stage, a build in one sitting
==============================================================================

The RTL of commit 9d561d7 built from an empty build folder in a git worktree of the
project, with the flow of c9d5c4f for synthesis, placement and the tree, 6228cb4 from the
tree's repair to the detailed route and the ECO's func session, and f5fcc55 from the
ECO's shift session on. Every stage ran on 8 threads, the ECO's route on 14. The
worktree was moved to a later commit only where that commit changed no input of a
stage already built, or the stages it changed were built again, so every stage key
matches f5fcc55. A clean clone of 63ad661 with an empty build folder, run beside it,
gave the same synthesized netlist and the same databases byte for byte through the
global route (``cmp`` on ``synth.v``, ``8_hold.odb`` and ``9_grt.odb``); it was not
routed, because two routes do not fit in memory together. The layout picture, coloured
by unit, is ``runs/011_units.png``.

What changed against run 010
----------------------------

**One timing view.** Up to routing, run 010 timed the held-open stream gate by a
generated clock that read its 348 port registers about 100 ps early and without
uncertainty, and only the ECO and final stages used the kit's ICG cells without the
conditional GCLK arc. Every stage now reads the sequential libraries through
``timing_library`` (``flow/common.tcl``), no generated clock is made, and a session
stops if a register behind a held-open gate launches no timed path. At the tree stage
the port registers read 264.7 to 360.8 ps against a mean of 324.6 ps at SS; two early
groups got one BUFx2 each (4 buffers) and the range became 307.1 to 360.8 ps, -17.5 to
+36.2 ps from the mean, within the 47 ps without a chain.

**The solver's half sum was limited by its logic.** In run 010 the path from
``u_solver.row[*]`` to ``u_solver.half[0][*]`` had 859 to 877 ps of data path at SS in
the tree stage, the route and sign-off, in 26 levels of SLVT cells, against about 881
ps with no skew. Synthesis now maps every carry lookahead as Kogge-Stone
(``flow/synth.tcl``). Timed with ideal wires at SS on the whole synthesized netlist,
before and after:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Half sum (ps / levels)
     - 9x9 digit products
     - Worst register path
     - Cells
     - SLVT
   * - Brent-Kung (run 010)
     - 801.8 / 23
     - 800.1 / 23
     - 817.9
     - 96,930
     - 10.6%
   * - Kogge-Stone (run 011)
     - 683.3 / 21
     - 698.6 / 19
     - 701.8
     - 97,796
     - 14.2%

Part of the gain is ABC's mapping, which moves these paths by up to about 80 ps with
their logic unchanged: with the multiplier synthesized alone, Kogge-Stone took 38 ps off
the half sum and 14 ps off the digit products. Booth encoding of the products was
slower alone and added 12 to 22% of the multiplier's cells, and Han-Carlson and
Sklansky gave less, so neither was taken. The RTL is unchanged, so the bench, coverage
and mutants stand as they were; sign-off's ``rtl`` compares the new netlist.

**Repair margins before routing.** With the 5 ps of run 010, the global route of this
run ended at -1.0 ps at SS. The global-route stage now keeps 20 ps and ended at +8.1
ps. The tree stage repairs with 5 ps, then moves clock pins on what is left
(``flow/skew.tcl``): a failing path's launch register goes one buffer up its tree
where its own input has 100 ps of setup and its paths 40 ps of hold at FF, and a
capture register near its limit whose own paths have 60 ps to spare and whose hold
has 30 ps takes a BUFx2 of delay. In this run no launch register qualified and 28
capture registers on 14 clock nets took a buffer.

**One ECO stage.** ``flow/eco.tcl`` runs func at SS and FF, then shift at SS and FF,
on the extracted route. Each session repairs on the placement estimate of the nets it
changes with the SPEF read over every other net, places only the changed cells and
gives their nets new guides by incremental global route. Where either session changed
a cell, every signal wire is taken off and the design is routed again from the guides
in a session of its own. Where neither finds a miss, nothing changes and nothing is
routed. ``flow/eco2.tcl`` to ``flow/eco4.tcl`` are gone from the build; run 010's
record keeps them.

**Memory of the router.** The router's memory followed the routed design and hardly
the threads, and on the system allocator it never went down. On run 010's global route
the first pass read, at 10, 20, 30 and 40%:

.. list-table::
   :header-rows: 1

   * - Router
     - 10%
     - 20%
     - 30%
     - 40%
   * - 14 threads (run 010's route)
     - 12.6 GiB
     - 25.1 GiB
     - 28.2 GiB
     - 28.6 GiB
   * - 8 threads
     - 11.4 GiB
     - 23.9 GiB
     - 27.5 GiB
     - 27.4 GiB
   * - 8 threads, jemalloc
     - 10.9 GiB
     - 22.8 GiB
     - 6.4 GiB
     - 19.5 GiB

The violation counts were the same at every line. Capping the system allocator's
arenas (``MALLOC_ARENA_MAX=2``) instead slowed pin access about sevenfold. Detailed
routing now runs on 8 threads with jemalloc preloaded, and the ECO routes in a session
of its own without the timer's corners and parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010: setup at SS, TNS (ps)
     - Run 010: hold at SS / FF (ps)
     - Run 011: setup at SS, TNS (ps)
     - Run 011: hold at SS / FF (ps)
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
   * - ECO
     - four rounds, +0.7 at the end
     - +27.6 / +9.7
     - +1.3, 0.0 (final stage)
     - +26.5 / +5.6 (shift +5.2 at FF)

Run 010's route figure is its first ECO's reading on the master clock, which the
stages up to routing did not use. Run 011's route ended 0.1 ps short at SS, 1.0 ps
of hold at FF and two slew or capacitance misses. The ECO repaired func to +21.5 ps at
SS and +10.0 ps of hold at FF (583 cells), then shift hold from -3.7 ps to
+8.0 ps at FF (508 cells), and routed the design again from its guides.
Detailed routing took 7 passes in both runs (run 011: 25,215, 2,641, 1,429, then down
to 0) for 723,002 um against 728,464 um.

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
     - +1.3
     - 232.6 / 279.1
   * - Sign-off
     - ``job_start`` to ``u_solver.word[19]``
     - +1.3
     - not reported by the check

The half sum, run 010's worst path at every stage, is no longer the worst: at the
first global route, repaired with 5 ps of margin, ``u_solver.row[0][11]`` to
``u_solver.half[0][46]`` had +4.2 ps, and the 9x9 digit products led. The tree stage's worst path runs from a
write-window control register with a fanout of about 150 through three buffers to an
SRAM data pin, where a hold buffer (HB4xp67, 226 ps) keeps the macro's 50 ps of hold;
the global route's repair took it off the top. From the global route on, the worst
paths are limited by their clock as much as their logic: the launch register
``u_solver.my[16]`` is clocked 56 ps after the capture register, on another clone of
the solver's busy gate. The tree's balancing of gated branches against their capture
registers is still coarse, and the tree stage's earlier-launch move found no register
with 100 ps of setup at its own input.

After the ECO the worst path starts at ``job_start``, whose output first passes a hold
buffer (HB4xp67, 127 ps at SS) that hold repair put on the net it shares with the
path's fanout of 44 and 47. Its capture clock comes 46.5 ps after its launch, so skew
helps it. The ECO's repair had predicted +21.5 ps at SS, and the route from the
guides gave +1.3 ps: the route cost about 20 ps, within run 010's 12.8 to 56 ps.

Cells by class
--------------

Counted by ``scripts/cell_classes.tcl`` from the names that synthesis and each step
give the cells, on each stage's database.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 010, final
     - Run 011, final
   * - Synthesized logic (``_N_`` names, resized in place)
     - 73,413
     - 74,252
   * - Flops and the lockup latch
     - 16,889
     - 16,889
   * - Clock gates (with the tree stage's 158 or 159 clones), joint enables
     - 370, 103
     - 369, 103
   * - Clock tree buffers (with port-register and SRAM clock buffers)
     - 2,493
     - 2,507
   * - Useful-skew clock buffers
     - 7 (third and fourth ECO)
     - 14 (tree stage)
   * - Design repair buffers (``place``, ``load_slew``, ``wire``)
     - 8,928
     - 6,692
   * - Timing repair buffers and clones
     - 427
     - 148
   * - Hold buffers
     - 9,295
     - 7,484
   * - Port buffers, scan port buffers, scan output gates, ties
     - 221, 12, 12, 172
     - 221, 12, 12, 172

The 18,650 repair and hold buffers of run 010 (by this count; 8,928 + 427 + 9,295) came
from these stages, against run 011's 14,324:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010: design / timing / hold
     - Run 011: design / timing / hold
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
     - 15 / 0 / 273
   * - ECO, shift
     - 0 / 0 / 385 (first round, SS, FF and TT)
     - 0 / 0 / 254

Most of the placement stage's repair buffers are high-fanout and long nets of the
synthesized netlist; the Kogge-Stone netlist left 2,347 fewer of them. Most hold
buffers of the tree stage sit on the SRAM inputs, whose Liberty asks 50 ps of hold at
every corner. Shift mode took 1,006 hold buffers against 2,575. The stage now repairs
SS and FF in one session on the master clock, where run 010 repaired SS and then FF
with a generated clock on every held-open gate; which of the two made the difference
was not tested.

Wall time and peak memory
-------------------------

From ``build/emei_rpt/reports/stage_times.csv``, which each stage appends to. Peak
memory is the largest resident size of the stage's processes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time (min)
     - Peak memory (GiB)
   * - Synthesis
     - 1
     - 5.5
     - 1.0
   * - Floorplan, scan flops, power grid
     - 8
     - 2.0
     - 1.7
   * - Placement and repair
     - 8
     - 14.6
     - 1.2
   * - Scan chains, clock tree
     - 8
     - 1.1
     - 1.8
   * - Tree repair
     - 8
     - 8.3
     - 2.1
   * - Shift-mode hold
     - 8
     - 2.4
     - 2.1
   * - Global route and repair
     - 8
     - 6.3
     - 3.3
   * - Detailed route
     - 8
     - 84.7
     - 34.2
   * - ECO, func and shift sessions
     - 8
     - 5.7
     - 6.6
   * - ECO route from the guides
     - 14
     - 52.4
     - 36.0
   * - Final views in both modes, GDS
     - 8
     - 3.9
     - 4.4
   * - Total to GDS
     -
     - 186.9
     - 36.0
   * - Sign-off with the own checks beside it
     -
     - 64
     -

The table lists the runs that made the views; the reruns listed below are left out. The
router's own log gives the same peaks in MiB (35,045 and 36,847). Run 010's route on 14
threads took 1 h 18 min and peaked at 42,454 MiB (41.5 GiB), and its four ECO routes,
which ran inside the timing session, took 51 to 67 min each and peaked at up to 47.8 GB
as recorded then; its whole build was about eight hours, and a rebuild on this machine
kind was killed for memory in the second ECO's route.

What failed or went unchecked
-----------------------------

- A first build with the one timing view on run 010's Brent-Kung netlist placed at
  -47.1 ps after repair (``u_solver.my[20]`` to ``u_solver.partial[1][32]``) and was
  stopped in the tree repair once this run had passed it.
- The first tree repair named its 14 skew buffers after a register's D pin, because the
  loop over endpoints in ``useful_skew`` overwrote the name argument (6228cb4). A route
  had started on that database; it was stopped, and the tree repair, shift hold and
  global route ran again with the fix, to the same figures.
- The first global route, repaired with 5 ps of setup margin, ended at -1.0 ps at SS.
- A first try of the ECO script on run 010's routed database stopped in useful skew
  (``sta::Properties::getProperty`` after a later query had ended the paths; fixed at
  1eee310). Its func and shift sessions then ran there as a test: func +1.7 ps at SS,
  shift hold -28.7 to +8.0 ps at FF, 3,215 nets for a route that was not run.
- The ECO's shift session of this run ran three times. The first route after it was
  stopped to run the route on 14 threads, and the second shift session read the list
  of changed nets that the first had written, so it timed 850 more nets on the
  estimate. Each session now writes a file of its own (f5fcc55), and both sessions ran
  again from the func session on.
- The detailed route's extraction missed by 0.1 ps at SS and had two slew or
  capacitance misses, so the ECO had to route the design a second time.
- Sign-off failed ``electrical``: 27 pins at FF over the 320 ps slew limit after the
  ECO's route (worst 327.9 ps), listed in ``signoff/pending``. All 27 are loads of one
  net, ``net9537`` (fanout 105), driven by the placement-repair buffer ``place9537``
  (BUFx10); splitting that net is the next step. The final stage's own
  electrical report lists the same pins, but the flow did not stop on it, and no
  further ECO round was run for lack of time.
- Not done in this run: a single ``make signoff`` call from a clean clone through to
  sign-off. The clean clone of 63ad661 stopped after its global route.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the worktree at f5fcc55 on these
views: SIGNOFF FAIL, 26 checks passed, ``electrical`` failed on 27 pins at FF over the
320 ps slew limit (worst ``_110119_/A`` 327.9 ps), none at SS or TT; own checks: own_slvt PASS, own_floorplan PASS, port_skew PASS, own_scan PASS, own_reset PASS, own_power PASS.
``signoff run signoff/emei_rpt.toml --release`` on the same views gave SIGNOFF FAIL with
27 checks passed, failing ``electrical`` alone. The check lines are in
``runs/011_signoff.txt`` and ``runs/011_release.txt``. Both ran in a git
worktree outside the project's usual folder, where the ``lock`` check finds no locked
files to compare and reports N/A; ``signoff run --only lock`` in the main checkout,
with the same limits and configuration files, passed.
