Integration notes
=================

The engine is one hardened block, cde_engine, that the receiver DSP places 256
times. These notes give what the chip needs to place, clock, power, test and
time it. Ports and registers are in ``doc/interface.rst``, and the outline and
grid in ``doc/floorplan.rst``. Every figure below comes from the release
layout and its sign-off run (``runs/release_1_0.rst``) unless another run is
named.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
database as it stands, checks each one and lists their SHA-256 sums in
``build/handoff/SHA256SUMS``. It starts no layout step, and it fails if the
final files change while the views are written. ``make handoff-bad`` runs
every check on broken copies of the views and fails unless each check fails.
The release notes (``doc/release_1_0.rst``) give the checksums of the release.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Checked by
   * - ``cde_engine.gds``
     - the routed block with fill; the ten SRAMs are references to the
       kit's fakeram7_2048x39, which has no layout of its own
     - ``check_gds.py``: one top cell cde_engine whose extent is the die,
       ten references to fakeram7_2048x39, no SLVT cell
   * - ``cde_engine.lef``
     - abstract of the die with the signal pins, VDD and VSS as pins on the
       M9 straps (2 um wide, each rail every 6 um), obstructions on M1 to M8
       over the die with a notch at each signal pin, and on M9 between the
       straps
     - ``check_lef.py``: size equal to the DEF's die and the frozen outline,
       every signal pin of the final DEF with the same name, direction,
       layer, edge and shape, a supply pin on every M9 strap at the 6 um
       pitch, every layer covered except within 1 um of a pin
   * - ``cde_engine.v``
     - the final netlist, scan chains stitched, without taps, decap or fill
     - the equivalence checker against the RTL, and ``vt_mix.py`` (no SLVT)
   * - ``cde_engine_ss.lib``
     - timing model at SS, 0.63 V, 100 C, functional mode
     - ``check_liberty.tcl``, below
   * - ``cde_engine.spef``
     - parasitics of the routed block
     - read by the Liberty and SDC checks
   * - ``cde_engine_func.sdc``, ``cde_engine_shift.sdc``
     - the constraints of each mode, with the reference pins of the port
       delays resolved on the final layout, so they need no helper script
     - ``check_sdc.tcl``: every endpoint of the hand-off netlist gets the
       slack, within 0.5 ps, that the project's constraints give it
   * - ``vt_mix.rst``, ``pin_order.rst``
     - cells per Vt (``doc/vt_mix.rst``) and the pin order with edge, layer
       and offset (``doc/pin_order.rst``)
     - the committed documents must equal them

The timing model names core_clk and cfg_clk as clocks. Its setup and hold
checks carry the block's clock latency and the sign-off derates. Its
clock-to-output arcs are not derated, with the earliest times in the groups
that have an sdf_cond, so the chip should derate the model's delay arcs as it
does its own cells, and not its checks. The model is written with only the
slow corner loaded and from constraints without the driving cells. Timed alone
in OpenSTA against flat timing of the block at SS, the model is at most 2.5 ps
optimistic and 3.8 ps pessimistic, except for hold at 25 AXI inputs
(s_axi_araddr[2] to [15], s_axi_wdata[1] to [11]), where it asks for 17 to
20 ps more than the block needs. Those paths pass the A2 input of an AO32
gate, which the model writer's timer gives about 15 ps less delay than
OpenSTA. The check fails a model that is over 5 ps off either way, except for
those 25 checks, which may be up to 25 ps pessimistic. The SRAM timing rests
on its one typical view, derated by 10%, so every figure that involves the
SRAMs is an estimate.

Placement and pins
------------------

The die is 277.40 x 201.96 um and the core 275.24 x 199.80 um. The sample
ports face the distributor on the west edge and the collector on the east
edge. The AXI4-Lite slave, clocks, resets and scan ports are on the south
edge, the AXI group under the middle of the block. The north edge has no pins,
so blocks can be stacked north to south with their power straps joined. The
block uses M1 to M7 for signals and M8 and M9 for its power mesh, so the chip
may route over it on M8 and above only along its own straps. The pin order,
with each pin's edge, layer and offset, is in ``doc/pin_order.rst``, which is
generated from the final DEF.

Clocks
------

