Release 1.3
===========

Release 1.3, commit b30fb4c, is the 850 MHz CDE engine with spare cells,
sign-off name cde_engine_spares. It has the function, register map
and ID (0x0CDE0110) of release 1.1, and it is laid out again in the 1.0
outline with 697 spare cells in 32 islands and a metal revision field in
ID[3:0], so that later fixes can be made in the metal and via layers alone.
It is a drop-in for release 1.1: the same outline, ports and constraints by
mode, and every signal pin on the same layer at the same place, so chip
integration swaps the views without moving a route. ``runs/release_1_3.rst``
records the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit with an empty HOME, which rebuilt all four
releases and compared their views and final DEF with the tables of their
release notes.

What changed from release 1.1
-----------------------------

The sources of releases 1.0, 1.1 and 1.2 are unchanged, and their layouts
and views rebuild with the checksums of their notes. ``make SPARES=1 final``
builds release 1.3 from the 1.1 RTL and these files:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``spares/metal_revision.patch``
     - ID[3:0] read from cde_metal_revision, four low tie cells kept under
       their names (``doc/interface.rst``). The field reads 0.
   * - ``flow/config_spares.mk``
     - The settings of release 1.0 in its outline, with the pins of
       ``flow/pins_1_1.txt`` placed with the outline, the spare islands, the
       cfg_clk tree balanced to core_clk's mean arrival, and the scan chains
       ending near the mean arrival.
   * - ``flow/pins_fixed.tcl``, ``flow/pins_1_1.txt``
     - Every signal pin at its layer and shape in the release 1.1 final
       layout. The table is written by ``flow/scripts/pin_locations.py``, and
       ``make SPARES=1 spares-pins-check`` holds it to the 1.1 DEF.
   * - ``flow/spares.tcl``
     - The islands, placed and fixed after the grid check and before global
       placement (``doc/spares.rst``).
   * - ``flow/place_skip_io.tcl``
     - The first global placement, which the stock step skips once every pin
       is placed, ahead of the scan stitch.
   * - ``flow/scan_ends.tcl``
     - In the hold ECO, a chain whose last flop is over 20 ps from the mean
       clock arrival ends on a flop nearer it.
   * - ``signoff/cde_engine_spares.toml``
     - The locked 850 MHz limits, with ports, pins, pin order and outline
       frozen against the 1.1 final DEF.

The locked bench reads ID in its register checks, so sign-off's bench run
on the 1.3 RTL and its gate-level runs on the synthesized and the final
netlists all read 0x0CDE0110 with the field at 0.

The spare cells enter at layout, like the scan flops, and no sign-off
setting lists them. Sign-off's equiv and rtl checks compare the final netlist,
spares included, with the synthesized netlist and the RTL, so a spare wired
into the function would fail them, and structure and gate-level simulation
run on the same netlist. The revision field's tie cells are in the RTL and
are compared as every other cell is.

Targets
-------

The figures of release 1.3 come from its sign-off and ``make SPARES=1 checks
margins`` in the release run of commit b30fb4c (``runs/release_1_3.rst``),
which equal those recorded in ``runs/signoff.csv`` on the same layout;
release 1.0's come from its sign-off in the same run. At TT and FF the
worst setup path of 1.3 is a west input port into its port flop, whose path
carries five or six hold buffers for the hold check at FF, against four in
1.0, so it has 28 ps less setup slack at TT than 1.0's worst path there.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.3
     - Release 1.0
   * - setup, func mode
     - 850 MHz at SS, 0.63 V, 100 C
     - +39.0 ps at SS, +190.6 at TT, +241.8 at FF
     - +40.6 ps at SS, +218.9 at TT, +258.8 at FF
   * - hold, func mode
     - 0 ps or more
     - +35.7 ps at SS, +20.9 at TT, +12.8 at FF
     - +30.9 ps at SS, +20.4 at TT, +11.9 at FF
   * - shift mode at 100 MHz
     - met
     - setup +4,352.5 ps at SS
     - setup +4,484.4 ps at SS
   * - port registers from the mean clock arrival
     - 58.8 ps at most (5% of the period)
     - 15.4 ps on core_clk, 2.0 ps on cfg_clk at SS
     - 14.9 ps on core_clk, 0.9 ps on cfg_clk at SS
   * - mean clock arrival at the registers, core_clk and cfg_clk
     - cfg_clk balanced to core_clk (review finding M-2)
     - 359.4 and 388.4 ps at SS, 252.3 and 268.1 ps at TT, 192.9 and
       200.1 ps at FF
     - 362.5 and 105.3 ps at SS, 254.6 and 71.1 ps at TT, 194.1 and
       52.5 ps at FF
   * - skew between the clock pins that the crossing paths hold
     - 35 ps either way
     - cfg_clk 69.6 ps later or 63.4 ps earlier
     - cfg_clk 91.6 ps later or 75.6 ps earlier
   * - static IR drop
     - 3% per rail
     - 1.52% on VDD, 1.46% on VSS
     - 1.19% on VDD, 1.32% on VSS
   * - power at the workload, TT
     -
     - 87.0 mW
     - 86.8 mW
   * - die area, outline and pins
     - 56,024 um2 at most; ports, pins, pin order and outline of 1.1
     - 56,023 um2, die 277.40 x 201.96 um; no change in sign-off's frozen
       check against the 1.1 final DEF
     - 56,023 um2
   * - starting utilization
     - near 53%, about 0.3 points over 1.0's
     - 53.15% with the spares, 52.77% without; the spares add 0.30 to 0.77
       points in each column and 0.32 in the band (``make SPARES=1
       floorplan``). After placement the regions stand at 58.2% to 60.2%
     - 52.74%
   * - placed instances
     - about 71,000 (70,231 plus the spares)
     - 71,348 at placement
     - 70,231
   * - spare cells
     - 650 to 750 in 32 islands, about 30 um from any logic cell
     - 697 (502 gates, 71 tie cells, 80 delay buffers, 44 flops); 34.2 um
       at most (``make SPARES=1 spare-check``)
     -
   * - scan
     - 8 chains within 10%
     - 2,082 or 2,083 flops a chain with the 44 spare flops, shifted through
       on the final netlist
     - 2,075 or 2,076
   * - Vt classes
     - RVT and LVT, no SLVT
     - no SLVT cell in the netlist, the layout or the GDS
     - the same
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block, under
       17,500 cycles
     - 4,096 cycles, 16,489 cycles in every run
     - the same
   * - coverage and mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 98.1% and 96.5%; 29 of 30 and 16 of 20
     - 98.1% and 96.3%; 29 of 30 and 16 of 20

