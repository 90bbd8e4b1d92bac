Emei-RPT specification
======================

Emei-RPT tracks the road plane and the camera's motion from the front camera's
pyramid. Every frame it refines six parameters (three rotation angles, forward
translation in camera heights, road pitch and road roll) by Gauss-Newton over a
three-level road-region pyramid, then folds pitch and roll into a two-state Kalman
filter and sends a seven-word result record. It is one flat ASAP7 block,
``emei_rpt``, with a 1.0625 GHz compute clock (941 ps), a 100 MHz register ring,
ten SRAM macros and a planned 52,000 placed cells. The SoC has one instance, behind
the front camera's pyramid DMA.

Ports, registers, stream rules and the result record are specified in *Emei-RPT
interface*. This document gives the function, the arithmetic, the micro-architecture,
the clocks and resets, the floorplan and the sizes behind them.


Function
--------

Frames and passes
~~~~~~~~~~~~~~~~~

A frame is a sequence of passes. A pass is one Gauss-Newton iteration at one pyramid
level. Level 2 (coarsest) runs first, then level 1, then level 0, each for its
programmed number of passes (1 to 4). For every pass the DMA streams the whole
template level on ``tpl_`` and the whole current level on ``cur_``. Frame f uses
image f as template and image f+1 as current image.

For every interior template pixel the block takes the central-difference gradient,
warps the pixel into the current level with the plane-induced motion field, samples
the current level bilinearly, forms the six Jacobian terms and the clipped residual,
and adds the 28 products of (J1..J6, r) into the normal equations of the pixel's road
strip. After the pass's last pixel the solver gates and combines the strips, solves
for the parameter step and sets up the next pass. After the frame's last pass it runs
the Kalman update and writes the result record. At the next frame start it takes that
frame's register set and computes the first pass's motion-field coefficients from the
odometry speed and the filtered plane.

Motion field
~~~~~~~~~~~~

Let (x, y) be normalized image coordinates (pixel offset from the level centre over
the focal length F) and let the camera height be the unit of length. For small
angles the road plane has inverse depth

.. math::

   \rho(x, y) = y + \pi + \varrho x

where :math:`\pi` is the road pitch and :math:`\varrho` the road roll. A rotation
:math:`(\omega_x, \omega_y, \omega_z)` and a forward translation :math:`t_z` per
frame move an image point by

.. math::

   u &= t_z x \rho + \omega_x x y - \omega_y (1 + x^2) + \omega_z y \\
   v &= t_z y \rho + \omega_x (1 + y^2) - \omega_y x y - \omega_z x

Substituting :math:`\rho` makes both components quadratic in x and y, with the same
two second-order coefficients. In pixels (p = F x, q = F y) the field is

.. math::

   dx &= K_0 + K_1 p + K_2 q + K_6 p^2 + K_7 p q \\
   dy &= K_3 + K_4 p + K_5 q + K_6 p q + K_7 q^2

with

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - Coefficient
     - Value
   * - K0, K3
     - :math:`-F\omega_y`, :math:`F\omega_x`
   * - K1, K5
     - :math:`t_z \pi`
   * - K2, K4
     - :math:`\omega_z`, :math:`-\omega_z`
   * - K6
     - :math:`(t_z \varrho - \omega_y) / F`
   * - K7
     - :math:`(t_z + \omega_x) / F`

Because the field is quadratic, the sampler steps it along a row by second-order
forward differences. The stepped value must equal the polynomial exactly.

Jacobian
~~~~~~~~

The residual is the warped current level minus the template. Its derivative with
respect to each parameter is the image gradient dotted with the field's derivative.
The template's central differences (gx, gy) stand in for the gradient of the warped
image. P and Q are x and y in units of 1/1024, and XX, XY and YY their products in the
same units (see Arithmetic).

.. list-table::
   :header-rows: 1
   :widths: 10 25 45

   * - Term
     - Parameter
     - Unshifted value
   * - J1
     - :math:`\omega_x`
     - gx XY + gy (1024 + YY)
   * - J2
     - :math:`\omega_y`
     - -gx (1024 + XX) - gy XY
   * - J3
     - :math:`\omega_z`
     - gx Q - gy P
   * - J4
     - :math:`t_z`
     - RHO G, with G = gx P + gy Q
   * - J5
     - :math:`\pi`
     - TZ G
   * - J6
     - :math:`\varrho`
     - TZ (P G / 1024)

Each term is rounded to 9 bits after its own shift (``jshift`` of J1 to J6 in
LEVEL_JSHIFT), because the six terms differ in scale by a factor of up to about 40 on
a full-size level (see Jacobian scaling). J5 and J6 are proportional to the forward
translation. With the vehicle at rest (TZ = 0) they vanish, the matrix is singular in pitch and roll, and the pivot rule
stops the whole update, rotation included. The record then carries the prior
parameters, and the Kalman filter carries the plane.

Update scaling
~~~~~~~~~~~~~~

The solver returns d = A\ :sup:`-1` b from A = sum J J\ :sup:`T` and b = sum J r,
with J and r after their per-pass shifts. The step in parameter units follows from
the scale of each quantity:

- gx and gy are twice the gradient in intensity per pixel.
- Before its own shift every Jk is 1024 times (gx du/dk + gy dv/dk) in normalized
  units, J4 to J6 after their fixed extra shifts of 10, 12 and 12. The field in pixels
  is F times the normalized field. The shifted Jk is divided by 2\ :sup:`jk`, where
  jk is the term's programmed shift, so the residual's derivative is
  (F / 2048) 2\ :sup:`jk` Jk intensity levels per unit of parameter k.
- The residual is in 1/256 intensity and the shifted r is that divided by
  2\ :sup:`rshift`, so it is r 2\ :sup:`rshift` / 256 intensity levels.

Linearized, the residual after a step :math:`\delta` is
r 2\ :sup:`rshift` / 256 + sum (F / 2048) 2\ :sup:`jk` Jk :math:`\delta_k`.
Multiplying by 256 / 2\ :sup:`rshift` gives r + sum Jk u\ :sub:`k` with
u\ :sub:`k` = F 2\ :sup:`jk - rshift - 3` :math:`\delta_k`, whose least-squares zero is
u = -A\ :sup:`-1` b, so

.. math::

   \delta_k = -2^{\,rshift - j_k + 3 - fs} \, (A^{-1} b)_k

where F = 2\ :sup:`fs`. The solver works on A and b after block normalization
shifts sa and sb and returns x = A\ :sup:`-1` b in Q.20, so it adds
-x\ :sub:`k` 2\ :sup:`sb - sa + rshift - jk - focal` to parameter k in Q8.24, which
is the same step. Each parameter has its own exponent, formed at the end of the
normalization in a shift register of its own.

