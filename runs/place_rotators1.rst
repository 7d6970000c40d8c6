First placement of the RTL, ROTATORS = 1
========================================

The first full runs of synthesis, floorplan and placement on the engine's RTL.
They set the outline, showed that the column plan holds every region near the
target utilization without fences, and gave the placed timing. The first run
(RTL dc1b1e7) is described below; the table at the end gives the same figures
for the RTL at commit 08b81c4, on which the picture was drawn.

.. image:: place_rotators1.png
   :width: 600

The outline came from the netlist: 11,667 um2 of cells with scan flops and
33,870 um2 of macros give a core of 55,883 um2. At a 23 um band the die would
have been 1.55 times as wide as high, so the band grew to 34.56 um and the die
is 280.31 x 203.58 um (1.377). Each region came out between 56.9 and 59.3%
after placement, with no region constraints.

Placed timing at SS, ideal clocks, 35 ps uncertainty and 5% derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS (core_clk)
     - -11.8 / -13.1 ps, 3 endpoints
   * - cfg_clk worst slack
     - +398 ps
   * - hold worst slack
     - +15.8 ps
   * - reset release (max delay)
     - +1,121 ps

The worst path runs from u_core_regs.scale[17] through the scaling select of
the last stage of u_ifft_row into its 19-bit sum, which synthesis built as a
ripple of 16 full adders, and on through the rounding to out_data[16] (26
cells, 1,112 ps). The next two are in u_twiddle_conj's sine products (-2.9 ps).
All are within the 59 ps allowed at placement.

.. list-table:: Placement at RTL 08b81c4
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells / cell area with scan flops
     - 63,679 / 11,124 um2
   * - die, band
     - 277.40 x 201.96 um (1.374), band 32.94 um
   * - placed instances
     - 70,075 (4,440 of them taps)
   * - WNS / TNS at SS, ideal clocks
     - +11.9 / 0 ps
   * - hold at FF, ideal clocks
     - -6.3 ps (repaired after the tree)
   * - regions
     - 56.2 to 59.6%
   * - trial global route
     - no overflow, 11.9% of the tracks on M2 to M7, 476,442 um

The worst path then runs in u_twiddle from a product register through the
sum of the three real products into real_sum[19]: 25 cells, 8 of them full
adders, arriving at 1,087 ps (+11.9 ps).

Two faults were found by the flow's own checks on the way and mended:

* The lockup latch and the port buffers that scripts add had no supply
  connection until a global_connect followed them.
* scan_en and scan_mode had no port buffer, because port buffering skips
  inputs held by case analysis. The flow now buffers them after global
  placement, and the floorplan check fails if any SE pin sits on the port net.

The equivalence checker proved the placed netlist equal to the RTL (scan_en
held at 0, scan outputs removed) in 53 s. Not yet run at this stage: clock
tree, routing, extraction and every sign-off check beyond the early ones.
