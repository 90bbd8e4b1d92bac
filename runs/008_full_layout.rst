Run 008: the full design from synthesis to the routed layout
============================================================

The RTL of commit 7edd933 (the frozen RTL with the reset of the result skid buffer's
output word) taken from synthesis to detailed routing, in a clean clone. The clone
started at commit 936c124 and was brought forward with ``git pull`` three times, each
time touching only files of stages that had not yet run (the clock-tree stage twice,
the global-route stage once), so make rebuilt nothing that had been built. The last
flow commit in the run is d694246. Synthesis to global routing ran on 8 threads and
detailed routing on 14.

Changes against run 007
-----------------------

- Synthesis reads the RTL without ``--no-implicit-memories``, so the arrays that the
  reader infers as memories are mapped by ``memory_map`` and their registers are named
  ``ARRAY[word][bit]``, as the RTL reader names them for the comparison with the RTL.
  On the RTL of 7edd933 the register names of the sampler's store, tag and queue
  arrays then equal the reader's, and no memory cell is left.
- Global routing keeps 0.55 of M2 back, 0.40 of M3, 0.25 of M4 and 0.15 of M5 to M7,
  against 0.25 on every layer in run 007.
- After the tree, early port registers get clock buffers (``flow/port_balance.tcl``).
- The repair after global routing is followed by a whole new global route instead of
  an incremental one (see below).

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
     - 95,174
     - SLVT 12.2%
   * - Placement, before / after repair
     - -9.6 / +9.8
     - +23.2 (ideal clocks)
     - 95,398
     - SLVT 7.3%, 7,006 taps
   * - Scan stitching
     -
     -
     -
     - 12 chains of 1,370 flops, one lockup latch (chain 0)
   * - Clock tree, before repair
     - -926.5
     - -116.7 / -89.6
     -
     - 102 gates lifted, 42 gates split into 154 clones, 6 port-register clock buffers
   * - Clock tree, after repair
     - -4.7
     - +15.2 / -30.8
     -
     -
   * - Shift-mode hold, SS then FF
     - (shift)
     - +9.7 / +9.9
     -
     - 817 and 1,478 hold buffers, ``scan_en`` tree of 707 buffers
   * - Global route, before / after repair
     - -167.3 / -7.6
     - +22.0 / +4.9
     -
     - overflow 0, 891,371 um after repair, setup TNS -16.1 ps
   * - Detailed route
     -
     -
     -
     - 0 violations after 7 passes, 698,453 um, 1,065,855 vias, 2 h 04 min on 14 threads

Global route
------------

With the new layer adjustments the demand on M2 fell from 427,240 to 285,117 (35% to
42% of the smaller capacity), and M4 to M6 took the wire (M3 28%, M4 29%, M5 5%, M6
15%); M7 stays nearly empty (0.06%). On run 007's hold database, the same global route
gave 24,785 violations after the detailed router's first pass, against 30,530 with the
flat adjustment: 19% fewer (a trial on 6 threads, stopped after that pass).

