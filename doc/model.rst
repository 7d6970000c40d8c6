Bit-exact model
===============

The model in ``model/`` computes every value of the data path exactly as the
RTL does, from the 10-bit input samples to the 10-bit output samples, and writes
the test vectors for the testbench. It is written in Python 3 with numpy and
processes the 64 transforms of a pass as one array, so a block takes a few
milliseconds. A double-precision overlap-save equalizer beside it is the
reference for the numerical performance.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/cde_model.py
     - coefficient(), fft64(), engine(), reference() and the register defaults
   * - model/stimulus.py
     - example response, QPSK streams and block cutting
   * - model/error_analysis.py
     - SQNR and headroom at the default settings
   * - model/gen_vectors.py
     - test vectors in ``tests/cases``
   * - model/test_model.py
     - self-checks of the model and of the stored vectors

The functions follow the rules of the specification one to one.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - coefficient(e)
     - (C, S) of W4096^e from the table of 513 entries and its symmetries
   * - fft64(samples, scale_bits, inverse, rotators)
     - 64 output pairs in pipeline order and the saturation count
   * - engine(blocks, response, overlap, scale, shift, rotators, valid)
     - the kept output pairs of every block and the sticky flags (sat, gap)
   * - reference(blocks, response, overlap, scale, shift, valid)
     - the same blocks through a floating-point equalizer with the engine's gain

The model applies every rotation factor, the trivial ones included, with the
general rotator formula at the factor's exponent. At exponents 0, 512, 1024 and
1536 the coefficients are (65536, 0), (46341, 46341), (0, 65536) and
(-46341, 46341), so the general formula gives exactly the results that the
specification lists for 1, W8, -j and W8^3, and their conjugates. The
self-checks confirm this on random operands.

A saturation count is the number of components that a clamp changed. The RTL
raises sat in any cycle with at least one such clamp, so only zero against
nonzero can be compared between the two. engine() counts every sample of an
accepted block, since all of them are live.

Example response
----------------

The example response is an all-pass quadratic phase with a bulk delay:

    H(k) = A exp(-j pi D f_k^2 - j 2 pi d f_k)

where f_k = k/4096 for k < 2048 and (k - 4096)/4096 otherwise. Its group delay
d + D f runs from d - D/2 to d + D/2 samples across the band. We chose
D = 192 and d = 128, so the group delay spans 32 to 224 samples and fits the
shortest overlap of 256 with 32 samples to spare on either side. The jump in
group delay at the band edge gives the impulse response slowly decaying tails,
and the energy outside its first 257 samples is 31.1 dB below the energy inside.
This limits how well the example compensates a real fiber at overlap 256. It
does not enter the SQNR below, because the reference uses the same blocks.

Each component is rounded to 16 bits with A = 23593, which is 0.72 of 2^15.
With the response shift of 15 the response multiply has a gain of 0.72.

Default scaling
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Default
     - Stages that halve
   * - SCALE[5:0], u_fft_col
     - 0x3F
     - 0 to 5
   * - SCALE[11:6], u_fft_row
     - 0x3F
     - 0 to 5
   * - SCALE[17:12], u_ifft_row
     - 0x00
     - none
   * - SCALE[23:18], u_ifft_col
     - 0x03
     - 0 and 1
   * - SHIFT
     - 15
     -

SCALE is 0x0C0FFF. Its 14 halvings, the shift and A give an overall gain of
A 2^(12 - 14 - 15) = 0.18 from input to output samples. The output of a
dispersed QPSK stream is close to Gaussian, and at this gain its root mean
square is about 92 LSB per component, so peaks of more than four standard
deviations still fit in 10 bits. Output rounding alone then limits the SQNR to
50.1 dB, and the figures below come within 0.2 dB of that.

Both forward FFTs halve every stage. A complex magnitude never grows through a
halving butterfly or a rotation, so no forward stage can saturate for any input
(every component stays below sqrt 2 x 2^16). With the shift of 15, a response
with a response magnitude up to 2^15 can't saturate the multiply either, and a full-scale
tone passes the engine without saturation. The inverse FFTs grow from the small spectrum
back to the output level, and the two halvings at the start of the column IFFT
keep its last stage about 8 dB below the limit. SCALE 0x5550FF, which halves
only eight forward stages, gives 0.14 dB more SQNR on QPSK, but a complex tone of
64 LSB saturates its row FFT.

Error analysis
--------------

