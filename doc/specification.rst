CDE engine specification
========================

The chromatic-dispersion equalizer (CDE) engine removes chromatic dispersion
from one polarization of a coherent receiver. It takes one 10-bit I/Q sample
per cycle of an 850 MHz clock, in blocks of 4,096 samples that overlap by 256
to 2,048 samples. Each block is transformed, every frequency bin is multiplied
by a stored dispersion response, and the block is transformed back. The output
stage drops the overlap, so 4,096 minus the overlap samples leave per block.
The receiver DSP carries 256 copies, so the engine is hardened once, as one
flat block, on ASAP7 with RVT and LVT cells only.

The ports, registers and block protocol are given in ``doc/interface.rst``, and
the floorplan in ``doc/floorplan.rst``.

Data path
---------

We split each 4,096-point transform four-step as 64 x 64, following the four-step
method in *Ultra-long Fourier transform on FPGA* (section on the four-step
algorithm). An input sample n = 64a + b sits at row a, column b of a block. The
forward FFTs are decimation in frequency (natural order in, bit-reversed out) and
the inverse FFTs are decimation in time (bit-reversed in, natural out). Only the
corner turns reorder data. Nothing else needs a reorder buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instance
     - Function
     - Stream order in
   * - 1
     - u_ct0
     - input corner turn, row order in, column order out
     - 64a + b
   * - 2
     - u_fft_col
     - 64-point DIF FFT over a, for each column b
     - 64b + a
   * - 3
     - u_twiddle
     - multiply by W4096^(b p)
     - 64b + j
   * - 4
     - u_ct1
     - transpose
     - 64b + j
   * - 5
     - u_fft_row
     - 64-point DIF FFT over b, for each row p
     - 64j + b
   * - 6
     - u_response
     - multiply bin k by H(k)
     - 64j + m
   * - 7
     - u_ifft_row
     - 64-point DIT inverse FFT over q
     - 64j + m
   * - 8
     - u_twiddle_conj
     - multiply by W4096^(-b p)
     - 64j + b
   * - 9
     - u_ct2
     - transpose
     - 64j + b
   * - 10
     - u_ifft_col
     - 64-point DIT inverse FFT over p
     - 64b + j
   * - 11
     - u_ct3
     - output corner turn, to natural order
     - 64b + a

Here j is the position in a column FFT's output, which carries frequency
p = bitrev6(j), and m is the position in a row FFT's output, which carries
q = bitrev6(m). The bin in the stream at 64j + m is k = p + 64q =
bitrev6(j) + 64 bitrev6(m). Both are bit permutations of a 12-bit counter.

Each 64-point pipeline is a single-path delay feedback (SDF) design, with delays
of 32 down to 1 (forward) or 1 up to 32 (inverse). The parameter ROTATORS sets the
general rotators per pipeline: 1 gives radix-2^3 with constant W8 multipliers, and
2 gives radix-2^2. Throughput is the same.

Stream between stages
~~~~~~~~~~~~~~~~~~~~~

Every stage passes the same three signals to the next one, one sample per core
clock cycle while the engine runs.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - first
     - 1
     - high on sample 0 of every frame, in the stage's output order
   * - live
     - 1
     - the sample belongs to an accepted block (low in a bubble frame)
   * - data
     - 36
     - {Q[17:0], I[17:0]}, two's complement

A frame is 4,096 consecutive cycles. While any block is in flight the frame
control starts a new frame every 4,096 cycles, with live low when no block was
accepted for it, so every stage sees an unbroken sequence of frames and every
corner turn keeps alternating its order. Saturation in a stage is counted only
for live samples.

Arithmetic
----------

The model in ``model/`` is bit-exact to the RTL and is the reference for every
rule in this section. The rules follow the fixed-point butterfly, twiddle rounding
and per-stage scaling described in *Implementation of an integer FFT on FPGA*
(sections on scaling and on twiddle factors).

Formats
~~~~~~~

* Inside the data path every component is an 18-bit two's complement integer.
* An input component x (10 bits) enters as x * 2^7. A sample with in_valid low
  inside an accepted block enters as 0.
* sat18(v) clamps v to [-2^17, 2^17 - 1]; sat10(v) clamps to [-512, 511]. Every
  clamp that changes a live value sets the sticky saturation bit, and from
  release 1.1 also the SAT_UNITS bit of the unit that clamped (see `Saturation
  by unit`_).
* half(v) = (v + 1) >> 1 and rnd(v, s) = (v + 2^(s-1)) >> s, where >> is an
  arithmetic shift, so both round half up.

