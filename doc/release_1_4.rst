Release 1.4
===========

Release 1.4, commit 3388de2, sign-off name cde_engine_revision1, is the
850 MHz CDE engine of release 1.3 with one more sticky bit, STATUS[11]
OVERRUN, made in the metal and via layers of the routed 1.3 layout from its
spare cells. It is metal
revision 1 of the 1.3 base, so ID reads 0x0CDE0111. Every cell of 1.3 keeps
its master and place, the power grid on M8 and M9 is untouched, and the
outline, ports, pins and abstract are those of 1.3, so it is a drop-in for
release 1.3 (``doc/integration.rst``). ``runs/release_1_4.rst`` records the
release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit with an empty HOME, which rebuilt all five releases and
compared their views and final DEF with the tables of their release notes.

What changed from release 1.3
-----------------------------

REFUSED counts every refused block-start, so every reconfiguration and every
wait for idle after a cfg reset sets it in all 256 engines, and firmware
can't tell its own drains from a lost block. OVERRUN is set only by a start
refused while the engine is enabled and ready, off the frame phase of the
blocks in flight (``doc/interface.rst``, ``doc/specification.rst``).

The sources, scripts and database of release 1.3 are unchanged, and 1.0 to
1.3 rebuild with the checksums of their notes. The change is in these files:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eco/overrun/rtl.patch``
     - overrun_event in u_frame, registered beside refused_event from the
       accept gate's own inputs; sticky[3] in u_core_regs, cleared by
       request_data[11] under the same STATUS clear; STATUS[11] in u_regs;
       revision bit 0 on its high tie cell. ``make SPARES=1 revision1-src``
       applies it to a copy of the 1.3 sources.
   * - ``eco/overrun/tb.patch``, ``eco/overrun/runs.txt``
     - The bench expects ID 0x0CDE0111, predicts STATUS[11] in its register
       model, and has the new run ``test=overrun``. Sign-off takes twelve
       runs at most, so the two overlap tests share one run.
   * - ``flow/metal_fixes/overrun.txt``
     - The fix: 74 changes (11 of them new nets) on 24 named nets,
       mapped by hand from the patch's change synthesized alone
       (``eco/overrun/alone.sv``: 2 flops and 7 gates).
   * - ``flow/metal_fix.tcl``
     - The metal-fix stage takes new nets (``net NAME``), and stops on a new
       net whose name exists, a net left with a driver and no load, and an
       input left open.
   * - ``flow/metal_fixes/overrun_registers.txt``
     - The spare flops that hold OVERRUN's two registers, for our own
       equivalence check of the hand-off netlist.
   * - ``signoff/cde_engine_revision1.toml``
     - The locked 850 MHz limits, equiv against the synthesized patched RTL,
       rtl against the patched RTL, and [frozen] against the 1.3 final DEF
       keeping base_layers, ports, pins, pin order, outline and the layers
       V7, M8, V8, M9 and V9, with the fix's own goals.

The fix uses 13 cells of two islands and the revision field's high tie, and
leaves 683 of the 697 spare cells for the next fix (``doc/spares.rst``):

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
     - Function
   * - c2_1, beside u_frame
     - BUFx2 on start_port's tap, NAND3 and NOR3 for the set term, BUFx4
       driving the 113 um wire to the band
     - start_port & start_enable & busy & ~frame_end & core reset, from the
       inputs of u_frame's accept gate
   * - r1, under u_core_regs
     - two core_clk flops on the ungated branch of the STATUS sticky flops,
       two BUFx2 on the request_data[11] tap, NAND2, INV, NAND2 and OAI22
       for the sticky bit, AO21 for the read
     - overrun_event and sticky[3], the clear, the core reset, and STATUS[11]
       into the read gate of rdata[11]
   * - revision field
     - spare_revision0_tiehi
     - ID[3:0] reads 1

Like every flop of the base, the spare flops hold the register's complement
on QN with the next value on D, so the fix's gates drive D with the next
value. The two BUFx2 on the clear path give it the hold margin of the
request_data[10:8] paths of the base: without them its hold at FF was
+49.3 ps on the flow's parasitics, against +74.9 ps with them, and the block
keeps the tolerance of 1.3 to skew between its clock pins.