Strip gating
~~~~~~~~~~~~

Road strips are horizontal bands of the template level. Strip s holds rows y with
floor(s H / STRIPS) <= y < floor((s + 1) H / STRIPS). Each strip has 28 accumulators
and a sample count. At the end of a pass, strip s takes part in the combine only if

- its count is at least max(MIN_COUNT, 1), and
- its sum of r\ :sup:`2` is at most GATE times its count, with no division. The
  product saturates at 40 bits, which decides exactly as an unbounded product would,
  because the sum stays below 2\ :sup:`35`.

A strip covered by another vehicle has a high mean squared residual and drops out.
The combine adds the passing strips term by term. If no strip passes, the pass makes
no update and sets ``last_strips_failed`` but not ``last_pivot_low``.

Solver
~~~~~~

The solver is a sequential datapath stepped by a horizontal microcode, in which
every 62-bit word controls each stage for one cycle and the program is scheduled
statically. It issues at most one operation a cycle. The datapath has:

- one read port on a 32-entry, 32-bit flop register file, the accumulators, the
  input ports and the strip accumulators, which are read one term per cycle through
  ``acc_rd_strip`` and ``acc_rd_index``,
- a 32x32 multiplier of sixteen 9x9 digit products over six stages,
- a shift, round and saturate stage (16, 32, 40 or 48 bits) with a leading-zero
  count,
- a 48-bit adder into four accumulators, carry-save between its halves and fed
  directly by the multiplier, so a multiply-accumulate does not return through the
  register file,
- a write stage into the register file, sixteen 8-bit shift registers or the output
  registers (coefficients, parameters, Kalman state and record words).

A multiply reads its operands in cycles t-1 and t and writes in t+11, and a direct
operation reads in t and writes in t+5. Reciprocals take a seed x0 from a 64-entry
table and form R = x0 (1 + e)(1 + e\ :sup:`2`) with e = 1 - D x0 on the shared
multiplier, which equals two Newton-Raphson steps. A bit-serial divider would not
fit the turnaround.

Each pass end runs, in order:

1. Gate and combine the strips into the 6x6 matrix A and the vector b.
2. Normalize A and b.
3. Factor A = L D L\ :sup:`T`. Every pivot D\ :sub:`j` is compared with PIVOT_FLOOR
   (signed, in normalized matrix units) before its reciprocal is taken. A pivot
   passes only if it is above zero and above the floor. Otherwise the pass makes no
   update and sets ``last_pivot_low``.
4. Solve L z = b, scale by D\ :sup:`-1`, and solve L\ :sup:`T` d = z.
5. Add the scaled step to the six parameters (Q8.24, 32-bit signed).
6. Set up the next pass, or run the frame end if this was the frame's last pass.

The update is also skipped when the pass had a marker error on either stream. A
skipped pass still counts as one of the level's passes.

Setup computes K0..K7 (saturated to their widths) and TZ, PI and RO (rounded to
Q4.12 and saturated to 16 bits) from the parameters and F = 2\ :sup:`7 + focal` of
the pass's level. At a frame start the parameters are first set to
(0, 0, 0, SPEED, filtered pitch, filtered roll).

Kalman update
~~~~~~~~~~~~~

Pitch and roll each have a scalar filter with state x and variance P, both Q.24.
At the frame end, with z the frame's refined value and q and r from NOISE_Q and
NOISE_R:

.. math::

   P^- = P + q, \quad K = \frac{P^-}{P^- + r}, \quad
   x \leftarrow x + K (z - x), \quad P \leftarrow (1 - K) P^-

K is 0 when P\ :sup:`-` + r is 0 (P = 0 with NOISE_Q = NOISE_R = 0). A compute
reset sets x = 0 and P = 1.0 (2\ :sup:`24`) in both filters.

Result record
~~~~~~~~~~~~~

The frame end writes one record of seven 64-bit words: a header with the
0xE7A5 mark, the frame number and the frame's flags, the six refined parameters,
the refined and filtered pitch and roll, the two variances and the frame's dropped
sample count. The word layout is given in *Emei-RPT interface*, section Result
record.


Arithmetic
----------

Every format is fixed and the RTL must match the reference model (``model/``) bit
for bit. rne(v, s) is v / 2\ :sup:`s` rounded to nearest with ties to even, and
satN(v) clamps to N-bit two's complement. Everything not written with rne or sat
is exact.

Pixel path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 50

   * - Quantity
     - Format
     - Formed as
   * - I, T
     - 8-bit unsigned
     - pixel, T = I(x, y)
   * - gx, gy
     - 9-bit signed
     - I(x+1, y) - I(x-1, y), I(x, y+1) - I(x, y-1)
   * - p, q
     - 10-bit signed
     - x - W/2, y - floor(H/2)
   * - P, Q
     - 13-bit signed
     - p 2\ :sup:`10 - fs`, q 2\ :sup:`10 - fs`, fs = 7 + focal (1/1024 of F)
   * - K0, K3
     - 48-bit signed, Q.32
     - from setup, saturated
   * - K1, K2, K4, K5
     - 40-bit signed, Q.32
     - from setup, saturated
   * - K6, K7
     - 32-bit signed, Q.32
     - from setup, saturated
   * - dx, dy
     - 56-bit signed, Q.32
     - the polynomial, exact
   * - U, V
     - 1/16 pixel
     - 16 x + rne(dx, 28), 16 y + rne(dy, 28)
   * - xi, fx
     - signed, 4-bit unsigned
     - U >> 4 (arithmetic), U & 15
   * - yi, fy
     - signed, 4-bit unsigned
     - V >> 4 (arithmetic), V & 15
   * - w
     - 16-bit unsigned, 1/256
     - bilinear sum of the four taps with weights (16 - fx)(16 - fy) and so on
   * - e
     - 17-bit signed
     - w - 256 T
   * - r
     - 9-bit signed
     - sat9(rne(clamp(e, -CLIP, CLIP), rshift))
   * - XX, XY, YY
     - signed, Q.10
     - rne(P P, 10), rne(P Q, 10), rne(Q Q, 10)
   * - RHO
     - signed, Q.10
     - rne(RO P, 12) + Q + rne(1024 PI, 12)
   * - J1..J3
     - 9-bit signed
     - sat9(rne(Jkf, jk))
   * - J4
     - 9-bit signed
     - sat9(rne(J4f, j4 + 10))
   * - J5, J6
     - 9-bit signed
     - sat9(rne(Jkf, jk + 12)), with J6f = TZ rne(P G, 10)
   * - product
     - 18-bit signed
     - vi vj for the 28 pairs i <= j of v = (J1..J6, r)
   * - accumulator
     - 40-bit signed
     - sum of products, exact
   * - count
     - 20-bit unsigned
     - accumulated samples of the strip