Butterfly and stage scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A radix-2 butterfly takes u and v and gives u + v and u - v, computed per
component on 19 bits. If the stage's SCALE bit is 1 each result becomes
sat18(half(r)), and if it is 0, sat18(r). The clamp after halving is needed only
for u - v with u = 2^17 - 1 and v = -2^17, whose half is 2^17.

Rotation factors
~~~~~~~~~~~~~~~~

Coefficients are defined once, for any exponent e of W4096 = exp(-2 pi i/4096).
For r = 0 to 512, Cb[r] = round(2^16 cos(2 pi r/4096)) and Sb[r] =
round(2^16 sin(2 pi r/4096)), rounding half away from zero. For e in 0 to 4095
let q = e >> 10 and r = e mod 1024. Then (c0, s0) = (Cb[r], Sb[r]) if r <= 512,
else (Sb[1024 - r], Cb[1024 - r]), and (C, S) is (c0, s0), (-s0, c0), (-c0, -s0)
or (s0, -c0) for q = 0, 1, 2, 3. C and S fit 18 bits (their range is -65536 to
65536).

.. list-table::
   :header-rows: 1

   * - Factor
     - Result for a + jb
   * - 1
     - a + jb, unchanged
   * - -j
     - b + j sat18(-a)
   * - +j
     - sat18(-b) + ja
   * - W8 = (1 - j)/sqrt 2
     - rnd(46341 (a + b), 16) + j rnd(46341 (b - a), 16)
   * - W8^3 = (-1 - j)/sqrt 2
     - rnd(46341 (b - a), 16) + j rnd(46341 (-a - b), 16)
   * - conj W8 = (1 + j)/sqrt 2
     - rnd(46341 (a - b), 16) + j rnd(46341 (a + b), 16)
   * - conj W8^3 = (-1 + j)/sqrt 2
     - rnd(46341 (-a - b), 16) + j rnd(46341 (a - b), 16)
   * - W4096^e
     - rnd(aC + bS, 16) + j rnd(bC - aS, 16)
   * - W4096^-e
     - rnd(aC - bS, 16) + j rnd(bC + aS, 16)

Every result except the unchanged one is then taken through sat18. W64^e is
W4096^(64e) and W8^2 is -j. The sums inside a W8 product are 19 bits wide.

Forward 64-point FFT
~~~~~~~~~~~~~~~~~~~~

The forward FFT is radix-2 decimation in frequency over an array A[0..63] loaded
in natural order. Stage s (s = 0 to 5) has span D = 32 >> s. For every pair of
positions (i, i + D) with bit 5-s of i clear it forms the butterfly, scaled by
SCALE bit s of its FFT, stores u + v at i and u - v at i + D, and then multiplies
every position p by the factor F_s(p) below (1 where no condition holds). After
stage 5, A[j] holds frequency bitrev6(j). Writing p5 for bit 5 of p and so on:

.. list-table::
   :header-rows: 1

   * - After stage
     - ROTATORS = 1 (radix-2^3)
     - ROTATORS = 2 (radix-2^2)
   * - 0
     - -j where p5 p4 = 1
     - -j where p5 p4 = 1
   * - 1
     - W8^(p5 + 2 p4) where p3 = 1
     - W64^((p mod 16)(p5 + 2 p4))
   * - 2
     - W64^((p mod 8)(p5 + 2 p4 + 4 p3))
     - -j where p3 p2 = 1
   * - 3
     - -j where p2 p1 = 1
     - W64^(4 (p mod 4)(p3 + 2 p2))
   * - 4
     - W8^(p2 + 2 p1) where p0 = 1
     - -j where p1 p0 = 1
   * - 5
     - none
     - none

The SDF pipeline computes exactly these values in stream order. The general
rotators are the W64 rows, one per pipeline for ROTATORS = 1 and two for 2.

Inverse 64-point FFT
~~~~~~~~~~~~~~~~~~~~

The inverse FFT is the transposed flow graph of the forward one with conjugate
factors, so it takes the array in bit-reversed order (position p holds bin
bitrev6(p)) and leaves time samples in natural order, without the 1/64 factor.
Stage t (t = 0 to 5) has span D = 1 << t. It first multiplies every position p by
conj F_(5-t)(p), then forms the butterflies over (i, i + D) and applies SCALE bit
t of its FFT. The stage with span 1 therefore has no factor in front of it.

