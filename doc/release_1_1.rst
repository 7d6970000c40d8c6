Release 1.1
===========

Release 1.1 of the CDE engine is commit 67bd286. It adds one register,
SAT_UNITS at 0x0020, which tells firmware which of the eight data-path units
clamped a live value, and raises ID to 0x0CDE0110. Everything else behaves as
in release 1.0. Because the chip was already being laid out with the 1.0
views, the change was made as an ECO on the signed-off 1.0 layout: the same
outline, pins, pin order and placement, with 78 cells added beside the frozen
ones. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the release
commit, with an empty HOME, rebuilt 1.0 from synthesis to GDS, checked it
against the 1.0 release notes, ran the ECO on it and ended ``SIGNOFF PASS``
for both cde_engine and cde_engine_sat under the release bars.
``runs/release_1_1.rst`` records that run and ``make handoff`` of both
layouts.

The register
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0020
     - SAT_UNITS
     - RO, W1C
     - 0
     - [0] u_fft_col, [1] u_twiddle, [2] u_fft_row, [3] u_response,
       [4] u_ifft_row, [5] u_twiddle_conj, [6] u_ifft_col, [7] u_output

Each bit is set by its unit's registered saturation flag, the same eight
flags whose OR sets STATUS.SAT. The bits follow the rules of the STATUS sticky
bits, and the two registers are cleared independently. The rules are in
``doc/interface.rst`` and the clamps of each unit in
``doc/specification.rst`` (saturation by unit).

What changed
------------

Release 1.0's RTL, bench, model, constraints and flow scripts are unchanged,
and ``make final`` still rebuilds the 1.0 database with the checksums of
``doc/release_1_0.rst``. The change is in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eco/sat_units_rtl.patch``
     - The flags and their set and clear logic in cde_core_registers, the
       decode, read data and clear request of 0x0020 in cde_registers, the
       eight flags wired in cde_engine, ID in cde_pkg. A SAT_UNITS clear acts
       one core cycle after the request executes, with the mask from
       access_wdata, so that only core registers feed the flags.
   * - ``eco/sat_units_model.patch``
     - The model counts clamps by unit and writes the expected SAT_UNITS of
       every block, with one single-unit case for each unit.
   * - ``eco/sat_units_tb.patch``
     - The bench reads SAT_UNITS in every register check, and the new run
       ``test=sat_units`` covers each unit alone, clears while idle, the two
       registers cleared independently, an event in the clear's cycle,
       accesses during and just after each reset, and ID.
   * - ``flow/eco_sat_units.tcl``
     - The layout ECO on the routed 1.0 database (``runs/eco_sat_units.rst``).
   * - ``signoff/cde_engine_sat.toml``
     - The ECO's sign-off: the same locked limits, the patched RTL, and a
       frozen table that keeps ports, pins, pin order, outline and placement
       of the 1.0 final database.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.1
   * - clock
     - 850 MHz at SS, 0.63 V, 100 C
     - setup +40.6 ps at SS, hold +7.5 ps at FF
   * - frozen layout
     - no cell moved or removed
     - 0 moved, 0 removed, 0 resized
   * - cells added
     - at most 106, twice the 53 cells of the patch synthesized alone
     - 78: 9 flops, 52 logic cells, 5 buffers beside the far flags, and 12
       from repair (10 hold buffers, 2 for slew)
   * - skew between the clock pins
     - 35 ps either way
     - cfg_clk up to 95.1 ps later or 70.1 ps earlier
   * - scan
     - 8 chains within 10%
     - 2,075 to 2,085 flops, shifted through on the ECO netlist
   * - Vt classes
     - RVT and LVT, no SLVT
     - no SLVT cell in the netlist, the layout or the GDS
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block
     - 4,096 cycles, 16,489 cycles in every run
   * - static IR drop
     - 3% per rail
     - 1.19% on VDD, 1.32% on VSS (estimate)
   * - placed instances
     - 63,000 to 77,000
     - 70,231 at placement, 72,223 cells in the final layout with the ECO's 78
   * - power at the workload, TT
     -
     - 86.8 mW, of which 57.2 mW in the SRAMs (estimate, with each macro
       counted twice, ``doc/integration.rst``)

The figures come from the release run's sign-off of cde_engine_sat and its
``make eco-checks``. The worst hold at FF is 4.4 ps below that of release 1.0,
but on another path, a 1.0 scan hop that the ECO did not edit
(u_core_regs.access_wdata[14] to u_response.bank_write_data[12]). That hop
lost 10.0 ps, from +17.6 ps on 1.0. Its capture flop is on the clock leaf of
the STATUS sticky flops, where the ECO added its nine flops 15 to 71 um from
the leaf's buffer. The leaf's load rose from 11.1 to 31.6 fF, so the clock
reaches the flop 8.1 ps later with a slower edge, which asks 2.1 ps more hold
(``runs/eco_sat_units.rst``). The setup slack at SS is that of release 1.0.
The 1.0 figures are unchanged (``doc/release_1_0.rst``). The patch alone is
the logic that ``eco/sat_units_alone.sv`` holds, synthesized with the flow's
settings by ``make eco-patch-size``.

