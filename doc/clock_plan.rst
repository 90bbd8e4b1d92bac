Clock and hold structure for release 1.2
========================================

Release 1.1 (run 012) meets every target of the specification, but its final netlist
spends 14,332 of 108,883 cells on repair and hold buffers, and its clock tree takes
12.0 of the 33.26 mW of full-load standard-cell power at TT and 3.06 of the 3.73 mW in
idle. This note gives the clock and hold structure that we build for release 1.2, the
measurements of run 012 that it rests on, and its budgets. The outline, pins, RTL
function and every limit of the specification stay as they are.

Clock structure of run 012
--------------------------

- ``clk`` enters at the middle of the south edge. Synthesis gives 211 clock gates: 66
  from the RTL wrapper ``clock_gate`` (unit busy gates, strip gates, the stream, window
  and result gates and the solver's register-file and output gates), 38 inferred on
  registers outside them, and 107 inferred below them.
- Before the tree, nested gates are lifted to the root with the AND of both enables,
  gates with more than 64 sinks are split into clones at their sinks' centres (158
  clones, 369 gates in all), and every gate becomes ``ICGx4_ASAP7_75t_SL``.
- The tree builder puts ``BUFx12_ASAP7_75t_SL`` on every tree net: 2,324 of the 2,503
  tree buffers, also on leaves of six to ten flops.
- Each SRAM clock pin has its own ``BUFx4_ASAP7_75t_SL`` beside the macro, fed from the
  net above the nearest leaf buffer of its own gated clock.
- Scan chains are stitched before the tree, in Hilbert order over the core, twelve
  chains of about 1,400 flops.
- Hold is repaired with 10 ps of margin at SS and FF after the tree (func), in shift
  mode, and after global routing.

Measurements of run 012
-----------------------

Hold buffers, by what they feed, counted on the tree-stage database (5,674 buffers):

.. list-table::
   :header-rows: 1

   * - Load of the buffer chain
     - Buffers
   * - Scan input (SI) of a flop, from the previous flop of its chain
     - about 5,400
   * - Functional D pins and logic
     - about 220
   * - SRAM inputs
     - 52

The SRAM inputs are not where the hold buffers are. Of the 16,871 scan links, 5,664
join two flops on the same leaf net, and none of those had less than 14 ps of hold at
FF before repair. Of the 11,207 links between leaves, 5,003 had less than the 10 ps
margin, because the 5% clock derate applies to every part of the two clock paths that
they do not share. The 127 ps hold cell on ``job_start`` (worst setup path at sign-off,
+14.8 ps at SS) was put there for the scan link from ``job_start`` to
``u_warp_sampler.tag_line[1][2]``, ahead of the setup-critical functional fanout of the
same output.

Clock arrivals at the SRAMs at the tree stage, against the mean of all registers at FF
(193.7 ps), ranged from -11.0 ps (bank 7) to +43.5 ps (bank 1). Four SRAMs were
clocked 16 to 44 ps late, because the nearest leaf of their gated clock lies deep in
its subtree.

Power by class from the own power check's windows at TT (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Full load
     - Idle
   * - Tree buffers above every gate (230)
     - 2.35
     - 2.35
   * - Clock gates and clones (369)
     - 0.48
     - 0.23
   * - Tree buffers below gates (2,265)
     - 8.98
     - 0.46
   * - SRAM clock buffers, skew buffers and joint enables
     - 0.22
     - 0.02
   * - Registers
     - 10.00
     - 0.50
   * - Logic, repair and hold buffers
     - 11.24
     - 0.17
   * - Standard cells in all
     - 33.26
     - 3.73

In idle, 0.27 mW of the gated branches belong to two inferred gates that stay open
(the ``cur_pass`` capture registers and the ``u_skid_cur`` entry), which are part of
the always-on logic.

Changes
-------

The tree stage and the repair after it run these steps in this order, so that each
one reads the tree that the next steps leave:

1. Build the tree as before, move the leaf buffers and split wide tree nets.
2. Hang the SRAM clocks (below).
3. Size the tree buffers, with the loads of the SRAM taps on the trunk (below).
4. Balance the early port registers (unchanged).
5. Stitch the scan chains again (below), before any hold repair, so that no hold cell
   of the old order is left behind.
6. Repair setup and useful skew, then hold in func, then hold in shift mode, then
   global routing and its repair as before.