Four-step twiddles and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u_twiddle multiplies the sample at stream position 64b + j by W4096^e with
e = (b bitrev6(j)) mod 4096. u_twiddle_conj multiplies the sample at 64j + b by
W4096^-e with the same e.

u_response multiplies the sample X at stream position 64j + m by H(k), with
k = bitrev6(j) + 64 bitrev6(m) and H(k) = hr + j hi from the response memory
(16-bit components). With the response shift sh (0 to 31) the result is
sat18(rnd(X H, sh)) per component, where X H = (xr hr - xi hi) + j(xr hi + xi hr)
and rnd(v, 0) = v.

Output
~~~~~~

Each output component is sat10(rnd(y, 7)) of the column IFFT's result y. The
output stage u_output rounds every sample of a block and then drops the
overlap.

Saturation by unit
~~~~~~~~~~~~~~~~~~

STATUS.SAT tells firmware that some clamp changed a live value, but not where,
and a wrong SCALE field is hard to find by trial across 24 bits and 256
engines. Release 1.1 therefore adds the register SAT_UNITS, with one bit for
each of the eight units that can clamp, in stream order: u_fft_col, u_twiddle,
u_fft_row, u_response, u_ifft_row, u_twiddle_conj, u_ifft_col and u_output.
Each of these units registers a flag at its output that is high in a cycle in
which it clamped a live value. In release 1.0 only the OR of the eight flags
reaches STATUS.SAT. From release 1.1 each flag also sets its own SAT_UNITS bit,
in the same core cycle. A clamp in a butterfly or in a factor of a 64-point FFT
counts for that FFT, and the sat10 of the output rounding counts for u_output.
u_output counts a clamp of every sample of an accepted block, including the
overlap that does not leave the engine. The corner turns never clamp.

For example, a DC block with I = 31 and Q = 0 at SCALE 0x00003F and SHIFT 20
reaches only bin 0. The unscaled row FFT doubles it six times and clamps once,
in its last stage, so SAT_UNITS reads 0x04 after the block. The model of
release 1.1 (its patch in ``eco/``) gives the clamps of every block by unit in
this bit order, and the vectors that it generates hold the expected bits of
each block in ``units.hex``. The register's access rules and resets are in
``doc/interface.rst``.

SCALE register
~~~~~~~~~~~~~~

SCALE bits [5:0] scale the stages of u_fft_col, [11:6] u_fft_row, [17:12]
u_ifft_row and [23:18] u_ifft_col, bit 0 of each field for stage 0. Bit value 1
halves that stage. Its reset value and the example response come from the
model's error analysis (see `Numerical performance`_).

Numerical performance
~~~~~~~~~~~~~~~~~~~~~

For a full-scale random QPSK block through the example response, the output SQNR
against a double-precision overlap-save equalizer must be at least 45 dB. The
model's error analysis in ``model/`` gives the figures for the default SCALE.

Corner turns
------------

Each corner turn holds one block in two single-port banks of 2,048 words. The
sample at row r, column c of the 64 x 64 frame maps to bank (r + c) mod 2, word
(64r + c) >> 1. Every cycle the turn reads the oldest block in its read order
and writes the incoming block into the addresses already read, so the order
alternates between row and column order from frame to frame. Bit 38 of each word
holds the live bit, bits [35:0] the sample, and bits [37:36] are written as 0.

Both banks work every cycle, one reading and one writing, since 4,096 reads and
4,096 writes fill exactly 8,192 bank slots per frame. The checkerboard map keeps
consecutive addresses of either order in different banks, except at row ends,
where (r, 63) and (r + 1, 0) share a bank. Any distance under 64 cycles between
the read of an address and its rewrite collides somewhere, for any map of two
banks, so we read 64 cycles ahead: a frame's read starts 4,032 cycles after its
first sample arrives, and each incoming sample is written on arrival to the
address read 64 cycles before. The read at (r, c) and the write at (r - 1, c) are
then always in different banks, in both orders and across frame boundaries, and
every sample is written at least 63 cycles before it is read.

A worked example with the read in column order: at cycle 4,032 + i (i < 64) the
turn reads (i, 0), in bank i mod 2, while the last row of the same frame is
still arriving and (63, i) is written, in bank (63 + i) mod 2.

Each bank's address, write enable and chip enable come from flops placed beside
its pins, with the bank choice computed a cycle ahead. Read data is registered
at once, beside the read pins. An assertion in the corner turn fails any cycle in
which one bank gets two accesses.

Response memory
---------------