Equivalence of the fixed netlist
--------------------------------

Sign-off's equiv and rtl checks ran on the first fixed database before
anything else, because the two new registers stand in the fixed netlist as
spare flops with spare names. Both passed, with two more registers proved
than in the 1.3 sign-off (``runs/revision1_equiv.rst``). Our own check of the
hand-off netlist (the equivalence checker, ``tools/README.rst``) pairs
registers by name, and without help it ended with no answer. It now takes the two flops' names from
``flow/metal_fixes/overrun_registers.txt`` and passes. With the two flops
swapped in that table it fails, but without an answer rather than with a
proved difference (``make SPARES=1 revision1-handoff-bad``, 24 of 24 broken
views failing their check).

Targets
-------

The figures of both releases come from sign-off runs on the same machine:
1.4's from ``signoff run signoff/cde_engine_revision1.toml --record`` on the
fixed layout, which the release run of commit 3388de2 rebuilt byte for byte
and signed off with the same figures (``runs/release_1_4.rst``), and 1.3's
from its sign-off in the release run of 1.3 (``runs/release_1_3.rst``). Every timing figure of 1.3 is unchanged to
0.1 ps, since the worst paths of the block don't pass the fix.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.4
     - Release 1.3
   * - setup, func mode
     - 850 MHz at SS, 0.63 V, 100 C
     - +39.0 ps at SS, +190.6 at TT, +241.8 at FF
     - +39.0 ps at SS, +190.6 at TT, +241.8 at FF
   * - hold, func and shift modes
     - 0 ps or more
     - +35.7 ps at SS, +20.9 at TT, +12.8 at FF
     - +35.7 ps at SS, +20.9 at TT, +12.8 at FF
   * - shift mode at 100 MHz
     - met
     - setup +4,352.4 ps at SS
     - setup +4,352.5 ps at SS
   * - port registers from the mean clock arrival
     - 58.8 ps at most
     - 15.4 ps on core_clk, 2.0 ps on cfg_clk at SS
     - 15.4 ps on core_clk, 2.0 ps on cfg_clk at SS
   * - mean clock arrival, core_clk and cfg_clk
     - cfg_clk balanced to core_clk
     - 359.4 and 388.4 ps at SS, 252.3 and 268.1 at TT, 192.9 and 200.2 at
       FF
     - 359.4 and 388.4 ps at SS, 252.3 and 268.1 at TT, 192.9 and 200.1 at
       FF
   * - skew between the clock pins that the crossing paths hold
     - 35 ps either way
     - cfg_clk 69.6 ps later or 63.5 ps earlier
     - cfg_clk 69.6 ps later or 63.4 ps earlier
   * - static IR drop
     - 3% per rail
     - 1.52% on VDD, 1.46% on VSS
     - 1.52% on VDD, 1.46% on VSS
   * - power at the workload, TT
     -
     - 86.99 mW
     - 86.99 mW
   * - die area, outline and pins
     - 56,024 um2 at most; ports, pins, pin order and outline of 1.3
     - 56,023 um2; no change in sign-off's frozen check against the 1.3
       final DEF
     - 56,023 um2, frozen against 1.1
   * - cells and masks
     - no cell added, moved, removed or resized; V7 to V9, M8 and M9 kept
     - base_layers and the five layers unchanged; cells_added 1 and
       cells_removed 1 (the revision ties, below), moved 0, resized 0
     -
   * - rerouted nets
     - at most twice the nets that the fix file names (48)
     - 29, the 24 named and 5 tie nets of the islands; no neighbour moved
     -
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block, under
       17,500 cycles
     - 4,096 cycles, 16,489 cycles in every run
     - the same
   * - scan
     - 8 chains within 10%
     - 2,082 or 2,083 flops a chain, shifted through on the fixed netlist
     - the same
   * - coverage and mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 98.1% and 96.5%; 29 of 30 and 16 of 20
     - 98.1% and 96.5%; 29 of 30 and 16 of 20

