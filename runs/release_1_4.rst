Release 1.4: sign-off and hand-off from a clean checkout
========================================================

Release 1.4 is commit 3388de2. It was cloned into an empty folder beside the
project's usual checkout, with an empty build folder, and run with an empty
HOME and PDK_ROOT, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 2026-12-21 14:27:52 UTC and ended at 16:50:31 UTC (8,559 s)
with exit status 0, at the Makefile's fixed 8 threads for every layout.
In that one command it:

* rebuilt release 1.0 from synthesis to GDS and ran the ECO of release 1.1
  on it, wrote and checked the views of both, signed off cde_engine and
  cde_engine_sat under the release bars, and ran ``make check checks``,
  ``make eco-synth eco-cases eco-patch-size`` and ``make eco-checks
  eco-bench``;
* built the 1 GHz grade from synthesis to GDS, wrote and checked its views
  (``make GRADE=1g handoff handoff-bad``), signed off cde_engine_1g under the
  release bars and ran its own checks;
* built release 1.3 from synthesis to GDS and release 1.4 on it (``make
  SPARES=1 final revision1-final revision1-synth``), wrote and checked the
  views of both (``make SPARES=1 handoff handoff-bad revision1-handoff
  revision1-handoff-bad``), signed off cde_engine_spares, ran ``make SPARES=1
  check checks margins spare-check spare-check-bad`` and the trial of the
  metal-fix stage, signed off cde_engine_revision1 under the release bars and
  ran release 1.4's own checks (``REVISION1_CHECKS`` in ``revision1.mk``);
* checked the 1.1 pin table (``make SPARES=1 spares-pins-check``) and
  compared every release's views and final DEF with the tables of the five
  release notes (``make release-sums release-sums-bad``).

One after another the levels take about three and a half hours, so the
three chains of releases that share no stage ran side by side, each layout
at 8 threads on the machine's 15 cores. The five whole sign-off runs took turns through one
lock (``flock``), at 14 jobs each, so only one ran at a time; memory stayed
under 29 GB of 47 with CI beside it. The grade's and 1.3's chains waited for
a mark that the first chain writes once the final DEFs and abstracts of 1.0
and 1.1 exist, since their frozen checks and abstracts are held against
those.

Two earlier starts of this run were stopped. The first ran the sign-off runs
at 8 jobs, which was slower than needed, and was stopped to raise them to 14
(commit e59f215). The second failed the frozen check of cde_engine_spares,
whose start is the 1.1 final DEF, because 1.3's sign-off took the lock
before the first chain had run the ECO; the chains then got their marks
(commits 730aef1 and 3388de2).

CI (``.ci/run``) ran on the same commit in another fresh clone with an empty
HOME, beside this run, and passed in 882 s (``ci: 6 passed, 0 failed``).

Sign-off
--------

The closing lines of each level, from ``build/signoff_full.log``,
``build/signoff_sat.log``, ``build/signoff_1g.log``,
``build/signoff_spares.log`` and ``build/signoff_revision1.log`` of the run:

.. code-block:: text

   release 1.0
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=86.779 period_ns=1.176 setup_slack_ns=0.040628 hold_slack_ns=0.011945 ...
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release 1.1
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=86.793 period_ns=1.176 setup_slack_ns=0.040633 hold_slack_ns=0.007538 ...
   SIGNOFF PASS cde_engine_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

   release 1.2
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=106.41 period_ns=1 setup_slack_ns=0.017388 hold_slack_ns=0.00792 ...
   SIGNOFF PASS cde_engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

   release 1.3
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=86.994 period_ns=1.176 setup_slack_ns=0.03898 hold_slack_ns=0.012774 ...
   SIGNOFF PASS cde_engine_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

   release 1.4
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12112 wire_length_um=3.6527e+05 power_mw=86.994 period_ns=1.176 setup_slack_ns=0.03898 hold_slack_ns=0.012774 ...
   SIGNOFF PASS cde_engine_revision1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report gives ``release: true`` and nothing not run, and each level's
record check found every figure that ``runs/signoff.csv`` holds for it equal
to this run's (18 of 18 items). Release 1.4's figures were recorded by
``signoff run signoff/cde_engine_revision1.toml --record`` on the fixed
layout built from commit 311d965, which this run rebuilt byte for byte: its
final DEF has the SHA-256 beginning 15d47c68bc13f6d4 in both. Its goals
held the fix to cells_added 1, cells_removed 1, cells_moved 0,
cells_resized 0 and nets_rerouted 29 (at most 48).