Two more banks hold H(k) for k = 0 to 4,095: bin k is in bank k[11] at word
k[10:0], as {Q[15:0], I[15:0]} in bits [31:0], with bits [38:32] written as 0.
Firmware reaches them over AXI4-Lite while the engine is idle. The banks, their
address and data flops and their read registers are clocked by an ungated branch
of core_clk, because firmware loads them while the data path clock is stopped.

A response bank is enabled only in a cycle in which it is read or written. The
stream reads only the bank that holds the bin, and a firmware access enables
only the bank of its bin, so at most one of the two is enabled in any cycle.
The other bank stays disabled to save power. The ports don't show this rule, so
the testbench can't check it, and ``tests/mutants/README.rst`` proves instead
that enabling the other bank as well changes no port.

Memories
--------

All ten SRAMs are fakeram7_2048x39 (20.33 x 166.6 um) behind the wrapper
cde_sram_2048x39. The instances are u_ct0 to u_ct3 and u_response, each with
u_bank0 and u_bank1. A macro's 92 signal pins are on one long edge on M4: read
data in the lower third, write data in the middle, and address, enables and clock
at the top. The macro has one typical Liberty view (218 ps clock to output, 50 ps
setup and hold), which sign-off derates by 10%, so every figure that rests on it
is an estimate.

The kit's behavioural model ORs each write into the old word, so the project
keeps its own model in ``rtl/models``. It reads the old word during a write and
gives X on the read port when the chip enable is low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - core_clk
     - 1.176 ns (850 MHz)
     - chip clock
     - data path, corner turns, response memory, frame control
   * - cfg_clk
     - 2.352 ns (425 MHz)
     - core_clk divided by 2 in the chip
     - AXI4-Lite slave and registers
   * - both, in shift
     - 10 ns (100 MHz)
     - tester
     - scan chains

cfg_clk is synchronous to core_clk, with its rising edges on every other rising
edge of core_clk at the block's pins. Paths between the two are timed, not
synchronized. A toggle handshake makes each request from the cfg_clk side act
exactly once on the core_clk side. Status flags and counters fed by one-cycle
core_clk events live on core_clk, because cfg_clk samples only every other core
edge. The AXI side reads them over the timed path, and write-1-to-clear goes
through the handshake. From release 1.1 the SAT_UNITS bits sit beside the
sticky bits in u_core_regs, on the same ungated core_clk branch, because
firmware clears them while the engine is idle and the data path clocks are
stopped.

Each domain has its own reset, core_rst_n and cfg_rst_n, which may assert at
any time. The synchronizer cde_reset_sync clears its two capture flops from the
pin and retimes their output through two plain flops. Control registers,
handshake ends and clock gate enables take only the retimed reset, and take it
synchronously, because ASAP7 scan flops have no asynchronous reset. A reset
therefore asserts and releases on a clock edge of its domain, on a timed path,
and no running register sees an unaligned edge. The early copy, straight from
the capture flops, drives only the AND gates on the AXI outputs. The reset path
check (``make reset-paths``) times the placed design from each reset pin and
fails if a path ends anywhere but in its synchronizer or at those outputs. Data
path registers have no reset. What a reset of each domain alone does is given
in ``doc/interface.rst``.

The modes are func and shift. In shift, scan_en and scan_mode are 1. scan_mode
bypasses the reset synchronizers, and scan_en opens every clock gate through its
test enable. Clock gates sit behind cde_clock_gate around the ASAP7 ICG cell.
Each gate is held open while its domain's reset is asserted, so a synchronous
reset reaches every gated flop. The data path is gated while the engine is idle,
with one gate per stage, and the configuration registers are gated between
writes. Data path control state returns to its idle values on the first core_clk
edge after the run signal falls, before the gate closes. Scan is full, with 8
chains stitched by placement and balanced within 10%. A chain that passes from
core_clk to cfg_clk flops does so through a lockup latch.

Latency and throughput
----------------------

Each unit has a constant latency from its first marker in to its first marker
out, so the latency from an input sample to the same output sample is one
figure for every block and every overlap.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Count
     - Total
   * - frame control (in_start pin to the first marker into u_ct0)
     - 3
     - 1
     - 3
   * - corner turn (4,032 cycles of read lead, then address, SRAM, read
       register, bank select and output flops)
     - 4,037
     - 4
     - 16,148
   * - 64-point FFT pipeline (63 cycles of delay lines and 16 of registers)
     - 79
     - 4
     - 316
   * - twiddle
     - 5
     - 2
     - 10
   * - response multiply
     - 9
     - 1
     - 9
   * - output stage (input, rounding and port flops)
     - 3
     - 1
     - 3
   * - total, in_start to out_start less the overlap
     -
     -
     - 16,489

