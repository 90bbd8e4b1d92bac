Emei-RPT design review
======================

The design review of the plan worked concrete cases through ordinary operation,
limits and mode changes, and the budgets. Every finding below comes with its failing
case, and the plan was changed for each. A second review of the changed plan gave
four more cases (S1 to S4), the RTL against the port rule one more (D1), and the
Jacobian scaling on full-size levels, worked with the reference model, J1. The
closure review of run 008's sign-off gave C1 to C8, run 010 C9 to C15, and run 011 C16.
The review of the clock and hold plan for release 1.2 (``doc/clock_plan.rst``) gave K1 to
K9, and the review of its compute gate K10 to K16. A finding is closed when its test
or run has passed, and stays open until then. States are as of the layout run that
they name, and of run 008 otherwise.

Bench runs are named by their plusarg (``+test=NAME``). Physical findings name the
run of the flow that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - On running line numbers, the last rows of a pass wait for the next pass's
       lines, and clamped to the level, line 15 of the next pass waits for a border
       row that never starts, so ``cur_ready`` stays low for good.
     - high
     - Residency counted within each pass, row y waits for line min(y + 15, H - 1),
       slot release at row L + 15 or the last accumulated row, all slots released
       after the pass's last read.
     - ``workload``, ``odd``, with the bench's check that no slot is written before
       its old line's last read
     - test passed at 792948a for levels up to 512x40; the 960x256 frame is not run (too long for the bench)
   * - R2
     - With 15.5 lines of vertical motion, whether line y + 16 is resident depends
       on DMA timing, so results differ with stalls (868 of 1,380 samples against 0).
     - high
     - Geometric drop rule on the whole footprint, band y - 15 to y + 15 and the
       level.
     - ``drop``, ``stalls``
     - closed: ``drop`` passed at 792948a
   * - R3
     - Busy gates close at reset, so the Kalman state and the result records see
       no edge in 64 reset cycles and stay random.
     - high
     - Every clock gate ORs the synchronized reset into its enable. Strips are
       cleared at every pass start with their gates open.
     - ``reset_compute`` from a random start, four-state simulation
     - closed: bench passed, and the four-state run of run 008's final netlist finds
       no control output unknown after reset (the output register of the result skid
       buffer gained its reset after the freeze, 7edd933)
   * - R4
     - A ring reset after an even number of transfers leaves the toggle at 0, so the
       compute side keeps running on the old enabled set while the ring reads
       disabled.
     - high
     - Handshakes held clear while either domain is in reset. After both are out,
       the whole set and the full status are sent again. The compute copy resets to
       the disabled defaults.
     - ``reset_compute``, ``reset_ring``, ``reset_both``
     - closed: reset runs passed at 792948a
   * - R5
     - ``rst_n`` falling just after an edge leaves the registered ``cur_ready`` high
       for one more edge, so the DMA counts a beat that the reset discards, and the
       mailbox takes a word of a discarded record.
     - high
     - ``tpl_ready``, ``cur_ready`` and ``res_valid`` ANDed with the raw ``rst_n``. Records
       start with a header word carrying the frame number.
     - ``reset_compute``, ``reset_both``
     - closed: reset runs passed at 792948a
   * - R6
     - A frame start between the two writes of a geometry change runs width 480 with
       height 256, and the first pass uses the previous frame's speed.
     - high
     - COMMIT sends the whole set, held stable to the acknowledge. A frame uses the
       set committed before its first ``cur_`` beat is taken. The first pass's
       coefficients are computed at frame start.
     - ``commit``, ``resize``
     - closed: ``commit`` passed at 792948a
   * - R7
     - The shipped fakeram model ORs writes into the old word, so from row 32 the
       sampler reads line 0 OR line 32.
     - high
     - Own models for both macros. Bank read data registered in the cycle after the
       read.
     - ``workload`` (past line 32 of the window)
     - closed: bank unit bench and ``workload`` passed
   * - R8
     - A mailbox stall across a frame end overwrites a record in mid-send or stalls
       the turnaround, and idle gating stops a pending record.
     - medium
     - Two record buffers, a newer record replacing a waiting one, overruns counted,
       ``res_out`` clocked while a record is pending.
     - ``backpressure``
     - closed: ``backpressure`` passed at 792948a
   * - R9
     - With H = STRIPS = 4 two strips hold only border rows, pass a gate of 0 <= 0,
       and give a zero pivot.
     - medium
     - A sample count per strip with a programmed minimum, and a pivot floor that
       stops the update with a flag.
     - ``gate``, which also runs the pivot case
     - closed: ``gate`` passed at 792948a
   * - R10
     - A ``cur_`` pass one line short leaves the window waiting for good, and a late
       ``_eol`` at W = 1,024 writes into the next slot.
     - medium
     - ``_eop`` is the authority, extra beats are discarded, nothing is written past
       W, no update and a sticky error per stream.
     - ``markers``
     - closed: ``markers`` passed at 792948a
   * - R11
     - An outline sized at STRIPS = 4 gives 43.6% starting utilization at STRIPS = 2
       and 48.4% at 6.
     - medium
     - STRIPS chosen from the first synthesis, the outline sized from the netlist at
       that value before the freeze.
     - CI floorplan check (starting utilization)
     - closed: start utilization 45.97% in run 001, floorplan check passed
   * - R12
     - 1,104 fakeram inputs with a 50 ps hold and the shift-path hold buffers turn
       51,000 synthesized cells into 55,000 placed or more.
     - medium
     - Hold and scan buffers in the budget, STRIPS chosen against the placed
       estimate, bank channels sized for the buffers.
     - placement (``placed_cells`` against the synthesized count)
     - closed (run 014): 97,786 synthesized cells within the ceiling of 104,000 and
       103,359 placed in the final netlist (run 012: 108,883), against the corrected
       planned size of about 98,000 synthesized; 2,756 hold buffers, none of them at
       an SRAM input
   * - R13
     - Ungated skid-buffer flops arrive 40 to 140 ps before the gated bulk, against
       a 47 ps window at the ports.
     - medium
     - Port registers behind the same gating depth, their skew checked after the
       tree at SS and FF.
     - clock tree (port-register skew)
     - closed (run 014): sign-off ``clocks`` read the port registers within 25.4,
       22.6 and 22.0 ps of their mean arrival at SS, TT and FF, and the own check
       25.5 and 19.0 ps at SS and FF
   * - R14
     - In func, ``scan_out`` and the scan-flop SI pins are unconstrained endpoints,
       and without a synchronous pair in shift the lockup-latch crossing is not timed.
     - medium
     - Specific exceptions with reasons in func, the two clocks one synchronous pair
       in shift, both resets after shifting.
     - early sign-off in both modes, scan shift simulation
     - closed (run 014): sign-off ``sdc``, ``constrained`` and ``exceptions`` passed
       in both modes, and the scan shift simulation passed on all 12 chains in the
       order stitched after the tree
   * - R15
     - A DMA that alternates template and current lines deadlocks, and a ``cur_``
       stall at a pass end adds 2,048 beats to the turnaround with no stall counted.
     - medium
     - Independent streams with ``cur_`` up to 16 lines ahead, stated for
       integration. The turnaround excludes cycles spent waiting for the DMA.
     - ``stalls``, ``workload``
     - closed: ``workload`` and ``stalls`` passed at 792948a
   * - R16
     - A packet header in the first cycles after a ring reset is dropped, and the
       rest of the packet is misread here and downstream.
     - low
     - ``ring_out`` idle during the reset and for 8 cycles after, packets start with
       a FRAME byte.
     - ``reset_ring``
     - closed: ``reset_ring`` passed at 792948a
   * - R17
     - Measured units (one strip 8,300 to 10,900 cells, products 12,000 to 15,800,
       solver 12,300) put the design at about 64,000 cells at STRIPS = 2.
     - high
     - Budget carries the measured figures, strips clocked through their gates,
       STRIPS set nearest 52,000 and the planned size corrected if still off.
     - first synthesis (cells per unit), placement
     - closed (run 014): the planned size was corrected to about 98,000 synthesized
       cells, and runs 012 and 014 synthesized 97,786, within the locked ceiling of
       104,000
   * - R18
     - The accumulate loop misses by 92 ps with the stock full-adder mapping, and
       closing it with SLVT needs about 36,000 SLVT cells.
     - high
     - No full- or half-adder mapping on the accumulate and product paths, products
       in two stages, SLVT share counted after every synthesis and placement.
     - placement (timing at SS, SLVT share)
     - closed: run 001 meets setup after placement with 7.1% SLVT
   * - R19
     - A flop driving a fakeram input directly misses the 50 ps hold by 21.7 ps at FF
       on about 1,264 pins.
     - medium
     - Hold buffers at the macro inputs, or an early SRAM clock of at least 30 ps at
       FF on its own leaf buffers.
     - hold at FF
     - closed: sign-off of run 008 meets func hold at SS, TT and FF on the extracted
       layout
   * - R20
     - An 8-cycle reciprocal needs a large table or a second multiplier, and
       Newton-Raphson on the shared one brings the turnaround to about 965 cycles.
     - medium
     - Reciprocal method, register file and forwarding path fixed in the
       specification, turnaround derived from the microcode.
     - ``workload`` (turnaround at the STRIPS set, frame end)
     - closed: turnaround 731 cycles at STRIPS = 2
   * - R21
     - If border row 0 takes pipeline cycles, the turnaround at W = 960 is 880 + 960
       cycles.
     - medium
     - Border rows take no cycles, and the turnaround's end points are defined.
     - ``workload``
     - closed: turnaround measured by ``workload``
   * - R22
     - Free-running SRAM clocks burn about 34 mW, and with 64x16 levels 47% of
       cycles are turnaround, which halves the full-load figure.
     - medium
     - SRAM clocks behind the busy gates, full-load window on the streaming part of
       the largest level's pass, idle window with no pass.
     - power script
     - idle 4.03 mW against 30.64 mW at full load (13.1%) on run 008's final netlist,
       with wires estimated from the final placement
   * - S1
     - A stream that ends its pass early with ``_eop`` leaves the other stream and
       the window waiting for lines that never come, and the block hangs instead of
       ending the pass without an update.
     - high
     - An early ``_eop`` aborts the pass, the other stream is discarded up to its own
       ``_eop``, all the pass's slots are released and both streams realign.
     - ``markers``
     - closed: ``markers`` passed at 792948a
   * - S2
     - With no pass running and no record pending, ``res_out`` is not clocked, so a
       clear sent while the block is idle is never seen and ``res_done_irq`` stays
       high.
     - medium
     - The irq flop and its clear logic stay clocked while ``res_done_irq`` is high or
       a clear is pending. A set and a clear in one cycle leave it set.
     - ``backpressure``
     - closed: ``backpressure`` and the result-buffer unit bench passed
   * - S3
     - A ring reset in mid-packet lets the tail of the cut packet be decoded here or
       forwarded, where its payload bytes read as a false register write in this or
       another station.
     - high
     - Payload bytes have bit 7 at 0, a packet counts only with all eight bytes and no
       control byte, and after a ring reset the station forwards and decodes nothing
       until it receives a FRAME byte.
     - ``reset_ring``
     - closed: ``reset_ring`` and the ring-node unit bench passed
   * - S4
     - With ``cur_`` running ahead, a ring reset leaves the prefetched next frame
       with the geometry of one register set in the writer and another in the
       pipeline.
     - high
     - The whole set is captured at frame start and every unit works the frame on it.
       A ring reset marks the compute copy stale, and no new frame starts until a
       commit.
     - ``reset_ring``, ``commit``
     - closed: ``reset_ring`` passed at 792948a
   * - D1
     - ``tpl_ready`` is the skid buffer's ready flop ANDed with the sequencer's
       port-open flop and then with the raw ``rst_n``, so it passes two gates after its
       flops where the port rule allows only the reset gate.
     - low
     - The opening's next state is folded into the ready flop, so only the reset gate
       follows it. The port behaves cycle for cycle as before.
     - every bench run (frame starts in each, ``reset_compute`` and ``reset_both``
       across resets), the control and front-end unit benches
     - closed in RTL: all twelve runs passed and gave port traces equal to the previous
       RTL's; in run 009's layout, where the bench passes on the final netlist
   * - J1
     - At the nominal point (100 km/h, 60 frames/s, 960x256 at F = 1,024) the one
       jshift common to all six terms that keeps J1 and J2 off full scale leaves J4 to
       J6 at 1.4 to 6.7 LSB RMS on every level. The smallest pivot is at most
       3.6 x 10\ :sup:`-4` of the diagonal sum, so every pass fails the nominal
       PIVOT_FLOOR of 2\ :sup:`20` and the frame makes no update.
     - high
     - One programmable shift per term (LEVEL_JSHIFT[L]) in the lane, and in the solver
       an update exponent per parameter from its own term's shift.
     - ``model/jacobian_scaling.py``, the model tests, the unit benches and the bench
       runs on the regenerated cases
     - closed at 9d561d7: every term at 41 to 93 LSB and every pass through the pivot
       test; model tests, unit benches, bench and coverage passed, mutants 28 of 30
       and 15 of 20 in control as before
   * - C1
     - A checkout laid anew gives every file a new date, so make rebuilt a restored
       build from synthesis and hours of layout were lost.
     - low
     - Every stage is keyed to its inputs' contents and settings
       (``scripts/stage_key.py``); a stage whose key is unchanged is reused.
     - ``runs/009_content_keys.rst``: touching every file rebuilds nothing, a changed
       floorplan script reruns the floorplan and what follows
     - closed
   * - C2
     - The abstract's die was 303.264 x 192.780 um (1.573:1), because the floorplan
       made the core 1.6:1 and added equal margins.
     - medium
     - The die is 305.856 x 191.160 um (1.6:1) with the core 4.32 um inside;
       ``scripts/check_floorplan.tcl`` holds the die ratio.
     - run 009 floorplan (die 1.6000, starting utilization 46.46%); the check fails
       on a copy with the 1.573:1 die
     - closed: run 009, and the floorplan check passes on its final database
   * - C3
     - ``rtl`` found 1,022 of 16,722 registers' next states different from the RTL:
       the seed ROM took its address register into the read port, the footprint
       queue was widened, and bits without reset that are loaded with a constant one
       (``beats_m1[0]``, the sampler's ``last_x``, ``limit_u``, ``p_first``) were
       folded into constants.
     - medium
     - The memory pass in steps (no read-port register for case ROMs, no widening of
       the queue), and a zero start value on the constant-one bits.
     - ``signoff --only rtl`` on the floorplan of RTL 802bd3a with synthesis f382b35:
       17,169 registers equal, 17,167 proved, 2 on random runs
     - closed: run 010's sign-off ``rtl`` passes (52,458 compare points, 2 on
       random cycles)
   * - C4
     - Clock-pin slew at TT reached 171.4 ps against 60 ps on 56 pins (run 008): the
       SRAM clock pins (25 fF each) hung on register leaves, and the builder left
       leaf buffers at a corner of their sinks.
     - medium
     - Each SRAM clock pin gets a buffer of its own at the pin; every leaf buffer is
       moved to the centre of its sinks.
     - run 009 (SRAM buffers only) and a probe of the leaf move and net split on run
       009's tree
     - closed: run 010 at TT 40.3 ps after its fourth ECO, no pin over (sign-off
       ``clocks`` in the closing ``make signoff``)
   * - C5
     - Two joint-enable AND inputs slewed 3.27 ns at SS (run 008): the tree stage
       joined them to the always-open stream gate's tie net, which synthesis left as
       one tie cell for the whole design.
     - medium
     - A gate lifted from under a gate whose enable is tied high keeps its own
       enable and gets no joint gate; every tie load gets its own tie cell.
     - run 009
     - closed: no joint-enable or tie net is over the limit in run 009; 9 other pins
       at SS (hold buffers and logic) exceed it by up to 42 ps, under ``electrical``
   * - C6
     - Port-register skew 51.3 ps at SS against 47 ps (run 008); the FF corner did not
       run after the SS failure.
     - medium
     - Early port registers get clock buffers in a session of their own after the
       tree; ``make port_skew`` runs both corners every time.
     - run 009
     - closed: run 010 after its fourth ECO 31.8 / 25.2 / 22.5 ps at SS / TT / FF in
       sign-off's ``clocks`` (closing ``make signoff``), and ``make port_skew``
       passes at both corners (see C10 for the cause of run 009's skew)
   * - C7
     - The idle and full-load power figures used wires estimated from placement.
     - low
     - The own power check reads the final layout's extracted parasitics.
     - run 009
     - closed: 11.21% (idle 3.73 mW, full load 33.32 mW) on run 009's extracted
       parasitics
   * - C8
     - Shift-mode hold missed by 12.1 ps at FF (123 endpoints) on run 008's routed
       layout.
     - medium
     - A scripted ECO stage (``flow/eco.tcl``) repairs hold and slew on extracted
       wires at FF and then TT, with incremental routing.
     - run 009
     - closed for hold: run 010's ECO (three sessions, whole new route) meets every
       hold item in both modes at every corner; incremental routing failed in runs
       009 and 010; func setup at SS is met after the fourth ECO (+0.7 ps, see C12)
   * - C9
     - The final stage, the ECO and the port-skew script extracted the layout but
       never read the SPEF back, so they timed wires without parasitics (11.7 ps of
       clock slew at ``u_solver.my[14]`` on run 009, where sign-off read 136.2 ps).
     - high
     - Each writes the SPEF and reads it back at each corner
       (``extract_annotate`` in ``flow/post_place.tcl``).
     - run 009's final database read back: 136.2 ps, sign-off's figure
     - closed at 417674c
   * - C10
     - The held-open stream gate was timed by a generated clock that put its port
       registers about 100 ps early without clock uncertainty: the tree stage gave
       the skid buffers' control registers seven-buffer clock chains, and they came
       out about 100 ps late (run 009's port skew and ``u_skid_tpl.ready_q`` hold).
     - high
     - Every stage from the floorplan on reads the sequential libraries without
       the ICG arc's ``when`` condition and times every gate on its master clock
       (``timing_library`` in ``flow/common.tcl``); no generated clock is made.
     - run 009's final database (-11.8959 ps hold at TT, as sign-off); run 011's
       tree stage: port registers 307.1 to 360.8 ps against a mean of 324.6 ps at SS
       with one buffer on each of two early groups
     - closed in every stage (run 011)
   * - C11
     - The power check's idle run dumped to the end of the bench, which since the roll
       case (9ce5b20) runs on after the idle window: 24.89 mW idle, 75.56% (run 010).
     - medium
     - Each netlist run ends with its window.
     - ``tests/power/run.sh`` on run 010's final netlist and SPEF
     - closed at a89eafa: 11.16%
   * - C12
     - ECO repair on the extracted route timed the nets it changed without wires
       (EST-0027). In run 010 each round met func setup at SS before routing and lost
       it after: +20.8 ps predicted against -35.3 ps routed on the same path, whose
       data path came out 10 ps slower where repair had counted it 46 ps faster.
     - high
     - The ECO (``flow/eco.tcl``) estimates every net from placement and reads
       the SPEF over it, so only changed nets are estimated; it keeps the global
       route, moves the worst path's launch register one buffer up its clock tree and
       gives capture registers with setup to spare a clock buffer.
     - run 010's third ECO: +0.4 ps predicted, -14.0 ps routed
     - run 010's fourth ECO moved ``u_solver.row[0][8]`` as well: final stage +0.7 ps
       at SS, sign-off ``slack`` 45 of 45 and SIGNOFF PASS in the closing ``make
       signoff``; closed, with a thin margin
   * - C13
     - The solver's half sum (``u_solver.row`` to ``u_solver.half``) was limited by
       its logic: 859 to 877 ps of data path at SS in run 010's tree, route and
       sign-off, against about 881 ps with no skew, in 26 levels of SLVT cells. Four
       ECO rounds met it only by moving clock pins.
     - high
     - Synthesis maps every carry lookahead as Kogge-Stone in place of Brent-Kung
       (``flow/synth.tcl``).
     - ideal-wire timing of the whole synthesized netlist at SS: half sum 801.8 to
       683.3 ps, worst register path 817.9 to 701.8 ps, 866 more cells; run 011's
       placement -10.9 ps before repair against -107.2 ps in run 010
     - closed in synthesis (run 011)
   * - C14
     - The detailed router's memory only grew on the system allocator: 42.5 GB on
       14 threads in run 010's route, 45.5 to 47.8 GB in its ECO routes, and a
       clean rebuild of release 1.0 was killed for memory in its second ECO route.
       Fewer threads gave nearly the same memory.
     - high
     - The router runs on jemalloc, and the ECO routes in a session of its own
       without the timer (``Makefile``, ``flow/eco.tcl``).
     - first pass to 40% on run 010's global route: 19.5 GB on jemalloc against
       27.4 GB on the system allocator, the same violation counts
     - closed: run 011's route peaked at 34.2 GiB on 8 threads and its ECO route at
       36.0 GiB on 14 (``runs/011_clean_build.rst``)
   * - C15
     - Run 010 needed four ECO rounds, two of them with a whole new route, and a
       clean build took about eight hours.
     - high
     - One ECO stage with a margin, guides for the changed nets only and a route
       from the kept guides; a global-route repair margin of 20 ps; the tree
       stage's clock-skew moves (``flow/skew.tcl``).
     - run 011 (``runs/011_clean_build.rst``): global route +8.1 ps at SS, detailed
       route -0.1 ps, one ECO with one route from the guides, final stage +1.3 ps;
       186.9 min from synthesis to GDS
     - closed for the number of routes; the route still missed by 0.1 ps, so the ECO
       routed a second time. Run 012's whole ``make signoff`` from a clean clone took
       5 h 15 min on a shared and slower session
   * - C16
     - Run 011 failed sign-off's ``electrical`` on 27 pins at FF (worst 327.9 ps
       against 320), all loads of ``net9537`` (fanout 105, from the placement-repair
       BUFx10 ``place9537``). The ECO had repaired slew to 10% under the limit; the
       net read 285.3 ps on the detailed route and its route from the guides added
       15%, where the next worst nets moved by under 5%. The same route took setup
       from +21.5 ps after repair to +1.3 ps.
     - high
     - The ECO repairs slew to 20% under the limit and setup to 30 ps
       (``flow/eco.tcl``); the final stage counts its electrical misses.
     - run 012 (``runs/012_clean_build.rst``): 22 buffers on 13 nets, final stage
       +14.8 ps at SS with no slew, capacitance or fanout miss; sign-off
       ``electrical`` 13 of 13, worst slew 270.4 ps at FF; SIGNOFF PASS, and
       ``--release`` SIGNOFF PASS
     - closed (run 012)
   * - K1
     - The plan keeps the trunk in front of every gate. Even with every trunk buffer
       at BUFx8, the trunk, the clones and the always-on registers come to about
       2.3 mW in idle, above the release target of 2.0 mW.
     - medium
     - Accepted. The trunk gate needs an enable known a cycle ahead, from the pass
       sequencer (an RTL change of the gating); the idle target stays open.
     - own ``own_power`` on run 014's final views (extracted), and on run 015's global
       routes with the compute gate (estimated wires)
     - open (run 014): idle 3.15 mW on release 1.2's final views; 1.51 mW with the
       compute gate at run 015's global route, not yet routed or signed off
   * - K2
     - Re-stitched in runs of four leaves from the latest arrival to the earliest,
       each link between runs goes from the earliest leaf to the latest, and the order
       ignores which gate a leaf hangs on, so links between gates lose the clock derate
       above the gate.
     - medium
     - Both orders were timed on run 012's placement. Gate subtree by subtree, from the
       latest arrival to the earliest, left 813 to 874 hold cells after the tree against
       1,526 to 1,548 for runs of four leaves, for 93 mm of scan wire against 55 mm and
       the same full-load power within 0.1 mW, so the flow takes the subtree order.
     - run 013, trials 1 to 4
     - closed (run 013, tree and global route)
   * - K3
     - Inside its gate's subtree an SRAM cannot be clocked 30 ps ahead of its
       registers (bank 1 needs about 73 ps), and the plan has no fallback; the mean of
       the launching registers does not bound hold where one is early.
     - medium
     - Each SRAM gets a clone of its gate of its own beside the macro, fed from the
       trunk above the gate through a tap buffer. The lead is still judged against the
       mean; the hold that is left at the SRAM inputs is repaired.
     - run 014's tree stage: banks 0, 2, 4 and 6 43.3 to 59.6 ps ahead at FF, banks 1,
       3, 5 and 7 0.9 to 27.3 ps, line buffers 20.8 to 31.0 ps (estimates, fakeram view)
     - open (run 014): four banks and line buffer 0 miss the 30 ps lead
   * - K4
     - The lead is judged at FF, but setup into the SRAMs is judged at SS, where the
       same move is about twice as large, and the plan gives no per-bank figures.
     - low
     - The per-bank lead and setup are reported after the tree
       (``scripts/sram_clock.tcl``); setup repair runs after it.
     - run 013, trial G: setup into banks 1 and 3 at -23.6 and -19.0 ps before repair,
       every bank met after the tree's repair
     - closed (run 013, tree)
   * - K5
     - Smaller tree buffers add insertion delay on the result-stream outputs, whose
       budget is the tightest, and move the port-register skew and the worst path.
     - medium
     - Port-register spread and port paths are read after the tree and at the global
       route; a trial that also bounded each buffer's added delay spread the port
       registers further and was dropped.
     - run 014: port registers -9.2 to +25.5 ps from their mean after the tree, own
       port-skew check 25.5 / 19.0 ps at SS / FF on the final views (run 012: 32.4 /
       26.4 ps)
     - closed (run 014)
   * - K6
     - The order of the new steps is not stated: a re-stitch after hold repair leaves
       the old hold cells behind, and sizing after the SRAM climb or the balancing works
       on stale arrivals.
     - medium
     - Order fixed and written in the plan: tree, SRAM clocks, sizing (SRAM taps
       included), port balancing, re-stitch, then repair. Sizing before the SRAM clocks
       put the late port registers 13 ps later in a trial.
     - run 013, trials G and J
     - closed (run 013, tree)
   * - K7
     - The scan wire hangs on functional outputs, so it loads setup paths and
       switches in func, and nothing stops a hold cell ahead of a functional fanout.
     - low
     - Measured: the subtree order changed full-load power by under 0.1 mW at the
       global route. Hold cells on shared nets are not prevented.
     - run 013, trials 2 and 3 (``own_power`` at the global route); run 014's final
       views (``scripts/hold_slack.tcl``)
     - open (run 014): no rule keeps hold cells off shared functional nets, but no hold
       buffer of run 014 lies on a path with less than 36.7 ps of setup at SS (run 012:
       14.8 ps, on ``job_start``)
   * - K8
     - Mirroring after the last legalization leaves the routing guides and the last
       timing of the stage stale.
     - low
     - The stage routes globally again after mirroring and reads its last timing on
       those routes (``flow/global_route.tcl``); the plan now says so.
     - run 013 global routes
     - closed (run 013)
   * - K9
     - SRAM figures rest on the fakeram view, which has one timing for every corner,
       and are not marked as estimates.
     - low
     - Marked as estimates in the plan and the specification.
     - ``doc/clock_plan.rst``, ``doc/spec.rst``
     - closed
   * - K10
     - The enable register at the clock entry takes the OR of the unit enables, so the
       strip-gate enables, which had 40 ps of slack at their clones, must now reach a
       flop at the south edge in the same cycle, through an OR and a long wire.
     - high
     - The OR takes shallow supersets of the enables (the units' busy registers,
       ``ne_clear``, ``ne_idle``, ``a_we`` and the microword's destination), not the
       strip decode, and the flop is clocked on the always-on side.
     - run 015 trial 2, global route: worst path into ``compute_on`` +149.6 ps at SS
     - closed (run 015, global route)
   * - K11
     - A register below the gate whose enable comes from always-on logic (a ring write,
       a skid valid, an inferred gate outside the wrapper enables) would miss its edge
       in the first cycle, since ``compute_on`` is a cycle behind.
     - high
     - The compute clock drives only the 64 wrapper gates whose enables enter the OR
       and the array's 40 read-data flops; the configuration registers are in the ring
       node and the sequencer, on the always-on side. The top level asserts the
       covering rule in every bench run.
     - ``make compute_clock`` (in ``make test``) on the synthesized netlist, which fails
       with ``job_start`` moved onto the compute clock; bench, 12 runs with the
       assertion, which fails all 12 runs with the wake term removed
     - closed (run 015)
   * - K12
     - The irq flop, which the specification keeps always-on, is missing from the
       plan's always-on list.
     - medium
     - It is in ``res_out``, behind the result gate on the always-on side; the plan
       now lists it.
     - ``doc/clock_plan.rst``; bench ``reset_compute``, ``commit``
     - closed
   * - K13
     - The always-on and compute trees share nothing below the port, so the whole of
       both insertions takes the 5% derate, and the sequencer's paths into the units
       lose hold while the units' paths back lose setup.
     - medium
     - Measured at the global route: the always-on registers that are not port
       registers are clocked about 55 ps before the compute mean at SS on the tree's
       estimate; hold repair and the global route's setup repair absorb it.
     - run 016, sign-off: setup +15.2 ps at SS, worst hold +1.8 ps (shift at FF),
       func hold +8.4 ps at FF, 1,932 hold buffers in the final netlist (run 014: 2,756)
     - closed (run 016)
   * - K14
     - The root-delay rule names no corner and no statistic, and a port register made
       late cannot be mended after the tree.
     - low
     - The rule reads the port registers' mean at SS against the registers' mean, as
       the port-skew check does, and stops while they are early; trial 1's rule (side
       means within 10 ps) left port registers 64 ps late and was replaced.
     - run 016, sign-off ``clocks``: port skew 26.8, 22.7 and 23.2 ps at SS, TT and
       FF over 348 registers (limit 47 ps); own ``port_skew`` 8.5 and 13.1 ps at SS
       and FF
     - closed (run 016)
   * - K15
     - The SRAM clones climb no higher than the compute gate's output, and the plan
       gives no fallback where the 30 ps lead is still missing there.
     - medium
     - Hold at the SRAM inputs that the clock leaves is repaired; the lead target
       stays open.
     - run 015 trial 2: banks 31.4 ps early to 21.7 ps late at FF, worst SRAM input
       hold +8.8 ps before the final margin (estimates, fakeram view); run 016's final
       views: ``u_bank_1`` leads its launching registers by 21.3 ps at FF, the other
       SRAM clock pins by 35.3 to 64.6 ps, and every SRAM input keeps at least 38.9 ps
       of hold slack (``scripts/sram_clock.tcl``)
     - open (run 016)
   * - K16
     - The plan states neither the gate's test enable nor how reset reaches the compute
       side, and an extra cycle through ``compute_on`` would lengthen the reset.
     - low
     - The gate's test enable is ``scan_en``, and the wrapper's OR of the synchronized
       reset opens it in the first cycle of reset; the plan now says so.
     - bench ``reset_compute``, ``reset_both``
     - closed