Views
-----

``make SPARES=1 handoff`` writes the views into ``build/handoff_spares/``
with the scripts of release 1.0 and checks them the same way, and ``make
SPARES=1 handoff-bad`` shows every check failing on broken copies. The pin
table must equal ``doc/pin_order.rst``, offsets included, and the abstract is
compared with release 1.1's (``build/handoff_sat/cde_engine.lef``, from
``make eco-handoff``): the same size, and every signal pin on the same layer
with the same rectangle. The Vt table (``doc/vt_mix_spares.rst``) counts the
spare cells apart. ``make release-sums`` compares the views of every release
with the tables of its notes.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``144488c64c98238a08a799359425aab57f919f836e9d892c7d71a6e85a652a77``
   * - ``cde_engine.lef``
     - ``62ab8f4744b8d098692efce69b15c2f4e02be1fd56e466bd0db8797d09fb1e4b``
   * - ``cde_engine.v``
     - ``165a58cd004a9fb0342b5dd83e7527779f60668381c488e700d0737142d73187``
   * - ``cde_engine_ss.lib``
     - ``0ebaea76e72539e0a603217b3a90be7afe0d1c8cea99d5436d24f1a12d125d95``
   * - ``cde_engine.spef``
     - ``36f3cfcb59723556bb4acd87ccb6c20c0a0cbabe9086582a1ba50c9596da03ee``
   * - ``cde_engine_func.sdc``
     - ``c346cd7935e5d454bdcda191561ca9914f74ddad104eaaaa808907940e8c2b42``
   * - ``cde_engine_shift.sdc``
     - ``88bf4490fe835583ff2bd00e7aab7cada557e3ec49a9a881c198324d8fe357b9``
   * - ``vt_mix.rst``
     - ``71cff2c25f70b86455dd647be6d1ac074c331aa204ae45db4b38043652856dcf``
   * - ``pin_order.rst``
     - ``8573e68e8b2450f93d3bb6942b94d964db2eaa1b6ee2b482de58ab698a95a18c``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``3bb1fceb606e6b3f98453bffc86098f7ce0882d9653998ad6c3737881e6b7497``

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

``make signoff SIGNOFF_FLAGS=--release`` does all of it from a clean build,
with every own check and the trial of the metal-fix stage
(``runs/metal_fix_trial.rst``), and ends with ``make release-sums``.

Open and weak
-------------

Nothing is open in the sign-off of cde_engine_spares. What is weak or left
out:

* The largest distance from a logic cell to an island is 34.2 um, at the
  band's south edge between two band islands, against the plan's "about
  30 um". The three register islands stand together under the AXI pins, so
  the five other band islands are 44 um apart. The spare check allows 35 um.
* The flops of the band islands are 56 to 129 um from the STATUS sticky flops;
  only the twelve of the register islands are within 35 um (13.0 to 33.7 um).
* The release 1.4 fix that the plan's review names as the test of M-1 and M-2
  is not built yet. The metal-fix stage was tried on a copy, with the
  revision field set to 1, and equivalence was not run on it, because the RTL
  with revision 1 is release 1.4's (``runs/metal_fix_trial.rst``).
* A spare flop has no reset pin: a register with the synchronous core reset
  takes a spare NOR2 and inverter as well.
* The column islands' flops follow the units that lie beside each island in
  the release 1.1 layout, except column 3's, which the plan shares among
  u_response, u_ifft_row and u_twiddle_conj although u_ifft_row fills most of
  that column (``doc/spares.rst``).
* Sign-off's frozen figures count an instance only once a pin of it is on a
  net, so the trial fix counts one cell added and one removed where
  base_layers shows none; its goals allow one of each, with that reason.
* As in release 1.0: the rtl check rests about 1,230 of 50,500 compare
  points on random runs, DRC ran on sign-off's sampled windows, the SRAMs
  are abstracts with one typical view, the power counts each SRAM twice, and
  only a slow-corner Liberty model is written.
