Run 004: clock gates inferred on single bits
============================================

The same RTL as runs 001 to 003 (commit 4551322), synthesized with the recipe of
commit 89b2848 and taken through the whole flow, the shift-mode check and the
congestion route.

Cause
-----

In runs 001 to 003 Yosys inferred only 91 clock gates, most of them from the RTL's
own ``clock_gate`` wrappers. Two things kept ``clockgate`` away from the registers
with enables:

- It ran on the coarse netlist, where a 40-bit register is one cell, so
  ``-min_net_size 4`` counted registers and not flops.
- Most registers reset synchronously with priority over their enable
  (``$sdffe``), and ``clockgate`` gates only registers whose enable has priority,
  since a closed gate would block the reset.

Fix
---

A techmap (``flow/enable_over_reset.v``) turns each ``$sdffe`` into a ``$sdffce``
whose enable is ``enable | reset``, which is the same register. ``clockgate`` now
runs after the fine stage, on single bits. The netlist then has 203 gates, and the
enable multiplexers of every group of four or more flops are gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 004
   * - Synthesized cells
     - 105,891
     - 95,654
   * - Synthesized area, cells and macros
     - 25,734 um2
     - 24,757 um2
   * - Clock gates
     - 91
     - 203
   * - Core (start utilization)
     - 300.672 x 187.920 um (45.97%)
     - 294.624 x 184.140 um (46.08%)
   * - Placed cells (no taps)
     - 104,465
     - 95,623
   * - Cell area after repair
     - 15,380 um2
     - 14,509 um2
   * - WNS / TNS before repair
     - -69.1 / -874.2 ps
     - -89.0 / -2,064.5 ps
   * - WNS / TNS after repair
     - +9.3 / 0 ps
     - +12.0 / 0 ps
   * - Worst hold, ideal clocks
     - +40.3 ps
     - +23.3 ps
   * - SLVT share after placement
     - 7.0%
     - 6.7%
   * - Shift mode, worst setup / hold
     - +4,879 / +40.8 ps
     - +4,925 / +23.3 ps
   * - Global-route overflow
     - not run
     - 0 (M2 at 26% usage)

The per-unit table of the hierarchical synthesis is in ``004_cell_table.txt``. The
gates took 850 to 2,400 cells each out of the sampler, the ring node, the result
buffers and the front end (14% to 40% of each), and at most 3% out of the
normal-equation array, the solver and the linearize lane, whose size is their
arithmetic. The placed count is now under
the ceiling of 104,000, but still 1.8 times the planned 52,000.

Before repair the worst paths run from the sampler's vertical blend
(``s2_bottom``) through the two products and the sum of ``ws_w`` into the linearize
lane, 66 cells deep::

   u_warp_sampler.s2_bottom[7]$_DFF_P_ -> u_lin_lane.ws_w[15]$_DFF_P_
   979.2 ps arrival, 890.2 ps required, -89.0 ps

Repair closed them with resizing and 18 Vt swaps. The stage is the one to split if
slack is short after the clock tree.

The floorplan check passed every item, as in run 002.

Not checked
-----------

The equivalence of the new netlist with the RTL was not run. The transformation is
exact, and ``signoff --only equiv`` needs the final netlist. Hold after the tree,
routing and scan stitching were not run.

.. image:: 004_placement.png