core_clk runs at 850 MHz. cfg_clk must come from the chip's divide-by-two of
core_clk, with its rising edges at the block's pins on every other rising edge
of core_clk, because the paths between the two are timed, not synchronized.
The two trees inside the block are not balanced against each other: cfg_clk
reaches its registers through one or two cells, about 105 ps after its pin at
SS, and core_clk in seven levels, about 360 ps after its pin. The crossing
paths are repaired for that, and for 35 ps of skew between the two pins either
way.

The chip must therefore deliver the two pins together, not the two trees. On
the routed block the crossing paths hold while cfg_clk reaches its pin up to
91.6 ps later or up to 75.6 ps earlier than core_clk (setup at SS and hold at
FF, in func mode, with sign-off's parasitics, ``make clock-pair``,
``runs/margins.rst``). The chip's divider and trees must keep the skew
between the two pins inside that window at every corner, and we ask for 35 ps
either way as the budget. In shift mode both pins carry the 100 MHz tester
clock.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - in_valid, in_start, in_sample (inputs), in_accept (output)
     - core_clk
     - 765 ps
   * - out_valid, out_start, out_sample
     - core_clk
     - 530 ps
   * - s_axi_*
     - cfg_clk
     - 1,180 ps both ways
   * - scan_in, scan_out
     - shift clock
     - 5 ns

