Emei-RPT integration notes
==========================

Emei-RPT sits behind the front camera's pyramid DMA, with its result stream going to
the fusion processor's mailbox across the die and its registers on the SoC's
byte-serial register ring. The SoC has one instance. These notes give what the SoC
must do around the block. Ports, registers and the record format are specified in
*Emei-RPT interface*, and the timing budgets in *Emei-RPT specification*, section
Sizes and margins.


Pyramid DMA
-----------

For every pass the DMA sends the whole template level on ``tpl_`` and the whole
current level on ``cur_``, coarse level first, each level repeated for its
ITERATIONS + 1 passes. Frame f takes image f as template and image f+1 as current
image, both at the geometry of the frame's committed register set.

The two streams must be independent:

- The DMA must serve ``tpl_`` and ``cur_`` from separate queues, each driven by its
  own ``_ready``. A row of the template starts only when the window holds the current
  level's lines below it, so ``cur_`` must be able to run up to 16 lines ahead of
  ``tpl_``, across a pass boundary too. At W = 1,024 that is 2,048 beats.
- The DMA must never alternate template and current lines, or wait for a ``tpl_``
  beat to be taken before offering the next ``cur_`` beat. Template row 0 waits for
  current line 15, so an alternating DMA deadlocks.
- Each line ends with ``_eol`` and each pass with ``_eop`` (set together on the last
  beat). A stream that disagrees with the programmed geometry costs that pass its
  update and sets a sticky error, and the block realigns both streams at the next
  pass.

The streams carry no frame marker. The block counts passes against the frame's
register set to find the frame boundary. Whenever ``rst_n`` is asserted, the DMA
must therefore restart both streams at the start of a frame (the first pass of
level 2), and must not resume a frame that the reset cut.

Stalls on either stream cost throughput but never change a result. The pass
turnaround limit of 1,024 cycles excludes the cycles in which the block waited for a
beat that the DMA had not yet delivered.


Mailbox
-------

Every frame produces one record of seven 64-bit words. Word 0 is the header, with
0xE7A5 in bits 63 to 48 and the frame number in bits 47 to 32, and ``res_last`` marks
word 6. The mailbox frames records by the header word:

- Whenever ``rst_n`` is asserted, the mailbox discards a record that has not reached
  ``res_last`` and expects a header word next, with frame number 0.
- Outside a reset, the word after ``res_last`` is always a header. The mailbox must
  check the mark there and must not hunt for it inside a record, because a data word
  can hold the same bits.
- A gap in the frame numbers means that records were replaced while the mailbox held
  ``res_ready`` low. COUNTERS gives the number of replaced records.

The block holds one record sending and one waiting, so the mailbox may stall for up
to a frame without losing a record, and a stall never slows the block. ``res_done_irq``
is a level. It rises when a record's last word is taken and falls once a CLEAR write
with bit 0 set has crossed to ``clk``, which takes a few ``clk`` cycles after the
packet's last byte. The clear works while the block is idle.


Register ring
-------------

The block is station 0x2C on the ring. It forwards every byte with one ``ring_clk``
cycle of delay and answers reads addressed to it in place. An access is one 8-byte packet, so
the ring carries at most one access every 80 ns.

To program a frame, software writes the registers, then writes COMMIT, then polls
COMMIT until bit 0 reads 0, and only then lets the DMA offer the frame's first
``cur_`` beat. A frame always uses one committed set whole. Without the poll, a frame
that starts while a commit is in flight may use either the old or the new set.

After a ring reset the station sends the idle byte (0x80) for the reset, for 8
``ring_clk`` cycles after its own synchronized reset rises (10 cycles after
``ring_rst_n`` rises), and then until it receives a FRAME byte. The ring master must
send no packet to or through this station in that time, and must commit again before
the block will start another frame.


Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other. Both
clocks must run during either reset, because the functional flops reset
synchronously and each side must see the other's reset.

- ``rst_n`` must be held low for at least 64 ``clk`` cycles. If ``ring_clk`` is
  slower than 100 MHz, it must also be held for at least six ``ring_clk`` periods.
- ``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles.
- The two resets may be applied alone, together or in either order. A reset of one
  domain alone leaves the other running, as described in *Emei-RPT specification*,
  section Resets.
- At power-up both resets must be applied.
- After scan shifting both resets must be applied, each for at least its minimum
  length, because the handshake flops between the clocks hold scan data.

``tpl_ready``, ``cur_ready`` and ``res_valid`` fall asynchronously with ``rst_n``, so
the DMA and the mailbox see no transfer from the moment the reset pin falls.


Test
----

``scan_en`` and ``scan_mode`` are static. Both are 0 in functional mode and both are 1
for scan shift at 100 MHz on both clocks. The block has 12 chains on ``scan_in`` and
``scan_out``, balanced to within one flop, with a lockup latch where a chain passes
from ``ring_clk`` flops to ``clk`` flops.


Power
-----

The block has one supply pair and one power domain, with no power switch, retention
or isolation. Its supply pins are on M9, where the SoC grid lands, and the block
routes signals on M1 to M7 only. The block is flat, so the 3% static IR-drop limit is
all its own, measured at its M9 pins. The SoC's own grid drop above those pins must be
budgeted separately.

Idle power is saved by clock gating inside the block, with no help from the SoC. With
no pass running, only the ring station, the stream skid buffers, the pass sequencer's
wake logic, a pending record and the irq logic stay clocked, and the SRAM clocks stop.
The specification's idle limit is 15% of full-load standard-cell power at TT. The
idle and full-load figures are measured with the testbench's activity and will be
delivered with the views. They have not been measured yet.


Hand-off views
--------------

The views are built by ``make views`` from a clean checkout. The target name and the
file names below are provisional until the Makefile is final.

.. list-table::
   :header-rows: 1
   :widths: 22 58

   * - View
     - Content
   * - GDS
     - Final layout, with the SRAM macros as the kit's fakeram views
   * - LEF
     - Abstract with pins, obstructions and the M9 supply pins
   * - Liberty
     - Timing model of the block at SS, TT and FF
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for functional and shift mode

The SRAM views are typical only, so every figure that depends on their timing is an
estimate. The block is not signed off until a full sign-off run passes. Until then
the README lists every open item with its best figure.
