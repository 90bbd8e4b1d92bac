Run 010: rtl synthesis fix, tree leaf move and net split, ECO on exact timing
=============================================================================

The RTL of commit 9d561d7 taken from synthesis to the routed layout with the
synthesis of f382b35 (constant-one bits kept for the rtl comparison) and the clock
tree's leaf move and net split (f10eacb, 0828e2d), in a clean clone at 3b2038d.
Synthesis to global routing ran on 8 threads and detailed routing on 14. The ECO
stages (417674c, a89eafa) and the final views ran in the main checkout on the
clone's build, with stage keys that matched every earlier stage.

Stages up to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Note
   * - Synthesis
     -
     -
     - 96,920 cells, SLVT 10.6%
   * - Placement, before / after repair
     - -107.2 / -3.2
     - +23.9 (ideal clocks)
     - 99,043 cells, SLVT 5.9%
   * - Clock tree, before / after repair
     - -687.5 / -26.3
     - +26.5 / +9.2
     - 107 gates lifted (103 joint enables), 29 tree nets split, 12 SRAM clock
       buffers, 18 port-register clock buffers; clock-pin slew at most 62.6 ps at SS
       on the estimate
   * - Shift-mode hold, SS then FF
     - (shift)
     - +9.8 / +10.0
     - 859 and 1,716 hold buffers
   * - Global route, before / after repair
     - -131.0 / -36.0
     - +27.3 / +7.6
     - overflow 0, TNS -368.8 ps
   * - Detailed route
     -
     -
     - 0 violations after 7 passes (24,873, 2,787, 1,542, 32, 2, 2, 0), 728,464 um,
       1 h 18 min on 14 threads, peak 42.5 GB

These figures come from the stages' own timing, which has two faults found in this
run and described below; they are kept as the stages wrote them.

Two faults in the flow's timing
-------------------------------

**Extraction was never read back.** ``flow/final.tcl``, the ECO and
``scripts/port_skew.tcl`` ran ``extract_parasitics`` and wrote the SPEF, but did not
read it into the timer, so their figures were on wires without parasitics. On run
009's final database the clock slew at ``u_solver.my[14]`` read 11.7 ps before and
136.2 ps after ``read_spef``, the figure that sign-off reported. This was the cause of
the flow's 51.9 ps against sign-off's 136.2 ps in run 009.

**The held-open stream gate was timed 100 ps early.** The kit's ICG cells give the
CLK to GCLK fall arc a ``when`` condition on ENA and SE, and OpenSTA then passes no
edge through a gate whose ENA or SE is held at 1. The flow works round that with a
generated clock on each such gate, with the gate's clock arrival as source latency.
That clock put the stream gate's port registers about 100 ps early and carried no
clock uncertainty. On run 009, with the SPEF read back, the flow found +81.7 ps of
hold at TT on ``u_skid_tpl.ready_q`` where sign-off found -11.9 ps. The tree stage
balanced the port registers with this clock, saw the skid buffers' control registers
at 179.5 ps against a mean of 321.1 ps, and gave them chains of seven clock buffers,
so they came out about 100 ps late.

The ECO, final and port-skew sessions now read the sequential libraries with that one
condition removed (copies generated into the build by ``flow/eco_timing.tcl``) and
time every gate on its master clock, with the SPEF read back at each corner. On run
009's final database this gives -11.8959 ps at TT on ``u_skid_tpl.ready_q``, sign-off's
figure to the fourth decimal. A session in which a register behind a held-open gate
launches no timed path stops (FLW-2). Run on the kit's libraries, it stops as it
should. The stages up to routing still use the generated clock. The ECO takes out
what the tree stage got wrong, and changing those stages needs a full run.

First ECO (flow/eco.tcl)
------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After repair (on the old route)
   * - func, SS and FF, on ``10_route``
     - setup -39.2 ps (12 endpoints), hold -70.6 ps (8)
     - 14 port-register clock buffers taken out of the two skid-buffer chains
       (setup -22.3, hold -0.1 ps), then 8 slew buffers, 15 cells resized and 2
       cloned for setup, 194 hold buffers
     - setup +19.2 ps, hold +10.0 ps
   * - shift, SS and FF
     - hold -28.4 ps (73 endpoints)
     - hold buffers
     - 385 new or resized cells in all
   * - shift, TT
     - hold +9.5 ps, no clock pin over 60 ps
     - nothing to change
     - every signal wire taken off, new global route (overflow 0, 932,088 um),
       detailed route: 0 violations after 5 passes (24,524, 2,705, 1,399, 12, 0),
       729,983 um, 1 h 07 min on 14 threads, peak 46.4 GB; shift hold +12.5 ps at TT

