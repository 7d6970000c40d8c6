Mutant check: a bench script that could not start
==================================================

A clean-checkout run of commit 4722c73 (an empty HOME, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``) rebuilt the layout byte-identical to
release 1.0 and passed every project check, but sign-off ended on its mutant
check:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 196 s
           error run: the bench did not start: prlimit: failed to execute .../build/signoff_full/mutants/bench0/test=refusal_gaps.sh: Text file busy
   SIGNOFF FAIL cde_engine (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

"Text file busy" is the error that the system gives when a program is started
while some process still holds its file open for writing. The script in
question is one that the sign-off command writes into its own run folder
(``mutants/bench0``) and then starts. We looked for a cause in the project:

* ``make signoff`` starts the sign-off command alone, with no ``-j`` and no
  other job beside it. Our own checks start only after it has ended.
* No project script, bench or setting writes into the sign-off's run folder.
  The bench files that the command copies are read, never written, by us.
* The mutant settings in ``signoff/cde_engine.toml`` and ``design.json`` name
  the bench runs and nothing that concerns how the command starts them.

So the project gives no second writer of that file. We take it as a race
inside the command's harness between writing a bench script and starting it.
It stays the command's: ``make signoff`` has no retry, and the mutant settings
are unchanged.

A second try
------------

On the same sources, the mutant check alone, into its own folder:

.. code-block:: text

   signoff run signoff/cde_engine.toml --only mutants --out build/signoff_mutants_retry
   PASS  mutants      2 of 2 items passed, 273 s
   SIGNOFF PARTIAL cde_engine (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of the mutant check
     - Time
     - Error line
   * - clean checkout of 4722c73, whole sign-off, ``--release``
     - ERROR
     - 196 s
     - ``prlimit: failed to execute .../mutants/bench0/test=refusal_gaps.sh: Text file busy``
   * - same sources, ``--only mutants``
     - PASS (29 of 30 and 16 of 20 caught, as in the release)
     - 273 s
     - none

The release's own whole run (``runs/release_1_0.rst``) passed the mutant
check, so this fault was seen once in three runs of that check on these
sources. Whether it recurs in the release 1.1 runs is recorded in
``runs/release_1_1.rst``.
