Release 1.2: sign-off and hand-off from a clean checkout
========================================================

Release 1.2 is commit 2f20dd6. It was cloned into an empty folder beside the
project's usual checkout, with an empty build folder, and run with an empty
HOME and PDK_ROOT, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 2026-12-21 02:25:43 UTC and ended at 04:17:09 UTC (6,686 s)
with exit status 0, at the Makefile's fixed 8 threads. In that one command it:

* rebuilt release 1.0 from synthesis to GDS, signed it off under the release
  bars and ran ``make check checks``;
* ran the ECO of release 1.1 on that layout, synthesized the patched RTL,
  signed off cde_engine_sat under the release bars and ran ``make eco-checks
  eco-bench``;
* built the 1 GHz grade from synthesis to GDS (``make GRADE=1g final``),
  signed off cde_engine_1g under the release bars and ran ``make GRADE=1g
  check checks margins timing-sessions grade-unit grade-refusal
  grade-mutant-proofs grade-random-start``;
* wrote and checked the views of all three releases (``make handoff``,
  ``make eco-handoff``, ``make GRADE=1g handoff handoff-bad``) and compared
  them and each final DEF with the tables of the three release notes
  (``make release-sums release-sums-bad``).

CI (``.ci/run``) ran on the same commit in another fresh clone with an empty
HOME, beside the end of the release run, and passed in 428 s (``ci: 5
passed, 0 failed``).

Sign-off
--------

The closing lines of each level, from ``build/signoff_full.log``,
``build/signoff_sat.log`` and ``build/signoff_1g.log`` of the run:

.. code-block:: text

   release 1.0
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12023 wire_length_um=3.5502e+05 power_mw=86.779 period_ns=1.176 setup_slack_ns=0.040628 hold_slack_ns=0.011945 ...
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release 1.1
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12034 wire_length_um=3.5754e+05 power_mw=86.793 period_ns=1.176 setup_slack_ns=0.040633 hold_slack_ns=0.007538 ...
   SIGNOFF PASS cde_engine_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

   release 1.2
   PASS  rtl          7 of 7 items passed, 1311 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_block_cycles=4096 bench_latency_cycles=16504 synth_cells=72958 die_area_um2=59190 core_area_um2=58130 cell_area_um2=13583 wire_length_um=3.9528e+05 power_mw=106.41 period_ns=1 setup_slack_ns=0.017388 hold_slack_ns=0.00792 ...
   SIGNOFF PASS cde_engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report gives ``release: true`` and nothing not run. The grade's goals:

.. code-block:: text

   bench_block_cycles        4096 (at most 4096)
   bench_max_latency_cycles  16504 (at most 17499)
   latency_spread_cycles     0 (at most 0)
   die_area_um2              59190 (at most 59190)

Every figure that ``runs/signoff.csv`` records for the three levels equals
that of this run's reports, compared figure by figure; the grade's were
recorded by ``signoff run signoff/cde_engine_1g.toml --record`` on the fourth
layout (``runs/flow_timing_1g.rst``), which this run rebuilt byte for byte. The grade's figures by corner, from ``build/signoff_1g/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - setup at SS, TT, FF (func)
     - +17.4, +77.3, +106.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +24.4, +12.2, +7.9 ps
   * - setup at SS (shift)
     - +4,408.6 ps
   * - core_clk latency and skew at SS
     - 369.5 and 38.4 ps
   * - port registers from the mean arrival
     - 8.3 ps
   * - static drop
     - 1.67% on the worse rail (11.7 mV)
   * - power at the workload, TT
     - 106.41 mW, 67.04 mW of it in the SRAMs
   * - mutants, all and control
     - 96.7% and 80.0%
   * - coverage, lines and branches
     - 98.2% and 96.5%

Rebuilt files
-------------

``make release-sums`` compared the views of each release and its final DEF
with the SHA-256 tables of its notes:

.. code-block:: text

   release sums: 10 of 10 files as in doc/release_1_0.rst
   release sums: 10 of 10 files as in doc/release_1_1.rst
   release sums: 10 of 10 files as in doc/release_1_2.rst
   10 files of release 1.0 differ from the grade's notes

The last line is ``make release-sums-bad``: release 1.0's views, checked
against the grade's table, must fail. The grade's final files of this run:

.. code-block:: text

   8911d899d24bce18e04ecef8ba5feabbe3ae9859d73a90339f48b62ca5f7d70c  6_final.def
   575b73beffa414317b6ad728e0a731baa89d20c76d224c674e4db220c01062f3  6_final.v
   09d14964e5a04f08a2cecd5a4d8cd66177d95269078d40baa9b2359ae06ec517  6_final.gds

The release 1.0 DEF and netlist also matched the 1.0 notes before the ECO
ran (``SHA-256 b514c2a1e1dd9dd1...`` and ``f1d19b247b9f6935...``). The
picture ``runs/route_grade1g.png`` was drawn from the fourth layout, whose
final DEF has the checksum above, so it is a picture of the release layout.

Own checks
----------

From the same run, release 1.2:

.. code-block:: text

   check_floorplan: all passed
   ok   8 chains of 2380 2381 2380 2381 2381 2380 2381 2381 flops (19045 in all, spread 0.0%)
   PASS scan shift: 8 chains, 2509 cycles
   final: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 9 registers at their reset values
   reset_paths: ok, both reset pins reach only their synchronizers
   placed instances 79,100 (74,540 and 4,560 taps), target about 79,000 (71,100 to 86,900), 100% of it
   clock_pair_skew: cfg_clk may reach its pin up to 71.4 ps later than core_clk
   clock_pair_skew: cfg_clk may reach its pin up to 67.2 ps earlier than core_clk
   Port flops at the slow corner: 45, from -6.8 ps to +5.8 ps against the mean arrival of 341.6 ps
   Port flops at the fast corner: 45, from -4.7 ps to +5.0 ps against the mean arrival of 181.5 ps
   session corners=slow+fast wires=extract order=before: setup 18.33 ps at slow hold 8.32 ps at fast
   grade-refusal: grade, test=start_early: BENCH PASS
   grade-refusal: grade, test=scale_early: BENCH PASS
   grade-random-start: the RTL passed 24 of 24 seeds, mutant 101 failed seeds: 12 24

The flow's own session (the line above) reads 0.9 ps more setup and 0.4 ps
more hold than sign-off, as in ``runs/flow_timing_1g.rst``. The worst setup
class at SS is still port to u_frame, with +18.1 ps in the margin report's
own timing, and the next are u_fft_col and u_fft_row at +33.7 and +35.3 ps.

Hand-off
--------

.. code-block:: text

   make handoff             handoff-check: 8 passed, 0 failed
   make eco-handoff         handoff-check: 8 passed, 0 failed
   make GRADE=1g handoff    handoff-check: 9 passed, 0 failed
   make GRADE=1g handoff-bad
                            handoff-bad: 18 of 18 broken views failed their check, without a proof of the difference: netlist_function

The grade's ninth check compares its abstract with release 1.0's: the same
pins on the same edges, in the same order, with the offsets changed by at
most 119.424 um (median 10.464 um). Of the 18 broken views, netlist_function
(the first AND gate of the netlist changed) fails the netlist check because
the equivalence checker gives no answer, not because it proves a difference;
netlist_regs (a gate of the AXI slave changed) is proved different. That
weakness is listed in ``doc/release_1_2.rst``. ``make handoff-bad`` and
``make eco-handoff-bad`` for releases 1.0 and 1.1 were not part of this run.