With the chains taken out, the skid buffers' write pointers sit 3.6 ps after the mean
arrival at SS.

The whole new route moved paths that repair had not touched. The final stage read
func setup -36.3 ps at SS (TNS -258.3 ps) on the solver's ``u_solver.row[0][11]`` to
``u_solver.half[0][48]``, where the capture clock arrives 50 ps before the launch
clock, and 44 slew misses. Hold was +25.1 ps at SS and +5.7 ps at FF.

Sign-off after the first ECO
----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 417674c, with the lock comparison
in place. Check lines are in ``runs/010_signoff_eco1.txt``. The verdict was SIGNOFF
FAIL, with 24 checks passed. rtl and clocks passed every item and failed only because
their pending rows had nothing left to cover. Those rows were removed at a89eafa.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009
     - Run 010, first ECO
   * - slack
     - 7 of 45 items missed
     - only func setup at SS misses: -36.3 ps, 9 endpoints; every hold item passes
       (worst +5.7 ps, func at FF)
   * - clocks
     - slew 136.2 ps at TT; port skew 106.4 / 76.6 / 58.9 ps
     - passes: clock-pin slew 39.7 ps at TT (``u_ne_array.product[465]``); port skew
       34.3 / 27.7 / 24.9 ps at SS / TT / FF against 47 ps
   * - electrical
     - 9 / 6 / 18 pins over 320 ps at SS / TT / FF
     - 35 / 26 / 31 pins over, worst 352 / 346 / 376 ps
   * - rtl
     - 244 registers differ
     - passes: 52,458 compare points, 2 of them on 20,000 random cycles
   * - power
     - 114.97 mW
     - 114.23 mW

Own checks in the same make call: SLVT share, floorplan, port skew, scan shift and
four-state reset passed. The power check failed with 24.89 mW idle (75.56%), because
its idle run dumped from the idle window's start to the end of the bench, which since
9ce5b20 goes on with the roll case. Each run now ends with its window. On the same
netlist and SPEF, idle is 3.68 mW (clock tree 3.02 mW) against 32.94 mW full load,
which is 11.16% (POWER PASS).

Second ECO (flow/eco2.tcl)
--------------------------

The first attempt (a89eafa) routed only the changed nets, between
``global_route -start_incremental`` and ``-end_incremental``. Its detailed route
reported 1,127,550 violations at 30% and 1,796,468 at 60% of the first pass, as in run
009's ECO. It was stopped (the first try of it had been killed for memory while
sign-off ran beside it). ``flow/eco2.tcl`` then repaired the first ECO's route in one
func session at SS and FF and routed the whole design again on 14 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Before, on the first ECO's route
     - setup -36.3 ps at SS, hold +25.1 / +5.7 ps at SS / FF, 44 pins over the slew limit
   * - Repair
     - 15 slew buffers in 10 nets; setup with 40 ps margin on 329 endpoints (363 cells
       resized, 275 of them to a faster flavour, 3 buffers, 2 clones), +31.0 ps on the
       old route; 97 hold buffers; 456 new or resized cells in all
   * - New route
     - overflow 0, 931,820 um global; detailed 0 violations after 5 passes (24,700,
       2,612, 1,338, 9, 0), 729,615 um, 51 min, peak 47.7 GB
   * - After (final stage)
     - setup -25.6 ps at SS (TNS -137.7 ps), +173.2 ps at FF; hold +27.0 / +7.0 ps;
       2 pins over the slew limit; clock-pin slew at most 56.6 ps at SS

The worst path is again ``u_solver.row[0][11]`` to ``u_solver.half[0][45..49]``, with
the capture clock 51 ps ahead of the launch clock (321.1 against 270.2 ps). Both
rounds met it on the old route and lost it on the new one. The likely cause, not yet
tested, is that repair times the nets it changes without wires (the resizer reports
EST-0027, no estimated parasitics, wire-load models), so each resized cell on the
path looks faster than it will be once routed. The next attempt should give the
changed nets the placement estimate during repair, or skew the capture registers' clock
later, and judge the result on the routed layout.