Views
-----

``make eco-handoff`` writes the ECO's views into ``build/handoff_sat/`` with
the scripts of release 1.0, and checks them the same way. The LEF and the pin
order table equal those of release 1.0; the Liberty model's AXI timing was
checked again against flat timing of the ECO layout.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
     - Against release 1.0
   * - ``cde_engine.gds``
     - ``c98847f7c2bf23ab466316408d81b2b21677b25cd0aeba111f77ced554c5abea``
     - new
   * - ``cde_engine.lef``
     - ``62ab8f4744b8d098692efce69b15c2f4e02be1fd56e466bd0db8797d09fb1e4b``
     - the same bytes
   * - ``cde_engine.v``
     - ``c257d57f65746cff407d2a069d84b372b63887ef785beaad843a930d2613100e``
     - new
   * - ``cde_engine_ss.lib``
     - ``6aafe53fd9ba0ca84df1762a7db9c17ac69dfdbcdfb37d77d7f2dd9663564f5a``
     - new
   * - ``cde_engine.spef``
     - ``0d1ba23adfa05f492e9ee43af3473155b7b34bc5936e13a62473747d851dec05``
     - new
   * - ``cde_engine_func.sdc``
     - ``08195ea91e30c385824ca410f02c456a058c20ddf20f7a14e960ce88b7d28ecf``
     - new reference register for the port delays, the same delays
   * - ``cde_engine_shift.sdc``
     - ``48e0a21e1381fac62d59bc767d28e1156cf9162cf4808080c2c0b8610c65fab7``
     - new reference register for the port delays, the same delays
   * - ``vt_mix.rst``
     - ``d48eac8f77d9567f9cbe00fd9301f88835abf3c9b32b83eb7903f91a952c45aa``
     - new
   * - ``pin_order.rst``
     - ``0e8783f18031bdf453659bd9b1275dab67a53dd16bc2aa4030a474bc4b12c915``
     - the same pins and order; the heading names the 1.1 layout
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``2d9aea787504159478c51d2c2d7889d238896d02ff18d4b6e059f723762e4deb``
     - new

Open and weak
-------------

Nothing is open in either sign-off. What is weak or left out:

* The mutant check's survivors on the patched RTL are those of release 1.0
  (3, 90, 91, 98 and 101), with the same proofs and random-start run. None of
  its 50 drawn mutants fell in the SAT_UNITS logic; an extra draw with another
  seed put one there, and the bench caught it. Removing the reset of
  units_clear changes nothing at the ports, so no test can see it.
* Sign-off's mutant check once could not start a bench script of its own in a
  clean-checkout run of commit 4722c73 (``runs/mutants_harness.rst``). It did
  not recur: the mutant checks of cde_engine and cde_engine_sat both passed in
  the release run.
* The ECO finds the STATUS clear enable, the address decode's loads and each
  domain's reset multiplexer by the netlist's structure. It stops when the
  structure is not as expected, and sign-off's equivalence check, and the
  hand-off's with scan_mode free, prove what it built.
* The size goal rests on the patch's added logic synthesized alone (53
  cells). The two register units synthesized whole with the patch grow by 25
  cells only, against which the ECO's 78 cells would miss the goal.
* The 0x0020 decode reuses the 1.0 decode by making it see STATUS there, so
  paths through the decode gain two gates, and the read data 70 ps of its
  setup slack (235 ps left, ``runs/eco_sat_units.rst``).
* The SDC of each mode names another reference register for the port delays
  than in release 1.0, because the new flops moved the mean clock arrival.
* DRC ran on sign-off's sampled windows, LVS traced metal and vias without a
  deck, the rtl check rests 1,225 of 50,449 compare points on random cycles,
  and the SRAM timing and power are estimates, as in release 1.0.
* The Liberty model asks for 17 to 20 ps more hold than the block needs at 25
  AXI inputs, as in release 1.0.
* The ECO placed its nine flops without regard to their clock leaf. The leaf
  now carries 31.6 fF against 11.1 fF in release 1.0, which took 10.0 ps of
  hold at FF from a 1.0 scan hop (+7.5 ps left) and raised the slowest clock
  pin at TT from 26.4 to 52.0 ps, where sign-off allows 60 ps.
* ``make eco-handoff-bad`` (14 of 14 broken views failed their checks) ran on
  the working build's views, whose layout files are byte-identical to the
  clean clone's, and not in the clean clone.
