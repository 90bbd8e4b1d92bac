Run 005: global placement without timing
========================================

The placement stage of run 004 takes about 25 minutes on 8 threads, most of it in
the two timing-driven iterations of global placement, and CI aims at 20 minutes for
everything. We placed the power-grid database of run 004 again with
``global_placement -density 0.60`` and no ``-timing_driven``, and left the rest of
``flow/place.tcl`` as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004, timing-driven
     - Run 005, wirelength only
   * - Placement stage time
     - 24.6 minutes
     - 13.5 minutes
   * - WNS / TNS before repair
     - -89.0 / -2,064.5 ps
     - -710.3 / -654,386 ps
   * - Violating endpoints before repair
     - 17
     - 2,653
   * - WNS / TNS after repair
     - +12.0 / 0 ps
     - -143.1 / -5,489.2 ps
   * - Placed cells
     - 95,623
     - 97,624

Without the timing weights repair resized 3,150 cells (2,434 of them to a faster
Vt) and still left 295 endpoints failing, the worst at the accumulator read
register of the normal-equation array::

   final | 10 | 3150 | 107 | 5 | 321 | +0.1% | -123.254 | -1937.9 | -4364.3 | 295 | acc_rd_data\[28\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement stays timing-driven. The flow through placement therefore takes
about 45 minutes on 8 threads, over the CI aim, and the time has to come from
elsewhere (fewer cells, or a CI machine with more threads).

Not run: the floorplan check and the shift check on this database, which was not
kept.
