Metal fix trial: revision field set to 1 on the release 1.3 layout
==================================================================

Release 1.4 will be a fix in the wire and via layers of the release 1.3
layout. Before that we tried the fix flow on a change whose outcome is known:
the metal revision field set to 1. The script ``flow/metal_fix.tcl`` reads the
routed 1.3 database, applies the connection changes of a fix file, routes
again only the nets that they touch, and writes ``6_1_fill.odb`` of the flow
variant ``spares_metal_fix``, from which the stock final report and GDS merge
write the final views. No cell is added, moved, removed or resized, and no
fill is touched.

The run started from the spares variant's ``6_final.odb`` as built by commit
4bc4224, the layout that ``signoff run signoff/cde_engine_spares.toml
--record`` signed off. Its ``6_final.def``, the start of sign-off's frozen
check, has the SHA-256 beginning 3bb1fceb606e6b3f. The commands were::

   make SPARES=1 metal-fix THREADS=4
   make SPARES=1 metal-fix-signoff THREADS=4
   make SPARES=1 metal-fix-bad THREADS=4

Runs on two earlier 1.3 layouts of the same day, before the scan chain ends
were moved, gave the same frozen figures and the same touched-path slacks.
``make signoff`` runs the three targets again on the layout that it builds.

The change
----------

``flow/metal_fixes/revision_1.txt`` moves bit 0 of the field from its low tie
cell to the high tie cell placed beside it, 0.16 um away. The low tie's output
is left open. The fix file names the net as the one on
``u_regs.u_metal_revision.u_bit0/L`` in the start database, not by the name
that synthesis gave it, so that the file holds for a rebuilt layout too.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.3
     - Fixed
   * - ``u_regs.u_metal_revision.u_bit0/L`` (TIELOx1)
     - drives ``u_regs._662021704958_``
     - open
   * - ``spare_revision0_tiehi/H`` (TIEHIx1)
     - open
     - drives ``u_regs._662021704958_``
   * - ``u_regs._320564335694_/C2`` (AO332x1, ID read data bit 0)
     - 0
     - 1

The script lifts dont_touch on the two tie cells for the edit and sets it
again, because the database refuses to change the pins of a dont_touch cell.

Routing
-------

The script compares every net's wire before and after routing. Only the
changed net was rerouted, and the router took up no neighbouring wire::

   Disconnected u_regs.u_metal_revision.u_bit0/L from u_regs._662021704958_
   Connected spare_revision0_tiehi/H to u_regs._662021704958_
   Net u_regs._662021704958_: spare_revision0_tiehi/H to u_regs._320564335694_/C2
   Routing violations: 0
   Instances: 154684, none added, removed, resized or moved
   Rerouted: u_regs._662021704958_ (changed)
   Metal fix: 2 changes on 1 nets, 1 nets rerouted (0 neighbours)

The script and the final report together took under a minute on 4 threads.

Timing of the touched paths
---------------------------

The revision net is a constant, so the timer finds no path through it before
or after the fix ("No paths found."). What changes is the AO332 gate that it
feeds: with C2 at 0 the C1 input (the ID address decode) was blocked, and with
C2 at 1 the path from the address register through C1 to
``u_regs.rdata_reg[0]`` is timed. The script reports it on wires that it
extracts with the flow's rules, setup at the slow corner and hold at the fast
one. We also read it in a session of one corner each on sign-off's own
parasitics.

.. list-table::
   :header-rows: 1

   * - Path to ``u_regs.rdata_reg[0]/D``
     - 1.3
     - fixed
     - fixed, sign-off's parasitics
   * - through C1, setup at SS (from ``u_regs.address[9]``)
     - not timed
     - +1625.3 ps
     - +1632.8 ps
   * - through C1, hold at FF (from ``u_regs.address[4]``)
     - not timed
     - +171.4 ps
     - +169.2 ps
   * - through B1, setup at SS (from ``u_frame.busy``, worst of the gate)
     - +613.4 ps
     - +613.3 ps
     - +608.8 ps
   * - through B1, hold at FF
     - +126.9 ps
     - +127.8 ps
     - +131.2 ps