7. Mirror the cells after the last legalization, then route globally again; the
   stage's last timing figures are read on those routes.

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain segment of one clock (the ring-clock part and the compute part of chain 0
apart) is stitched again with its first and last flop in place. The flops are taken
leaf net by leaf net, the leaves in Hilbert order of their centres, each run of four
neighbouring leaves from the latest clock arrival to the earliest, and each leaf walked
from the flop nearest to the last one. On run 012's tree this gives 14,478 links within
a leaf against 5,664, and 54.9 mm of scan wire against 30.6 mm. Chain membership, the
lockup latch, the scan ports and the chain ends are unchanged. The stage writes the new
order, which the scan shift check reads. A stricter order (every gate subtree in turn,
from the latest arrival to the earliest) was also tried: it leaves fewer hold cells but
about 93 mm of scan wire.

SRAM clock lead
~~~~~~~~~~~~~~~

Every SRAM clock pin is behind a gate. Each gets a clone of that gate of its own beside
the macro, with the same enable and test enable, fed through a ``BUFx12`` tap buffer
placed at the trunk net's driver, and a ``BUFx4`` between the clone and
the pin. The clone's clock climbs the trunk above the gate one buffer at a time until
the SRAM is clocked at least 30 ps at FF before the mean clock arrival of the registers
that drive its inputs (the fanin start points of its inputs), or until the clock port.
Inside the gate's own subtree the lead cannot be had: fed from the gate's output, four
banks were still 10 to 13 ps after their registers in a trial. The SRAM figures rest
on the fakeram view, which has one timing for every corner, so they are estimates.

Tree buffer sizes
~~~~~~~~~~~~~~~~~

Each inner tree buffer takes ``BUFx8_ASAP7_75t_SL`` where the slew at its loads stays
within 45 ps at SS, and ``BUFx12`` otherwise, and then each leaf buffer takes the
smallest of ``BUFx4``, ``BUFx8`` and ``BUFx12`` that keeps its clock pins within 40 ps
at SS on the placement estimate. With 50 ps, the routed trial J had leaves at 76 ps at
SS, about 1.5 times their estimate. A trial that also bounded each buffer's added delay to 5 ps kept two thirds of
the leaves at ``BUFx8`` and spread the port registers further (50 ps above their mean
against 40), so the slew bound alone is used.

Mirroring before routing
~~~~~~~~~~~~~~~~~~~~~~~~

Every legalization sets each cell to its row's orientation, which undoes the mirroring
that placement makes. The last legalization of the global-route stage is followed by
mirroring, and the design is then routed globally again.

