Whole sign-off with the merged frame markers listed
===================================================

The whole sign-off of the routed design (signoff_full.rst) failed only the
rtl check, on eight first-frame markers that synthesis had joined with equal
marker flops nearby. The placed netlist's proof against the RTL by the
equivalence checker holds with registers free, so the eight were listed under
[[retimed]] in signoff/cde_engine.toml, with that reason, and the pending
row for the check was dropped. Nothing in the RTL, the constraints or the
layout changed. The same GDS and DEF were then signed off whole again
(signoff run signoff/cde_engine.toml --out build/signoff_final, 46
minutes), and every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  bench        14 of 14 items passed, 108 s
   PASS  macros       7 of 7 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  crossings    3 of 3 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        39 of 39 items passed, 441 s
   PASS  corners      11 of 11 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 732 s
   PASS  equiv        6 of 6 items passed, 887 s
   PASS  routing      6 of 6 items passed, 1095 s
   PASS  exceptions   3 of 3 items passed, 1122 s
   PASS  constrained  19 of 19 items passed, 1124 s
   PASS  clocks       16 of 16 items passed, 1124 s
   PASS  sdc          21 of 21 items passed, 1125 s
   PASS  gatesim      20 of 20 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 1665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check now notes that 1,235 of its 50,407 compare points (the W8
multipliers' outputs and what the merged markers feed) rest on 20,000 random
cycles rather than a proof. The figures of the run are those of
signoff_full.rst, within the 2% that the record check allows:

.. code-block:: text

   figures: bench_block_cycles=4096 bench_latency_cycles=16489 synth_cells=63679
     die_area_um2=56023 core_area_um2=54993 cell_area_um2=12087
     wire_length_um=3.5297e+05 power_mw=86.689 period_ns=1.176
     setup_slack_ns=0.032769 hold_slack_ns=0.012036 timed_endpoints=67538
     exceptions=10 excepted_endpoints=12 latency_spread_cycles=0

Mutants left three survivors that change only power or scan mode (3, 15 and
101) and four in control logic that no legal AXI4-Lite sequence or drain
timing of the bench reaches (90, 91, 98 and 99). They are listed in the run's
report and stay as known weaknesses of the bench.

The project's own misses are unchanged: the placed size (70,009 instances
against about 50,000) stands in signoff/pending.

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran in a fresh clone of commit a1d4fa7, beside a copy of
the locked limits, with an empty build folder. Synthesis to GDS took about five
minutes, and the final DEF and netlist came out byte-identical to the ones
signed off above, so the flow repeats exactly at its pinned thread count. The
whole sign-off on that rebuild ended ``SIGNOFF PASS cde_engine: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. The project's own
checks that followed passed (floorplan and scan targets, scan shift through
all eight chains on the placed and final netlists, four-state reset check, Vt
mix with no SLVT cell, clock report) except the placed size, which ended the
target:

.. code-block:: text

   placed instances 70,009 (65,569 and 4,440 taps), target about 50,000 (at most 55,000), 140% of it
   FAIL place summary: 70,009 placed instances, over 55,000
