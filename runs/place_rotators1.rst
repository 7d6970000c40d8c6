First placement of the RTL, ROTATORS = 1
========================================

The first full run of synthesis, floorplan and placement on the engine's RTL.
It set the outline, showed that the column plan holds every region near the
target utilization without fences, and gave the first placed timing.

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

Two faults were found by the flow's own checks on the way and mended:

* The lockup latch and the port buffers that scripts add had no supply
  connection until a global_connect followed them.
* scan_en and scan_mode had no port buffer, because port buffering skips
  inputs held by case analysis. The flow now buffers them after global
  placement, and the floorplan check fails if any SE pin sits on the port net.

The equivalence checker proved the placed netlist equal to the RTL (scan_en
held at 0, scan outputs removed) in 53 s. Not yet run at this stage: clock
tree, routing, extraction and every sign-off check beyond the early ones.
