Release 1.6
===========

Release 1.6, commit 8dab1d2, sign-off name cde_engine_1_6, is the 1 GHz grade
of release 1.2 with one change to the AXI slave: a write or RESPONSE read acts
two cfg_clk edges after its handshake, so a transfer that cfg_rst_n withdraws
before its handshake never acts (``doc/interface.rst``, Resets;
``doc/specification.rst``, Releases 1.5 and 1.6). It is a new layout in the
slot of release 1.2: the outline, ports, constraints by mode and every signal
pin on the same layer at the same place, and an abstract equal to 1.2's byte
for byte. ID reads 0x0CDE0130. Its hand-off constraints derate the SRAM's hold
check by 10%, and its west input ports keep the 10 ps of hold at FF that the
integration notes promise, where release 1.2 kept +7.9 ps.

What changed from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eco/withdrawn/rtl_1_6.patch``
     - u_regs: STATE_CONFIRM between the handshake and the action, access
       rules judged at the action; ID 0x0CDE0130. ``make GRADE=1g FIX=1
       release-1-6-src`` applies it to a copy of the 1.2 sources.
   * - ``eco/withdrawn/tb_1_6.patch``, ``eco/withdrawn/runs_1_6.txt``
     - The bench expects ID 0x0CDE0130, takes several tests in one run, and
       has the test withdrawn (below). core_reset cuts its RESPONSE write at
       twelve phases in place of eight, since the write's first OKAY ending
       moved from phase 4 to phase 8.
   * - ``sdc/cde_engine_1g_func.sdc``, ``sdc/cde_engine_shift.sdc``
     - ``set_timing_derate -early -cell_check 1.10`` on the SRAM. Release 1.2
       keeps its constraints in ``sdc/frozen/``.
   * - ``flow/config_1_6.mk``, ``flow/pins_1_2.txt``
     - The grade's settings with every signal pin placed from the 1.2 final
       layout's table.
   * - ``flow/eco.tcl``, Makefile
     - The hold ECO gives the 22 input port flops 10 ps of hold uncertainty
       and swaps their paths' buffers to LVT before each round
       (``runs/grade_port_hold.rst``).
   * - ``signoff/cde_engine_1_6.toml``
     - The locked 1 GHz limits, with [frozen] ports, pins, pin order and
       outline against the 1.2 final DEF.

The test withdrawn lets cfg_rst_n fall in either core_clk cycle between the
cfg_clk edge that raises awready and wready and the next one, for a RESPONSE
write, a STATUS clear of REFUSED and a CTRL write of ENABLE with a block-start
in every cycle, with a master that drops its valids with the reset, one that
keeps them, and a handshake that completed before the fall. It fails on the
1.2 slave and on a slave that acts one edge after the handshake (``make
SPARES=1 FIX=1 withdrawn-bench-bad``, which runs both releases).

Targets
-------

The figures come from ``signoff run signoff/cde_engine_1_6.toml --record``
and from ``make GRADE=1g FIX=1 checks`` on sign-off's parasitics, on the 1.6
layout of the working tree that commit 392e41d holds, which the later commits
rebuild byte for byte (final DEF and netlist). The release run of commit
8dab1d2 rebuilt that layout and signed it off under the release bars with the
same figures and 30 checks passed (``runs/release_1_5.rst``). Release 1.2's
come from its notes.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.6
     - Release 1.2
   * - sign-off
     - ``SIGNOFF PASS``
     - 29 passed in the --record run, 30 with the record check in the release
       run; not applicable: antenna, rebuilt, levels, faults
     - 30 passed
   * - setup, func mode
     - 1,000 MHz at SS, 0.63 V, 100 C
     - +10.2 ps at SS, +72.7 at TT, +102.6 at FF, the worst on the west input
       ports
     - +17.4 ps at SS, +77.3 at TT, +106.0 at FF
   * - hold, func and shift modes
     - 0 ps or more; 10 ps at the ports at FF
     - +34.5 ps at SS, +17.4 at TT, +12.3 at FF, the worst at FF on in_start
       into its port flop
     - +24.4 ps at SS, +12.2 at TT, +7.9 at FF, on an in_sample port
   * - hold into the SRAMs, their check derated by 10%
     - 0 ps or more
     - +17.8 ps at FF (``make GRADE=1g FIX=1 sram-hold``)
     - +15.8 ps at FF on the flow's extraction
       (``runs/sram_hold_derate.rst``)
   * - skew between the clock pins that the crossing paths hold
     - 35 ps either way
     - cfg_clk up to 67.7 ps later or 64.7 ps earlier than core_clk
     - 71.4 ps later or 67.2 ps earlier
   * - port registers from the mean clock arrival
     - 50 ps at most
     - 13.3 ps on core_clk, 4.8 ps on cfg_clk at SS
     - 8.3 ps and 6.9 ps
   * - die area, outline and pins
     - 59,190 um2 at most; the slot of 1.2
     - 59,190 um2; no change in sign-off's frozen check against the 1.2
       final DEF; LEF equal to 1.2's
     - 59,190 um2
   * - scan
     - 8 chains within 10%
     - 2,380 or 2,381 flops a chain, shifted through on the final netlist
     - the same
   * - throughput and latency
     - one block per 4,096 cycles, the same latency for every block, under
       17,500 cycles
     - 4,096 cycles, 16,504 cycles in every run
     - the same
   * - static IR drop
     - 3% per rail
     - 1.39% on VDD, 1.32% on VSS (estimate)
     - 1.52% and 1.67%
   * - power at the workload, TT
     -
     - 98.42 mW (estimate, each SRAM counted twice)
     - 106.4 mW
   * - coverage and mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 98.1% and 96.6%; 29 of 30 and 16 of 20
     - 26 of 30 and 14 of 20

