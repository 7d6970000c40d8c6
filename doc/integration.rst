Integration notes
=================

The engine is one hardened block, cde_engine, that the receiver DSP places 256
times. These notes give what the chip needs to place, clock, power and test
it. Ports and registers are in ``doc/interface.rst``, and the outline, pins
and grid in ``doc/floorplan.rst``.

Views
-----

``make handoff`` writes the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with fill, SRAMs as the kit's abstracts
   * - LEF
     - abstract with the block's pin order and its M1 to M9 obstructions
   * - Verilog
     - the final netlist, scan chains stitched
   * - Liberty
     - timing model at SS, 0.63 V, 100 C
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the functional and shift constraints
   * - Vt mix
     - count and area of cells per threshold voltage

The SRAM timing rests on its one typical view, derated by 10%, so every figure
that involves the SRAMs is an estimate.

Placement and pins
------------------

The sample ports face the distributor on the west edge and the collector on
the east edge. The AXI4-Lite slave, clocks, resets and scan ports are on the
south edge, the AXI group under the middle of the block. The north edge has no
pins, so blocks can be stacked north to south with their power straps joined.
The block uses M1 to M7 for signals and M8 and M9 for its power mesh.

Clocks
------

core_clk runs at 850 MHz. cfg_clk must come from the chip's divide-by-two of
core_clk, with its rising edges at the block's pins aligned with every other
rising edge of core_clk, because the paths between the two are timed, not
synchronized. The block's own trees are balanced against each other from the
pins, so the chip must deliver the two edges together within its own skew
budget. In shift mode both pins carry the 100 MHz tester clock.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - in_valid, in_start, in_sample (inputs), in_accept (output)
     - core_clk
     - 765 ps, counted from the mean clock arrival at the block's registers
   * - out_valid, out_start, out_sample
     - core_clk
     - 530 ps
   * - s_axi_*
     - cfg_clk
     - 1,180 ps both ways
   * - scan_in, scan_out
     - shift clock
     - 5 ns

Each input is timed with a BUFx4 driver and each output with a 10 fF load.

Resets
------

core_rst_n and cfg_rst_n are asserted asynchronously and released inside the
block through two-flop synchronizers. Either can be pulsed alone. The chip must
hold each one low for at least two cycles of its clock.

Test
----

Scan is full, with eight chains between scan_in[7:0] and scan_out[7:0],
balanced within 10%, shifted at 100 MHz with scan_en and scan_mode high. The
ASAP7 scan flop has only an inverting output, so a chain inverts once per flop,
and the pattern generator must take each chain's parity from the netlist. The
chain that passes from core_clk to cfg_clk flops does so through a lockup
latch. The reset synchronizers are bypassed by scan_mode and are not in any
chain.

Power
-----

The block's supply is VDD and VSS on the M9 straps of its grid. The chip feeds
them from bumps on a 100 um pitch, and the block's IR analysis feeds each rail
at six bump sites on that pitch, each taken as a 16 um pad joining every M9
strap of its rail under it (``doc/floorplan.rst`` gives the sites). The static drop
is then 1.54% on VDD and 1.44% on VSS at the workload's power of 86.7 mW, an
estimate because the SRAM power rests on its abstract model. The 3% static drop of the specification is the drop
inside the block, and it adds to the drop in the chip's grid above it, so the
chip must keep its own share within what is left of its total budget. Each SRAM
is counted at 4 mW at full activity, from its abstract model.