Jkf is the unshifted value from the Jacobian table and jk the term's field of
LEVEL_JSHIFT for the pass's level. Term k enumerates the pairs
(i, j) row by row, so k = 0 is (J1, J1), k = 6 is (J1, r), k = 7 is (J2, J2) and
k = 27 is (r, r).

Solver and filter
~~~~~~~~~~~~~~~~~

The solver's formats are defined by its microcode. The program, the instruction
set, the interpreter and the table of formats are in ``model/solver_ucode.py`` (the
table is in its opening docstring), and ``scripts/gen_solver_rom.py`` generates
``rtl/solver_ucode_rom.sv`` from it. The interpreter runs the ROM cycle by cycle as the
RTL does, so results and cycle counts agree. Every narrowing in the solver rounds to
nearest even and saturates. The rules that reach the ports and registers are these:

- The parameters are Q8.24, 32-bit signed, and an update saturates.
- A is shifted so that the sum of its diagonal lies in [2\ :sup:`30`,
  2\ :sup:`31`), rounded and held in 32 bits. PIVOT_FLOOR is in these units. b is
  shifted so that the sum of its magnitudes lies in [2\ :sup:`26`, 2\ :sup:`27`).
- L and the solution x are Q.20, 32-bit. 1/D is a Q1.30 value with its own exponent.
- K0 and K3 are exact left shifts saturated to 48 bits, K1 (equal to K5) is
  sat40(rne(tz pitch, 16)), K2 and K4 are sat40 of plus and minus wz 2\ :sup:`8`,
  K6 is sat32(rne(tz roll, 23 + focal) - rne(wy, focal - 1)) and K7 is
  sat32(rne(tz + wx, focal - 1)).
- TZ, PI and RO are Q4.12, 16-bit signed, formed by sat16(rne(value, 12)).
- When b is 0 (CLIP 0, or every residual rounded to 0), the step is zero and the
  pass counts as updated.
- The Kalman state and variances are Q.24, 32-bit. NOISE_Q and NOISE_R are
  unsigned Q.24 variances. K is Q.24, P\ :sup:`-` times a reciprocal of
  P\ :sup:`-` + r formed like 1/D and rounded to Q.24, so it can be one LSB from the
  correctly rounded quotient. For example, q = 32855 and r = 256 after ``rst_n`` give
  K = 16776960, where the quotient is 16776960.504. x is updated by
  rne(K sat32(z - x), 24) and P becomes P\ :sup:`-` - rne(K P\ :sup:`-`, 24).


Units and pipeline
------------------

The pipeline takes one interior pixel per cycle. Every stage has a valid bit. Up to
the sampler the pipeline stalls as a whole on either input stream or on the window.
Below the sampler it carries bubbles and never stalls, so ``lin_lane`` and
``ne_array`` have no stall input.

.. list-table::
   :header-rows: 1
   :widths: 16 64

   * - Module
     - Work
   * - ``tpl_frontend``
     - Keeps lines y-1 and y in the two line buffers while line y+1 streams in and
       emits T, gx and gy for interior pixels. Border rows and columns take no
       pipeline cycles.
   * - ``win_writer``
     - Packs two ``cur_`` beats into one 128-bit word and writes it to the bank of
       its line's slot, through a one-word holding register.
   * - ``warp_sampler``
     - Sets up each row's field with one pipelined multiply-add, steps it along the
       row, applies the drop rule, fetches the 2x2 footprint through its word store
       and interpolates.
   * - ``lin_lane``
     - Forms J1..J6 and r.
   * - ``ne_array``
     - Forms the 28 products in two registered stages and adds them into the active
       strip's accumulators and count.
   * - ``solver``
     - Runs the microcode jobs FRAME_START, PASS_END, SETUP and FRAME_END.
   * - ``pass_ctrl``
     - Keeps the pass sequence, checks markers against the geometry, holds up to two
       frame register sets and starts the solver's jobs.
   * - ``ring_node``
     - Register ring station, register file and the crossings to ``clk``.
   * - ``res_out``
     - Two record buffers, the result stream and ``res_done_irq``.

Three pass pointers run through the frame's pass list: the window writer's, the
front end's and the pipeline's (sampler to solver). Each of the first two is at most
one pass ahead of the pipeline's. Because ``cur_`` runs ahead, the writer can start
the next frame while the pipeline is still on the last pass of the current one, so
``pass_ctrl`` holds the register sets of both frames.

The solver's PASS_END job starts when the end-of-pass item has left the last
accumulate stage and both streams have reported their ``_eop``, so an error on a long
stream is known before any update.

Short streams
~~~~~~~~~~~~~

An early ``_eop`` on either stream aborts the pass. The pipeline stops waiting for
the lines that the ``_eop`` ruled out, accumulates no further samples, consumes and
discards the other stream up to its own ``_eop``, and releases all of the pass's
window slots. Both streams then start the next pass aligned. The pass makes no
update. The marker rules themselves are given in *Emei-RPT interface*, section
Streams.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 26 10 16

   * - Use
     - Macro
     - Count
     - Wrapper
   * - Current-level window, 32 lines of up to 1,024 pixels
     - ``fakeram_256x128``, single port, 16.72 x 84 um
     - 8
     - ``window_bank``
   * - Template line buffer, one line each
     - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - 2
     - ``line_buffer``

Window
~~~~~~

The window is a ring of 32 line slots. A line's slot is a running line count modulo
32 that continues across passes and frames, so the next pass's first lines load into
slots that the current pass has released. The bank is slot mod 8 and the word
address is (slot div 8) 64 + x div 16, so lines y and y+1 are always in different
banks. A 128-bit word holds 16 pixels, and level widths are therefore multiples of
16 pixels (the macro has no write mask).

Footprint lines yi and yi + 1 always fall in different bank groups. The sampler
keeps three window words for each group, tagged by line and word, and reads a missing
word ahead of the sample stage. A bank is therefore read about once in 16 cycles in
steady state, and a change of line or row costs no cycles. Each bank's read data is
registered in the cycle after the read, whatever the pipeline does, because the
macro promises nothing about ``rd_out`` later than that.

Residency and release
~~~~~~~~~~~~~~~~~~~~~

Lines are counted within each pass.

- Row y of a pass may start when line min(y + 15, H - 1) of that pass is resident.
- The slot of line L is released when row L + 15 or the pass's last accumulated row,
  whichever comes first, has issued its last read.
- Once a pass's last read has issued, or the pass is aborted, all its slots are
  released.
- Border rows take no cycles, so a rule never waits on a row that does not run.

Drop rule
~~~~~~~~~

The drop rule is geometric, so that stalls never change a result. Row y's sample is
accumulated only if all of these hold:

