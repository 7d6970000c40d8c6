Release 1.0: sign-off and hand-off from a clean checkout
========================================================

Release 1.0 is commit c87bd0a. We cloned it into an empty folder and ran, with
an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

``make signoff`` rebuilt every stage from synthesis to GDS, ran the whole
sign-off under the release bars, then the project's own checks, in 2,330 s.
``make handoff`` then wrote and checked every view in 418 s. The final DEF,
netlist, GDS and parasitics were byte-identical to those of the working build
from which the figures below were first read (SHA-256 of the DEF b514c2a1...,
of the netlist f1d19b24..., of the GDS 7136b01b...).

.. image:: route_rotators1.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: ... die_area_um2=56023 cell_area_um2=12023 wire_length_um=3.5502e+05 power_mw=86.779 period_ns=1.176 setup_slack_ns=0.040628 hold_slack_ns=0.011945 ...
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``release: true`` and nothing not run. The other passing
groups (structure, grid, macros, crossings, electrical, parasitics, corners,
exceptions, constrained, clocks, sdc, gatesim) are left out above. The goal
on the frozen outline (die area at most 56,024 um2) passed at 56,023 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (func)
     - +40.6, +218.9, +258.8 ps
   * - hold at SS, TT, FF (func)
     - +30.9, +20.4, +11.9 ps
   * - core_clk latency and skew at SS
     - 362.5 and 32.3 ps
   * - port registers from the mean arrival
     - 14.9 ps (limit 58.8)
   * - static drop, VDD and VSS
     - 1.19% and 1.32% (limit 3%)
   * - power at the workload, TT
     - 86.78 mW, 57.24 mW of it in the SRAMs
   * - mutants, all and control
     - 29 of 30, 16 of 20
   * - coverage, lines and branches
     - 98.1% and 96.3%
   * - latency and throughput
     - 16,489 cycles in every run, one block per 4,096 cycles

The record check compared with ``runs/signoff.csv`` as it stood at the
release, with the figures of the run of ``reset_retiming.rst``. Every figure
lay within its 2% (setup slack moved by 10.5 ps, against 23.5 ps allowed).
After the release, ``signoff run signoff/cde_engine.toml --only
placement,routing,slack,power --record`` on the same layout wrote the eight
figures of those checks into ``runs/signoff.csv`` (setup 0.040628 ns, hold
0.011945 ns, 86.7787 mW, cell area 12,023.4 um2, wire length 355,022 um), so
the record now holds the release's figures.

Own checks
----------

From ``make check checks`` in the same run:

.. code-block:: text

   check_floorplan: all passed
   PASS scan shift: 8 chains, 2204 cycles             (placed and final netlists)
   final: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 8 registers at their reset values
   reset_paths: ok, both reset pins reach only their synchronizers
   vt mix: no SLVT cell in 5 stages
   clock_report: slow and fast corners reported
   placed instances 70,231 (65,791 and 4,440 taps), target about 70,000 (63,000 to 77,000), 100% of it
   clock_pair_skew: cfg_clk may reach its pin up to 91.6 ps later than core_clk (cfg_clk to core_clk setup at slow)
   clock_pair_skew: cfg_clk may reach its pin up to 75.6 ps earlier than core_clk (cfg_clk to core_clk hold at fast)

Hand-off
--------

From ``make handoff`` in the same clone:

.. code-block:: text

   ok   size 277.398 x 201.960 um, frozen die 277.40 x 201.96 um
   ok   181 signal pins as in the DEF: 22 east, 136 south, 23 west
   ok   VDD: 45 M9 straps 2.00 um wide, every 6.0 um, x = 8.08 to 272.08 um
   ok   VSS: 46 M9 straps 2.00 um wide, every 6.0 um, x = 5.08 to 275.08 um
   pin table: doc/pin_order.rst lists the pins of the final DEF
   vt mix: doc/vt_mix.rst gives the same counts and areas
   sdc: func, 67559 slacks of 33783 timed endpoints equal within 0.5 ps (largest gap 0.00 ps)
   sdc: shift, 2388 slacks of 1194 timed endpoints equal within 0.5 ps (largest gap 0.00 ps)
   s_axi_* inputs         hold             73  -8.3 to 40.8        none                          20.3 s_axi_araddr[14]
   explained: 25 hold checks of s_axi_araddr, s_axi_wdata are 16.8 to 20.3 ps pessimistic, within 25.0 ps, ...
   liberty: every port group within the limits
   netlist: build/handoff/cde_engine.v equals the RTL
   ok   one top cell cde_engine, 277.398 x 201.960 um, the die of the DEF
   ok   10 instances of fakeram7_2048x39 (empty, as the kit gives the SRAM no layout)
   ok   no SLVT cell among 199 cells
   handoff-check: 8 passed, 0 failed

The Liberty model is at most 2.5 ps optimistic and 3.8 ps pessimistic against
flat timing of the routed block at SS, outside the 25 AXI hold checks above.
The SHA-256 of every view is in ``doc/release_1_0.rst``. ``make handoff`` in
the working build, whose layout was built separately from the same flow,
wrote a ``SHA256SUMS`` identical to the clean clone's, so every view rebuilds
to the same bytes. ``make handoff-bad``
was not run in the clean clone. On the views of the working build it ended
``handoff-bad: 14 of 14 broken views failed their check``, the broken netlist
with ``equiv: netlist_function.v differs from the RTL``.

CI
--

``.ci/run`` in a fresh clone of commit 61a2d34 (the release's RTL, bench and
flow, with the mutant proofs and the random-start run added), with an empty
HOME, ended ``ci: 3 passed, 0 failed`` in 875 s.

Earlier whole run on this layout
--------------------------------

Before the bench changes for the surviving mutants (commit c87bd0a), the whole
sign-off ran on the same layout at commit 07cc4c0, without the release bars,
and passed with the same layout figures (``SIGNOFF PASS cde_engine: 29
passed``), mutants 29 of 30 and 15 of 20, and 86.77 mW. That run is the one
that ``runs/margins.rst`` reads.

What was not run or not checked
-------------------------------

* DRC ran on 118 of the die's 588 windows, as sign-off samples them, and
  41,413 markers in 14 rules that stock blocks break too were not judged.
* LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as
  their LEF pins; the kit has no LVS deck.
* The rtl check rests 1,230 of 50,422 compare points on 20,000 random cycles.
* Sign-off's mutant check still lists survivors 3, 90, 91 and 101. Mutants 3,
  90, 91 and 98 are proved equal at their units' ports (``make
  mutant-proofs``), and 101 is caught only from random start states (``make
  random-start``). Both targets were added after the release commit, ran on
  the release's RTL and bench, and are in CI.
* The SRAM timing and power rest on one typical view and 4 mW per macro.