The survivors of the mutant check are the classes that release 1.2 left:
``make GRADE=1g FIX=1 grade-mutant-proofs`` proves the four that change no
port equal to the 1.6 RTL at the ports of their units, and ``make GRADE=1g
FIX=1 grade-random-start`` catches the fifth from random start states: the
RTL passes all 24 seeds and the mutant fails seeds 12 and 24
(``tests/mutants/README.rst``).

Views
-----

``make GRADE=1g FIX=1 handoff`` writes the views into
``build/handoff_1_6/`` and checks them as for release 1.2, with the abstract
compared pin by pin with release 1.2's and the Liberty model's session held
to the slow corner: 10 of 10 checks pass. ``make GRADE=1g FIX=1
handoff-bad`` shows every check failing on broken views (22 of 22). As in
release 1.2, the changed gate of the broken netlist netlist_function fails
the equivalence check without an answer, not with a proved difference. The
Liberty model asks for 8.0 and 8.1 ps more hold than the block needs at
s_axi_awvalid and s_axi_wvalid, whose hold paths now end at the A2 input of
an AO32 gate on their way to serving_write, as those of s_axi_araddr,
s_axi_wdata, s_axi_awaddr and s_axi_wstrb did in 1.2
(``signoff/scripts/check_liberty.tcl``). It costs the chip margin only.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``cde_engine.gds``
     - ``0f7d9e353a0b635af00cc7a423b4e9c819ef81b810ff71ca803c5d62d1c33b2b``
   * - ``cde_engine.lef``
     - ``08802229c6b955e081c87e56d0b3a3c2c4be53e959fd7a0ca3ba181bdc344cf2``
   * - ``cde_engine.v``
     - ``bcc64856a0bb283575bd82541f8b820a17f404b0012d22190c75edf31956ae5d``
   * - ``cde_engine_ss.lib``
     - ``3becaa1e2c180ba769551a4cd15100e4fd1bdc5b84287cdb1c76afe421f73c1e``
   * - ``cde_engine.spef``
     - ``a6fb75c5e370e2fe4b9500ef4f06ea57bcb514703b604b849555a4ada3db62a8``
   * - ``cde_engine_func.sdc``
     - ``2a8a78f4a196350ac86b40bd0a58a8ab02bac295c8a6bac3cf9e5040e7dcb121``
   * - ``cde_engine_shift.sdc``
     - ``1df73ecb92ef840e8e427ee8788a54254e2989a7cd0a6b0a2961e22eda2d55ca``
   * - ``vt_mix.rst``
     - ``4d5b89df88ed7d5d4fb3dd8c6d5c17c9ebb86e97629ce0c606d18590496975d1``
   * - ``pin_order.rst``
     - ``db0576f8f4b9bb71ebabc9596f66c10c54458c22a6f24c2e2bd83d7af63e1874``
   * - ``6_final.def`` (the final database as DEF, not a view)
     - ``844c1abc36287835829e5766c39208c5be2ec4f183effc34f5835e032b667310``

Open and weak
-------------

Nothing is open in the sign-off of cde_engine_1_6. What is weak or left out:

* The west input ports traded setup for hold: +10.2 ps of setup at SS, where
  release 1.2 had +17.4 ps. Both the flow and sign-off read those paths with
  margin, and the flow kept 9 ps there.
* For a master that keeps its valids through the reset, a second action of a
  RESPONSE or STATUS write would write the same value and can't be seen at
  the ports, so only the CTRL case of the test withdrawn shows an early
  action. The test has one reset length (four core_clk cycles) and no
  RESPONSE read case.
* Writes and RESPONSE reads take two cfg_clk cycles more than in release 1.2.
* As in release 1.2: the rtl check rests 1,543 of 57,743 compare points on
  random runs; DRC ran on sampled windows; the SRAMs are abstracts with one
  typical view; the power counts each SRAM twice; only a slow-corner Liberty
  model is written; and the broken netlist netlist_function is rejected
  without a proved difference.
