Release 1.2
===========

Release 1.2, commit 2f20dd6, is the 1 GHz grade of the CDE engine,
cde_engine_1g. It runs
core_clk at 1,000 MHz and cfg_clk at 500 MHz with the function and register
map of release 1.1. Each product of the data path has one more register
stage, so a block leaves 16,504 cycles after it enters, against 16,489, and
the block is a new layout on a 3% larger outline with the pin edges and pin
order of release 1.0. Releases 1.0 and 1.1 stay the hand-off for 850 MHz.
``runs/release_1_2.rst`` records the release run: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of the release commit, with an
empty HOME, which rebuilt all three releases from synthesis and compared
their views and final DEF with the tables of their release notes.

What changed from release 1.1
-----------------------------

The release 1.0 and 1.1 sources are unchanged, and ``make final`` and ``make
eco-final`` still rebuild their databases with the checksums of their notes.
``make GRADE=1g final`` builds the grade from the 1.1 RTL and these files:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``grade/product_stages.patch``
     - One more register stage in the rotators, the W8 and twiddle products
       and the response product, with the markers, valid bits and
       saturation flags moved along; SCALE held per butterfly component and
       SHIFT held in the response. The RTL was frozen at commit 9f0ded6
       (``runs/grade_1g.rst``).
   * - ``sdc/cde_engine_1g_func.sdc``
     - core_clk at 1,000 ps and cfg_clk at 2,000 ps; the port budgets,
       uncertainties and derates of release 1.0. Shift mode keeps
       ``sdc/cde_engine_shift.sdc``.
   * - ``sdc/cde_engine_1g_synth_margin.sdc``
     - 100 ps more setup uncertainty, read by synthesis only.
   * - ``flow/config_1g.mk``
     - The frozen core (283.284 x 205.20 um), the port buffers beside their
       flops, the 1.0 pin order, the cfg_clk tree delayed to core_clk's mean
       arrival, the wires read before the constraints after the tree, a 9 ps
       setup margin in every repair, and LVT flops and buffers on the input
       port paths (``flow/route_pre.tcl``, ``flow/port_paths.tcl``).
   * - ``signoff/cde_engine_1g.toml``
     - The grade's sign-off: its own locked limits with the die area as a
       goal, the 1.0 ports and pin order frozen, and the refusal bench.
   * - ``tests/grade/``
     - The refusal bench: in_start and configuration writes early in a
       block's flight must be refused.

As in release 1.1, writes to OVERLAP, SCALE and SHIFT and accesses to
RESPONSE get SLVERR while IDLE is 0 (``doc/interface.rst``). The grade's
added stages open no window after a block-start in which one would be taken:
the refusal bench writes each of them and starts blocks in the first cycles
of a block's flight, on the grade's RTL and on release 1.1's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.2
   * - clock
     - 1,000 MHz at SS, 0.63 V, 100 C
     - setup +17.4 ps at SS, +77.3 at TT, +106.0 at FF; hold +24.4 ps at SS,
       +12.2 at TT, +7.9 at FF; the worst of each on an in_sample port into
       its port flop
   * - port registers from the mean clock arrival
     - 50 ps at most
     - 8.3 ps on core_clk and 6.9 ps on cfg_clk at SS
   * - skew between the clock pins
     - 35 ps either way
     - cfg_clk up to 71.4 ps later or 67.2 ps earlier than core_clk
   * - die area
     - at most 59,190 um2, the outline frozen at the RTL freeze
     - 285.444 x 207.36 um, 59,190 um2
   * - pin edges and order
     - those of release 1.0
     - the same on every edge
   * - placed instances
     - about 79,000 (71,100 to 86,900); at most 150,000 cells
     - 79,100 at placement
   * - scan
     - 8 chains within 10%
     - 2,380 or 2,381 flops a chain, shifted through on the final netlist
   * - Vt classes
     - RVT and LVT, no SLVT
     - no SLVT cell in the netlist, the layout or the GDS
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block, under
       17,500 cycles
     - 4,096 cycles, 16,504 cycles in every run
   * - static IR drop
     - 3% per rail
     - 1.52% on VDD, 1.67% on VSS (estimate)
   * - power at the workload, TT
     -
     - 106.4 mW, of which 67.0 mW in the SRAMs (estimate, with each macro
       counted twice, ``doc/integration.rst``)

The figures come from the release run's sign-off of cde_engine_1g and its
``make GRADE=1g checks margins`` (commit 2f20dd6, ``runs/release_1_2.rst``). How the flow's timing was brought in step
with sign-off, and how the west-port margins were widened, is in
``runs/flow_timing_1g.rst``.

Views
-----

