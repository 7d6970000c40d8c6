Release 1.1: sign-off and hand-off from a clean checkout
========================================================

Release 1.1 is commit 67bd286. We cloned it into an empty folder beside the
project's usual checkout and ran, with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8
   make eco-handoff THREADS=8

``make signoff`` rebuilt release 1.0 from synthesis to GDS, signed it off
under the release bars, ran the project's checks, then checked the 1.0 DEF
and netlist against the 1.0 release notes, ran the ECO, synthesized the
patched RTL, signed off cde_engine_sat under the release bars and ran the
ECO's checks and the patched bench, in 4,073 s, and ended with exit status 0.
``make handoff`` took 315 s and ``make eco-handoff`` 434 s. CI ran
beside it, in a fresh clone of the same commit with an empty HOME, and passed
in 887 s (``ci: 4 passed, 0 failed``).

Rebuilt files
-------------

The 1.0 layout came out byte for byte as released:

.. code-block:: text

   ok   .../rotators1/6_final.def: SHA-256 b514c2a1e1dd9dd1... as in the release notes
   ok   .../rotators1/6_final.v: SHA-256 f1d19b247b9f6935... as in the release notes

and every view of ``make handoff`` has the SHA-256 of ``doc/release_1_0.rst``.
The ECO's final DEF, netlist, GDS and parasitics, and every view of ``make
eco-handoff`` (``SHA256SUMS``), are byte-identical to those of the working
build from which ``runs/eco_sat_units.rst`` and the release notes were first
written. Their SHA-256 are in ``doc/release_1_1.rst``.

Sign-off of release 1.0
-----------------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  rtl          7 of 7 items passed, 1868 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12023 wire_length_um=3.5502e+05 power_mw=86.779 period_ns=1.176 setup_slack_ns=0.040628 hold_slack_ns=0.011945 ...
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the 1.0 release run.

Sign-off of release 1.1
-----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  frozen       5 of 5 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  rtl          7 of 7 items passed, 1681 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12034 wire_length_um=3.5754e+05 power_mw=86.793 period_ns=1.176 setup_slack_ns=0.040633 hold_slack_ns=0.007538 ...
   SIGNOFF PASS cde_engine_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``release: true`` and nothing not run. The goals:

.. code-block:: text

   cells_moved    0 (at most 0)
   cells_removed  0 (at most 0)
   cells_added    78 (at most 106)
   die_area_um2   56023 (at most 56024)

The frozen check found 0 changes of ports, pins, pin order, outline and
placement against the 1.0 final DEF, with cells_resized 0 and 147 nets
rerouted. The record check compared with the figures that the whole
``--record`` run of the layout before the reset fix wrote into
``runs/signoff.csv``; the hold slack moved by 4.1 ps, against 23.5 ps allowed.
After the release, ``signoff run signoff/cde_engine_sat.toml --only
placement,routing,slack,power --record`` on the working build's identical
layout wrote the eight figures of those checks (setup 0.040633 ns, hold
0.007538 ns, 86.7933 mW, cell area 12,034.1 um2, wire length 357,544 um), so
the record now holds the release's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup at SS, TT, FF (func)
     - +40.6, +219.1, +257.3 ps
     - +40.6, +218.9, +258.8 ps
   * - hold at SS, TT, FF (func)
     - +27.5, +16.4, +7.5 ps
     - +30.9, +20.4, +11.9 ps
   * - core_clk latency and skew at SS
     - 362.7 and 32.2 ps
     - 362.5 and 32.3 ps
   * - port registers from the mean arrival
     - 14.9 ps
     - 14.9 ps
   * - static drop, VDD and VSS
     - 1.19% and 1.32%
     - 1.19% and 1.32%
   * - power at the workload, TT
     - 86.79 mW, 57.24 mW of it in the SRAMs
     - 86.78 mW, 57.24 mW in the SRAMs
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - coverage, lines and branches
     - 98.1% and 96.5%
     - 98.1% and 96.3%

Sign-off's mutant check passed in both sign-offs of this run, so the fault
of ``runs/mutants_harness.rst`` did not recur.

Own checks
----------

From ``make check checks`` (release 1.0) and ``make eco-checks`` and ``make
eco-bench`` (release 1.1) in the same run:

.. code-block:: text

   release 1.0
   check_floorplan: all passed
   PASS scan shift: 8 chains, 2204 cycles
   final: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 8 registers at their reset values
   placed instances 70,231 (65,791 and 4,440 taps), target about 70,000 (63,000 to 77,000), 100% of it
   clock_pair_skew: cfg_clk may reach its pin up to 91.6 ps later than core_clk
   clock_pair_skew: cfg_clk may reach its pin up to 75.6 ps earlier than core_clk

   release 1.1
   Scan chains: 16615 flops, the ECO's 9 in chain 2
   ECO: 78 cells added, 129 filler cells taken, 0 1.0 cells moved, 0 removed
   eco-patch-size: the patch alone is 53 cells, the goal on cells_added is 106
   PASS scan shift: 8 chains, 2213 cycles
   eco_rtl: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 9 registers at their reset values
   eco_final: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 9 registers at their reset values
   reset_paths: ok, both reset pins reach only their synchronizers
   clock_pair_skew: cfg_clk may reach its pin up to 95.1 ps later than core_clk (request_toggle -> access_wdata[27])
   clock_pair_skew: cfg_clk may reach its pin up to 70.1 ps earlier than core_clk (request_data[15] -> access_wdata[15])
   placed instances 76,673 (72,233 and 4,440 taps), target about 70,000 (63,000 to 77,000), 110% of it
   vt mix: no SLVT cell in 2 stages
   eco-bench: 12 of 12 runs pass

The placed-size line of release 1.1 counts the final layout, with the clock
tree and repair buffers, where that of release 1.0 counts the placed one; both
lie in the window.

Hand-off
--------

.. code-block:: text

   make handoff       handoff-check: 8 passed, 0 failed
   make eco-handoff   handoff-check: 8 passed, 0 failed (LEF and pin table as for 1.0, netlist equal to the patched RTL)

``make eco-handoff-bad`` was not run in the clean clone. On the working
build's views, which are byte-identical, it ended ``handoff-bad: 14 of 14
broken views failed their check``.
