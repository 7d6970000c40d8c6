Release 1.0
===========

Release 1.0 of the CDE engine is commit c87bd0a. It is the block that chip
integration places 256 times: one flat ASAP7 block of RVT and LVT cells, with
ten fakeram7_2048x39 SRAMs, in the outline frozen at RTL freeze (die 277.40 x
201.96 um). ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit, with an empty HOME, rebuilt every stage from synthesis to GDS
and ended ``SIGNOFF PASS cde_engine`` under the release bars with nothing
open. ``make handoff`` in the same clone wrote every view and passed every
check of them. ``runs/release_1_0.rst`` records both runs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - clock
     - 850 MHz at SS, 0.63 V, 100 C
     - setup +40.6 ps at SS, hold +11.9 ps at FF
   * - Vt classes
     - RVT and LVT, no SLVT
     - no SLVT cell in the netlist, the layout or the GDS
   * - throughput
     - one block per 4,096 cycles
     - 4,096 cycles
   * - latency
     - the same for every block, under 17,500 cycles
     - 16,489 cycles in every run
   * - output SQNR
     - 45 dB or more
     - 49.9 dB at overlaps 256, 1,024 and 2,048 (model)
   * - static IR drop
     - 3% per rail
     - 1.19% on VDD, 1.32% on VSS (estimate)
   * - die area
     - 56,024 um2 at most, the frozen outline
     - 56,023 um2
   * - placed instances
     - about 70,000
     - 70,231
   * - skew between the clock pins
     - 35 ps either way
     - cfg_clk up to 91.6 ps later or 75.6 ps earlier
   * - power at the workload, TT
     -
     - 86.8 mW, of which 57.2 mW in the SRAMs (estimate)

The sign-off figures come from the release run, the clock pin skew from
``make clock-pair`` in the same run, the SQNR from the model's error analysis
(``doc/model.rst``) and the placed count from ``make place-summary``.

Views
-----

``make handoff`` writes these into ``build/handoff/``. A rebuild from a clean
checkout of the release commit gives the same bytes (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``7136b01b1bc00ab127fc61224b8f2509347d84cd27fa418ca58ff05c98bc365f``
   * - ``cde_engine.lef``
     - ``62ab8f4744b8d098692efce69b15c2f4e02be1fd56e466bd0db8797d09fb1e4b``
   * - ``cde_engine.v``
     - ``f1d19b247b9f69353036fb78e8081da553263aac64b9123c371c466c95c47339``
   * - ``cde_engine_ss.lib``
     - ``83a7af61e71e9a20556c86c71a7ada9738df32c8ac99c1235089259a9f850c9b``
   * - ``cde_engine.spef``
     - ``c953b706c72876db35c6381151fb29302254f8eaf61968c83f85fa0a9c652e37``
   * - ``cde_engine_func.sdc``
     - ``31540fd757b0d1a8d5ae96eef449ef29bde6adde93eb2d69a5265a0becb3ac8d``
   * - ``cde_engine_shift.sdc``
     - ``d36b51f1a5f5e92f8793eb1d1a048c78ab0eda3e9d34101d86523d25c44aeac3``
   * - ``vt_mix.rst``
     - ``cc11ddbf75be3210a570ef25f8b89131ced50973809745a3598bb3b97306a609``
   * - ``pin_order.rst``
     - ``3d654ac9a3f8093d18772638967ce2fdf60b24bc436d37be49375aadaa415ec4``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``b514c2a1e1dd9dd180e12f72a2abb4c627657c95d9c56ae39fe47dd1ff25494f``

How each view is checked is in ``doc/integration.rst``.

RTL
---

The RTL was frozen at commit 08b81c4. It has changed once since:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6d13156
     - Each reset synchronizer's output is retimed by two plain flops before
       any register, handshake end or clock gate takes it. Block-starts are
       refused after a cfg reset until the engine has been idle once.
     - Findings DR-13 and DR-14 of the second review of the plan
       (``doc/design_review.rst``): an asynchronously asserted reset reached
       running logic, and a block could start on settings that a cfg reset
       had cleared.

Since then only the flow has changed: each SRAM's clock pin got a buffer of
its own, which took the core_clk skew from 105.5 to 32.3 ps, and the crossing
paths got a hold budget for 35 ps of skew between the clock pins
(``runs/margins.rst``).

Open and weak
-------------

Nothing is open in the sign-off. What is weak or left out:

* Sign-off's mutant check leaves survivors 3, 90, 91 and 101. Mutants 3, 90,
  91 and 98 change no port and are proved equal to the RTL at their units'
  ports with Yosys and ABC (``tests/mutants/README.rst``), since the
  equivalence checker gave no answer there. Mutant 101 shows only from a
  random start state, and ``make random-start`` catches it.
* DRC ran on 118 of the die's 588 windows, as sign-off samples them, and the
  SRAMs are the kit's abstracts with no GDS of their own.
* LVS traced metal and vias to the cells' pins; the kit has no LVS deck.
* The rtl check rests 1,230 of 50,422 compare points on random cycles.
* The SRAM timing and power rest on one typical view, and the power on the
  SRAM model's own power plus the 4 mW per macro that sign-off adds, which
  counts each macro twice (``doc/integration.rst``).
* The Liberty model asks for 17 to 20 ps more hold than the block needs at 25
  AXI inputs.
* The placed size, about 70,000 instances, is the corrected plan; the first
  estimate was 50,000.
* The sign-off command's mutant check once failed to start a bench script of
  its own ("Text file busy") in a clean-checkout run of commit 4722c73, which
  changes no design file of this release. The same check passed on a second
  try and in the release run (``runs/mutants_harness.rst``). It is taken as a
  fault of the command's harness, and ``make signoff`` does not retry it.