The limit is 17,500 cycles. The testbench measures the same figure in every
run that moves a block (FIGURE latency_cycles). Blocks leave one every 4,096
cycles when they arrive back to back, so the engine carries 4,096 - O samples
per 4,096 cycles. At an overlap of 1,024 and 850 MHz that is 637.5 MS/s per
engine and 81.6 GS/s for the 128 engines of one polarization.

Size budget
-----------

The plan first estimated about 50,000 placed instances. Trial synthesis at
ROTATORS = 1, the smaller setting, gave 63,679 cells and 70,075 placed
instances (``runs/sizing.rst``), so the budget is now about 64,000 synthesized
cells and 70,000 placed instances. Each 64-point pipeline came to about 11,250
cells, not the 6,500 first estimated, because its delay lines alone hold 63
complex words of 2 x 18 bits, 2,268 flops, before the butterflies, the rotator,
the W8 multipliers and the scaling. A narrower word would give up most of the
SQNR margin (about 6 dB a bit, against 49.9 dB measured and 45 dB required),
and the delay lines have no other home, because each corner-turn bank already
serves one access per cycle. The design is neither padded nor cut to meet
either figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized cells
   * - four 64-point FFT pipelines
     - 4 x 11,250
   * - two twiddle multipliers
     - 2 x 4,900
   * - response multiplier with its coefficient port
     - 4,200
   * - four corner-turn controllers
     - 4 x 630
   * - registers, frame control, output stage, gates, synchronizers
     - 2,200
   * - total
     - about 64,000

Placement adds about 4,400 well taps, and the clock tree and timing repair
add the rest of the 70,000. The project's count (``make place-summary``)
fails outside 63,000 to 77,000 placed instances.

Timing budgets
--------------

At 1,176 ps, with 35 ps of setup uncertainty and 5% derate on cells and nets, a
register-to-register path has about 1,085 ps of logic and wire. The port
budgets leave less.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the engine
   * - west inputs to their port flops
     - input delay 765 ps
     - 376 ps less setup, the input buffer and the wire, counted from the mean
       clock arrival, so the port flops stand within a few microns of the pins
   * - in_accept to the west pin
     - output delay 765 ps
     - 376 ps less clock to output and the output buffer
   * - east outputs
     - output delay 530 ps
     - 611 ps less clock to output
   * - AXI4-Lite, both ways
     - 1,180 ps of the 2,352 ps cfg_clk period
     - about 1,140 ps, which allows one level of handshake logic at the inputs
   * - SRAM read data to its register
     - 218 ps clock to output, 240 ps after the 10% derate
     - about 900 ps, so the read register stands beside the read pins

Release 1.2: the 1 GHz grade
----------------------------

The 1 GHz grade (sign-off name cde_engine_1g) is the same engine on a faster
clock. Its function is that of release 1.1, with SAT_UNITS and ID 0x0CDE0110,
and its ports, register map, block protocol and arithmetic are unchanged. Only
the clocks, the latency, the size and the outline differ, and this section
gives each figure that differs. ``make GRADE=1g`` builds it: the patch
``grade/product_stages.patch`` is applied to the release 1.1 copy of the RTL,
and the grade has its own functional constraints
(``sdc/cde_engine_1g_func.sdc``), flow settings (``flow/config_1g.mk``) and
flow variant (grade1g). Scan shift is unchanged, so the shift mode keeps
``sdc/cde_engine_shift.sdc``.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - core_clk
     - 1.000 ns (1,000 MHz)
     - chip clock
   * - cfg_clk
     - 2.000 ns (500 MHz)
     - core_clk divided by 2 in the chip, synchronous to it
   * - both, in shift
     - 10 ns (100 MHz)
     - tester

The corner (SS, 0.63 V, 100 C), the uncertainty (35 ps setup, 8 ps hold) and
the 5% derate are those of 1.0. The chip's side of every port is that of the
850 MHz engine, so the port budgets stay in picoseconds and count from the mean
clock arrival at the registers, as in 1.0.

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the engine at 1,000 ps
   * - west inputs to their port flops, in_accept to its pin
     - 765 ps
     - 200 ps, less the port flop's distance from the mean arrival, kept
       within about 20 ps at SS
   * - east outputs
     - 530 ps
     - 435 ps
   * - AXI4-Lite, both ways
     - 1,180 ps of the 2,000 ps cfg_clk period
     - 785 ps