- yi >= y - 15 and yi + 1 <= y + 15,
- yi >= 0 and yi + 1 <= H - 1,
- xi >= 0 and xi + 1 <= W - 1.

The rule applies to the whole 2x2 footprint, even where a tap's weight is zero. A
dropped sample reads no window word and is counted in the pass's dropped count.

Line buffers
~~~~~~~~~~~~

Each line buffer holds one template line of up to 128 words of 8 pixels. A word is
read before the incoming line overwrites it, and a read and a write never meet on
one address in one cycle.

Simulation models
~~~~~~~~~~~~~~~~~

The project uses its own simulation models of both macros (``tb/models/``). The
shipped fakeram model ORs a write into the old word and drives X while ``ce_in`` is
low, and the shipped fakeregfile model has other ports than its LEF. The SRAM
Liberty views are typical only, so their timing carries a 10% derate at every corner
and every figure that depends on them is an estimate.


Throughput and turnaround
-------------------------

In steady state one interior pixel leaves the sampler every cycle. A row start costs
at most 2 cycles, and a change of footprint line pair within a row can stall a few
cycles. The bench figure ``cycles_per_kpixel`` is the number of cycles from a pass's
first to its last warped pixel, less input-stall cycles, times 1000 over the pass's
interior pixels. It must be at most 1,020 at W >= 256. Row starts alone give 1,008 at
W = 256 and 1,002 at W = 960.

A 960x256 pass has 243,332 interior pixels and takes about 244,800 cycles with its
row starts and turnaround. A frame of 960x256, 480x128 and 240x64 at three passes
each takes about 966,000 cycles (0.91 ms).

The turnaround runs from the last template pixel of a pass entering the pipeline to
the first interior pixel of the next pass's row 1 leaving the sampler, less the
cycles in which the pipeline waited for a line or beat that the DMA had not
delivered. It must be at most 1,024 cycles, frame end included. The bench figure
``turnaround_cycles`` is the largest turnaround over every pass boundary of the
workload run. The next pass's first template and window lines stream in while the
solver runs, so they cost no turnaround unless the DMA stalls.

.. list-table:: Turnaround budget (STRIPS = 6, frame end)
   :header-rows: 1
   :widths: 60 12

   * - Step
     - Cycles
   * - Drain the pixel pipeline into the accumulators
     - 30
   * - Gate and combine the strips and their counts
     - 180
   * - Factor and substitute
     - 350
   * - Reciprocals beyond the factor step (7 to 8, Newton-Raphson)
     - 85
   * - Parameter update and next pass's coefficients
     - 160
   * - Kalman update
     - 150
   * - Fill the pipeline to the first warped pixel
     - 20
   * - Total (limit 1,024)
     - 975

The microcode's job lengths are fixed by its static schedule and do not depend on
the data or on whether the pass updates. From the interpreter, counted from
``job_start`` to ``job_done``:

.. list-table:: Solver jobs from the microcode
   :header-rows: 1
   :widths: 46 14 14

   * - Job
     - STRIPS = 2
     - STRIPS = 6
   * - PASS_END to the next pass's SETUP (gate, combine, normalize, factor,
       substitute, update, setup)
     - 541
     - 607
   * - PASS_END at a frame end (the same, then the Kalman update and the record)
     - 625
     - 691
   * - FRAME_START (parameter load and SETUP of the frame's first pass)
     - 36
     - 36

Each strip adds about 16 cycles. The program takes 659 of the 1,024 ROM words at
STRIPS = 2 and 725 at 6. With the budget's drain and fill, a pass boundary within a
frame comes to about 591 cycles at STRIPS = 2, and a frame boundary, where PASS_END
and FRAME_START run back to back once the next frame has started, to about 711 (777
at STRIPS = 6). That leaves about 310 cycles of margin at the STRIPS that is set. The
drain, the fill and the handshake cycles between ``pass_ctrl`` and the solver are not
yet measured, and the bench's figure replaces this estimate.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 22

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup / hold)
   * - ``clk``
     - func
     - 0.941 ns
     - 28 / 8 ps
   * - ``ring_clk``
     - func
     - 10 ns
     - 300 / 8 ps
   * - ``clk`` and ``ring_clk``
     - shift
     - 10 ns
     - 28 / 8 ps

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets. ``ring_clk`` is asynchronous to ``clk`` in func. In shift the two are
timed as one synchronous pair.

Crossings
~~~~~~~~~

Every crossing is a handshake on single-bit ``sync_bit`` synchronizers (two flops in
the destination domain). Its data bits are held stable from request to acknowledge
and carry a maximum delay of one period of the capturing clock, clock latency
ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 16 42

   * - Crossing
     - Direction
     - Rule
   * - Register set
     - ring to compute
     - Sent whole on a COMMIT write. A commit written while one is in flight is
       sent after it.
   * - Clear request
     - ring to compute
     - Its own handshake, for the irq and the sticky status bits.
   * - Status
     - compute to ring
     - The latest value wins. A read returns the last copy that has arrived.
   * - Reset of the other domain
     - both ways
     - One ``sync_bit`` each way.

Resets
~~~~~~

``rst_n`` (compute) and ``ring_rst_n`` (ring) are active low and asserted
asynchronously. Each is released through its domain's ``reset_sync``. Functional
flops use synchronous reset from the synchronized reset, because ASAP7 has no scan
flop with an asynchronous reset. Every clock gate ORs its domain's synchronized reset
into its enable, so that every flop sees clock edges during reset.

A reset of one domain alone leaves the other domain running. While either domain is
in reset, each side holds its handshake flops clear, seeing the other side's reset
through a ``sync_bit``. Once both are out of reset, the ring side sends the whole
committed set (the defaults if nothing has been committed since the last ring reset)
and the compute side sends its full status, so nothing depends on the handshake state
before the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 64

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the pipeline, the solver, the Kalman state (x = 0, P = 1.0), the result
       records, ``res_done_irq``, the status counters and the frame number, and sets
       ``reset_seen``.
       The compute copy of the register set returns to the defaults (disabled)
       until the ring side resends it. The registers in the ring domain keep their
       values.
   * - ``ring_rst_n``
     - Returns every register to its default (all zero, so disabled) and holds
       ``ring_out`` idle. The compute side finishes the frame it has started on the
       set captured at that frame's start, and starts no new frame until a commit
       arrives after the ring reset.

The minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``.

- ``ring_rst_n``: the ring domain needs two edges with the reset asserted, the first
  to open every clock gate and the second to reach every flop behind one. The compute
  side sees the ring reset through its ``sync_bit`` within three ``clk`` cycles (about
  3 ns) and clears its side of every handshake well within the first ``ring_clk``
  period. Four cycles leave two edges of margin.
