Releases 1.5 and 1.6: sign-off and hand-off from a clean checkout
=================================================================

Releases 1.5 and 1.6 are commit 8dab1d2. It was cloned into an empty folder
beside the project's usual checkout, with an empty build folder, and run with
an empty HOME and PDK_ROOT, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 2026-12-22 00:15:17 UTC and ended at 02:57:12 UTC (9,715 s)
with exit status 0, at the Makefile's fixed 8 threads for every layout. Four
chains of releases ran side by side: 1.0 and the 1.1 ECO on it; the grades
1.2 and 1.6; 1.3 and the 1.4 metal fix on it; and 1.5. The seven whole
sign-off runs took turns through one lock at 14 jobs each. In that one
command it rebuilt every release from synthesis to GDS, wrote and checked
the views of each with their broken copies, signed off each level under the
release bars, ran every own check of each chain, checked the 1.1 pin table,
and compared every release's views and final DEF with the tables of its
notes.

For releases 1.5 and 1.6 the chains ran, besides the sign-off:
``make SPARES=1 FIX=1 check checks margins spare-check spare-check-bad
withdrawn-bench withdrawn-bench-bad release-1-5-mutant-proofs
release-1-5-random-start`` and ``make GRADE=1g FIX=1 check checks margins
timing-sessions grade-unit grade-refusal grade-mutant-proofs
grade-random-start``, and the hand-off views of both with ``handoff-bad``.

CI (``.ci/run``) ran on the same commit in another fresh clone with an empty
HOME before this run and passed in 459 s (``ci: 8 passed, 0 failed``).

Sign-off
--------

The closing lines of each level, from the run's sign-off logs:

.. code-block:: text

   release 1.0
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1.1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.2
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.3
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.4
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cde_engine_revision1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.5
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=80.533 period_ns=1.176 setup_slack_ns=0.039927 hold_slack_ns=0.012259 ...
   SIGNOFF PASS cde_engine_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.6
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=98.416 period_ns=1 setup_slack_ns=0.01024 hold_slack_ns=0.012304 ...
   SIGNOFF PASS cde_engine_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each level's main figures with
``runs/signoff.csv`` and found them within 2%: those of 1.5 and 1.6 were
written by the ``--record`` runs on the layouts of commits ba325f5 and
392e41d, which this run rebuilt byte for byte. Releases 1.0 to 1.4 read
their constraints from ``sdc/frozen/`` and gave the figures of their earlier
release runs.

Own checks and views
--------------------

.. code-block:: text

   withdrawn-bench: release 1.5: BENCH PASS, 1.4 s
   withdrawn-bench: release 1.6: BENCH PASS, 1.2 s
   withdrawn-bench-bad, release 1.5, unpatched:
   withdrawn-bench-bad, release 1.5, one_edge:
   withdrawn-bench-bad, release 1.6, unpatched:
   withdrawn-bench-bad, release 1.6, one_edge:
   sram_hold: 520 SRAM input pins at the fast corner, worst hold +18.8 ps at u_ct2.u_bank1.u_ram/wd_in[35]
   check_spares: 9 items passed
   release-1-5-random-start: the RTL passed 24 of 24 seeds, mutant 101 failed seeds: 12 24
   grade-random-start: the RTL passed 24 of 24 seeds, mutant 101 failed seeds: 12 24
   reset_paths: ok, both reset pins reach only their synchronizers
   handoff-check: 10 passed, 0 failed
   handoff-bad: 23 of 23 broken views failed their check
   handoff-bad: 22 of 22 broken views failed their check, without a proof of the difference: netlist_function
   release sums: 10 of 10 files as in doc/release_1_5.rst
   release sums: 10 of 10 files as in doc/release_1_6.rst
   10 files of release 1.0 differ from the grade's notes

Each of the seven releases' views and final DEF matched the tables of its
notes (``release sums: 10 of 10`` seven times). The broken netlist of the
grades' views (netlist_function) and the swapped register table of 1.4 are
rejected without a proved difference, as in the earlier release runs.

What was not run: DRC ran on sign-off's sampled windows only, and the rtl
check rests part of its compare points on random runs, in every level.
