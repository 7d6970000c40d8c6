CDE engine floorplan
====================

The engine is laid out flat, with its ten SRAM macros in one row across the
block and the logic in six columns between them and in a band along the south
edge. The sample stream visits the four corner turns in series, so the macros
stand in data-flow order and each unit sits in the column between the two
macros that it joins. Every size below is worked out by the flow from the
synthesized netlist, so the figures change with the RTL. Those given here are
from the placed design at ROTATORS = 1 (see ``runs/``).

Macro row
---------

From west to east the pairs are u_ct0, u_ct1, u_response, u_ct2 and u_ct3.
The two banks of a pair stand back to back, bank 0 to the west and bank 1 to
the east, so that each faces a logic column. The SRAM has all 92 signal pins on
its west edge on M4 (read data in the lower third, write data in the middle,
address, enables and clock at the top), so bank 0 is placed R0 and bank 1 is
mirrored (MY). The row stands on the south band and reaches the top of the
core, so no short rows are left above it. Each macro is moved by a few nm from
its planned place, so that its M4 pins lie on the routing tracks.

.. list-table::
   :header-rows: 1

   * - Region
     - Faces
     - Holds
     - Width (um)
     - Utilization after placement
   * - column 0 (west edge)
     - u_ct0 bank 0
     - u_frame (input port flops), u_ct0
     - 6.6
     - 57.8%
   * - column 1
     - u_ct0 bank 1, u_ct1 bank 0
     - u_fft_col, u_twiddle
     - 15.1
     - 58.9%
   * - column 2
     - u_ct1 bank 1, u_response bank 0
     - u_ct1, u_fft_row
     - 13.2
     - 57.8%
   * - column 3
     - u_response bank 1, u_ct2 bank 0
     - u_response, u_ifft_row, u_twiddle_conj
     - 17.3
     - 59.2%
   * - column 4
     - u_ct2 bank 1, u_ct3 bank 0
     - u_ct2, u_ifft_col
     - 13.2
     - 59.6%
   * - column 5 (east edge)
     - u_ct3 bank 1
     - u_ct3, u_output (output port flops)
     - 6.5
     - 56.2%
   * - south band
     - all pairs
     - u_regs, u_core_regs, reset synchronizers, clock gates, and what
       each column can't hold, below it
     - 32.9 high
     - 59.5%

Utilization here is the standard-cell area of a region over its area less
macros and their keep-outs. No region constraint is used. The timing-driven
placer keeps each unit between its macros because their pins face the column,
and every region came out between 56 and 60%.

Derived sizes
-------------

The flow sizes the outline in its first floorplan step from the cells of the
netlist, counting each flop at the area of the scan flop that replaces it.

#. Core area = macro area + cell area / 0.53. With 33,870 um2 of macros and
   11,124 um2 of cells this is 54,859 um2.
#. The core height is the macro height (166.6 um) plus the south band. The
   band starts at 23 um and grows by one row at a time until the die is no
   wider than 1.38 times its height. Here it reaches 32.94 um, which gives a
   core of 275.24 x 199.80 um.
#. The die adds a 1.08 um margin on each side: 277.40 x 201.96 um, an aspect
   of 1.374.
#. The width left beside the ten macros (71.9 um) is shared out among the six
   columns. Each gets 6 um, and the rest goes in proportion to the cell area of
   the units that it holds.

Each macro has a 1 um keep-out, in which the rows are cut. The tap step skips
row pieces under 14 um beside macros, which the edge columns are, so the taps
are placed by script: every row piece is cut into equal spans of at most 50 um
with a tap in the middle of each, so no cell is more than 25 um from a tap in
its own row.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - in_valid, in_start, in_sample, in_accept
     - west
     - level with the write-data pins of u_ct0 bank 0
   * - out_valid, out_start, out_sample
     - east
     - level with the read-data pins of u_ct3 bank 1
   * - s_axi_*
     - south
     - under the u_response pair
   * - core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_*
     - south
     - anywhere along the edge
   * - none
     - north
     -

Signal pins are on M4 (east and west) and M5 (south). Every input has a port
buffer. scan_en and scan_mode get theirs by script, because the port buffering
step skips inputs that are held by case analysis.

Layers
------

Signals are routed on M2 to M7 and cross the macros on M5 to M7, above the
macros' M1 to M4 obstructions. M8 and M9 carry only the power mesh.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS pairs
     - 0.12
     - 5.4
   * - M8
     - horizontal straps, 1 um apart
     - 2.0
     - 6.0
   * - M9
     - vertical straps, 1 um apart, the block's supply pins
     - 2.0
     - 6.0

The M2 rails join the M5 straps and the M5 straps join M8 through via stacks.
The M5 straps also cross the macros and join their M4 supply rails. The chip
feeds M9 from bumps 100 um apart, so M8 and M9 carry the current sideways over
tens of microns. They take as much metal as the rules allow: 2 um is the
largest M8 width, and straps of 1 um and more need 1 um between them, which
gives a VDD and VSS pair every 6 um and covers two thirds of each layer.