- ``rst_n``: the compute side itself is clear after two ``clk`` edges, but it must
  not leave reset before the ring side has cleared its handshake flops. The ring side
  sees the compute reset after at most three ``ring_clk`` edges and clears its flops
  on the next, 40 ns after assertion in the worst case, which is 43 ``clk`` cycles.
  64 cycles (60.2 ns) leave two ``ring_clk`` periods of margin. This holds for a
  ``ring_clk`` of 100 MHz or faster. A slower ring clock needs ``rst_n`` for at least
  six ``ring_clk`` periods.

While a domain is in reset its inputs are ignored and no port behind it accepts a
transfer. ``tpl_ready``, ``cur_ready`` and ``res_valid`` are ANDed with the raw
``rst_n`` after their flops, so they fall with the reset pin and not two edges later.

Clock gating
~~~~~~~~~~~~

Register enables are mapped to clock gates where the flow infers them. Beyond that
there is one gate for each strip and a busy gate for each unit. Only the active
strip's accumulators are clocked. With no pass running, only the ring node, the
stream skid buffers and the pass sequencer's wake logic stay clocked, together with
``res_out`` while a record is pending and the irq flop while ``res_done_irq`` is high
or a clear is pending. The busy gates of the front end, window, linearize lane,
normal-equation array and solver sit behind one gate at the clock entry,
``u_gate_compute``, so that their trunk stops too. Its enable is the register
``compute_on``, loaded each cycle with the compute reset, the sequencer's wake term
(a window busy in the next cycle, an active template pointer, or a solve pipe not
idle) and the OR of the enables of the gates behind it. Each of those enables
changes only after a cycle in which its own gate or the wake term was open, so the
register is high in every cycle in which a gate behind it is open. A simulation
check in the RTL asserts this in every bench run. The SRAM clock pins sit behind the busy gates of the window
and the front end, because the fakeram views charge 1.345 pJ on every clock edge
whatever ``ce_in`` does (about 34 mW if left running). The wrapper ``clock_gate`` uses
``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its test enable. The layout flow lifts,
clones and resizes the gates (see Clock tree).

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 50

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Behaviour
   * - func
     - 0
     - 0
     - Normal operation.
   * - shift
     - 1
     - 1
     - Every clock gate on, both reset synchronizers bypassed (resets straight from
       the pins), chains shifting at 10 ns.

The block has full scan in 12 chains, balanced to within one flop. The reset
synchronizer flops have asynchronous reset and are left out of the chains. A chain
that passes from ``ring_clk`` flops to ``clk`` flops does so through a lockup latch.
In func the scan ports carry specific exceptions, each with its written reason. A
path into an SI pin is false in func by the scan flop's function (next state SE ? SI :
D) with ``scan_en`` held at 0, the hold under which the equivalence checks compare
the netlist with the RTL. Where such a path crosses between ``clk`` and ``ring_clk``
(``scan_in`` into chain 0, and the lockup latch into its first ``clk`` flop) it keeps
a one-period bound without clock latency, as every crossing does, and drops only its
hold check. ``scan_out`` needs no exception in func, since ``scan_mode`` = 0 holds it
low.

The flow stitches the chains after placement in the order of a Hilbert curve over the
core, ``ring_clk`` flops first, so that each link runs between neighbours. Chain 0
takes the 731 ``ring_clk`` flops and then a lockup latch (``DLLx1``, open while
``ring_clk`` is low) before its ``clk`` flops. No chain ends on the first stage of a
synchronizer. Every scan flop is an ``SDFH`` with only ``QN``, so each flop inverts the
chain's data. Each ``scan_out`` passes an AND with ``scan_mode``, which holds it low
outside shift mode as the RTL's tie-off does. The chain order is written to
``build/emei_rpt/7_scan_chains.txt`` for the shift simulation.

After shifting, the handshake flops hold scan data, so both resets must be applied,
each for at least its minimum length, before functional operation resumes. A capture
cycle is not a signed-off mode of its own.


Floorplan
---------

The die is a rectangle of 1.6:1 (width to height), and the core inside it holds the
standard cells and macros of the synthesized netlist at the chosen STRIPS at 46%
starting utilization. It is frozen with the RTL. The data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Region
     - Contents
   * - West column
     - Pixel-stream ports, skid buffers, ``tpl_frontend`` with both line buffers,
       ``win_writer``
   * - West bank group
     - Banks 0, 2, 4 and 6 (even slots), with their read registers, prefetch
       registers and 4:1 read multiplexer on the east side of the group
   * - Centre
     - Sampler interpolation, ``lin_lane``, the 28 multipliers, the strips stacked
       north and south of the multipliers, the clock root
   * - East bank group
     - Banks 1, 3, 5 and 7, mirrored, read logic on the west side of the group
   * - East column
     - ``solver``, ``pass_ctrl``, ``res_out`` and the result-stream ports
   * - North-east corner
     - ``ring_node`` under the ring ports

Both bank groups are centred vertically. Each holds its four banks upright (84 um
tall) as two back-to-back pairs, so every bank's pin edge faces a channel. Only two
pixels per footprint line cross from each group to the centre, and the product
broadcast and the strip reads stay inside the centre. The line buffers sit in the
west column with their pin edges facing the front end.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 52 10

   * - Edge
     - Ports
     - Pins
   * - West
     - ``tpl_*``, ``cur_*``
     - 136
   * - East
     - ``res_*``
     - 68
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
     - 18
   * - South
     - ``clk`` (middle of the edge), ``rst_n``, ``scan_*``
     - 28

Layers and grid
~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry the SoC grid. The grid has M1 and M2
rails, M5, M6 and M7 straps, and M8 and M9 straps with the supply pins on M9. Each
bank gets M5 straps over its M4 supply rails. Because the block is flat, it takes the
whole 3% static IR-drop limit at its M9 pins, with 6 mW for each 256x128 macro and
2 mW for each 128x64.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and the tree's root buffer stands near
the centre. Port registers sit behind the same depth of clock gating as the rest of the
design, so that they arrive near the mean clock arrival that the port budgets count
from. Their skew is checked after the tree is built, against the sign-off window of 5%
of the period (47 ps).

Synthesis maps each enable to one gate, and some gates clock over a thousand
registers spread over the whole core, while the window and front-end busy gates feed
further gates below them. Before the tree is built, the flow changes the gating
structure in two ways that leave every gated clock unchanged:

- A gate clocked from another gate's output takes the upper gate's clock instead, with
  the AND of both enables on its enable. Both latches are open in the same phase and
  share ``scan_en``, so the product is the same, and every register ends up exactly one
  gate below the root.
- A gate with more than 64 sinks is split by location into clones of about 64 sinks,
  each on the same enable and test enable, placed at its sinks' centre.