Pipeline cuts
~~~~~~~~~~~~~

At 1,000 ps a register-to-register path keeps about 915 ps after uncertainty
and derate, and about 800 ps of logic. The products of 1.0 took 966 to 978 ps
of cells, so each product gets one more register stage, and every other path
stays as it was.

.. list-table:: Units with a cut
   :header-rows: 1

   * - Unit
     - Cycles (1.0)
     - Cycles (grade)
     - Cut
   * - general rotator, one in each FFT pipeline
     - 3
     - 4
     - the three real products are formed as halves, split at bit 9 of the
       coefficient, and joined in the next cycle
   * - W8 multiplier, two in each FFT pipeline
     - 2
     - 3
     - 46341 is taken as 181 x 256 + 5, and the two products are joined,
       rounded and clamped in the next cycle
   * - twiddle and conjugate twiddle
     - 5
     - 6
     - samples and weights are both split at bit 9, and the quarter products
       are joined in the next cycle
   * - response multiply
     - 9
     - 10
     - as the twiddle, with the weights split at bit 8

All sums stay exact, so the output is bit for bit that of release 1.1. What
leaves with a product (its first and live markers and its saturation flag)
moves by its unit's cut. What enters a product ahead of its cut (the rotator's
coefficient index, the twiddle exponent with its lead of five samples, and the
response read address with its two cycles of lead) is registered alongside
the sample as before and does not move. Each unit aligns itself to the first
marker it receives, so no constant elsewhere holds a unit's latency. Busy rises
when a block is accepted and falls six frames after the last accepted
block, as in 1.0. The last output sample of a block leaves L + 4,095 cycles
after its in_start, 20,599 cycles in the grade, so busy still has 3,977 cycles
to spare, and a second in_start or a SCALE write early in a block's flight is
refused as before.

Each butterfly holds its scale bit in a register beside each component's
adders, and the response holds its shift a cycle. The data path's copies of
SCALE and SHIFT change only while the engine is idle, and a block reaches these
units thousands of cycles after its acceptance, so no sample sees the extra
cycle.

.. list-table:: Latency of the grade
   :header-rows: 1

   * - Unit
     - Count
     - Cycles (1.0)
     - Cycles (grade)
   * - frame control
     - 1
     - 3
     - 3
   * - corner turn
     - 4
     - 4,037
     - 4,037
   * - 64-point FFT pipeline
     - 4
     - 79
     - 82
   * - twiddle
     - 2
     - 5
     - 6
   * - response multiply
     - 1
     - 9
     - 10
   * - output stage
     - 1
     - 3
     - 3
   * - total, in_start to out_start less the overlap
     -
     - 16,489
     - 16,504

The limit is still 17,500 cycles, and blocks still leave one every 4,096
cycles. At an overlap of 1,024 and 1,000 MHz an engine carries 750 MS/s, and
the 128 engines of one polarization 96.0 GS/s.

Size and outline
~~~~~~~~~~~~~~~~

Synthesis at 1 GHz builds faster adders than at 850 MHz, and the cuts add
about 2,400 flops. The plan's estimate of 75,000 placed instances is corrected
by the first synthesis to about 73,000 synthesized cells and 79,000 placed
instances, taps included, and ``make GRADE=1g place-summary`` holds the grade
to 79,000 within 10%. The outline is sized by the rule of 1.0, 53% starting
utilization on the grade's netlist with scan flops, with the macro row and the
pin edges and order of 1.0. The columns and the south band are sized again by
the cells of their units.

Release 1.3: spare cells and the metal revision field
-----------------------------------------------------

Release 1.3 (sign-off name cde_engine_spares) is the 850 MHz engine of release
1.1, laid out again with spare cells, so that a later fix can be made in the
metal and via layers alone. Its function, register map, ports, constraints by
mode and targets are those of release 1.1, and so are its outline (die 277.40
x 201.96 um) and every signal pin, which stands on the same layer at the same
place as in the release 1.1 final layout. Chip integration can therefore swap
the views of 1.1 for those of 1.3 without moving a route. ``make SPARES=1``
builds it: ``spares/metal_revision.patch`` is applied to the release 1.1 copy
of the RTL, and the layout has its own flow settings (``flow/config_spares.mk``)
and flow variant (spares).

