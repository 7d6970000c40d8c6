Release 1.5
===========

Release 1.5, commit 8dab1d2, sign-off name cde_engine_1_5, is the 850 MHz
engine of release 1.4 with one change to the AXI slave: a write or RESPONSE
read acts two cfg_clk edges after its handshake, so a transfer that cfg_rst_n
withdraws before its handshake never acts (``doc/interface.rst``, Resets;
``doc/specification.rst``, Releases 1.5 and 1.6). The change adds a state
register and next-state logic to u_regs, more than the spare islands near it
could carry, so release 1.5 is a new base layout, laid out by the flow of
release 1.3 with its spare islands, in the slot of releases 1.1 to 1.4: the
outline, ports, constraints by mode and every signal pin on the same layer at
the same place, and an abstract equal to 1.4's byte for byte. ID reads
0x0CDE0120, and the metal revision field reads 0 again. Its hand-off
constraints derate the SRAM's hold check by 10%.

What changed from release 1.4
-----------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eco/withdrawn/rtl_1_5.patch``
     - u_regs: STATE_CONFIRM between the handshake and the action, access
       rules judged at the action; ID 0x0CDE0120, the revision field on its
       four low ties. ``make SPARES=1 FIX=1 release-1-5-src`` applies it to a
       copy of the 1.4 sources.
   * - ``eco/withdrawn/tb_1_5.patch``, ``eco/withdrawn/runs_1_5.txt``
     - The bench expects ID 0x0CDE0120 and has the test withdrawn, which
       shares a run with overrun. core_reset cuts its RESPONSE write at
       twelve phases in place of eight, since the write's first OKAY ending
       moved from phase 4 to phase 8.
   * - ``sdc/cde_engine_func.sdc``, ``sdc/cde_engine_shift.sdc``
     - ``set_timing_derate -early -cell_check 1.10`` on the SRAM. Releases
       1.0 to 1.4 keep their constraints in ``sdc/frozen/``.
   * - ``flow/sticky_flops.tcl``
     - After global placement the four STATUS sticky flops move to the
       centre of the register islands' core_clk flops, which keeps 12 spare
       flops within 35 um of them as release 1.3 did (M-1 of
       ``doc/design_review.rst``). The first 1.5 layout, without it, had 8.
   * - ``signoff/cde_engine_1_5.toml``
     - The locked 850 MHz limits, with [frozen] ports, pins, pin order and
       outline against the 1.1 final DEF.

The test withdrawn lets cfg_rst_n fall in either core_clk cycle between the
cfg_clk edge that raises awready and wready and the next one, for a RESPONSE
write, a STATUS clear of REFUSED and a CTRL write of ENABLE with a block-start
in every cycle, with a master that drops its valids with the reset, one that
keeps them, and a handshake that completed before the fall. It fails on the
1.4 slave and on a slave that acts one edge after the handshake (``make
SPARES=1 FIX=1 withdrawn-bench-bad``).

Targets
-------

The figures come from ``signoff run signoff/cde_engine_1_5.toml --record``
and from ``make SPARES=1 FIX=1 checks`` on sign-off's parasitics, on the 1.5
layout that commit ba325f5 builds. The release run of commit 8dab1d2 rebuilt
that layout byte for byte and signed it off under the release bars with the
same figures and 30 checks passed (``runs/release_1_5.rst``). Release 1.4's
come from its notes.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.5
     - Release 1.4
   * - sign-off
     - ``SIGNOFF PASS``
     - 29 passed in the --record run, 30 with the record check in the release
       run; not applicable: antenna, rebuilt, levels, faults
     - 30 passed in its release run
   * - setup, func mode
     - 850 MHz at SS, 0.63 V, 100 C
     - +39.9 ps at SS, +210.3 at TT, +250.4 at FF
     - +39.0 ps at SS, +190.6 at TT, +241.8 at FF
   * - hold, func and shift modes
     - 0 ps or more
     - +34.8 ps at SS, +20.5 at TT, +12.3 at FF
     - +35.7 ps at SS, +20.9 at TT, +12.8 at FF
   * - hold into the SRAMs, their check derated by 10%
     - 0 ps or more
     - +18.8 ps at FF (``make SPARES=1 FIX=1 sram-hold``)
     - +16.1 ps at FF on the flow's extraction
       (``runs/sram_hold_derate.rst``)
   * - port registers from the mean clock arrival
     - 58.8 ps at most
     - 12.0 ps on core_clk, 2.4 ps on cfg_clk at SS
     - 15.4 ps on core_clk, 2.0 ps on cfg_clk at SS
   * - skew between the clock pins that the crossing paths hold
     - 35 ps either way
     - cfg_clk up to 73.3 ps later or 68.6 ps earlier than core_clk
     - cfg_clk 69.6 ps later or 63.5 ps earlier
   * - die area, outline and pins
     - 56,024 um2 at most; the slot of 1.1 to 1.4
     - 56,023 um2; no change in sign-off's frozen check against the 1.1
       final DEF; LEF equal to 1.4's
     - 56,023 um2
   * - spare cells
     - the islands of release 1.3; M-1: 12 core_clk spare flops within 35
       um of a STATUS sticky flop
     - 697 cells in the 32 islands of 1.3, all unused; 12 core_clk spare flops
       0.7 to 18.6 um from a sticky flop; spare check 9 of 9 items, failing
       on its four broken copies
     - 683 of 697 left after the 1.4 fix
   * - scan
     - 8 chains within 10%
     - 2,082 or 2,083 flops a chain, shifted through on the final netlist
     - the same
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block, under
       17,500 cycles
     - 4,096 cycles, 16,489 cycles in every run
     - the same
   * - static IR drop
     - 3% per rail
     - 1.67% on VDD, 1.66% on VSS (estimate)
     - 1.52% and 1.46%
   * - power at the workload, TT
     -
     - 80.53 mW (estimate, each SRAM counted twice)
     - 86.99 mW
   * - coverage and mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 98.0% and 96.5%; 29 of 30 and 16 of 20
     - 98.1% and 96.5%; 29 of 30 and 16 of 20