``make GRADE=1g handoff`` writes the grade's views into
``build/handoff_1g/`` with the scripts of release 1.0 and checks them the
same way, and ``make GRADE=1g handoff-bad`` shows every check failing on
broken copies. The grade's pin table and abstract are held to release 1.0's
pin edges and order with the offsets free; the abstract is compared with the
one that ``make handoff`` writes for release 1.0, and that check fails when
the 1.0 abstract is missing. ``make release-sums`` compares the views of
every release with the tables of its notes.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``09d14964e5a04f08a2cecd5a4d8cd66177d95269078d40baa9b2359ae06ec517``
   * - ``cde_engine.lef``
     - ``08802229c6b955e081c87e56d0b3a3c2c4be53e959fd7a0ca3ba181bdc344cf2``
   * - ``cde_engine.v``
     - ``575b73beffa414317b6ad728e0a731baa89d20c76d224c674e4db220c01062f3``
   * - ``cde_engine_ss.lib``
     - ``2fb57393e4d6a24a6852dda47de64a13a7699d48dd6bd4f7b257830ceaa22d3b``
   * - ``cde_engine.spef``
     - ``f3a6cb28c88b89df34e2bb0ea1dc773ce01ce24fe0a94cfddc126d830ebaf417``
   * - ``cde_engine_func.sdc``
     - ``bd01858083bdbcdbff8a9f2cccfcef5776904fdec07d0d9176a219d698f9be58``
   * - ``cde_engine_shift.sdc``
     - ``c8c2ff64f8546f657190202c26927035bfadd8999f4a79fd322a31ec14e4b6d0``
   * - ``vt_mix.rst``
     - ``5c8846761c6e369bbc652049dd2bec0baaa7b4cc46fec6bcde73f560fced0041``
   * - ``pin_order.rst``
     - ``0057ec33852f4fb5d230f4c7e5438e3ddc6a646aba498f2c72456fb112d7be7e``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``8911d899d24bce18e04ecef8ba5feabbe3ae9859d73a90339f48b62ca5f7d70c``

The abstract against release 1.0's
----------------------------------

The grade's LEF is 285.444 x 207.36 um against 277.398 x 201.96 um, 8.046 um
wider and 5.40 um taller (59,190 against 56,023 um2). Every pin stands on the
same edge, in the same order, on the same layer, and the supply straps are
on M9 at the same 6 um pitch. The offsets change with the outline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Largest change (um)
     - Median change (um)
   * - west
     - 23
     - 56.448 (in_start)
     - 8.832
   * - south
     - 136
     - 119.424 (scan_in[0])
     - 10.464
   * - east
     - 22
     - 52.128
     - 14.400

``build/handoff_1g/logs/lef_against_1_0.txt`` lists every pin's offset in
both. A chip that placed the 1.0 block must widen its slot and move its
routes to the grade's pins, and keeps its pin assignment.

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
     - ``make GRADE=1g handoff``
     - ``signoff run signoff/cde_engine_1g.toml``

``make signoff SIGNOFF_FLAGS=--release`` does all of it from a clean build,
with every own check, and ends with ``make release-sums``.

Open and weak
-------------

Nothing is open in the grade's sign-off. What is weak or left out:

* The worst setup and hold are still both west input ports, with +17.4 ps and
  +7.9 ps. The derates on some 340 ps of clock at SS and 180 ps at FF take
  about 45 and 30 ps of the 200 ps that the input budget leaves.
* The flow's session reads 0.9 ps more setup and 0.4 ps more hold than
  sign-off on the final layout; the causes are recorded, not removed.
* Synthesis reads a setup margin of 100 ps, which costs cells
  (``runs/grade_1g.rst``).
* The Liberty model asks for 14 to 16 ps more hold than the block needs at 56
  AXI inputs and 6 ps more setup at four, because the model writer's timer
  prices the A2 input of AO32 and the A1 input of OA331 differently from
  OpenSTA (``doc/integration.rst``).
* The rtl check proves 17,508 of 19,052 registers and rests the rest on 64
  random runs. The mutant survivors are those of release 1.0, proved or
  caught as there.
* Of the grade's 18 broken views, one is caught without a proof: the
  netlist whose first AND gate is changed (netlist_function) fails the
  netlist check because the equivalence checker gives no answer, and
  ``make GRADE=1g handoff-bad`` lists it apart. That gate changes the outputs
  only after a whole block, which the checker's random runs do not reach. A
  second broken netlist, with a gate of the AXI slave changed (netlist_regs),
  is proved different.
* Only a slow-corner Liberty model is written, as for release 1.0. A chip
  that checks hold against the block at FF needs the netlist and SPEF.
* DRC ran on sign-off's sampled windows, and the SRAMs are the kit's
  abstracts with one typical view. The power counts each SRAM twice, as in
  releases 1.0 and 1.1.