Every gate then takes ``ICGx4_ASAP7_75t_SL``. The tree is built from SLVT buffers
without balancing the gates' subtrees against each other, which gave the tighter spread
of register latencies. The SRAM clock pins (25 fF each, about 50 flop clock pins) are
held out of the build. Each then gets a clone of its own gate beside the macro, with a
``BUFx4_ASAP7_75t_SL`` to the pin, and the clone is fed from the trunk above the gate
through a ``BUFx12_ASAP7_75t_SL`` tap at the trunk net's driver,
one buffer higher at a time, until the SRAM is clocked at least 30 ps at FF before the
mean arrival of the registers that drive its inputs (an estimate, since the fakeram
views have one timing for every corner). The builder puts ``BUFx12`` on every tree net.
After the SRAMs are hung, each buffer that drives other tree buffers or gates takes
``BUFx8`` where its loads stay within 45 ps of slew at SS, and each buffer that drives
only registers takes the smallest of ``BUFx4``, ``BUFx8`` and ``BUFx12`` that keeps its
clock pins within 40 ps at SS on the placement estimate.

The scan chains are stitched before the tree by place, and once more after the tree:
within each chain segment of one clock, between its first and last flop, the flops are
taken gate subtree by gate subtree and leaf by leaf, from the latest clock arrival to
the earliest, so that nearly every scan link joins two flops of one leaf, and a link
between leaves launches no earlier than it captures. The order is written to
``build/emei_rpt/7_scan_chains.txt``.

The tree builder balances only inside each gate's subtree, so registers behind the
always-open stream gates, and a few others near the root, come out early: in run 007
the port registers reached from 187 ps against a mean arrival of 316 ps at SS right
after the tree. After the SRAM pins are hung, the flow finds the port registers by
walking the netlist from the compute-clock ports (``flow/port_registers.tcl``), groups
the early ones by the net on their clock pin, and gives each group a chain of
``BUFx2_ASAP7_75t_L`` on its clock pins, placed at the group's centre, until each
group lies within 25 ps of the mean at SS (``flow/port_balance.tcl``). Clock gates on
port paths are left out, since a buffer ahead of a gate delays every register below
it. Late port registers cannot be moved earlier by this step; they are counted in the
stage log.

The block is flat, so timing across a hierarchy does not apply.


Sizes and margins
-----------------

Cell budget and STRIPS
~~~~~~~~~~~~~~~~~~~~~~

STRIPS, the number of road strips with their own accumulators, is the sizing
parameter in ``emei_rpt_pkg`` (2 to 6). It does not change throughput. The per-unit
figures below come from a synthesis of the three largest units at 941 ps (LVT, SS,
before placement), marked measured, and from estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 22

   * - Unit
     - Cells
   * - Template front end and window writer
     - 4,000
   * - Warp sampler
     - 6,000
   * - Linearize lane
     - 5,000
   * - Products, 28 of 9x9 (measured)
     - 12,000 to 15,800
   * - One strip, 28 accumulators of 40 bits and a count, clocked through the strip's
       gate (8,300 to 10,900 measured with enable multiplexers)
     - 5,000 to 9,000
   * - Solver (32x32 multiplier and register file measured at 12,300), Kalman and
       pass sequencer
     - 15,000
   * - Ring node, result stream and skid buffers
     - 4,500
   * - Hold buffers at the SRAM inputs and on shift paths
     - 3,000 to 5,000

Without the strips and buffers the design is 46,500 to 50,300 cells. We choose STRIPS
so that the estimated placed count (synthesized cells plus hold and scan buffers)
lies nearest 52,000, and then synthesize again at that value and size the outline
from that netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24

   * - STRIPS
     - Synthesized
     - Estimated placed
   * - 2
     - 56,500 to 68,300
     - 59,500 to 73,300
   * - 4
     - 66,500 to 86,300
     - 69,500 to 91,300
   * - 6
     - 76,500 to 104,300
     - 79,500 to 109,300

STRIPS = 2 is nearest on these figures and is set in the package. Even so the
estimate lies 14% to 41% above 52,000. If the first synthesis confirms it, the
planned size in this specification is corrected to the measured count. The design is
never padded and no function is cut to meet it.

The first synthesis at STRIPS = 2 (run 001, RTL 4551322) confirmed it and went
further: 105,891 synthesized cells and 104,457 placed cells before the clock tree,
hold repair and scan stitching. The normal-equation array (32,060), the solver
(22,558), the linearize lane (18,410) and the warp sampler (17,320) are each two to
three times their estimate. The flow's clock-gate inference still leaves enable
multiplexers on many wide registers, and we correct the planned size only after that
step has been taken, so that the corrected figure is not inflated by it.

Corrected planned size
~~~~~~~~~~~~~~~~~~~~~~

The planned size is corrected to about 98,000 placed cells at STRIPS = 2, the lowest
value. The linearize lane, the warp sampler and the solver came out two to three
times their estimates, and the normal-equation array about twice. Nothing is padded
or cut. The table gives each unit's cells from a synthesis with the units kept apart
(``make cell_table``, ``runs/009_cell_table.txt``, RTL 9d561d7), which counts
about 10% more cells than the flat synthesis because no logic is shared across unit
boundaries.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Unit
     - Estimate
     - Cells
     - Flops
   * - Normal-equation array (``ne_array``)
     - 22,000 to 33,800
     - 31,963
     - 3,869
   * - Solver, Kalman and register file (``solver``)
     - 15,000
     - 21,957
     - 3,416
   * - Linearize lane (``lin_lane``)
     - 5,000
     - 18,354
     - 1,543
   * - Warp sampler (``warp_sampler``)
     - 6,000
     - 15,045
     - 2,582
   * - Pass sequencer (``pass_ctrl``)
     - in the solver's
     - 5,963
     - 1,296
   * - Ring node, result stream and skid buffers
     - 4,500
     - 6,942
     - 2,486
   * - Template front end, window writer and banks
     - 4,000
     - 6,156
     - 1,894
   * - Total with the units kept apart
     - 56,500 to 68,300
     - 106,419
     - 17,090

The flat synthesis of the same RTL has 97,261 cells (run 009), and its placement
98,446 before the clock tree and the hold buffers. The locked ceiling of 104,000
synthesized cells stays the specification's.

Outline
~~~~~~~

The macros cover 11,798 um\ :sup:`2` (8 x 1,404.5 plus 2 x 280.9). With N placed
cells of average area a, the core is (N a + 11,798) / 0.46 and the width is the
square root of 1.6 times that. Assuming a = 0.13 um\ :sup:`2`, which the synthesized
netlist will replace:

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 18

   * - N
     - Core (um\ :sup:`2`)
     - Width x height (um)
     - Macro share
   * - 52,000
     - 40,300
     - 254 x 159
     - 29%
   * - 59,500
     - 42,500
     - 261 x 163
     - 28%
   * - 73,300
     - 46,400
     - 272 x 170
     - 25%