Sign-off after the second ECO
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 858878a on the final views of the
second ECO, with the lock comparison in place. Check lines are in
``runs/010_signoff.txt``, and the record figures in ``runs/signoff.csv``. The verdict
was SIGNOFF OPEN: 26 checks passed, and slack and electrical are open, each on the
pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - First ECO
     - Second ECO
   * - func setup at SS
     - -36.3 ps, 9 endpoints
     - -25.6 ps, 9 endpoints (TNS -137.7 ps), the same solver path
   * - hold, both modes, every corner
     - met
     - met (worst +7.0 ps, func at FF)
   * - signal slew over 320 ps
     - 35 / 26 / 31 pins at SS / TT / FF
     - 2 pins at SS (``_119327_/A2`` 340 ps, ``_119325_/Y`` 336 ps)
   * - clock-pin slew at TT
     - 39.7 ps
     - 41.2 ps
   * - port-register skew at SS / TT / FF
     - 34.3 / 27.7 / 24.9 ps
     - 32.2 / 25.6 / 22.8 ps
   * - sign-off power
     - 114.23 mW
     - 114.24 mW

Every own check of the same make call passed: SLVT share, floorplan, port skew (32.0
ps at SS and 22.5 ps at FF over 348 registers), scan shift (12 chains of 1,407 flops),
four-state reset, and power (idle 3.68 mW with 3.01 mW of clock tree, full load 32.96
mW, 11.17%).

``make handoff`` and ``make handoff_check`` ran on the final database of the second
ECO. Every read-back step passed: files, abstract, both netlists, the physical
netlist, and the SS, TT and FF timing models against the port budgets.

A call of make with another thread count (``THREADS=4 handoff``) dated every stage
back and rebuilt the floorplan and scan stages before it was stopped. Rebuilt at
``THREADS=8``, the floorplan, scan and power-grid stages gave a power-grid database
with the same hash as before (d4ef2754...), so the stages after it stand as they
were.

Third ECO (flow/eco3.tcl)
-------------------------

The third round tested the likely cause named above and kept the global route. Its
first try (2ae1155) repaired on the extracted route as before (8 pin swaps and
resizes would have met setup, 303 cells changed with 30 ps of margin) and routed the
whole design from the old guides, with new guides only for the changed nets. Repair
reported +20.8 ps at SS and the route gave -35.3 ps on the same path, whose cells and
guides were unchanged apart from the swapped pins. Read stage by stage, the data path
came out 10 ps slower than before repair, where repair had counted it 46 ps faster.
So the nets that repair changed were timed without wires (EST-0027), and the cause is
confirmed. On the routed database, the placement estimate of the whole path gave
-39.3 ps against -35.3 ps from the SPEF, close enough to serve for the changed nets.

The same trial showed that keeping the other wires does not work with this router.
Detailed routing with only 8 cells changed and every other wire in place ended its
first pass with 2,704 violations (958 metal spacing on M1, 1,606 on M2) and its
second at 2,572 after 29 minutes, and it was stopped. The incremental global route
had left the guides of the unchanged nets as they were (5,677 of 5,678 sampled nets).

The round that ran (bfa0eda) therefore estimates every net from placement and reads
the SPEF over the estimate, so that only the nets that repair changes lose their
extracted parasitics. In a trial with that setup, stopped before routing, repair and
the useful skew below reached only -12.6 ps, so the round also moves a launch clock:

- The launch register of every path that misses by more than 10 ps moves from its
  leaf clock net to the net above the leaf's buffer, if its own input has 100 ps of
  setup to spare and its data paths 40 ps of hold at FF. ``u_solver.row[0][11]``
  moved (setup at its input +801 ps), which took -25.6 to -6.6 ps. The two clock nets
  are left out of the SPEF (``scripts/spef_drop_nets.py``), so they are estimated too.
- Useful skew: a register within 15 ps of its setup limit, with 60 ps to spare on its
  own paths and 30 ps of hold at FF, gets a BUFx2 on its clock pin. 12 registers on 6
  clock nets took one.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Before, on the second ECO's route
     - setup -25.6 ps at SS (9 endpoints), hold +27.0 / +7.0 ps at SS / FF, 2 slew misses
   * - Earlier launch of ``u_solver.row[0][11]``
     - -6.6 ps at SS
   * - Repair and skew
     - 6 slew buffers and 1 resize; 27 buffers, 66 resizes (29 to a faster flavour)
       and 179 pin swaps for setup; 38 hold buffers; 424 cells changed, 1,147 nets
       given new guides; +0.4 ps at SS predicted, hold +10.0 ps at FF
   * - Detailed route from the guides
     - 0 violations after 7 passes (24,489, 2,637, 1,361, 18, 1, 1, 0), 729,836 um,
       1 h 00 min on 14 threads, peak 47.8 GB
   * - After (final stage)
     - setup -14.0 ps at SS on 5 endpoints (TNS -30.8 ps), +186.9 ps at FF; hold
       +25.4 / +5.0 ps; no slew miss; no clock pin over 60 ps