Port delays count from the mean clock arrival at the block's registers, and
the port flops stand within 5% of the period of that mean. Each input is timed
with a BUFx4 driver and each output with a 10 fF load. The Liberty model gives
the block's own share of each path for the chip's timing, and the chip's
flat timing of a block has read hold a few ps worse than the block alone, so
the block keeps 10 ps of hold margin at its ends. Release 1.2, the 1 GHz grade,
keeps only +7.9 ps at its west inputs, and release 1.6, which takes its slot,
keeps the 10 ps (see the grade's section).

Resets
------

core_rst_n and cfg_rst_n may assert at any time and are released by the chip
synchronously or not. Each pin clears its synchronizer's two capture flops at
once, and two plain flops retime their output. The domain is in reset from the
third rising edge of its clock after the pin falls, and runs again from the
fifth rising edge after the pin rises. The AXI ready, valid and read data
outputs alone fall at once with cfg_rst_n. Either reset can be pulsed alone,
and what each does is in ``doc/interface.rst``. The chip must hold each pin
low for at least two cycles of its clock.
Inside the block the reset pins reach only their synchronizers and the AXI
output gates (``make reset-paths``).

Test
----

Scan is full, with 16,606 flops in eight chains between scan_in[7:0] and
scan_out[7:0] of 2,075 or 2,076 flops each, shifted at 100 MHz with scan_en
and scan_mode high. scan_en opens every clock gate through its test enable,
and scan_mode bypasses the reset synchronizers, whose flops stay out of the
chains. In functional mode both are held low. The ASAP7 scan flop has only an
inverting output, so a chain inverts once per flop, and the pattern generator
must take each chain's parity from the netlist. The one chain that passes
from core_clk to cfg_clk flops does so through a lockup latch (DLLx1,
scan_lockup_7). ``make scan-sim`` shifts a pattern through every chain of the
placed and final netlists.

Power
-----

The block's supply is VDD and VSS on the M9 straps of its grid, a pair every 6
um. The chip feeds them from bumps on a 100 um pitch, and the block's IR
analysis feeds each rail at six bump sites on that pitch, each taken as a 16 um
pad joining every M9 strap of its rail under it (``doc/floorplan.rst`` gives
the sites). The static drop inside the block is then 1.19% on VDD and 1.32% on
VSS at the workload's power of 86.8 mW at TT, against 3% in the specification.
It adds to the drop in the chip's grid above the block, so the chip must keep
its own share within what is left of its total budget. The 256 engines draw
about 22.2 W at that rate (0.34 W of it leakage at TT, nearly all of it the
SRAM model's own).

The SRAMs account for 57.2 mW of the 86.8, and each macro's figure has two
parts. The first is what the macro's Liberty model gives at the workload's
activity, mainly 1.345 pJ on each clock edge and 0.129 mW of leakage. The
response banks are clocked on every cycle, and each corner turn's banks sit
behind its clock gate, which passes 61.5% of the workload's clock edges. The
second part is the 4 mW per macro that sign-off adds on top of the Liberty
power (``macro_mw`` in ``signoff/cde_engine.limits.toml``), which is the
specification's estimate for an SRAM at full activity. The figures below
are from sign-off's power check in the release 1.1 run
(``runs/release_1_1.rst``). The release 1.0 sign-off in the same run gives
0.0014 mW more over all ten.

.. list-table:: SRAM power at the workload, TT (mW)
   :header-rows: 1

   * - Macro
     - Liberty model
     - Added by sign-off
     - Total
   * - u_ct0.u_bank0, u_ct0.u_bank1
     - 1.545, 1.549
     - 4.0 each
     - 5.545, 5.549
   * - u_ct1.u_bank0, u_ct1.u_bank1
     - 1.549, 1.546
     - 4.0 each
     - 5.549, 5.546
   * - u_ct2.u_bank0, u_ct2.u_bank1
     - 1.552, 1.546
     - 4.0 each
     - 5.552, 5.546
   * - u_ct3.u_bank0, u_ct3.u_bank1
     - 1.547, 1.543
     - 4.0 each
     - 5.547, 5.543
   * - u_response.u_bank0, u_response.u_bank1
     - 2.431, 2.429
     - 4.0 each
     - 6.431, 6.429
   * - all ten
     - 17.237
     - 40.0
     - 57.237

Of the Liberty part of all ten, 15.90 mW is internal power, 1.29 mW leakage
and 0.05 mW the switching of the read data nets.

The specification's 4 mW already stands for a whole macro at full activity, so
the figure counts each macro twice. With the 4 mW alone the ten SRAMs take at
most 40.0 mW, and the block 69.6 mW in either release, against the 86.79 mW
(release 1.1) and 86.78 mW (release 1.0) that were signed off. About a fifth
of the figure, 17.2 mW, is therefore counted twice, and the 256 engines would
draw about 17.8 W. The static drop above was computed at the higher power and
is pessimistic in the same way. It was not analysed again at 69.6 mW. The
SRAMs have only their one typical view and an abstract model, so the power and
the drop remain estimates.

Vt mix
------

The block uses RVT and LVT cells only. The counts and areas by class are in
``doc/vt_mix.rst``, generated from the final netlist and layout.

Release 1.1
-----------

Release 1.1 is an ECO on the 1.0 layout (``doc/release_1_1.rst``), so a chip
that placed the 1.0 block keeps its floorplan. ``make eco-handoff`` writes the
1.1 views into ``build/handoff_sat/`` with the same scripts and checks. The
abstract LEF is byte-identical to that of release 1.0, and the pin order
table lists the same pins on the same edges in the same order. The netlist,
GDS, parasitics and Liberty model are new, and must replace the 1.0 ones
together. The SDC of each mode names another register as the reference pin
of the port delays, because the nine new flops moved the mean clock arrival;
the delays themselves are unchanged, and the hand-off check finds every slack
equal to that of the project's constraints within 0.5 ps.

On the 1.1 layout the crossing paths tolerate cfg_clk up to 95.1 ps later or
70.1 ps earlier than core_clk at its pin (``make eco-checks`` with sign-off's
parasitics, in the release 1.1 run), so the 35 ps asked of the chip above
still holds. The new register is described in
``doc/interface.rst``; firmware tells the releases apart by ID.

The 1 GHz grade
---------------

Release 1.2, the 1 GHz grade, is a new layout with the ports, pin edges and
pin order of release 1.0 and the function of release 1.1
(``doc/release_1_2.rst``). ``make GRADE=1g handoff`` writes its views into
``build/handoff_1g/`` with the scripts and checks above. The figures below
come from the grade's sign-off and own checks in the release 1.2 run
(``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.0 and 1.1
     - 1 GHz grade
   * - core_clk, cfg_clk
     - 850 MHz, 425 MHz
     - 1,000 MHz, 500 MHz
   * - latency L
     - 16,489 cycles
     - 16,504 cycles
   * - die
     - 277.40 x 201.96 um (56,023 um2)
     - 285.444 x 207.36 um (59,190 um2)
   * - core_clk mean arrival at the registers, SS
     - about 360 ps
     - 341.6 ps
   * - cfg_clk mean arrival at the registers, SS
     - about 105 ps
     - within 15 ps of core_clk's, by design
   * - skew the crossing paths hold with
     - cfg_clk 91.6 ps later or 75.6 ps earlier (1.0)
     - cfg_clk 71.4 ps later or 67.2 ps earlier
   * - power at the workload, TT
     - 86.8 mW
     - 106.4 mW
   * - static IR drop in the block
     - 1.19% and 1.32%
     - 1.52% and 1.67%

The chip changes its slot, its clocks and its latency. The slot is 8.046 um
wider and 5.40 um taller, and every pin keeps its edge, order and layer but
moves along its edge, by a median of 10.5 um and at most 119.4 um
(``doc/release_1_2.rst`` and the grade's pin table). The chip's divider must
deliver cfg_clk with its rising edges on every other core_clk edge, within
35 ps either way at the pins as before. In the grade the cfg_clk tree is
delayed at its pin to core_clk's mean arrival, so the crossing paths carry no
hold buffers for the difference between the two trees, and they hold while
cfg_clk reaches its pin up to 71.4 ps later or 67.2 ps earlier than core_clk
(``make GRADE=1g clock-pair`` on sign-off's parasitics). Blocks leave 15
cycles later, so a receiver that aligns the 256 engines' outputs by the
latency must use 16,504. As in release 1.1, writes to OVERLAP, SCALE and
SHIFT and accesses to RESPONSE get SLVERR while IDLE is 0, and firmware must
wait for IDLE before it reconfigures.

The port budgets are those of release 1.0, counted from the mean clock
arrival, and the chip's side of each port is unchanged: 765 ps at the west
ports, 530 ps at the east outputs and 1,180 ps at the AXI ports, with a BUFx4
driver and a 10 fF load. At 1 GHz the west inputs have the least margin
inside the block, +17.4 ps of setup at SS and +7.9 ps of hold at FF, with LVT
port flops and buffers (``runs/flow_timing_1g.rst``). The Liberty model of
the grade, checked as above, asks for 14 to 16 ps more hold than the block
needs at 56 AXI inputs (s_axi_araddr, s_axi_wdata, s_axi_awaddr,
s_axi_wstrb) and for 6.0 to 6.3 ps more setup at s_axi_arvalid,
s_axi_awvalid, s_axi_wvalid and s_axi_bready. Traced on the hand-off netlist,
the first pass the A2 input of an AO32 gate, to which the model writer's
timer gives 14 to 15 ps less delay than OpenSTA, and the second reach the AXI
state register through the A1 input of an OA331 gate, which it gives 5.6 ps
more. Both cost the chip margin only.

Release 1.6 takes the grade's slot with the same figures but these. Its west
inputs have +10.2 ps of setup at SS and +12.3 ps of hold at FF, so every end
keeps the 10 ps of hold above: its hold ECO pads those paths 2 ps past the
others (``runs/grade_port_hold.rst``). The crossing paths hold while cfg_clk
reaches its pin up to 67.7 ps later or 64.7 ps earlier than core_clk, and the
power at the workload is 98.4 mW at TT with 1.39% and 1.32% of static drop
(``doc/release_1_6.rst``). Its Liberty model asks for 8.0 and 8.1 ps more
hold than the block needs at s_axi_awvalid and s_axi_wvalid too, through the
same AO32 input.

The power at the workload is 106.4 mW at TT, and the SRAMs take 67.0 mW of
it: their Liberty model's own 20.04 mW at 1 GHz (18.70 mW internal, 1.29 mW
leakage, 0.05 mW on the read data nets) plus the 4.7 mW per macro that
sign-off adds, which is the specification's 4 mW scaled to 1 GHz. Each macro
is therefore counted twice, as in releases 1.0 and 1.1. With the 4.7 mW
alone the block takes 86.4 mW. The bumps are taken as for release 1.0, six
sites about the die's centre, and the static drop was computed at the higher
power.

Release 1.3, a drop-in for release 1.1
---------------------------------------

Release 1.3 (``doc/release_1_3.rst``) is the 850 MHz engine of release 1.1
laid out again with spare cells, so that a later fix needs new masks for the
metal and via layers only. It has the function, register map and ID of 1.1,
the same outline (die 277.40 x 201.96 um), the same ports and constraints by
mode, and every signal pin on the same layer with the same shape at the same
place, which sign-off's frozen check holds against the 1.1 final DEF and
``make SPARES=1 handoff`` against the 1.1 abstract. A chip that placed the
1.1 block swaps the GDS, LEF, netlist, SPEF, Liberty model and SDC of
``build/handoff_spares/`` for those of ``build/handoff_sat/`` and keeps its
slot, its routes and its pin assignment.

Two things differ inside, and neither asks anything new of the chip. The
cfg_clk tree is balanced to core_clk's mean arrival at the registers, as in
the 1 GHz grade, so cfg_clk reaches its registers within 29.0 ps of
core_clk's mean at SS and 7.2 ps at FF, where 1.1 had it about 250 ps ahead at SS. The chip's
divider must still deliver the two clocks within 35 ps of each other at the
pins, and the crossing paths hold while cfg_clk comes up to 69.6 ps
later or 63.4 ps earlier (``make SPARES=1 clock-pair`` on sign-off's
parasitics). ID[3:0] is the metal revision field; it reads 0 in release 1.3,
and a metal fix raises it, so firmware tells a fixed die from its base by ID
alone (``doc/interface.rst``).

Scan keeps its 8 chains and ports; the 44 spare flops make each chain 2,082
or 2,083 flops long. The power at the workload is 87.0 mW at TT and the
static drop 1.52% on VDD and 1.46% on VSS, with the bumps taken as for release 1.0.

Release 1.4, a metal fix of release 1.3
---------------------------------------

Release 1.4 (``doc/release_1_4.rst``) adds STATUS[11] OVERRUN to release 1.3
by a change in the metal and via layers alone, from the spare cells of the
1.3 layout. Every cell stands where it stood in 1.3 with the same master,
so the masks of the cells' layers are those of 1.3, as are those of M8, M9
and the vias V7 to V9, which carry only the power grid. The fix routes 29
nets again, on M1 to M7. The outline, ports,
pin shapes, constraints by mode and the abstract are those of 1.3, and the
1.4 LEF equals the 1.3 LEF byte for byte. A chip that placed the 1.3 block
swaps the GDS, netlist, SPEF, Liberty model and SDC of
``build/handoff_revision1/`` for those of ``build/handoff_spares/`` and keeps
its routes. Only the masks of M1 to M7 and of the via layers between them
are new.

ID reads 0x0CDE0111. Firmware must take the function from ID[31:4] and the
metal revision from ID[3:0]: OVERRUN is present when ID[31:4] is 0x0CDE011
and ID[3:0] is 1 or more. Firmware that compares all 32 bits with
0x0CDE0110 takes a 1.4 engine for an unknown one and must be changed to this
rule. Apart from ID, firmware of 1.3 sees no change until a start overruns,
since bit 11 reads 0 in 1.3 and a write to it is ignored there.

Releases 1.5 and 1.6, drop-ins for 1.4 and 1.2
-----------------------------------------------

Release 1.5 (``doc/release_1_5.rst``) is the 850 MHz engine of release 1.4
and release 1.6 (``doc/release_1_6.rst``) the 1 GHz grade of release 1.2,
each with the AXI slave's change of ``doc/interface.rst`` (Resets): a write
or RESPONSE read acts two cfg_clk edges after its handshake, so a transfer
that cfg_rst_n withdraws before its handshake never acts. Both are new
layouts. Each keeps its predecessor's outline, ports, constraints by mode
and every signal pin on the same layer with the same shape at the same
place, which sign-off's frozen check holds against the final DEF of 1.1 or
1.2 and the hand-off checks against the abstract of 1.1 or 1.2. The 1.5 LEF
equals the 1.4 LEF byte for byte. A chip that placed the 1.4 or 1.2 block
swaps the views of ``build/handoff_1_5/`` or ``build/handoff_1_6/`` in and
keeps its routes, but every mask is new.

Firmware sees ID 0x0CDE0120 in 1.5 and 0x0CDE0130 in 1.6, and takes the
function from ID[31:4] as the interface gives it. Writes and RESPONSE reads
take two cfg_clk cycles more from handshake to response, and nothing else
changes at the registers.

The hand-off constraints of both derate the SRAM's hold check by 10%, as
those of the earlier releases should have done. On the final databases of
releases 1.4 and 1.2 the worst hold into an SRAM at FF is +16.1 and +15.8 ps
with the corrected constraints, on the flow's extraction
(``runs/sram_hold_derate.rst``), so a chip that keeps those releases and
reads their SRAM hold checks with the derate finds no miss inside them.

Known limits
------------

* DRC ran on sign-off's sampled windows of the layout, not on every window.
* The SRAMs are the kit's abstracts, with no GDS of their own, so the GDS
  holds references to them only.
* The SRAM timing and power rest on a typical view alone.
* The placed size is about 70,000 instances, corrected from the first estimate
  of 50,000 after trial synthesis.
* Weaknesses of the verification are listed in the README.