Two via rules shape the stacks. The M5 to M8 stacks keep their cuts 78 nm
apart, because V6 needs 45 nm between cuts, and at most four rows high, so
that their M6 landing stays under M6's largest vertical width of 640 nm where
they cross a 2 um M8 strap. M8 and M9 are joined with a cut pitch of 0.114 um,
because the default via array breaks the deck's via spacing there. The flow
checks after the grid is built that every supply shape of VDD and VSS is
connected, and after placement that every cell's supply pins are.

Integration note. The static drop budget (3% per rail) is analysed with the
block fed from the chip's bumps on a 100 um pitch on each rail: six bump sites,
3 x 2 about the die's centre (x = 38.7, 138.7 and 238.7 um, y = 51.0 and
151.0 um). Each bump is taken as a 16 um pad that joins every M9 strap of its
rail under it. The drop that sign-off reads with these feed points is given in
``runs/signoff_full.rst``. A chip that feeds the block on a coarser pitch, or
through one point a bump, must add the difference to its own share.

Clocking of the layout
----------------------

core_clk and cfg_clk enter on the south edge. Each data path unit has its own
clock gate (u_gate_*) on core_clk, and u_gate_regs gates the configuration
registers on cfg_clk. The response banks and their registers stay on the
ungated branch. Until the clock tree is built, placement is timed with ideal
clocks and the full setup uncertainty.

The tree is built from buffers of drive 4 to 12, with its wires priced on M5.
The SRAM clock pins are taken off before the tree is built, because the tree
builder would otherwise give the ten macros a tree of their own, clocked well
before their flops. Afterwards each macro gets a BUFx12 of its own beside the
parent of the leaf that clocks its address flops, fed from the parent's input,
so it sees the clock one buffer ahead of its input flops. That serves the
macro's 50 ps input hold, and the read path, whose register stands beside the
read pins, has the time to pay for it. The macro's 25 fF clock pin is kept off
the parent's own net, because there it slowed every leaf on the net: in an
earlier layout, which hung the macros straight on that net, 324 registers
arrived 47 to 93 ps after the rest and the skew at SS was 105.5 ps, against
32.3 ps now (``runs/margins.rst``). A
clock gate that the tree builder has given more than 12 leaf buffers (the
tree of u_ct3 down its column, for example) gets one buffer above each half of
them, split by height, because the gate's output net would otherwise exceed
its capacitance limit. Once the tree is built the constraints are read again,
so that the port delays count from the mean clock arrival at the registers,
and setup and hold are repaired at the slow and fast corners. The hold repair
here and in the ECO gives the paths between core_clk and cfg_clk 35 ps more
uncertainty than the constraints (``CLOCK_PAIR_SKEW`` in ``flow/config.mk``),
so that they hold while the chip skews the two clock pins by that much either
way. ``make clock-pair`` measures what the routed block tolerates.

The port flops must see the clock close to that mean, because the pin budgets
count from it (sign-off allows 5% of the period). After placement every port
flop more than 20 um from its pin is put back beside it, since the placer pulls
flops with a wide fan-out, such as those of in_valid and in_start, into the
core. After the tree, a port flop more than 20 ps from the mean at the slow
corner is moved to a leaf under the same clock gate, within 40 um, whose
registers are closer to the mean.

Routing, ECO and final step
---------------------------

After detailed routing, the hold ECO (``make eco``, ``flow/eco.tcl``) times
the routed database on parasitics extracted from its wires. Every end under
10 ps of hold slack gets delay cells, with no other cell moved, and only the
nets whose pins changed are routed again. The margin leaves room for the
extraction of sign-off and for the chip's flat timing, which reads hold
inside a block a few ps worse than the block alone. The final step
(``make final``) writes the database, DEF, netlist and parasitics from the
ECO's result and merges the GDS. ``make handoff`` writes the hand-off views
under ``build/handoff``.

Scan
----

The flops are replaced by scan flops (SDFH of the same drive) right after the
floorplan, and stitched after the first global placement into 8 chains. The
flops of each clock domain are ordered along a serpentine over 5.4 um bands,
core_clk flops first, and the order is cut into 8 chains of equal length. The
one chain that passes from core_clk to cfg_clk flops does so through a lockup
latch (DLLx1) on the launching clock. The reset synchronizer flops have
asynchronous clears and have no scan twin, so they stay out of the chains.
Synthesis builds each synchronizer's scan bypass as an OA222 that carries the
consensus term of the mux. With scan_mode at 0 that term still joins the raw
reset to the synchronizer's output through the cells, which the crossing
check reads as an unsynchronized reset, so the floorplan step rebuilds each
such mux as an OA22 from its two select terms. The
placer's repair builds the scan_en buffer tree (largest fan-out 50).

Checks
------

``make check`` holds the placed design to this plan: outline and aspect,
macro row, order and orientation, keep-outs, utilization per region (30 to
75%), pin edges and spans, routing and supply layers, no SLVT cell, the 8
chains traced from scan_in to scan_out with their balance within 10%, and the
scan_en tree. ``make check-bad`` runs it on a copy with one bank turned the
wrong way and expects it to fail.