The eight banks are 134 um wide in total and 84 um tall, so a core of about 160 um
height leaves about 38 um above and below each group for the strips and control, and
100 um or more of width for the west column, the centre and the east column.

Bank channels are sized for the hold buffers at the macro inputs. Each 256x128 bank
has 138 inputs (``ce_in``, ``we_in``, 8 address and 128 data bits), and the 1,104
window inputs need about five buffers each against the macro's 50 ps hold at FF.

Accumulator, count and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A product has magnitude at most 2\ :sup:`16` ((-256)(-256)). The largest level,
  1024x256, has 1,022 x 254 = 259,588 interior pixels, fewer than 2\ :sup:`18`, so a
  strip's sum stays below 2\ :sup:`34` and needs 35 bits signed. The 40-bit
  accumulators leave five bits of margin and are exact.
- The 20-bit count holds 259,588 with two bits spare, and so does the per-pass
  dropped count in PASS_STATUS. The frame's dropped sum in the record can reach
  twelve times that, so it saturates at 2\ :sup:`20` - 1.
- A row reads lines y - 15 to y + 15, which are 31 lines, and the writer needs one
  more slot for line y + 16 while row y runs. That gives 32 slots of up to 1,024
  pixels, 256 Kbit, exactly the eight 256x128 banks at four lines each.
- The residency rule bounds the vertical motion that is sampled to 15 lines. Samples
  beyond it are dropped, not waited for.

Nominal operating point
~~~~~~~~~~~~~~~~~~~~~~~

The register settings that the scaling and the tests are judged at follow from the
camera and the vehicle:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Quantity
     - Nominal
     - Register value
   * - Speed, frame rate, camera height
     - 100 km/h, 60 frames/s, 1.3 m
     - SPEED 0x005B2B08 (TZ = 0.356 camera heights per frame)
   * - Road pitch and roll (inverse depth at the level's centre row and its slope)
     - 0.175 and 0
     - filtered plane, PI = 717 and RO = 0 in Q4.12
   * - Levels 0, 1 and 2
     - 960x256, 480x128 and 240x64, F = 1,024, 512 and 256 pixels
     - focal 3, 2 and 1, three passes each
   * - Residual
     - rshift 5, CLIP 0x2000 (32 intensity levels)
     -
   * - PIVOT_FLOOR
     - 2\ :sup:`-10` of the smallest diagonal sum
     - 2\ :sup:`20`

With a pitch of 0.175 the level-0 region sees the road from about 4.3 m to 26 m
ahead. Its bottom row then moves 13.5 lines per frame, inside the 15-line residency,
so 100 km/h at 60 frames/s is about the fastest that the window allows at this
geometry. The pivot floor turns away systems in which one direction is known a
thousand times less well than the average, such as the coarsest small test levels
with 14 to 28 samples for six parameters.

Jacobian scaling
~~~~~~~~~~~~~~~~

``model/jacobian_scaling.py`` runs the reference model and its microcoded solver on
a seeded textured road at the nominal point, with the current image rendered after a
known motion (rotation 0.001, -0.0015 and 0.0005 rad, TZ 2% above SPEED, pitch 0.004
and roll 0.002 above the filtered plane). Every accumulated sample of the full-size
levels is counted. For each level's first pass it records the RMS of every shifted
term at every shift from 0 to 31, and takes as the best shift the smallest one at
which no term has more than 1% of its samples at full scale (-256 or +255). Its
output, ``model/jacobian_scaling.txt``, holds the full tables. We require every term
to reach an RMS of at least 8 LSB at its best setting and every pass to pass the
pivot test at the nominal floor.

The tables below come from ``model/jacobian_scaling.py`` at commit 9d561d7, which
runs both schemes, since six equal shifts are the former common shift. Its RMS figures
for the common shift agree with the first measurement at commit b9af9c6, made at a
floor of 0. With one shift common to all six terms, J1 and J2 set the shift and J4 to
J6 come out at 1.4 to 6.7 LSB. The smallest pivot is 1.9 x 10\ :sup:`-4` to 3.6 x 10\ :sup:`-4` of the diagonal sum, so
every pass fails the nominal floor and the frame makes no update. At a floor of 0
the passes update and converge, but on terms a few LSB wide. With a shift per term
(LEVEL_JSHIFT) every term lies between 41 and 93 LSB RMS and the smallest pivot rises
a hundredfold.

.. list-table:: RMS of the shifted terms in LSB, first pass of each level
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 26

   * - Level, shifts
     - J1
     - J2
     - J3
     - J4
     - J5
     - J6
     - Smallest pivot / 2\ :sup:`30`
   * - 2, common 8
     - 57.9
     - 51.3
     - 14.6
     - 2.3
     - 4.7
     - 1.5
     - 1.9 x 10\ :sup:`-4`
   * - 1, common 7
     - 80.1
     - 73.6
     - 20.5
     - 3.3
     - 6.7
     - 2.2
     - 2.0 x 10\ :sup:`-4`
   * - 0, common 7
     - 49.8
     - 46.8
     - 12.7
     - 2.1
     - 4.2
     - 1.4
     - 3.5 x 10\ :sup:`-4`
   * - 2, 8 8 6 3 4 3
     - 57.9
     - 51.3
     - 58.1
     - 70.5
     - 73.5
     - 48.1
     - 3.4 x 10\ :sup:`-2`
   * - 1, 7 7 6 3 4 2
     - 80.2
     - 73.6
     - 41.0
     - 52.6
     - 54.2
     - 68.8
     - 2.0 x 10\ :sup:`-2`
   * - 0, 7 6 5 2 3 2
     - 49.9
     - 92.9
     - 50.5
     - 65.9
     - 68.1
     - 45.2
     - 3.0 x 10\ :sup:`-2`

.. list-table:: Pivot test and refinement over the nine passes of the frame
   :header-rows: 1
   :widths: 30 24 46

   * - Shifts, PIVOT_FLOOR
     - Pivot test
     - Flow error at level 0, prior to frame end
   * - Common, 2\ :sup:`20`
     - fails in all nine passes
     - 2.166 px, no update
   * - Common, 0
     - passes in all nine
     - 2.166 to 0.003 px
   * - Per term, 2\ :sup:`20`
     - passes in all nine
     - 2.166 to 0.003 px

The shifts per term are the nominal settings for these levels. J5 and J6 scale with
TZ, so their shifts must follow the speed (one step less for every halving). The test
cases use shifts chosen the same way for their own levels.

Port budgets
~~~~~~~~~~~~

Every input lands on a flop through at most one gate and every output leaves a flop,
apart from the reset gating of the three flow-control outputs and the static
``scan_en`` and ``scan_mode``. The valid/ready interfaces have skid buffers, so the
``_ready`` outputs are registered too. Port delays count from the mean clock arrival
at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 14 18

   * - Ports
     - Period
     - Outside delay
     - Uncertainty
     - Left inside
   * - ``tpl_*``, ``cur_*``
     - 941 ps
     - 376 ps
     - 28 ps
     - 537 ps
   * - ``res_*``
     - 941 ps
     - 518 ps
     - 28 ps
     - 395 ps
   * - ``ring_*``
     - 10 ns
     - 4.5 ns
     - 300 ps
     - 5.2 ns
   * - ``scan_*`` (shift)
     - 10 ns
     - 2.5 ns
     - 28 ps
     - 7.47 ns

The budget left inside the block must also cover the 5% OCV and the port register's
offset from the mean arrival. ``ring_in`` is the one input that passes more than one
gate before a flop, because a byte must leave on ``ring_out`` one cycle after it
arrives, with the read data and the idle code multiplexed in. Its 5.2 ns covers those
few gates many times over. Inputs are driven by ``BUFx4_ASAP7_75t_R``. Outputs see
5 fF, except the ``res_`` outputs, which see 15 fF because the mailbox is across the
die. The path from ``rst_n`` through the reset gate to ``tpl_ready``, ``cur_ready`` and
``res_valid`` is asynchronous and is bounded rather than timed against a clock.

Timing margins
~~~~~~~~~~~~~~

- The 40-bit accumulate into the active strip is a one-cycle loop and stays within
  one strip. It is mapped without full- and half-adder cells, and the upper bits may
  be kept as an up/down count with a registered carry from the lower half, which
  stays exact.
- The 28 products are registered in two stages and mapped the same way. A one-cycle
  9x9 product ranged from -213 to +135 ps of slack in the unit synthesis.
- The SRAM read data (218 ps typical, 240 ps derated) is registered beside its bank
  group before the 4:1 multiplexer, which leaves over 600 ps of setup slack on the
  read path.
- The SRAM inputs need 50 ps of hold at every corner, and a flop driving one directly
  misses it by about 22 ps at FF. Each input gets hold buffers, or the SRAM clock
  pins get their own early leaf buffers (at least 30 ps at FF).
- The SLVT share is counted after every synthesis and placement against the 25% cap.
  Closing the accumulate loop with SLVT alone would need about 36,000 SLVT cells.

Power
~~~~~

Leakage at TT is below 1% of full-load power even with 25% SLVT, so the idle limit
(standard-cell power with no pass running at most 15% of full load) depends on the
busy gates stopping the clock tree. Full-load power is taken over the streaming part
of a pass of the largest test level, because with small levels a large share of the
cycles is turnaround. Idle power is taken over a stretch with no pass running. Both
use the testbench's activity.


RTL freeze
----------

The RTL is frozen at commit f6ebbba, the RTL of layout run 007, with STRIPS = 2. The
outline was sized from that run's synthesized netlist (24,982 um\ :sup:`2` of cells
and macros) at 46% starting utilization, and is frozen with the RTL. The die, which is
what the abstract gives the SoC, is 1.6:1, and the core lies 4.32 um inside it on
every side. The core is 338 rows high and 688 times 0.432 um wide (eight sites and
nine M5 tracks), which holds the 24,982 um\ :sup:`2` at 46.05%. The first frozen
outline (runs 007 and 008) made the core 1.6:1 and added the margin, so its die of
303.264 x 192.780 um was 1.573:1.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 305.856
     - 191.160
     - 58,467
   * - Core
     - 297.216
     - 182.520
     - 54,248

