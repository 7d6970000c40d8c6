The 1 GHz grade: first timing, RTL cuts and first full pass
===========================================================

These runs took the release 1.1 RTL to 1,000 MHz on core_clk, found what
misses by class at placement, cut the RTL until the placed design met the
clock, and took the result through the whole flow and sign-off. Placed timing
is at SS with ideal clocks and wires estimated from placement, from ``make
GRADE=1g margins-placed``, whose classes group the worst 1,000 endpoints by
start and end unit. Every run used 8 threads.

First timing at 1 GHz
---------------------

The release 1.1 RTL, synthesized at medium effort against the grade's
functional constraints and placed in an outline sized from its own netlist
(277.67 x 201.15 um of core, 52.67% start), missed by 158.7 ps (TNS
-1,063.9 ps). Synthesis gave 68,688 cells, against 63,825 for the same RTL at
850 MHz.

.. list-table:: Classes at placement, release 1.1 RTL at 1,000 ps
   :header-rows: 1

   * - Class
     - Paths
     - Worst (ps)
     - Cells / wire (ps)
     - Worst endpoint
   * - u_frame to in_accept
     - 1
     - -158.7
     - 167 / 117
     - the port flop's QN also feeds a scan hop to u_core_regs 120 um away
   * - in_valid to u_frame
     - 2
     - -151.1
     - 110 / 64
     - the input buffer stayed 80 um away after its flop moved to the pin
   * - u_core_reset to u_output
     - 21
     - -62.4
     - 688 / 142
     - run, from the reset synchronizer through u_frame to the east column
   * - u_core_regs to u_ifft_col
     - 102
     - -54.0
     - 763 / 62
     - scale[23] into the stage 5 butterfly's adders
   * - u_twiddle, u_twiddle_conj
     - 74, 74
     - +22.3, +26.4
     - 777 / 6
     - weight to partial product
   * - u_response
     - 69
     - +24.3
     - 771 / 3
     - weight to partial product
   * - u_ifft_col, u_fft_col, u_fft_row
     - 148, 145, 104
     - +28.6, +34.0, +34.7
     - 774 / 5
     - rotator operand to product
   * - u_ifft_row
     - 160
     - +44.3
     - 770 / 3
     - W8 operand to rounded product

The products met at placement only because synthesis at 1 GHz built them
faster than at 850 MHz (770 ps of cells, against 966 to 978 ps in 1.0), with
no room left for the clock tree and routing. No path ended at a macro pin
among the worst 1,000.

Cuts and synthesis
------------------