The figures below come from ``python3 model/error_analysis.py``, which exits
with status 1 if any run falls below 45 dB or saturates. Each run takes a random
full-scale QPSK stream (components +-511), cuts it into 8 overlapping blocks and
compares the kept output of the engine with the double-precision overlap-save
equalizer using the same 16-bit response. The run at overlap 1,024 uses the
stream of the workload case.

.. list-table::
   :header-rows: 1

   * - Overlap
     - SQNR, ROTATORS = 1 (dB)
     - SQNR, ROTATORS = 2 (dB)
     - Saturations
     - Output peak (LSB)
   * - 256
     - 49.91
     - 49.91
     - 0
     - 411
   * - 1,024
     - 49.92
     - 49.93
     - 0
     - 385
   * - 2,048
     - 49.92
     - 49.93
     - 0
     - 352

Word widths and headroom
------------------------

Every component inside the data path is 18 bits wide. Butterfly sums and the
sums inside a W8 product take 19 bits before halving or saturation. A rotator
multiplies 18-bit components by 18-bit coefficients (range -65536 to 65536), and
the response multiply takes 18 by 16 bits, both before the rounding shift. The
table gives the largest component magnitude seen after each unit over all six
runs of the analysis, at its worst stage, and the headroom to 2^17.

.. list-table::
   :header-rows: 1

   * - Point
     - Worst stage
     - Peak
     - Headroom (dB)
   * - input (x * 2^7)
     -
     - 65,408
     - 6.0
   * - u_fft_col
     - 1
     - 92,501
     - 3.0
   * - u_twiddle
     -
     - 35,658
     - 11.3
   * - u_fft_row
     - 0
     - 24,794
     - 14.5
   * - u_response
     -
     - 3,764
     - 30.8
   * - u_ifft_row
     - 5
     - 26,416
     - 13.9
   * - u_twiddle_conj
     -
     - 26,482
     - 13.9
   * - u_ifft_col
     - 5
     - 52,887
     - 7.9

The output peak of 411 leaves 1.9 dB to the 10-bit limit.

Test vectors
------------

``python3 model/gen_vectors.py`` writes every case below into
``tests/cases/<case>/`` from fixed seeds and checks the flags of the saturation
and gaps cases. All cases use the example response.

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - Overlap
     - SCALE
     - Flags
     - Stimulus
   * - workload
     - 8
     - 1,024
     - 0x0C0FFF
     - none
     - back-to-back blocks of one QPSK stream
   * - overlap256
     - 3
     - 256
     - 0x0C0FFF
     - none
     - as workload
   * - overlap2048
     - 3
     - 2,048
     - 0x0C0FFF
     - none
     - as workload
   * - gaps
     - 2
     - 1,024
     - 0x0C0FFF
     - GAP
     - 53 samples per block with in_valid low (12 single samples, a run of
       40, and the first sample of block 0 and the last of block 1)
   * - saturation
     - 1
     - 1,024
     - 0x0C0000
     - SAT
     - every sample 511 + 511j, no forward scaling
   * - cfgreset
     - 4
     - 512
     - 0x5550FF
     - none
     - as workload, with halving spread over all four FFTs

Samples with in_valid low carry random values, which the engine must replace by
zero. Every file holds one hexadecimal value per line and can be read with
$readmemh.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Value
   * - params.hex
     - 5
     - overlap (3 digits), SCALE (6), SHIFT (2), blocks (4), sticky flags after
       the run (1 digit, bit 0 SAT, bit 1 GAP)
   * - response.hex
     - 4,096
     - {Q[15:0], I[15:0]} of H(k), k = 0 to 4,095
   * - input.hex
     - 4,096 per block
     - bit 20 in_valid, bits [19:0] {Q[9:0], I[9:0]}
   * - expected.hex
     - 4,096 - overlap per block
     - {Q[9:0], I[9:0]} of each kept output sample in order

Self-checks
-----------

``python3 model/test_model.py`` runs the checks below and exits with status 1
on any failure. The functions are also named for pytest.

* Every coefficient equals the direct rounding of 2^16 cos and sin.
* The constant factors equal the specification's formulas.
* fft64 without scaling matches a floating-point FFT in bit-reversed order
  within 8 LSB, and within 3 LSB when every stage halves.
* The inverse of the forward FFT returns 64 x within 64 LSB, and both rotator
  settings agree within 8 LSB.
* A full-scale DC input saturates without scaling and does not with it.
* Full-scale complex tones pass the engine at the default settings without
  saturation.
* The engine reaches at least 45 dB against the reference at both rotator
  settings.
* The stored vectors equal a fresh generation.

With the sign of one coefficient flipped, seven of the ten checks fail. A
single changed line in a stored expected.hex fails the last check.