Own checks
----------

Every own check of the run passed. For release 1.4 (``REVISION1_CHECKS``):

.. code-block:: text

   PASS scan shift: 8 chains, 2211 cycles          (fixed netlist)
   rtl / synthesized / final: PASS xcheck          (ID with metal revision 1)
   reset_paths: ok, both reset pins reach only their synchronizers
   clock_pair_skew: cfg_clk may reach its pin up to 69.6 ps later than core_clk
   clock_pair_skew: cfg_clk may reach its pin up to 63.5 ps earlier than core_clk
   check_spares: 12 items passed                   (fixed DEF, with the fix file)
   revision1-spare-check-bad: the check failed each broken copy of the fixed layout on its item
   clear, request_data[11] to OVERRUN   750.2 ps   762.7 ps   74.9 ps   68.5 ps
   fix_drc_windows: 350.1 of 488.8 um of the fix's wires lie in checked windows
   revision1-bench: 12 of 12 runs pass
   revision1-bench-netlist: 12 of 12 runs pass on build/revision1/synth/cde_engine.v
   revision1-bench-netlist: 12 of 12 runs pass on .../revision1/6_final.v
   spares_doc: doc/spares.rst holds the islands of .../spares/6_final.def

``revision1-bench-bad`` failed all nine broken copies of the patched RTL and
the 1.3 RTL in ``test=overrun``, each in the case meant to catch it
(old_id in every run, since every run reads ID), and
``revision1-bench-netlist-bad`` failed the 1.3 final netlist. The lines that
read FAIL in the run's log are the negative cases, which must fail and did:
the fix-size goal raised by two, a fix file with a placement, the touched
paths looked for on the 1.3 layout, the DRC windows of two equal DEFs, and
the edited copy of ``doc/spares.rst``.

The checks of the other releases gave what their release runs gave: release
1.0's floorplan, scan shift, xcheck, reset paths and clock pair; the ECO's
patch size, bench (12 of 12 runs) and checks; the grade's checks, timing
sessions, unit and refusal benches, mutant proofs and random starts (24 of
24 seeds, mutant 101 failing two); release 1.3's floorplan, scan shift,
spare checks (9 items on the placed and final DEF) and clock pair (69.6 ps
later, 63.4 ps earlier), the metal-fix trial (nets_rerouted=1) and the 1.1
pin table.

Hand-off
--------

Every release's views passed their checks and every broken view failed:

.. code-block:: text

   release 1.0  handoff-check: 8 passed, 0 failed
   release 1.1  handoff-check: 8 passed, 0 failed
   release 1.2  handoff-check: 9 passed, 0 failed
                handoff-bad: 18 of 18 broken views failed their check, without a proof of the difference: netlist_function
   release 1.3  handoff-check: 9 passed, 0 failed
                handoff-bad: 21 of 21 broken views failed their check
   release 1.4  handoff-check: 10 passed, 0 failed
                handoff-bad: 24 of 24 broken views failed their check, without a proof of the difference: registers_swapped
   release sums: 10 of 10 files as in doc/release_1_0.rst
   release sums: 10 of 10 files as in doc/release_1_1.rst
   release sums: 10 of 10 files as in doc/release_1_2.rst
   release sums: 10 of 10 files as in doc/release_1_3.rst
   release sums: 10 of 10 files as in doc/release_1_4.rst
   10 files of release 1.0 differ from the grade's notes
   make rc 0 end 2026-12-21T16:50:31Z

Release 1.4's abstract equals release 1.3's byte for byte, and its pin table
equals ``doc/pin_order.rst``, offsets included.

What was not run or stays weak
------------------------------

Nothing was skipped. What stays weak is listed in the release notes
(``doc/release_1_4.rst``): the 1.1 bench needed OVERRUN in its register
model, not only the new ID; our own equivalence check of the hand-off
netlist needs the table of the spare flops that hold the new registers, and
its broken table ends without an answer rather than a proved difference;
138.7 um of the fix's wires lie outside sign-off's DRC windows; sign-off
counts the revision ties as one cell added and one removed. The grade's
netlist_function broken view is again caught without a proof, as in release
1.2, and the weak points of release 1.0 (random runs in the rtl check,
sampled DRC, SRAM abstracts with one typical view, each SRAM's power counted
twice, a slow-corner Liberty model only) hold for every release.
