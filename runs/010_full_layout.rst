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

Not run or not done
-------------------

- The shift step of ``flow/eco2.tcl`` was not run; the sign-off found shift hold met.
- The stages up to routing still time the held-open stream gate with a generated
  clock.
- The cause of the setup loss from the old route to the new one is not tested.