The survivors of the mutant check are the classes that releases 1.0 to 1.4
left: ``make SPARES=1 FIX=1 release-1-5-mutant-proofs`` proves the four that
change no port equal to the 1.5 RTL at the ports of their units, and ``make
SPARES=1 FIX=1 release-1-5-random-start`` catches the fifth from random start
states: the RTL passes all 24 seeds and the mutant fails seeds 12 and 24
(``tests/mutants/README.rst``).

Views
-----

``make SPARES=1 FIX=1 handoff`` writes the views into ``build/handoff_1_5/``
and checks them as for release 1.3, with the abstract compared pin by pin
with release 1.1's and the Liberty model's session held to the slow corner:
10 of 10 checks pass. ``make SPARES=1 FIX=1 handoff-bad`` shows every check
failing on broken views (23 of 23). The Liberty model asks for 13.3 to
16.4 ps more hold than the block needs at s_axi_araddr, s_axi_wdata,
s_axi_awaddr and s_axi_wstrb, for the reason that
``signoff/scripts/check_liberty.tcl`` gives, which costs the chip margin
only.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``3b8d8ac98e2a91aacaf8758f963f2437ea09ddf168b93b6cca16621cf2d55807``
   * - ``cde_engine.lef``
     - ``62ab8f4744b8d098692efce69b15c2f4e02be1fd56e466bd0db8797d09fb1e4b``
   * - ``cde_engine.v``
     - ``90d76b98edf58d434bd2d2b706c77f977246fb2c57a81c6de4d8c6c2fd6f55b5``
   * - ``cde_engine_ss.lib``
     - ``4c7c8f337d65e25e597fc1629307551401bd62bc96756b5ecedf3821587c09fe``
   * - ``cde_engine.spef``
     - ``da92ada540371aa5b046ca9a51d1a2a78993c77156a1aa3fe1c890c534f535b3``
   * - ``cde_engine_func.sdc``
     - ``b75aa913e70db5015bdd55f871b731782df9020e647c74f1066e1ea4c1518882``
   * - ``cde_engine_shift.sdc``
     - ``f08349677276a450032bbdc7922119b858390bac38c8e212a12996e4ce1ed4a0``
   * - ``vt_mix.rst``
     - ``4cb159ee903190e04b0f78e904e70914f7f98d126d73823a2e893d5ced1ec84b``
   * - ``pin_order.rst``
     - ``456374956cb0d5300d244ce2a279636e56e63e4fef2d081110176e7852173ec8``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``5c2f658409d5a07677cf7a1ae73540fe660cebc48cdbd8d52bad39e1223209af``

Open and weak
-------------

Nothing is open in the sign-off of cde_engine_1_5. What is weak or left out:

* Release 1.5 is a new base, so every mask is new, where a metal fix of 1.4
  would have kept the base layers. The change needs a state register and
  next-state logic in u_regs, and a metal fix from the islands near it was
  judged too large for the spares that 1.4 left.
* For a master that keeps its valids through the reset, a second action of a
  RESPONSE or STATUS write would write the same value and can't be seen at
  the ports, so only the CTRL case of the test withdrawn shows an early
  action. The test has one reset length (four core_clk cycles) and no
  RESPONSE read case.
* Writes and RESPONSE reads take two cfg_clk cycles more than in release 1.4.
* The static IR drop is 1.67% on VDD, against 1.52% in 1.4, within the 3%
  limit.
* As in release 1.3: the largest distance from a logic cell to an island is
  34.5 um against the plan's about 30 um; the rtl check rests 1,225 of
  50,500 compare points on random runs; DRC ran on sampled windows; the
  SRAMs are abstracts with one typical view; the power counts each SRAM
  twice; and only a slow-corner Liberty model is written.