ID[3:0] is the metal revision field. Each of its four bits is driven by a tie
cell of its own, which synthesis and layout keep under its name
(u_regs.u_metal_revision.u_bit0 to u_bit3, each a low tie). Beside each stands
an unused high tie cell, so a metal fix sets a bit to 1 by moving the bit's net
from the low tie to the high one. The field reads 0 in release 1.3, so ID still
reads 0x0CDE0110, and each metal fix raises the field by one.

The spare cells stand in 32 islands: four in each logic column, at 1/8, 3/8,
5/8 and 7/8 of its height, three in the south band under the register units
and five more along the band, all of them centred on the band's height. Every
spare gate input and every spare flop's D is on a tie cell of its island, and
every spare gate output is open. A spare flop's clock, scan enable and scan
input are wired, and its QN drives the next scan input of its chain. The
islands, their cells and how a fix uses them are given in ``doc/spares.rst``.

A fix that takes a value from the cfg_clk domain into the core must take it
from the core-side registers of the existing handshake (access_wdata and its
like), because a metal fix can add no delay cell beyond those of the islands.
To keep such paths easy to hold, the cfg_clk tree of release 1.3 is balanced to
core_clk's mean arrival at its registers, as in the 1 GHz grade.

Release 1.4: STATUS.OVERRUN as a metal-only fix
-----------------------------------------------

REFUSED and REFUSED_COUNT count every refused block-start. In the chip the
distributor keeps sending while firmware clears ENABLE to change the
configuration, and after a cfg reset every start is refused until the engine has
been idle once, so every reconfiguration sets REFUSED in all 256 engines.
Firmware can't tell its own drains from a lost block that way. Release 1.4
(sign-off name cde_engine_revision1) adds one sticky bit, STATUS[11] OVERRUN,
for the refusal that does lose a block: a start while the engine is enabled and
ready that falls off the frame phase of the blocks in flight. The change is
made in the metal and via layers of the routed release 1.3 layout, from its
spare cells, as metal revision 1. ``make SPARES=1 revision1-src`` applies the
patches in ``eco/overrun/`` to the release 1.3 copy of the sources. Release
1.3's RTL, bench and layout stay as they are.

.. list-table:: OVERRUN in the RTL
   :header-rows: 1

   * - Register or net
     - Unit
     - Function
   * - overrun_event
     - u_frame
     - start_port & start_enable & busy & ~frame_end, registered beside
       refused_event
   * - sticky[3]
     - u_core_regs
     - set by overrun_event, cleared by request_data[11] of a STATUS clear and
       by the core reset
   * - STATUS[11]
     - u_regs
     - reads sticky[3]
   * - revision[0]
     - u_regs.u_metal_revision
     - u_bit0 is the high tie cell, so ID reads 0x0CDE0111

The event is taken from the accept gate's own inputs in the cycle that the gate
uses. start_enable is u_frame's enable input, ENABLE & ~settings_stale, which
already holds the wait for idle after a cfg reset. The term is therefore the
part of a refusal that neither ENABLE nor that wait explains: the engine is
busy and the start is not on a frame boundary. A term taken with ENABLE alone
would set OVERRUN for every start during the wait after a cfg reset, which is
firmware's own doing. The term is registered once, as refused_event is, so
overrun_event sets sticky[3] in the same core cycle in which refused_event sets
REFUSED. Every refusal still sets REFUSED and counts in REFUSED_COUNT, so a
start that sets OVERRUN sets REFUSED too.

The clear is that of the other three sticky bits, request_data[11] under the
same STATUS clear, acting in the same core cycle. OVERRUN thus follows the
sticky rules of SAT, GAP and REFUSED cycle for cycle. An event in the cycle in
which the clear acts leaves the bit set, a cfg reset leaves it alone, the core
reset clears it, and a write to STATUS while the core domain is in reset gets
SLVERR while a read returns 0 in bit 11. Firmware that writes 1 to bit 10 alone
can leave OVERRUN set without REFUSED.

The release 1.3 section asks a metal fix to take cfg-side values into the core
only from the handshake's core-side registers (access_wdata and its like). That
rule was set for cfg_clk arriving 140 ps before core_clk at the fast corner.
Release 1.3 balanced the two trees, so the path from request_data[11] to
sticky[3] has the hold of the request_data[10:8] paths that the base already
closes, and the rule is lifted for it. Its hold at the fast corner is shown with
the fix. A clear through access_wdata would act one core cycle after REFUSED's,
and an off-phase start whose event fell in the cycle in which the STATUS clear
acts would leave REFUSED set and OVERRUN clear, so the lost block would go
unreported.