The shift-mode setup and the clock-pair figures moved by 0.1 ps, and the
mean cfg_clk arrival at FF by less than 0.1 ps, through the parasitics of
the new wires.

Touched paths
-------------

``make SPARES=1 revision1-paths`` times every path that the fix adds or
loads, with the flow's parasitics and with those of the sign-off run of
cde_engine_revision1, beside the base's request_data[10:8] clear paths
(slack in ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS, flow
     - Setup at SS, sign-off
     - Hold at FF, flow
     - Hold at FF, sign-off
   * - clear, request_data[11] to OVERRUN
     - 750.2
     - 762.7
     - 74.9
     - 68.5
   * - clear, request_data[10] to REFUSED (1.3)
     - 770.8
     - 776.1
     - 75.1
     - 72.5
   * - clear, request_data[9] to GAP (1.3)
     - 777.3
     - 783.8
     - 72.8
     - 69.7
   * - clear, request_data[8] to SAT (1.3)
     - 774.7
     - 780.3
     - 73.8
     - 71.1
   * - set, u_frame to the event register
     - 627.1
     - 631.4
     - 87.7
     - 87.0
   * - set, event register to OVERRUN
     - 970.3
     - 974.3
     - 37.8
     - 37.0
   * - read, OVERRUN to rdata[11]
     - 687.6
     - 684.5
     - 102.9
     - 105.6
   * - start_port tap, through its buffer
     - 627.1
     - 631.4
     - 159.6
     - 159.4
   * - start_port, through the accept gate
     - 591.0
     - 603.1
     - 139.4
     - 138.9

The tap costs the accept-gate path about 21 ps of setup at SS on the flow's
parasitics (+612.3 ps before the fix), well inside its margin.

DRC and LVS
-----------

Sign-off's DRC ran the kit's deck on 118 of the die's 588 windows of the
merged GDS and found no marker in the rules that it judges. The kit has no
LVS deck, so sign-off's LVS traced the metal and vias of the merged GDS to
the cells' pins and found no short and no open in 79,697 nets. ``make SPARES=1 revision1-drc-windows``
takes the windows from the DRC folder and measures the fix's wires against
them: 350.1 of the 488.8 um routed again lie in checked windows. Fully
checked are the wires in island r1 and under u_core_regs and u_regs, the
delay and tap nets in c2_1 and the five tie nets. Partly checked are
overrun_next_band, the long wire from c2_1 to the band (36.4 of 113.1 um),
and five nets of the base that gained a load (net1153, net2371, net3422,
u_frame._639354039262_ and u_frame._886613034541_, 9 to 17 um outside). A
window's box is taken from the cell layers of its clip, so its edge is known
to about a cell's width.

Views
-----

``make SPARES=1 revision1-handoff`` writes the views into
``build/handoff_revision1/`` with the scripts of release 1.0 and checks them
the same way, and ``make SPARES=1 revision1-handoff-bad`` shows every check
failing on broken copies. The abstract equals release 1.3's pin by pin and
byte for byte. The Liberty model is written at SS in a session that read the
SS libraries alone. The Vt table (``doc/vt_mix_revision1.rst``) counts the
spares that the fix uses apart from those left. The SDC by mode names as
reference the register whose clock arrival is nearest the mean, which is
another register than in 1.3 at the same arrival within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``bbe8ffd58463ea52d55472c38d785304b7470525dd7e56934f65dc6d27cc5780``
   * - ``cde_engine.lef``
     - ``62ab8f4744b8d098692efce69b15c2f4e02be1fd56e466bd0db8797d09fb1e4b``
   * - ``cde_engine.v``
     - ``67ea482586988997cb2d9f2f9f5c8db4e5ca98a18239d04001f9443884ac4b0b``
   * - ``cde_engine_ss.lib``
     - ``ac6e7b264859c4512dfcffd431a72922badf5a9da3f8b6965b946e61ca1fd401``
   * - ``cde_engine.spef``
     - ``7c178cce664114f6c20376c19d95162d0be891abd4d028a557002e86f4e66df3``
   * - ``cde_engine_func.sdc``
     - ``dc45ede506b3169dfc926dce4fcf1a33e590a0800ef593dfce01d2bd8d6b37d1``
   * - ``cde_engine_shift.sdc``
     - ``88bf4490fe835583ff2bd00e7aab7cada557e3ec49a9a881c198324d8fe357b9``
   * - ``vt_mix.rst``
     - ``6672fef2b4bba08b0dfb72381e73df02cf56a674f1094f6bed079be44232943a``
   * - ``pin_order.rst``
     - ``750f13b871de051000636b441fb90de9c3f68d2e93c12b4dc1c922aaa7c07657``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``15d47c68bc13f6d40664be67e132b166d2a601e0b60038eefefb05f12244a200``

Rebuilding each release
-----------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Views
     - Sign-off
   * - 1.0, 850 MHz
     - ``make final``
     - ``make handoff``
     - ``signoff run signoff/cde_engine.toml``
   * - 1.1, 850 MHz
     - ``make eco-final``, on the 1.0 layout
     - ``make eco-handoff``
     - ``signoff run signoff/cde_engine_sat.toml``
   * - 1.2, 1 GHz
     - ``make GRADE=1g final``
     - ``make GRADE=1g handoff``, after ``make handoff``
     - ``signoff run signoff/cde_engine_1g.toml``
   * - 1.3, 850 MHz
     - ``make SPARES=1 final``
     - ``make SPARES=1 handoff``, after ``make eco-handoff``
     - ``signoff run signoff/cde_engine_spares.toml``
   * - 1.4, 850 MHz
     - ``make SPARES=1 revision1-final``, on the 1.3 layout
     - ``make SPARES=1 revision1-handoff``, after ``make SPARES=1 handoff``
       and ``make SPARES=1 revision1-synth``
     - ``signoff run signoff/cde_engine_revision1.toml``

``make signoff SIGNOFF_FLAGS=--release`` does all of it from a clean build,
with every own check, and ends with ``make release-sums``. It runs three
chains of releases side by side (1.0 and 1.1, the 1 GHz grade, 1.3 and
1.4), each layout at eight threads, while the five whole sign-off runs take
turns through one lock.

Open and weak
-------------

Nothing is open in the sign-off of cde_engine_revision1. What is weak or left
out:

* The 1.1 bench did not pass unchanged on the patched RTL apart from ID: its
  runs ``test=refusal_gaps`` and ``test=core_reset`` compare every bit of
  STATUS and make off-phase starts, which now set OVERRUN. The 1.4 bench
  predicts STATUS[11] in its register model from the rule of the
  specification, so those runs check OVERRUN as well.
* The same-cycle case of R-1 is found by a sweep that takes the cycle in
  which the clear acts from REFUSED, so a fault that made every sticky bit
  lose to a same-cycle clear would not show in ``test=overrun``. The run
  ``test=sat_units`` covers that shared line for SAT.
* 138.7 um of the fix's wires lie outside the DRC windows that sign-off ran.
* Our own equivalence check of the hand-off netlist needs the table of the
  spare flops that hold the new registers, and its broken table (the two
  flops swapped) ends without an answer, not with a proved difference.
  Sign-off's equiv and rtl checks need no such table.
* Sign-off counts an instance only once a pin of it is on a net, so the fix
  shows one cell added (spare_revision0_tiehi) and one removed
  (u_regs.u_metal_revision.u_bit0, left open) where base_layers shows none.
* The spare check finds a net given as INST/PIN in the fixed DEF, so where
  that pin was moved by the fix too, only the rule that the input is off its
  tie is applied to it. The check's broken copy of an unused spare output
  joins it to a net that then has two drivers.
* The goal on rerouted nets counts the fix file's net names as text, so a
  net named two ways would count twice.
* As in release 1.3: the largest distance from a logic cell to an island is
  34.2 um against the plan's about 30 um; the rtl check rests about 1,230 of
  50,500 compare points on random runs; DRC ran on sampled windows; the
  SRAMs are abstracts with one typical view; the power counts each SRAM
  twice; and only a slow-corner Liberty model is written.
