Run 002: floorplan fixes and the checks made to fail
====================================================

The same RTL as run 001 (commit 4551322) and the same netlist recipe, taken again
through floorplan, scan flop replacement, power grid and placement after two
floorplan corrections. The bank columns now snap away from their channels, and
``clk`` is placed with ``place_pin -force_to_die_boundary`` before the other pins.
A pin-constraint window of 2 um at the middle of the south edge had stopped the
pin placer with::

   [WARNING PPL-0092] Pin clk is not placed in its constraint edge.
   [ERROR PPL-0107] Invalid pin placement.

because the 68-pin template group crowded the west sections first. The fixed pin
lands 14 nm east of the middle, snapped to an M5 track.

Results
-------

The floorplan check now passes every item::

   ok   starting utilization 45.97%
   ok   core aspect 1.600
   ok   10 macros inside the core, upright, on their side and clear of each other
   ok   rows keep 2.0 um from every macro
   ok   ports on their edges, clk at the middle of the south edge
   ok   16437 scan flops, every SE on scan_en
   ok   signals up to M7, supply grid and pins on M9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Placed cells (no taps)
     - 104,457
     - 104,465
   * - WNS / TNS before repair
     - -23.6 / -119.2 ps
     - -69.1 / -874.2 ps
   * - WNS / TNS after repair
     - +11.6 / 0 ps
     - +9.3 / 0 ps
   * - Worst hold, ideal clocks
     - +34.5 ps
     - +40.3 ps
   * - Utilization after repair
     - 48.1%
     - 48.1%
   * - SLVT share
     - 7.1%
     - 7.0%
   * - Shift mode, worst setup / hold
     - not run
     - +4,879 / +40.8 ps

The worst path before repair is again in the warp sampler, from the footprint head
register through a fanout-18 buffer and a chain of 16 AO21 and OA211 cells that
ABC built for a wide compare::

   u_warp_sampler.head[23]$_DFF_P_ -> u_warp_sampler.s1_bottom_right[1]$_DFF_P_
   953.3 ps arrival, 884.2 ps required, -69.1 ps

The difference from run 001 comes from the moved columns and pins, so
placement noise on this path is about 50 ps. Repair closed it in both runs.

Checks seen failing
-------------------

Each check of the flow was given one bad input, and each stopped with a non-zero
exit:

- A copy of ``constraints/func.sdc`` without the three ``rst_n`` lines stops the
  floorplan at ``check_setup`` (``There is 1 input port missing set_input_delay``,
  ``FLW-0001``).
- A copy that names ``u_ring_node.u_commit_request_sync.first_stage*``, as a renamed
  synchronizer would leave it, stops at the lookup (``STA-0349 ... not found``).
- A floorplan with ``bank_channel`` at -10 um stops at ``MPL-0041`` (bank 4 overlaps
  bank 2), at -20 um at ``MPL-0034`` (bank 0 outside the core), and one with bank 0
  moved 10 nm off its column stops at ``FLW-0014`` (off the site and row grid).
- A power grid run that disconnects ``u_bank_3.u_ram/VSS`` after ``global_connect``
  stops at ``FLW-0021`` (``1 supply pins are unconnected``).
- ``scripts/check_floorplan.tcl`` on a copy of this placement with bank 0 turned R90
  and moved east, and ``res_valid`` moved to the west edge, reports seven misses
  (not fixed, outside the core, not upright, wrong side, not centred, 78 rows in a
  halo, port on the wrong edge) and exits 1.
- ``scripts/slvt_share.py`` on the synthesized netlist with every RVT cell renamed
  SLVT reports 83.3% and exits 1.

Not run: the congestion route (run 001 had no overflow), clock tree, routing,
hold repair and scan stitching.

.. image:: 002_placement.png