The route still cost 14 ps against the prediction. The worst path now starts at
``u_solver.row[0][8]``, which sits on another leaf of the same late branch below
``u_solver.u_busy_gate.u_icg_clone_1`` (326.7 ps at its clock pin against 270 ps at
the capture registers) and missed by less than 10 ps at the time of the move, so it
stayed. Every endpoint is ``u_solver.half[0][42..49]``. A fourth round would move
``row[0][8]`` as well, or rebalance the gated branch against ``icg_clone_15``, and
repair with about 15 ps more margin than the route took here.

Fourth ECO (flow/eco4.tcl)
--------------------------

The fourth round runs the third one's steps on its result. Its setup repair stopped
twice with RSZ-0074 (no global route to one of a net's pins), once with buffering and
once without, so it is left out of this round. The earlier launch alone moved
``u_solver.row[0][8]`` to the net above its leaf buffer, which took -14.0 to +11.4 ps
at SS. One register took a useful-skew buffer and 15 hold buffers went in, 33 cells
changed in all and 82 nets got new guides, and repair predicted +14.3 ps at SS and
+10.0 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Before, on the third ECO's route
     - setup -14.0 ps at SS (6 endpoints), hold +25.4 / +5.0 ps at SS / FF
   * - Earlier launch of ``u_solver.row[0][8]``
     - +11.4 ps at SS
   * - Skew and hold
     - 1 register skewed, 15 hold buffers; +14.3 ps at SS predicted
   * - Detailed route from the guides
     - 0 violations after 5 passes (24,263, 2,590, 1,310, 9, 0), 729,763 um,
       53 min on 14 threads, peak 47.8 GB
   * - ECO session after the route
     - setup -1.5 ps at SS on ``u_solver.row[1][5]`` to ``u_solver.half[0][45]``
   * - After (final stage, a fresh session)
     - setup +0.7 ps at SS, +173.4 ps at FF, TNS 0; hold +27.6 / +9.7 ps; no slew
       miss; no clock pin over 60 ps

The ECO session's figure after the route and the final stage's differ by 2.2 ps on
the same layout. Both extract with the same rules, but the ECO session still holds the
placement estimates that it made before repair, which the SPEF read afterwards may not
replace for every net. The final stage reads one database and one SPEF, as sign-off
does, and in the third round the two agreed with sign-off to 0.05 ps. With 14 ps
lost to the route in the third round and 12.8 ps in this one, a margin of 0.7 ps is
thin.

Closing sign-off
----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the fourth ECO's final views, with
the pending list empty and every stage key matching the committed inputs (no stage was
rebuilt), ran twice:

.. list-table::
   :header-rows: 1

   * - Checkout
     - Verdict
     - Figures
   * - 8317b00 (bench before the cycle trace)
     - SIGNOFF PASS, 28 passed (57 min for the sign-off command, about 1 h 16 min with
       the own checks beside it); every own check passed
     - setup +0.713 ps at SS (``u_solver.row[1][5]`` to ``u_solver.half[0][45]``),
       hold +7.2 ps (shift, FF), clock-pin slew 40.3 ps at TT, port skew 31.8 / 25.2
       / 22.5 ps at SS / TT / FF, routing 0 violations on 113,655 nets, IR 1.71% /
       1.64%, power 114.25 mW; own power 11.17%, own port skew 32.0 / 22.5 ps
   * - 93ab65d (bench with the cycle trace, which catches mutant 96)
     - SIGNOFF PASS, 28 passed (62 min, the own checks beside it); every own check
       passed; mutants 29 of 30 and 17 of 20
     - the same layout figures as the run at 8317b00 (routing 0 violations, found at
       3,712 s); bench, coverage and gatesim pass with the cycle trace

The check lines and the verdict of the closing run are in ``runs/010_signoff_eco4.txt``,
its figures in ``runs/signoff.csv``. ``signoff run signoff/emei_rpt.toml --release`` on the
same views and checkout, run beside it: SIGNOFF PASS, 29 passed (record included),
in ``runs/010_release.txt``.

An earlier ``make signoff`` at 1c3bcbc had passed every check but ``routing`` when the
session that ran it ended, and its verdict was lost.


Not run or not done
-------------------

- The shift step of ``flow/eco2.tcl`` was not run; the sign-off found shift hold met.
- The stages up to routing still time the held-open stream gate with a generated
  clock.
- The shift step was not rerun after the third ECO; the sign-off judges shift hold.
- The whole build was not repeated from an empty build folder after the fourth ECO
  stage was added; the closing sign-off ran on this run's kept build.