The first global-route stage of this run stopped in the first move of the setup repair
with GRT-0228 (a horizontal edge usage of 65,535 against a limit of 3,300: the
incremental router's usage count went below zero). The stage now repairs on the
global routes' parasitics, writes the repaired database and routes the whole design
again; the repeat took 45 seconds of routing.

Detailed route
--------------

The router ended with no violation after seven passes, in 2 h 04 min on 14 threads
(pin access 4.7 min), at a peak of 42.0 GB with a 16 GB swap file on the 48 GB
machine. Violations after each pass: 24,015, 2,749, 1,612, 40, 2, 2 and 0. Run 007's
first pass had left 30,530, and its second pass was at 22,451 when it was stopped.
Wire by layer: M2 155.8 mm, M3 205.9 mm, M4 206.9 mm, M5 37.3 mm, M6 92.1 mm, M7
0.4 mm (run 007's first pass: 220, 227, 176, 22, 75 and 0.4 mm). The antenna check
after fill found no violation.

Port-register arrivals
----------------------

The balancing ran inside the clock-tree session, after the SDC had been read a second
time with the tree built. There it saw the port registers from 261.4 ps and gave three
early groups six buffers. A fresh session on the same tree database, with the SDC read
once, reads the registers behind the always-open stream gates at 182.9 ps: the
balancing in the tree's session did not see them, and they stayed early. The port-
register skew check on the global-route database with the placement estimate reads
182.7 to 418.7 ps against a mean of 360.8 ps at SS (178.2 ps worst, 144 of 352
outside 47 ps) and 117.3 to 306.8 ps against 257.6 ps at FF (140.3 ps).

The stage has since been split (commit 6394ea7): the tree in one session, and the
balancing and repair in a fresh one that reads the SDC once. On this run's tree
database that session balances the port registers to 300.9 to 356.7 ps against a
mean of 318.9 ps with 12 buffers. That flow has not yet been run through a layout.

Final views
-----------

The flow's own extraction (OpenRCX, both corners in one session) read +81.9 ps setup
and +1.1 ps hold at SS, +250.5 ps setup and -16.0 ps hold at FF in func; the hold
misses at FF were SRAM address inputs of ``u_bank_4`` and ``u_solver.marker_error``.
Sign-off, one corner a session, found func hold met at every corner (below), so the
flow's fast-corner figure was pessimistic here, as with one SPEF read for both corners.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the run's clone built the final
views and the GDS and ran the whole sign-off (about 65 minutes, the routing check the
longest at 63) beside the own checks. Check lines are in ``runs/008_signoff.txt``.

The verdict was SIGNOFF FAIL, with 14 checks passed (size, structure, bench, design,
crossings, coverage, grid, mutants, equiv, gatesim, placement, drc, macros, goals).
Eight more found nothing wrong with the design and failed only because their rows in
``signoff/pending`` still stood from run 007 (routing, lvs, parasitics, corners,
power, ir, sdc, record); those rows are removed. Open with real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding in run 008
   * - slack
     - func met at SS, TT and FF (worst setup +5.2 ps over all); shift hold -12.1 ps
       at FF (123 endpoints) and -0.6 ps at TT (4), ``commit_set`` to ``cfg_compute``
   * - clocks
     - clock-pin slew at TT 171.4 ps against 60 ps, 56 of 16,445 pins
   * - electrical
     - slew on 43 pins at SS, worst 3.27 ns at the B pins of two joint-enable gates
   * - constrained
     - func scan paths between ``clk`` and ``ring_clk`` into two SI pins have no bound
   * - exceptions
     - the func false path to ``scan_out`` matches no path
   * - rtl
     - 1,022 of 16,722 registers' next states differ (290 differ, 732 not matched),
       16 of 1,404 macro inputs; 1 RTL register and 32 netlist registers (the lockup
       latch, 8 ``seed`` flops, 23 ``head`` flops) have no partner

LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck) and
passed; DRC passed on 124 of the 620 windows, with 56,915 markers in the 17 rules that
stock blocks also break. The record check wrote 19 figures to ``runs/signoff.csv``
(cell area 16,140 um\ :sup:`2`, wire 698,450 um, power 112.56 mW with the SRAMs'
stated powers, worst setup +5.2 ps, worst hold -12.1 ps).

Own checks on the final database and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - PASS
   * - Scan shift (``tests/gate/scan_shift.py``)
     - PASS: 12 chains, both polarities
   * - Four-state reset (``tests/gate/reset_xcheck.py``)
     - PASS: no control output unknown over 3,171 ``clk`` and 301 ``ring_clk`` cycles
       after reset; the result skid buffer's reset (7edd933) is in this layout
   * - Power (``tests/power/run.sh``)
     - PASS: idle 4.03 mW against full load 30.64 mW, 13.1%, wires estimated from the
       final placement (the target passes no SPEF)
   * - Port-register skew (``scripts/port_skew.tcl``)
     - FAIL: 51.3 ps at SS on the extracted layout (136.4 to 201.9 ps against a mean
       of 187.7 ps, 4 of 352 outside 47 ps, the worst the clock gate ``_168221_``); the
       FF corner did not run after the SS failure
   * - Floorplan (``scripts/check_floorplan.tcl``)
     - FAIL: the check still required every SE directly on ``scan_en`` and counted the
       lockup latch as a plain flop. Since changed to follow the ``scan_en`` buffer
       tree and accept ``scan_lockup_*``, it passes on this final database (starting
       utilization 45.98%, core aspect 1.600) and fails on a copy with one SE moved

On the extracted layout the registers' clock insertion delay runs from 68.9 to
240.9 ps at SS, well under the placement estimate of the earlier stages (182.7 to
510.5 ps), which takes the platform's 51 ohm/um for clock wires.

Constraints after the run
-------------------------

The func constraints were then changed: the paths from ``scan_in`` and from the lockup
latch into SI pins keep a one-period bound without clock latency and drop only their
hold check, and the false path to ``scan_out`` is removed. ``signoff run --only
sdc,constrained,exceptions`` on this run's layout with the changed file found nothing
(its three checks failed only on the pending rows, which are then removed). Slack was
not rerun with the changed file.