ID reads 0x0CDE0111. ID[31:4] keeps naming the function of the base (that of
release 1.1) because those bits are fixed in the base layers, and the metal
revision in ID[3:0] tells what each fix adds. Firmware takes the function from
ID[31:4] and the revision from ID[3:0], so OVERRUN is present when ID[31:4] is
0x0CDE011 and ID[3:0] is 1 or more. The revisions and their changes are listed
with the register map in ``doc/interface.rst``. Apart from ID, firmware of
release 1.3 sees no change unless a start overruns, since bit 11 reads 0 in
releases 1.0 to 1.3 and a write to it is ignored.

The model computes only the data path, and its flags are SAT, GAP and
SAT_UNITS, so it needs no change. The release 1.3 bench runs on the patched
RTL with ID 0x0CDE0111 expected and OVERRUN in its register model, and its test
overrun holds the cases of this section. Its runs are listed in
``eco/overrun/runs.txt``.

Releases 1.5 and 1.6: the AXI slave and a cfg reset
---------------------------------------------------

cfg_rst_n takes the AXI readies away at the pins at once, through the early
copy of the reset, but the slave takes only the retimed reset, from the third
cfg_clk edge after the pin falls. Releases 1.0 to 1.4 act on a write or a
RESPONSE read at the edge after the one that raises the readies, so a write
that the reset withdrew before its handshake acts in them
(``doc/interface.rst``, Resets).

Release 1.5 (sign-off name cde_engine_1_5) is the 850 MHz engine of release
1.4 and release 1.6 (cde_engine_1_6) the 1 GHz grade of release 1.2, each
with one change to u_regs. After the handshake edge H the slave goes to
STATE_CONFIRM, waits one cfg_clk cycle in it, and acts at edge H + 2: it
judges the access rules there, then issues the core request or opens the
configuration registers' clock gate. The reset path rules stand as they are.
The early copy still drives only the AND gates of the AXI outputs, and the
slave learns of the reset from the retimed copy alone, which holds it at
H + 2 whenever the pin fell before H.

.. list-table:: A cfg reset around a write's handshake at edge H
   :header-rows: 1

   * - cfg_rst_n falls
     - At the pins
     - Releases 1.0 to 1.4
     - Releases 1.5 and 1.6
   * - before H
     - no transfer
     - the write acts at H
     - the slave is in reset at H + 2, and nothing acts
   * - between H and H + 1
     - transfer done
     - the write acts at H
     - the configuration load at H + 3 and the core end are held by the
       reset, and nothing acts
   * - after H + 1
     - transfer done
     - the write acts at H
     - the write acts at H + 2

The cost is two cfg_clk cycles on every write and RESPONSE read from the
handshake to the response, which a register interface that firmware uses
while the engine is idle doesn't notice. Reads of the other registers take
their value at the handshake as before. A master that keeps its valids
through the reset has its transfer taken once after it. The bench test
withdrawn holds these cases (``eco/withdrawn/``), and its runs with the RTL
before the change and with a slave that acts one edge after the handshake
fail (``make SPARES=1 FIX=1 withdrawn-bench-bad``).

Both releases are new layouts, not metal fixes: the change adds a state
register and the next-state logic of the slave, more than the spare islands
near u_regs can take. Each is laid out by the flow of the release it replaces
(``flow/config_spares.mk`` for 1.5, with its spare islands, and
``flow/config_1_6.mk``, the grade's settings, for 1.6), with every signal pin
placed from a table taken from the predecessor's final layout
(``flow/pins_1_1.txt``, ``flow/pins_1_2.txt``), in the predecessor's outline,
so each is a drop-in for it. ``make SPARES=1 FIX=1`` and ``make GRADE=1g
FIX=1`` build them from the patches in ``eco/withdrawn/``. ID reads
0x0CDE0120 in release 1.5, a new base whose metal revision field reads 0
again, and 0x0CDE0130 in release 1.6.

Two changes of the constraints come with them. The SRAM's typical view has
its setup and hold checks derated by 10%, where releases 1.0 to 1.4 derated
the setup check alone, so the SRAMs' 50 ps hold is checked as 55 ps. Those
releases keep their constraints as handed off in ``sdc/frozen/``, so that
``make`` rebuilds their databases byte for byte. In release 1.6 the hold ECO
gives the 22 input port flops 10 ps of hold uncertainty, 2 ps more than the
clocks', and swaps the buffers of their paths to LVT before each round rather
than after it, so that the west inputs keep the 10 ps of hold at FF that
``doc/integration.rst`` promises at the block's ends.
