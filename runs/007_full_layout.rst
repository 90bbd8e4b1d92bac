Run 007: scan chains, clock tree and routing
============================================

The frozen RTL (commit f6ebbba) taken from synthesis through scan stitching, clock
tree, shift-mode hold and global routing, then into detailed routing, which was stopped
unfinished. The run was made in a clean clone of f6ebbba that was brought forward with
``git pull`` as the stages after placement were written. Each pull touched only files
of stages that had not yet run, so make rebuilt nothing that had been built. Synthesis
to global routing ran on 8 threads and detailed routing on 12. The last flow commit in
the run is 82152b0.

Clock tree
----------

The first trees, on the netlist of run 004, showed where the latency went:

- Synthesis gives each enable one gate, and the unit busy gates clocked 1,200 to 1,500
  registers each, spread over the whole core. Built from one point, such a subtree took
  about 400 ps below the gate.
- The window and front-end busy gates feed 102 further gates, so their registers sat a
  whole subtree deeper than the rest.
- Balancing the gates' subtrees against each other padded the tree with 278 delay
  buffers, and register latencies spread from 300 to 600 ps.

The stage now lifts every nested gate to the root clock with the AND of both enables,
splits every gate of more than 64 sinks into clones by k-means over the sinks' places,
gives every gate the ``ICGx4_ASAP7_75t_SL`` cell, and builds the tree without balancing
the subtrees. On the run 004 netlist the worst hold before repair fell from -488 ps
(balanced) to -166 ps, and most registers came within 275 to 400 ps.

The clock gate that is always open (``u_gate_streams``) passes no edge in OpenSTA, so the
flow gives it a generated clock. OpenSTA gives a generated clock no latency from its
master to its source pin, so the flow adds the tree's arrival at the gate as source
latency. With both corners loaded that figure is the least and greatest arrival over
both, which is pessimistic, so shift mode, where 357 gates are open, is repaired one
corner a session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Cells
     - Note
   * - Synthesis
     -
     -
     - 95,821
     - SLVT 10.5%
   * - Placement, before / after repair
     - -76.6 / +9.1
     - +23.5 (ideal clocks)
     - 97,533
     - SLVT 5.5%, 7,006 taps, starting utilization 46.05%
   * - Clock tree, before repair
     - -798.4
     - -108.7 / -87.6
     -
     - 102 gates lifted, 42 gates split into 154 clones, 2,337 clock buffers
   * - Clock tree, after repair
     - -2.8
     - +10.6 / -24.7
     -
     - 41 hold buffers; the repairer stopped on scan links (RSZ-0064)
   * - Shift-mode hold, SS then FF
     - (shift)
     - +9.6 / +10.0
     -
     - 795 and 1,477 hold buffers, ``scan_en`` tree of 707 buffers
   * - Global route, before / after repair
     - -128.5 / -1.5
     - +26.8 / +10.0
     - 109,850
     - overflow 0, 904,322 um; SLVT 8.5%
   * - Detailed route
     -
     -
     -
     - stopped at 40% of the second pass, see below

Detailed routing
----------------

The first pass of the detailed router took 45 minutes on 12 threads and ended with
30,530 violations, at a peak of 37.9 GB. The second pass reached 40% in 30 minutes
with 22,451 violations, and it was stopped there, because the passes still to come
would not have ended in the time left for the run. A 16 GB swap file was added to the
machine during the first pass, when the router's memory came within 10 GB of the
48 GB. Global routing had left every layer at 35% or less (M2 35%, M3 23%, M4 22%,
M6 14%, M5 and M7 under 4%), so the violations do not come from overall congestion.
720 clock nets carry the tree's non-default rule.

A repeat of the first pass alone on 8 threads (78 minutes) gave the same 30,530
violations and its table by layer. Most lie on M2, where the cells' pins are reached
and the M2 supply rails run:

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - Other layers
   * - eolKeepOut
     - 9,915
     - 915
     - 529
     - 66
   * - Recheck
     - 5,260
     - 3,212
     - 631
     - 106
   * - Short
     - 2,970
     - 463
     - 332
     - 177 (vias and M5, M6)
   * - EOL
     - 1,894
     - 267
     - 122
     - 20
   * - Metal spacing
     - 765
     - 1,565
     - 518
     - 277 (M1 179)
   * - Cut spacing
     -
     -
     -
     - 526 (V3 315, V4 193)