Each product got one register stage (``grade/product_stages.patch``; the
specification's section on the grade gives the cuts). Both port misses were
placement: ``flow/place_outputs.tcl`` now, with PORT_PATHS_BESIDE_PINS,
moves the buffers between a port flop and its pin beside the flop and gives an
output flop's other loads a buffer of their own.

.. list-table:: Placed runs of the cut RTL
   :header-rows: 1

   * - Run
     - RTL and synthesis
     - Cells
     - Worst (ps)
     - Worst class
   * - cut 1
     - products cut, SCALE held once in each FFT; medium effort
     - 71,707
     - -204.5
     - u_ifft_col: held scale into the butterfly's adders
   * - A
     - cut 1; high effort
     - 69,909
     - -23.7
     - u_fft_row rotator product
   * - B
     - cut 1; medium effort, 100 ps more setup uncertainty
     - 74,703
     - -12.8
     - u_ifft_row: held scale into the butterfly
   * - C1
     - cut 2, SCALE held beside each component's adders; as B
     - 77,233
     - -6.5
     - u_ifft_col: W8 output into a butterfly
   * - C2
     - cut 2; high effort, 100 ps more setup uncertainty
     - 72,958
     - +9.6
     - u_ifft_col butterfly, TNS 0

In cut 1 every class got worse, although each product path was shorter.
Synthesis estimated the clock missed by 90 ps on the held scale bit, whose
fan-out of some 80 adder inputs it prices by fan-out alone, and then built
most adders as ripple chains of full adders (a 10 x 10 quarter product took
18 cells and 780 ps after placement). Synthesis at high effort, and a setup
margin that only synthesis reads (``sdc/cde_engine_1g_synth_margin.sdc``),
each won back most of it, and together with one scale register beside each
component's adders they met the clock at placement. C2 is the grade's
setting: 72,958 cells, 79,060 placed instances with 4,560 taps, and a core of
283.28 x 205.20 um at 52.70%.

RTL freeze
----------

The layouts below called for no further change to the RTL, so the grade's
RTL is frozen at commit 9f0ded6, with ``grade/product_stages.patch`` as it
stands since commit 22f80d9. The outline is frozen with it in
``flow/config_1g.mk``: core 283.284 x 205.20 um, die 285.444 x 207.36 um,
59,190 um2, aspect 1.377. The locked bench's latency figure on the frozen RTL
is 16,504 cycles in every run, the figure of the specification's latency
table, and ``make grade-refusal`` requires exactly that latency.

First full pass
---------------

The C2 netlist went through the whole flow in 7 minutes 55 seconds (commit
22f80d9): setup -23.0 ps and TNS -367.6 ps after the clock tree, and -1.8 ps
and -2.9 ps after routing, on the flow's extraction. Sign-off of that layout
(37 minutes) passed 24 checks, among them timing at SS (+8.9 ps), the clocks
check and the bench, and failed five:

.. list-table:: Sign-off of the first full pass
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - frozen
     - pin_order: 140 changes against the 1.0 layout
     - The pin placer orders pins by the netlist. With PIN_ORDER
       (``doc/pin_order.rst``, the 1.0 table), each edge's pins are one
       ordered group in ``flow/pins.tcl``.
   * - parasitics, power, ir
     - 40 nets with no parasitics (out_sample_0__side3051 and more), so power
       and IR could not run
     - The side buffers of the output port flops took the port's bracketed
       name, which the layout's netlist and its parasitics spelt differently.
       They now take plain names.
   * - slack
     - hold at TT and FF: -7.6 and -14.9 ps, in_sample[14] into its port flop,
       12 endpoints
     - The port flops clocked up to 51 ps after the mean at FF. With the pins
       in the 1.0 order and cfg_clk balanced they stand within 5 ps of it.
   * - record
     - no row in ``runs/signoff.csv``
     - recorded by the later run with ``--record``

Our own checks on the same layout failed the clock pair window: cfg_clk could
reach its pin only -1.8 ps later than core_clk, where 35 ps is asked. The
core_clk tree was about 325 ps deeper than cfg_clk's at SS, so the flow had
put some 700 ps of hold buffers (up to 19 on one path) on the paths from
cfg_clk to core_clk, and at 1 GHz their setup had no room left. With
BALANCE_CFG_CLOCK, ``flow/cts_post.tcl`` puts buffers at the cfg_clk pin until
its mean arrival is within 15 ps of core_clk's (9 BUFx4, 84.0 to 367.0 ps,
against 370.9 ps for core_clk). The window became 69.4 ps later and 71.3 ps
earlier.

Second and third pass
---------------------

The second pass, built from commit a1f2ad8 in the outline that commit 9f0ded6
then fixed (the same core), took the fixes above. Setup was +2.1 ps and hold -4.9 ps after
routing on the flow's extraction, whose session holds both corners, and the
hold ECO added 2,186 delay cells. Sign-off passed 28 checks, with setup
+2.5 ps and hold +1.7 ps over every mode and corner, and failed only the slew
limit: 15 scan enable pins of u_ifft_col's stage 4 butterfly reached 0.36 ns
at SS (limit 0.32), behind an INVx2 that drove them over 100 um. Repair
leaves nets that case analysis holds alone, so the ECO now gives the scan_en
and scan_mode trees a slew round with the case analysis lifted
(ECO_CONSTANT_NET_SLEW), before its hold rounds. It added one buffer. The
third pass reran the ECO and the final stage on the second pass's routed
database.

