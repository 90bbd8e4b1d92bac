Run 001: first synthesis and placement of the full design
=========================================================

RTL at commit 4551322 (STRIPS = 2), synthesized flat with ``flow/synth.tcl`` and
taken through floorplan, scan flop replacement, power grid and timing-driven global
placement with repair. The flow scripts were those of commit 03b8483 except for two
floorplan corrections made after this run (see below). Timing is at SS with ideal
clocks, 5% OCV on cells and nets, 10% on the SRAM views and 28 ps of setup
uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 105,891 (SLVT 12.1%)
   * - Placed cells (no taps)
     - 104,457 (SLVT 7.1%, LVT 22.7%, RVT 70.3%)
   * - Core
     - 300.672 x 187.920 um, start utilization 45.97%
   * - Cell and macro area
     - 15,377 um2 and 11,798 um2, 48.1% of the core after repair
   * - WNS / TNS before repair
     - -23.6 ps / -119.2 ps
   * - WNS / TNS after repair
     - +11.6 ps / 0 ps
   * - Worst hold (ideal clocks)
     - +34.5 ps
   * - Global-route overflow
     - 0 on M1 to M7 (M2 at 27% usage)

The worst path before repair ran inside the warp sampler, from the word store's tag
(``g3_word``) through the line compare into the footprint head register
(``head[23]``): 20 cells and a fanout-17 buffer, 879 ps of arrival against 856 ps
required. Resizing and buffering closed it with 11.6 ps to spare::

   u_warp_sampler.g3_word[1]$_DFF_P_ -> u_warp_sampler.head[23]$_DFF_P_   -23.6 ps (before)
   u_warp_sampler.head[25]$_DFF_P_ -> u_warp_sampler.s1_bottom_right[1]   +11.6 ps (after)

The cell count is twice the planned 52,000. The per-unit table of the hierarchical
synthesis of the same RTL is in ``001_cell_table.txt``. The normal-equation array
(32,060 cells with two strips), the solver (22,558), the linearize lane (18,410) and
the warp sampler (17,320) are each two to three times their budget. STRIPS is
already at its lowest value, so the planned size in the specification must be
corrected rather than met. The flow's clock-gate inference (``clockgate`` run on
multi-bit flops with ``-min_net_size 4``) leaves enable multiplexers on many wide
registers, and single-unit experiments showed 15% to 50% fewer cells in the
sampler, ring node and result buffers with it fixed. That is the next size step.

What followed
-------------

- ``scripts/check_floorplan.tcl`` found the bank channels 11.8 um wide against 12 um,
  because the columns were snapped to the nearest 0.432 um, and ``clk`` placed half
  outside the south edge. The floorplan now snaps each column away from its channel
  and places ``clk`` with a pin constraint at the middle of the south edge. A floorplan
  rerun of the same netlist passed every floorplan and pin item of the check.
- The congestion global route took 22 minutes, because the clock is still one net of
  16,529 sinks before the tree. It moved out of the placement stage into
  ``make congestion``.
- Not run here: clock tree, routing, hold repair, scan stitching and any sign-off
  check beyond the early one.

.. image:: 001_placement.png