The wire sits low: 220 mm on M2, 227 mm on M3, 176 mm on M4, 75 mm on M6, and only
22 mm on M5 and 0.4 mm on M7. The next run should keep more of M2 back in global
routing (an adjustment near 0.5 against the flat 0.25 used here) and less of M5 to M7,
so that the router lifts wire off the pin layer, and judge the change at global route
by the layer usage before starting the detailed router.

Writing the fill for a trial final database showed a fault in the fill stage that the
stopped run had not reached: fillers of the R flavour alone stop on the LVT rows
(DPL-0050), so the stage now lists the fillers of every flavour.

Sign-off on the global-route database
-------------------------------------

With no routed layout, the whole sign-off was run once on the global-route database
with fill (826,246 fillers) and a GDS streamed from it, with
``signoff run`` on a copy of the configuration whose files point there. Every check
that extracts parasitics stops with "extraction found no routed net", as it must.

The verdict was SIGNOFF FAIL, with 14 checks passed (design, bench, coverage, mutants,
size, structure, crossings, equiv, gatesim, placement, macros, grid, drc and goals).
DRC passed on the placed cells, the power grid and the fill (124 of 620 windows, 48,936
markers in the 11 rules that stock blocks also break). Failed were rtl (array register
names, as below), routing and lvs (every signal net open), and every check that
extracts parasitics (parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power, ir). record failed because ``runs/signoff.csv`` does not exist yet.
The lock check was not applicable in the clone. The check lines are kept in
``runs/007_signoff_global_route.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the global-route database
   * - design, bench, coverage, mutants, size, goals
     - PASS (28 of 30 and 15 of 20 mutants; 99.53% lines)
   * - structure, crossings, equiv, gatesim
     - PASS (one listed latch; nine crossings; equiv 1,452 s; gatesim 2,011 s)
   * - placement, macros, grid, drc
     - PASS
   * - rtl
     - FAIL: 1,461 of 15,674 registers' next states differ, 96 of 1,404 macro inputs
   * - routing, lvs
     - FAIL: 111,160 signal nets open (no detailed routes)
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions,
       power, ir
     - ERROR: extraction found no routed net
   * - record
     - ERROR: no ``runs/signoff.csv``


Own checks on the global-route netlist
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``tests/gate/scan_shift.py``)
     - PASS: 12 chains, 16,437 flops, both polarities, flop contents checked at 8
       cycles (1,488 s)
   * - Four-state reset (``tests/gate/reset_xcheck.py``)
     - FAIL: ``res_last`` unknown after reset. Every other control output is known,
       ``scan_out`` because of the AND on ``scan_mode``. With the RTL fix of 7edd933
       the synthesized netlist passes.
   * - Power (``tests/power/run.sh``)
     - PASS: idle 4.05 mW, full load 30.43 mW, 13.3% (limit 15%), every pin annotated,
       wires estimated from the placement
   * - Port-register skew (``scripts/port_skew.tcl``, ``ESTIMATE=1``)
     - FAIL: 168.8 ps at SS (177 of 352 port registers outside 47 ps) and 133.0 ps
       at FF; registers' insertion 187 to 509 ps at SS with a mean of 356 ps

The logic checks were also run on the database after shift-mode hold: structure,
crossings, equiv and gatesim passed, and rtl failed as in the table above.

Unchecked and open
------------------

- The clock-tree stage named each clone's and joint enable's net like its instance,
  which Yosys can't read. The final stage renames such nets (256 in this run) before
  the views are written, and commit 7d96e79 gives the nets their own names in the
  stage itself, after this run.
- The SRAM clock pins are hung on the nearest leaf net of their clock, which adds 25 fF
  each to that leaf. ``u_bank_0.read_pending`` and its leaf reach 440 ps, against about
  250 ps for the bulk.
- The port registers are far from the mean clock arrival (see the own checks). The
  stream gate is always open, and its registers sit high in the tree now that every
  other register is one lifted or cloned gate below the root.
- The per-stage metrics files of this run break each pair over two lines (fixed in
  7d96e79).
- Detailed routing, fill, the routed GDS, extraction, and every sign-off check that
  needs them were not run to an end.
