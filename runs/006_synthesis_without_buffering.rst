Run 006: synthesis without ABC's buffering
==========================================

Run 004's netlist holds 14,009 buffers and inverters, and we tried whether leaving
the buffering to placement repair gives a smaller design. The RTL (commit 4551322)
was synthesized with ``buffer -c``, ``upsize -c`` and ``dnsize -c`` removed from
``flow/abc_speed.script`` and taken through the rest of the flow unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004, ABC buffers
     - Run 006, no ABC buffers
   * - Synthesized cells
     - 95,654
     - 89,395
   * - Synthesized buffers and inverters
     - 14,009
     - 7,750
   * - Core (start utilization)
     - 294.624 x 184.140 um (46.08%)
     - 292.032 x 182.520 um (46.04%)
   * - WNS / TNS before repair
     - -89.0 / -2,064.5 ps
     - -151.1 / -8,570.8 ps
   * - WNS / TNS after repair
     - +12.0 / 0 ps
     - +5.2 / 0 ps
   * - Placed cells
     - 95,623
     - 95,491
   * - Cell area after repair
     - 14,509 um2
     - 14,502 um2
   * - Shift mode, worst setup / hold
     - +4,925 / +23.3 ps
     - +4,943 / +13.4 ps

Repair put back almost every buffer that ABC had placed, so the placed design is
the same size and closes with less margin. ABC keeps its buffering. The smaller
netlist would only move the synthesized count, which sign-off takes without buffers
anyway.

Not run: the floorplan check and the congestion route on this database.
