Retimed resets and start refusal: layout and whole sign-off
===========================================================

RTL commit 6d13156 changed the engine for two findings of the second review
(DR-13 and DR-14 in ``doc/design_review.rst``): each reset synchronizer's
output passes two more plain flops before any register, handshake end or clock
gate takes it, and block-starts are refused after a cfg reset until the engine
has been idle once. The flow of commit 0970f5a keeps the core at the frozen
275.24 x 199.80 um. ``make final`` rebuilt every stage from synthesis to GDS
(5 minutes 38 seconds on 8 threads), and ``signoff run
signoff/cde_engine.toml --out build/signoff_r3`` ran whole on it (34
minutes).

.. image:: route_rotators1.png
   :width: 600

Flow
----

From the stage reports (``flow/scripts/report_place.tcl``) and the ECO log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Placed instances
   * - placement
     - +18.7
     - -6.8 (repaired after the tree)
     - 70,231
   * - clock tree
     - +3.7
     - +5.1
     - 74,325
   * - detailed route
     - +23.3
     - +8.7
     - 75,634
   * - hold ECO on the routed database
     - +23.3
     - +12.8
     - 76,858

The floorplan printed a starting utilization of 52.74% in the frozen core
(11,140 um2 of cells with scan flops), against 53% when the outline was sized.
Synthesis gave 63,815 cells.

Sign-off
--------

The run ended ``SIGNOFF FAIL cde_engine (not signed off): 28 passed; failed:
record``. Every layout, timing, power, deck, bench, coverage and mutant check
passed. The record check failed on one figure: the reset paths under the
set_max_delay exceptions now end at 14 endpoints, against 12 recorded, since
the capture flops' clear arcs reach the first retiming flop of each
synchronizer. ``runs/signoff.csv`` now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS / TT / FF, func (ps)
     - +30.1 / +222.7 / +259.5
   * - hold at SS / TT / FF, func (ps)
     - +33.1 / +21.2 / +13.0
   * - setup at SS, shift (ps)
     - +4,490.1
   * - port registers from the mean arrival, worst at SS (ps)
     - 15.2 on core_clk (limit 58.8), 0.9 on cfg_clk (limit 117.6)
   * - power, workload at TT (mW)
     - 86.6, of which 57.2 in the ten SRAMs (estimate)
   * - static IR drop, VDD / VSS
     - 1.23% / 1.39% (limit 3%)
   * - routing
     - 0 violations, 0 of 79,279 nets open
   * - coverage, lines / branches
     - 98.1% / 96.3%
   * - mutants, all / control
     - 29 of 30 / 15 of 20
   * - rtl check
     - passed; 1,233 of 50,422 compare points rest on 20,000 random cycles

Mutant survivors: 3 (a bank enable in power only), 90 and 98 (AXI request
registers loading every cycle, which holds the same values), 91 and 99 (marker
clears when run falls, whose stale bits shift out before the next block reaches
the stage), 101 (a clock gate's hold term, which only four-state simulation
sees; ``make xcheck`` fails the like change on u_gate_output).

Own checks on the same layout
-----------------------------

``make check check-bad reset-paths equiv checks checks-bad review-bad``:

.. code-block:: text

   check_floorplan: all passed
   reset_paths: core_rst_n reaches 5 endpoints: 4 in its synchronizer, 0 AXI outputs, 1 logic gate inputs stopped by case analysis, 0 elsewhere
   reset_paths: cfg_rst_n reaches 43 endpoints: 4 in its synchronizer, 37 AXI outputs, 2 logic gate inputs stopped by case analysis, 0 elsewhere
   reset_paths: ok, both reset pins reach only their synchronizers
   equiv: the placed netlist equals the RTL
   PASS scan shift: 8 chains, 2204 cycles           (placed and final netlists)
   rtl: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 8 registers at their reset values
   final: PASS xcheck: control outputs known from the third cfg_clk edge in reset on, 8 registers at their reset values
   vt mix: no SLVT cell in 5 stages
   placed instances 70,231 (65,791 and 4,440 taps), target about 50,000 (at most 55,000), 140% of it
   FAIL place summary: 70,231 placed instances, over 55,000
   checks-bad: every check failed on its broken input
   reset_paths (bad database): core_rst_n reaches 1386 endpoints: ... 1382 elsewhere
   review-bad: stale, bvalid and mask variants each end BENCH FAIL

The bench's eleven runs passed in the simulator and in Verilator with a
latency of 16,489 cycles in each.

Whole sign-off with the new record, from a clean checkout
---------------------------------------------------------

``make signoff`` ran in a fresh clone of commit fcd7e6f with an empty HOME (35
minutes on 8 threads): it rebuilt every stage from synthesis to GDS, with a
final DEF and netlist byte-identical to those above, and ran the whole
sign-off on them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  bench        15 of 15 items passed, 107 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  crossings    3 of 3 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  slack        39 of 39 items passed, 412 s
   PASS  corners      11 of 11 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  lvs          7 of 7 items passed, 679 s
   PASS  exceptions   3 of 3 items passed, 1042 s
   PASS  constrained  19 of 19 items passed, 1044 s
   PASS  clocks       16 of 16 items passed, 1044 s
   PASS  sdc          21 of 21 items passed, 1045 s
   PASS  gatesim      22 of 22 items passed, 1174 s
   PASS  power        4 of 4 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 1438 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  rtl          7 of 7 items passed, 1834 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the run above. The project's own checks that
followed passed (floorplan, scan shift on the placed and final netlists, the
four-state reset check on all four netlists, the reset path check, the Vt mix
and the clock report) except the placed size, which stands in
``signoff/pending``, so the target ends with that failure.

``.ci/run`` passed in a fresh clone of commit a1a06ad, one documentation
commit earlier, with an empty HOME in 7 minutes 39 seconds (``ci: 3 passed, 0
failed``).