The gate's other inputs moved by at most 2.8 ps, since the timer now takes
the gate's arcs with C2 at 1. The new read path has over 1.6 ns to spare in
the 2.35 ns cfg_clk period, and 169 ps of hold.

Sign-off
--------

``signoff/cde_engine_metal_fix.toml`` holds the limits of the block, a
``[frozen]`` table against the 1.3 DEF that keeps base_layers, ports, pins,
pin_order and outline and lists V7, M8, V8, M9 and V9 as layers, and goals on
the frozen figures. It was run with ``--only frozen,timing``::

   PASS  frozen       10 of 10 items passed, 119 s
           pass base_layers: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
           pass layer/V9: 0 changes
   PASS  slack        39 of 39 items passed, 434 s
           pass setup/func/SS: 0.03898 ns (at least 0), ...
           pass hold/func/FF: 0.012774 ns (at least 0), ...
   SIGNOFF PARTIAL cde_engine_metal_fix (not signed off): 9 passed; ...
   frozen figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1

Every timing check passed (parasitics, electrical, corners, slack, exceptions,
constrained, clocks, sdc). Setup is +39.0 ps at SS and hold +12.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
   * - cells_added
     - 1
     - at most 1
   * - cells_moved
     - 0
     - at most 0
   * - cells_removed
     - 1
     - at most 1
   * - cells_resized
     - 0
     - at most 0
   * - nets_rerouted
     - 1
     - at most 5

Sign-off counts an instance as a cell only when one of its pins is
connected in the netlist. In release 1.3 the high tie is written as
``spare_revision0_tiehi ();``, so connecting it counts as adding a cell, and
the low tie, now open, counts as removed. base_layers compares every instance,
open or not, and found none added, moved or removed, and the script's own
comparison agrees. The goals on cells_added and cells_removed are therefore 1,
with that reason in the configuration, and base_layers is what holds every
instance of 1.3 in place.

The goals check itself was not run, because ``--only`` leaves out the bench
figures that the limits' goals need.

Refusals
--------

``make SPARES=1 metal-fix-bad`` passed. The script stopped on each bad fix
file in ``tests/metal_fix_bad`` and wrote no database::

   METAL FIX STOP: forbidden_edit.txt line 4: "place spare_revision0_tiehi 142.074 19.44" is not a connection change (disconnect INST PIN, or connect INST PIN NET)
   METAL FIX STOP: u_regs._662021704958_ would have 2 drivers: u_regs.u_metal_revision.u_bit0/L, spare_revision0_tiehi/H
   METAL FIX STOP: missing_net.txt line 3: no net u_regs.metal_revision_bit0

A copy of the fixed layout with the AO332 moved one site east, a buffer added
on the revision net and a piece of M8 added to VDD failed sign-off's frozen
check::

   FAIL  frozen       8 of 10 items passed, 120 s
           fail base_layers: 3 changes: u_regs._320564335694_ (AO332x1_ASAP7_75t_R gone from 136.512 22.14 R0), metal_fix_extra (BUFx2_ASAP7_75t_R new at 136.512 22.14 R0), ...
           fail layer/M8: 1 changes: VDD (wire 200 new at 136.512 22.24)
   frozen figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=1 nets_rerouted=2

What was not run
----------------

Equivalence was not run. The 1.3 netlist reads revision 0, and the fixed
layout reads 1, so they differ by design at ID bit 0. The RTL with revision 1
is release 1.4's, and equivalence with it comes then. Neither were the
routing, antenna, DRC and LVS checks, gate-level simulation, power and drop,
nor our own checks. The router reported no violation on the new wire, but the
deck's DRC and LVS on the merged GDS are still to be run before this flow
carries release 1.4.