A later RTL change needs a reason from a report, a review or a failing test, and is
listed here with it.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Change
     - Reason
     - In a layout run
   * - The output word of ``skid_buffer`` with the port on its output is reset with
       the synchronized reset.
     - The four-state reset simulation of run 007 finds ``res_last`` unknown after
       reset, because the output register of the result skid buffer had no reset. With
       the change it passes on the synthesized netlist.
     - run 008 (passes on its final netlist)
   * - The template port's opening between frames is folded into the next state of
       the ``tpl_`` skid buffer's ready flop, so that only the reset gate follows it.
       ``tpl_ready`` is unchanged cycle for cycle.
     - Design review D1: ``tpl_ready`` passed the opening gate after its flop as well
       as the reset gate, which the port budget does not allow.
     - run 009 (bench passes on its final netlist)
   * - Each Jacobian term has its own shift. LEVEL_JSHIFT[L] holds six 5-bit fields,
       which the register set and the pass descriptor carry to ``lin_lane`` (75 bits
       more in each copy of the set, 25 in each descriptor). The solver reads the six
       shifts on input ports of their own and forms each parameter's update exponent
       in five added shift registers, which lengthens PASS_END by six cycles.
     - Design review: Jacobian scaling on full-size levels (J1). At the nominal point
       J4 to J6 reach only 1.4 to 6.7 LSB RMS and every pass fails the pivot floor
       (see Jacobian scaling).
     - run 009 (bench passes on its final netlist)
   * - One clock gate, ``u_gate_compute``, at the clock entry clocks the front end,
       window, linearize lane, normal-equation array and solver. Its enable is the
       register ``compute_on``, set from the compute reset, the sequencer's
       ``compute_wake`` and the ``clock_busy`` outputs of the units' own busy gates.
     - Idle standard-cell power of release 1.2 was 3.15 mW against 2.0 mW, because
       the trunk above the units' busy gates runs with no pass running.
     - run 016
   * - The commit sender takes the set of a pending commit while the compute side is
       in reset: the register view at the COMMIT write, or the defaults after a ring
       reset, and sends that set once both domains are out of reset.
     - Failing test: a COMMIT kept through ``rst_n`` sent registers written after it
       (bench run ``reset_compute``), and a ring reset inside ``rst_n`` let the
       rewritten registers start a frame with no COMMIT since (bench run
       ``reset_both``).
     - run 016


Not yet measured
----------------

Layout run 009 has measured the routed, extracted layout of the RTL with every
review change: timing in both modes at SS, TT and FF, clock-pin slew and port-register
skew, static IR drop, LVS (metal and vias traced to the cells' pins, as the kit has no
LVS deck), DRC, the sign-off power with the SRAMs' stated powers, and the idle and
full-load standard-cell power on the extracted parasitics. Glitch power is not
counted. The synthesis change for the rtl comparison (f382b35) and the clock tree's
leaf move and net split (f10eacb, 0828e2d) have not yet been through a routed run.
