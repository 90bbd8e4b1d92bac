Run 015: a compute clock gate at the clock entry (trials to the global route)
============================================================================

Release 1.2 as built in run 014 keeps the clock trunk above the unit gates running in
idle. On run 014's global route, with wires estimated from the placement, its idle
standard-cell power at TT is 3.22 mW against the release bound of 2.0 mW, and 1.80 mW
of it is the free tree (245 buffers) with another 0.27 mW in the clock pins of the 382
gates that hang on it. This run adds one clock gate at the clock entry for every unit
that computes, with a registered enable, and takes the design from synthesis to the
global route three times, on 6 threads, in a worktree of its own. It was not routed in
detail, since run 014's detailed route held the machine's memory.

What changed
------------

- RTL (5da117b, b8b45ae): ``u_gate_compute`` clocks the template front end, the
  window gate, the linearize lane, the normal-equation array and the solver. Its enable
  ``compute_on`` is a register of the reset, the sequencer's new ``compute_wake`` term
  and the OR of every gate enable below it, so in cycle t it covers every gate that
  opens in t (``doc/clock_plan.rst``, Compute gate). The units' own gates, their
  enables and every port transfer are unchanged. The front end, the lane and the solver
  export their gate enables as ``clock_busy``.
- Simulation check: the top level asserts, in every cycle outside reset and shift, that
  no enable below the gate is high while ``compute_on`` is low, and that the array's
  read-data register, which sits on the compute clock with no gate of its own, holds the
  word it samples.
- Tree stage (14cc5b8, ce1b9db, 863bc9e, c556255): the compute gate is placed beside the
  clock pin, gates under it are lifted to its output and not to the root, it is never
  split, and after the build its clock pin moves onto the clock port's net. Buffers
  between the port and the free tree's root delay the always-on side by a rule that
  changed between the first two trials (below). Trial 3 adds a buffer at the clock pin
  for the gate and the free tree's root, and a repeater on SRAM taps longer than 60 um.

Function
--------

On RTL b8b45ae: the unit benches pass, the twelve bench runs pass (16 of 16 bench items,
1,001 cycles per kpixel, 736 cycles of turnaround), coverage is 99.53% of lines and
99.14% of branches, and the mutation check passes with 30 of 30 mutants caught over all
modules (3 more proved equivalent) and 18 of 20 in control. Its survivors are mutants 92
and 106, the same two changes as in release 1.1's draw, argued equivalent in
``tb/README.md``.

The assertion was seen to fail: with ``compute_wake`` taken out of ``compute_on``, all
twelve runs stop on it (``compute gate closed while a unit gate is open``, window enable
high). With the array's and the solver's enables taken out instead, every run passes and
neither assertion fires, because in these runs the wake term is high whenever those
units work. The read-data assertion has not been seen to fail.

The synthesized netlist was read for what the compute clock drives: the 64 wrapper gates
whose enables enter ``compute_on`` (window gate, the front end's, lane's and array's
busy gates, two strip gates, and the solver's busy, 4 accumulator, 32 register-file and
21 output gates) and the 40 flops of ``acc_rd_data``. No inferred gate and no
configuration register is on it. ``make compute_clock`` (``tests/gate/compute_clock.py``,
in ``make test``) now repeats this listing on every synthesis and fails on any other load;
with ``job_start``'s clock pin moved onto the compute clock in a copy, it fails.

Tree and global route
---------------------

Trial 1 (ce1b9db) delayed the always-on side until its mean arrival at SS was within
10 ps of the compute side's. That took two buffers (always-on 338.6 to 367.7 ps over
3,585 registers, compute 393.7 to 377.5 ps over 13,300), and it put the port
registers, which are all always-on and sit at the far ends of the free tree, up to
64 ps after the registers' mean at the global route, against the 47 ps limit. Trial 2
(863bc9e) delays the always-on side only while the port registers' own mean is more than
10 ps before the registers' mean; at 365.9 against 361.3 ps it added none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (release flow)
     - Trial 1
     - Trial 2
     - Trial 3
   * - Setup at SS after the tree's repair, TNS (ps)
     - +5.6, 0.0
     - +6.9, 0.0
     - -0.1, -0.1
     - +6.9, 0.0
   * - Setup at SS after the global route's repair, TNS (ps)
     - +6.1, 0.0
     - +14.4, 0.0
     - +16.6, 0.0
     - +15.4, 0.0
   * - Hold at SS / FF after the global route (ps)
     - +24.7 / +5.9
     - +25.5 / +8.2
     - +13.7 / +6.3
     - +13.1 / +6.6
   * - Port registers against the registers' mean at the global route, SS
     - not measured
     - up to +63.5
     - -21.0 to +32.5
     - -24.0 to +13.1
   * - Hold buffers: tree stage, shift mode, global route
     - 654, 1,353, 28
     - 2,138 in all
     - 897, 452, 37
     - 880, 499, 54
   * - Design repair / timing repair / hold buffers
     - 5,759 / 249 / 2,035
     - 5,484 / 176 / 2,138
     - 5,489 / 172 / 1,386
     - 5,480 / 173 / 1,433
   * - Repair and hold buffers in all
     - 8,043
     - 7,798
     - 7,047
     - 7,086
   * - Cell area at the global route
     - 15,577.1 um2
     - not measured
     - 15,663.5 um2
     - 15,668.6 um2
   * - Own power, estimated wires: full load
     - 29.24 mW
     - 29.65 mW
     - 29.67 mW
     - 29.75 mW
   * - Own power, estimated wires: idle
     - 3.22 mW
     - 1.51 mW
     - 1.51 mW
     - 1.52 mW

