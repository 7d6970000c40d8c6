Release 1.3: sign-off and hand-off from a clean checkout
========================================================

Release 1.3 is commit b30fb4c. It was cloned into an empty folder beside the
project's usual checkout, with an empty build folder, and run with an empty
HOME and PDK_ROOT, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 2026-12-21 08:03:46 UTC and ended at 10:52:37 UTC (10,131 s)
with exit status 0, at the Makefile's fixed 8 threads. In that one
command it:

* rebuilt release 1.0 from synthesis to GDS, signed it off under the release
  bars and ran ``make check checks``;
* ran the ECO of release 1.1 on that layout, synthesized the patched RTL,
  signed off cde_engine_sat under the release bars and ran ``make eco-checks
  eco-bench``;
* built the 1 GHz grade from synthesis to GDS, signed off cde_engine_1g under
  the release bars and ran its own checks;
* built release 1.3 from synthesis to GDS (``make SPARES=1 final``), signed
  off cde_engine_spares under the release bars and ran ``make SPARES=1 check
  checks margins spare-check spare-check-bad spares-doc-check
  spares-pins-check``, then the trial of the metal-fix stage (``make SPARES=1
  metal-fix metal-fix-signoff metal-fix-bad``);
* wrote and checked the views of all four releases (``make handoff``, ``make
  eco-handoff``, ``make GRADE=1g handoff handoff-bad``, ``make SPARES=1
  handoff handoff-bad``) and compared them and each final DEF with the tables
  of the four release notes (``make release-sums release-sums-bad``).

The levels ran one after another, as the Makefile orders them; the whole run
stayed under six hours, so none were run side by side.

CI (``.ci/run``) ran on the same commit in another fresh clone with an empty
HOME, beside the start of the release run, and passed in 674 s (``ci: 6
passed, 0 failed``).

Sign-off
--------

The closing lines of each level, from ``build/signoff_full.log``,
``build/signoff_sat.log``, ``build/signoff_1g.log`` and
``build/signoff_spares.log`` of the run:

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
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=13583 wire_length_um=3.9528e+05 power_mw=106.41 period_ns=1 setup_slack_ns=0.017388 hold_slack_ns=0.00792 ...
   SIGNOFF PASS cde_engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

   release 1.3
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=12112 wire_length_um=3.6501e+05 power_mw=86.994 period_ns=1.176 setup_slack_ns=0.03898 hold_slack_ns=0.012774 ...
   SIGNOFF PASS cde_engine_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report gives ``release: true`` and nothing not run, and each level's
record check found every figure that ``runs/signoff.csv`` holds for it equal
to this run's (18 of 18 items). Release 1.3's figures were recorded by
``signoff run signoff/cde_engine_spares.toml --record`` on the layout of
commit 4bc4224, which this run rebuilt byte for byte: its final DEF has the
SHA-256 beginning 3bb1fceb606e6b3f in both, and the hold ECO moved the same
two scan chain ends to the same flops.

Own checks
----------

Every own check of the run passed. For release 1.3 (``make SPARES=1 check
checks margins spare-check spare-check-bad spares-doc-check
spares-pins-check``):

.. code-block:: text

   check_floorplan: all passed
   PASS scan shift: 8 chains, 2211 cycles          (placed and final netlists)
   rtl / synthesized / placed / final: PASS xcheck
   reset_paths: ok, both reset pins reach only their synchronizers
   placed instances 71,348 (66,908 and 4,440 taps), target about 71,000 (63,900 to 78,100), 100% of it
   clock_pair_skew: cfg_clk may reach its pin up to 69.6 ps later than core_clk
   clock_pair_skew: cfg_clk may reach its pin up to 63.4 ps earlier than core_clk
   Port flops at the slow corner: 45, from -3.2 ps to +15.5 ps against the mean arrival of 359.4 ps
   check_spares: 9 items passed                    (placed and final DEF)
   spare-check-bad: the check failed each broken copy on its item
   spares_doc: doc/spares.rst holds the islands of .../spares/6_final.def
   pin_locations: flow/pins_1_1.txt holds the 181 signal pins of .../sat_units/6_final.def

The two lines that read FAIL in the run's log are the negative cases of
``spares-doc-check`` and ``spares-pins-check`` (an edited copy of
``doc/spares.rst`` and a pin table with one pin moved by one database unit),
which must fail and did.

The trial of the metal-fix stage (``make SPARES=1 metal-fix metal-fix-signoff
metal-fix-bad``) gave the figures of ``runs/metal_fix_trial.rst`` again: one
net rerouted, frozen base_layers and V7 to V9 passed, setup +39.0 ps at SS and
hold +12.8 ps at FF, and every bad fix file and the edited layout refused:

.. code-block:: text

   frozen figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1
   metal-fix-bad, edited layout:
     frozen figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=1 nets_rerouted=2

The checks of the other releases gave what their release runs gave: release
1.0's floorplan, scan shift (2,204 cycles), xcheck, reset paths and clock pair
(91.6 ps later, 75.6 ps earlier); the ECO's patch size (53 cells, goal 106),
bench (12 of 12 runs) and checks; and the grade's checks, timing sessions,
unit and refusal benches, mutant proofs and random starts (24 of 24 seeds,
mutant 101 failing two).

Hand-off
--------

``make handoff``, ``make eco-handoff`` and ``make GRADE=1g handoff`` passed
8 of 8, 8 of 8 and 9 of 9 checks, and ``make GRADE=1g handoff-bad`` failed
18 of 18 broken views, netlist_function without a proof of the difference, as
in release 1.2. Release 1.3's views passed all nine checks, its abstract
equal to release 1.1's in size and in every pin's layer and rectangle, and
every broken view failed its check:

.. code-block:: text

   handoff-check: 9 passed, 0 failed
   handoff-bad: 21 of 21 broken views failed their check
   release sums: 10 of 10 files as in doc/release_1_0.rst
   release sums: 10 of 10 files as in doc/release_1_1.rst
   release sums: 10 of 10 files as in doc/release_1_2.rst
   release sums: 10 of 10 files as in doc/release_1_3.rst
   10 files of release 1.0 differ from the grade's notes
   make rc 0 end 2026-12-21T10:52:37Z

What was not run or stays weak
------------------------------

Nothing was skipped. What stays weak is listed in the release notes
(``doc/release_1_3.rst``): the largest distance from a logic cell to an
island is 34.2 um against the plan's about 30 um; the release 1.4 fix that
the review names as the test of M-1 and M-2 is not built, and the metal-fix
trial ran sign-off's frozen and timing groups only, with no equivalence,
DRC or LVS on the fixed layout; the trial's cell counts rest on base_layers
because sign-off does not count a cell whose pins are all open. The grade's
netlist_function broken view is again caught without a proof, as in release
1.2, and the weak points of release 1.0 (random runs in the rtl check,
sampled DRC, SRAM abstracts with one typical view, each SRAM's power counted
twice, a slow-corner Liberty model only) hold for every release.