What stays clocked in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification names the always-on logic (ring node, stream skid buffers, the
sequencer's wake logic, ``res_out`` while a record is pending, the irq flop). In run
012 the clock reaches them, and every one of the 369 gates, through one trunk of 230
buffers that spans the core, so 2.35 mW toggles in idle whatever the gates do.

A gate in front of the compute part of the trunk, open while any unit gate is open,
would stop it. Its enable cannot be the OR of the 66 wrapper enables taken in the same
cycle: the gate stands at the clock entry, about 280 ps at SS ahead of the clones that
those enables reach, and the ``u_ne_array`` strip-gate enables had 40 ps of slack at
their clones after the tree. Release 1.2 as first built (run 014) keeps the trunk
running, sized as above, and misses the idle target. The compute gate below is the
change that follows it.

Compute gate
~~~~~~~~~~~~

One clock gate at the clock entry, ``u_gate_compute``, clocks every unit that computes:
the template front end, the window (writer, banks, sampler, behind their own gate), the
linearize lane, the normal-equation array and the solver. Their own gates stay as they
are, one level below it. The always-on logic takes ``clk`` directly: the stream skid
buffers (behind the always-open stream gate), the register ring's ``clk`` side with the
configuration it holds, the pass sequencer, the result stream with the irq flop
(``res_out`` and its skid buffer, behind their own gate, open while a record is pending
or a frame runs), the reset synchronizer and the gate's own enable register. The gate's
test enable is ``scan_en``, as for every gate.

Its enable is a register, ``compute_on``, so that the gate needs no more than a flop's
clock-to-output and a short wire ahead of the clock entry. In cycle t-1 it takes

- the synchronized reset,
- the sequencer's wake term: the next value of ``busy_window``, an active template
  pointer, or a pipe state other than idle, and
- the OR of every gate enable below it (the front end's, the window's, the lane's and the
  array's busy enables, the array's strip enables through ``ne_clear`` and its busy terms,
  and the solver's busy, accumulator, register-file and output enables, the last three
  as a superset).

Why this covers cycle t: a gate below opens in cycle t only if its enable is high in t.
Each enable is a function of its units' registers and of the sequencer's registered
controls (``tpl_pass.valid``, ``busy_window``, ``job_start``, ``ne_clear``). A unit
register changes only at an edge that its gate passed, so a change at the edge that
starts cycle t needs a gate open in t-1, which the OR covers. Each of the sequencer's
controls is high in t only if its next-state term was high in t-1, which the wake term
covers. The wrapper opens every gate in reset, this one too, through the OR of the
synchronized reset at its enable, so the compute side sees no extra cycle of reset. ``u_ne_array``'s read-data
register, the one register on the compute clock without a gate of its own, changes
only when the accumulators or the solver's read address changed at the edge before,
which again needs an open gate in t-1. The argument is checked in simulation: the top
level asserts in every cycle outside reset and shift that no enable below is high while
``compute_on`` is low, and that the read-data register holds the word it samples. It is
not a formal proof.

Tree: the compute gate is placed beside the clock pin and, after the build, its clock pin
moves onto the clock port's net. The gates below it are lifted to its output, not to
the root, and it is never split, so that its one output carries the whole compute trunk
and the free tree above it reaches only the always-on logic. The SRAM gate clones climb
the compute trunk, not higher, so that the SRAM clocks stop with it. The port registers
are all always-on, at the ends of the free tree by the pins, one gate below the clock
port where the compute registers are two. Buffers between the clock port and the free
tree's root delay the always-on side while the port registers' mean arrival at SS is
more than 10 ps before the registers' mean (as the port-skew check reads both), and the
port balancing after the tree then delays early groups as before. Late port registers
cannot be mended after the tree, so the rule keeps them early rather than late.

What this costs: the always-on registers that are not port registers (the sequencer, the
ring's clk side) are clocked before the compute registers, about 55 ps at SS on the
tree's estimate, which takes hold margin from their paths into the units and setup
margin from the paths back. The SRAMs cannot take a feed earlier than the compute gate's
output, so their lead is what the compute trunk gives, and the hold that it leaves at
their inputs is repaired. In idle the free tree, the always-on registers, the two gates
that stay open and the gate itself still toggle. Run 014's idle figure on its global
route was 3.22 mW, of which 1.80 mW in the free tree, 0.27 mW in the clock pins of the
gates on it and 0.19 mW in the SRAM taps. Without those 2.26 mW, about 1.0 mW is left
for the free tree and the gates that stay on it within the 2.0 mW bound. The first
trials measured 0.55 mW for them and 1.51 mW in all (``runs/015_compute_gate.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Source
   * - Hold after each repair, every mode, SS and FF
     - at least 10 ps
     - flow margin against extraction at sign-off
   * - Scan link on one leaf net
     - at least 14 ps at FF without repair
     - run 012's tree
   * - SRAM input hold (Liberty)
     - 50 ps at every corner
     - fakeram view
   * - SRAM clock lead at FF (estimate, fakeram view)
     - at least 30 ps before the mean of its launching registers
     - this note
   * - Setup into the SRAMs at SS after the lead (estimate, fakeram view)
     - at least 10 ps before repair
     - run 012's tree had 102 to 343 ps
   * - Clock-pin slew at TT
     - 60 ps at most (sign-off)
     - specification, kit figure
   * - Tree slew at SS after sizing
     - 45 ps into tree buffers, 40 ps at clock pins (placement estimate)
     - this note
   * - Port-register skew at every corner
     - within 47 ps of the mean arrival
     - specification (5% of the period)
   * - Always-on root delay, with the compute gate
     - added while the port registers' mean is more than 10 ps before the registers' mean
       at SS (placement estimate)
     - this note
   * - Path into ``compute_on`` at SS
     - at least the setup margin of any register path
     - this note; +149.6 ps at run 015's global route
   * - Func setup at SS at sign-off
     - at least +10 ps
     - release target
   * - Full-load standard-cell power at TT
     - 31.0 mW at most
     - release target
   * - Idle standard-cell power at TT
     - 2.0 mW at most
     - release target