Our own checks on the second pass all passed: the floorplan check (die
285.44 x 207.36 um, regions at 55.1% to 58.6% after placement, pins on the
1.0 sides, 8 chains of 2,380 and 2,381 flops) once it followed chains through
clock inverters, scan shift through every chain of the placed and final
netlists, the four-state reset check on RTL, synthesized, placed and final
netlists, the reset paths, no SLVT cell in any stage, the clock trees, 79,100
placed instances against the plan's 79,000, and the clock pair window above.
The port flops stand within -4.5 to +4.3 ps of the mean arrival at SS and
-4.9 to +3.5 ps at FF (``make GRADE=1g margins``).

Sign-off of the third pass
--------------------------

``signoff run signoff/cde_engine_1g.toml --record`` on the third layout (37
minutes, beside a CI run) ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 820 s
   PASS  electrical   13 of 13 items passed, 763 s
   PASS  clocks       16 of 16 items passed, 1556 s
   PASS  frozen       2 of 2 items passed, 645 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cde_engine_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The grade's sign-off, third pass
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (func)
     - +2.5, +72.1, +104.3 ps; the worst is in_sample[16] into its port flop
   * - hold at SS, TT, FF (func and shift)
     - +25.4, +8.3, +1.7 ps; the worst is in_sample[8] into its port flop
   * - in_accept to its pin at SS
     - +83.7 ps
   * - port registers from the mean arrival at SS
     - 8.4 ps on core_clk (limit 50), 6.5 ps on cfg_clk
   * - slowest clock pin at TT
     - 27.4 ps (limit 60)
   * - static IR drop
     - 1.53% on VDD, 1.66% on VSS
   * - power at TT, workload
     - 106.4 mW, 67.0 mW of it in the SRAMs
   * - cells, die area, cell area, wire
     - 72,789 cells (buffers and ties aside), 59,190 um2, 13,587 um2,
       395,201 um
   * - coverage, mutants
     - 98.2% of lines, 96.5% of branches; 29 of 30 and 16 of 20 mutants,
       survivors 3, 90, 91, 98 and 101
   * - rtl check
     - 17,508 of 19,052 registers proved, the rest in 64 random runs

The own checks on the third layout all passed (``make GRADE=1g check checks
margins``), with the figures of the second pass: clock pair 69.4 ps later and
71.3 ps earlier on sign-off's parasitics, core_clk's 18,859 registers at a mean
of 341.0 ps at SS with a spread of 41.3 ps, and the port flops within -4.5 to
+4.3 ps of that mean.

The worst setup and the worst hold are both west input ports. Their input
delay of 765 ps leaves 200 ps at 1 GHz, in which the input buffer, the wire
and the hold delay that FF asks for must all fit, so the grade keeps about
2 ps each way there. Register to register paths have more. By ``make GRADE=1g
margins`` on sign-off's parasitics, the 22 west input ports are the worst
class at SS (+3.0 ps), and the worst unit class is u_ifft_row at +24.4 ps
(median +101.7 ps, 723 ps of cells on 15 logic cells), then u_response
(+25.3 ps), u_fft_row (+29.1 ps) and the twiddles (+29.8 and +33.3 ps).

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ec4d8c0,
with an empty HOME, took 7,904 s and ended with exit 0. It rebuilt release
1.0, whose DEF and netlist matched the 1.0 release notes, and release 1.1,
whose final DEF has the SHA-256 of the 1.1 release notes, then the grade,
whose synthesized netlist and final DEF came out byte-identical to those of
the working build signed off above.

.. code-block:: text

   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cde_engine_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cde_engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's sign-off there also passed its record check against
``runs/signoff.csv``. Its own checks passed with the figures above, as did
the unit benches of the cut units, the refusal bench on the grade's and
release 1.1's RTL, the mutant proofs (survivors 3, 90, 91 and 98 proved, the
broken copies caught at frames 25, 41 and 8) and the random-start run (24 of
24 seeds, mutant 101 caught at seeds 12 and 24).

What was not run
----------------

Hand-off views of the grade were not written, and no release notes exist for
it. DRC ran on sign-off's sampled windows.