Port-register figures come from the same arrivals that ``make port_skew`` reads, here
on the placement estimate (``scripts/port_arrivals.tcl``), clock-pin slew at TT from
``scripts/clock_pin_slew_tt.tcl`` on the global routes, and cell area from
``scripts/cell_area.tcl``. Power is ``tests/power/run.sh`` on each database's netlist,
with the same windows as the own power check, and the classes are
``scripts/power_classes.tcl``. Idle power of trial 2 by class, against run 014 at the
same stage:

.. list-table::
   :header-rows: 1

   * - Class (idle window, TT)
     - Run 014
     - Trial 2
   * - Free clock tree (buffers)
     - 1.798 mW (245)
     - 0.482 mW (58)
   * - Clock gates on the free tree
     - 0.269 mW (382)
     - 0.065 mW (88)
   * - SRAM clock taps on the free tree
     - 0.191 mW
     - none
   * - Gated clock tree, gates below gates, skew and joint-enable cells
     - 0.274 mW
     - 0.325 mW
   * - Registers, free and gated
     - 0.504 mW
     - 0.446 mW
   * - Logic and buffers
     - 0.178 mW
     - 0.196 mW
   * - Standard cells in all
     - 3.217 mW
     - 1.515 mW

At full load the compute trunk costs no more than the trunk it replaces (clock tree
6.93 against 6.85 mW), and the rest of the 0.43 mW is logic, whose netlist differs by
1,263 cells after synthesis of the new RTL.

The gate's own enable path is short: the worst path into ``compute_on`` at the global
route starts at the reset synchronizer and has +149.6 ps at SS.

The SRAMs now climb only the compute trunk. Against the registers' mean at FF, trial 2
clocks the banks 31.4 ps early to 21.7 ps late and the line buffers 17.5 to 4.4 ps early
(run 014 at the same stage: 64.0 to 0.4 ps early), and the remaining SRAM input hold is
mended by repair (worst 8.8 ps before the final margin). These are estimates on the
fakeram view.

What failed or went unchecked
-----------------------------

- Neither trial was routed in detail, so sign-off has not timed the compute gate, and
  port skew, clock-pin slew and hold are known only on estimated wires.
- Trial 1's root-delay rule broke the port-register limit; trial 2's rule replaced it.
- Trial 2's tree stage ended 0.1 ps short of setup at SS after its repair; the global
  route's repair met it.
- Always-on registers that are not port registers (the sequencer, the ring's clk side)
  are clocked about 55 ps before the compute side's mean at SS, which costs hold on their
  paths into the units and setup on the paths back. The global route's figures above
  include it, the final views do not exist.
- The read-data assertion has not been seen to fail, and the covering argument for the
  enables is a written one with a simulation check, not a formal proof.
- Clock pins of gates, read at TT on trial 2's global routes: the compute gate's own clock
  pin had 113.6 ps of slew, because the clock port's net carried both the gate and the
  long wire to the free tree's root buffer (that buffer's input read 71.4 ps in run 014),
  and six SRAM gate clones read 67.8 to 112.4 ps, at the end of their taps' long wires.
  Sign-off's clock-pin slew counts register and latch clock pins, which stayed under
  50 ps, but the slow inputs lengthen those gates' delays. Trial 3's entry buffer and
  repeaters took the gate's pin to 16.6 ps and the worst SRAM clone to 60.2 ps, with one
  gate pin over 60 ps. Run 014's own SRAM clones read up to 103.6 ps in the same way.
